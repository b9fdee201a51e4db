// Eight-word clock-crossing FIFO of one pixel link, cleared by the link reset alone.
module ncr_link_fifo (
  input  wire        link_clk,
  input  wire        link_rst_n,
  input  wire [18:0] link_data,
  input  wire        link_valid,
  output wire        link_ready,

  input  wire        clk,
  input  wire        range_open,
  input  wire [6:0]  range_oldest,
  input  wire [6:0]  range_newest,
  input  wire        range_step,     // first cycle of a new open range
  input  wire        forget,         // every verdict given so far is judged again on reading
  output wire        read_valid,
  output wire [18:0] read_data,
  output reg  [1:0]  read_verdict,
  output reg         read_held,      // words judged before the last range step are still held
  input  wire        read_ready,
  output reg         read_urgent     // six or more words held
);

  // LINK SIDE PIN REGISTERS

  // Each FIFO samples the link reset pin itself, so that its ready output and clear handshake
  // are fed from a register beside its own link pins.
  reg        link_reset_n;
  reg [18:0] data_sampled;
  reg        valid_sampled;
  reg        ready_sampled;   // link_ready as it stood at the sampling edge
  reg        ready_register;

  assign link_ready = ready_register & link_reset_n;

  always @(posedge link_clk) begin
    link_reset_n <= link_rst_n;
    data_sampled <= link_data;
    valid_sampled <= link_valid;
    ready_sampled <= link_ready;
  end

  // CLEAR HANDSHAKE, LINK SIDE

  reg  clear_request;
  reg  clear_release;   // request dropped, waiting for the acknowledge to fall
  wire clear_ack;
  wire clear_ack_seen;
  reg  next_request;
  reg  next_release;

  ncr_sync u_ack_sync (
    .clk      (link_clk),
    .data_in  (clear_ack),
    .data_out (clear_ack_seen)
  );

  always @(*) begin
    next_request = ~link_reset_n;
    next_release = 1'b0;
    if (clear_request) begin
      next_request = ~(link_reset_n & clear_ack_seen);
      next_release = link_reset_n & clear_ack_seen;
    end else if (clear_release) begin
      next_release = clear_ack_seen;
    end
  end

  // The link reset holds the request, which also gives the handshake a known state from
  // power-up in a four-state simulation. A reset during the release raises the request again at
  // once. The core side may then see no new edge, which is harmless, because no word has been
  // written since its last clear.
  always @(posedge link_clk) begin
    if (!link_reset_n) begin
      clear_request <= 1'b1;
      clear_release <= 1'b0;
    end else begin
      clear_request <= next_request;
      clear_release <= next_release;
    end
  end

  wire link_open = ~clear_request & ~clear_release & link_reset_n;
  wire next_open = ~next_request & ~next_release;

  // WRITE POINTER

  reg  [3:0] write_count;
  reg  [3:0] write_gray;
  wire [3:0] write_count_next = write_count + 4'd1;
  wire       write_enable = valid_sampled & ready_sampled & link_open;

  always @(posedge link_clk) begin
    if (clear_request) begin
      write_count <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_enable) begin
      write_count <= write_count_next;
      write_gray <= write_count_next ^ {1'b0, write_count_next[3:1]};
    end
  end

  // STORAGE

  wire [151:0] storage;

  genvar entry;
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
      reg [18:0] entry_word;

      always @(posedge link_clk) begin
        if (write_enable & (write_count[2:0] == entry)) begin
          entry_word <= data_sampled;
        end
      end

      assign storage[19*entry +: 19] = entry_word;
    end
  endgenerate

  // POINTER CROSSINGS

  reg  [3:0] read_count;
  reg  [3:0] read_gray;
  wire [3:0] read_gray_seen;
  wire [3:0] write_gray_seen;
  wire       clear_seen;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_pointer_sync
      ncr_sync u_read_sync (
        .clk      (link_clk),
        .data_in  (read_gray[bit_index]),
        .data_out (read_gray_seen[bit_index])
      );

      ncr_sync u_write_sync (
        .clk      (clk),
        .data_in  (write_gray[bit_index]),
        .data_out (write_gray_seen[bit_index])
      );
    end
  endgenerate

  ncr_sync u_request_sync (
    .clk      (clk),
    .data_in  (clear_request),
    .data_out (clear_seen)
  );

  // The core side answers with the synchronized request itself, so it keeps no state that
  // a core reset could disturb.
  assign clear_ack = clear_seen;

  // LINK READY

  wire [3:0] read_count_seen;

  assign read_count_seen[3] = read_gray_seen[3];
  assign read_count_seen[2] = read_count_seen[3] ^ read_gray_seen[2];
  assign read_count_seen[1] = read_count_seen[2] ^ read_gray_seen[1];
  assign read_count_seen[0] = read_count_seen[1] ^ read_gray_seen[0];

  // A word may be sampled at this edge while ready is high, so it is counted before it lands.
  wire [3:0] held_words = write_count + {3'd0, write_enable} + {3'd0, link_ready} - read_count_seen;

  always @(posedge link_clk) begin
    ready_register <= next_open & (held_words < 4'd8);
  end

  // JUDGEMENT ON ARRIVAL

  // Each word is judged against the open range as soon as the pointer crossing shows it, in
  // link order, and its verdict waits with it. A word fetched in that same cycle takes its
  // verdict directly. A word queued behind a busy partition therefore keeps the range of the
  // time it reached the block. While no event is open, after power-up or a core reset, no word
  // is judged: the judge pointer follows the read pointer, and the words still stored are
  // judged in turn against the range of the first strobe. The head word meanwhile waits at
  // the aligner, which judges it against that range too.
  localparam CURRENT = 2'd3;    // judged again against the range when read

  reg  [3:0] judge_count;
  wire       judge_valid;
  wire [1:0] judge_verdict;
  wire [3:0] write_count_seen;
  wire [15:0] verdicts;

  assign write_count_seen[3] = write_gray_seen[3];
  assign write_count_seen[2] = write_count_seen[3] ^ write_gray_seen[2];
  assign write_count_seen[1] = write_count_seen[2] ^ write_gray_seen[1];
  assign write_count_seen[0] = write_count_seen[1] ^ write_gray_seen[0];

  assign judge_valid = ~clear_seen & range_open & (judge_count != write_count_seen);

  ncr_range_verdict u_arrival_verdict (
    .word_event (storage[19*judge_count[2:0] +: 7]),
    .any_open   (range_open),
    .oldest     (range_oldest),
    .newest     (range_newest),
    .verdict    (judge_verdict)
  );

  // Each entry's verdict, written when its word is judged
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_verdict
      reg  [1:0] verdict;
      wire       judged_here = judge_valid & (judge_count[2:0] == entry);

      always @(posedge clk) begin
        if (forget) begin
          verdict <= CURRENT;
        end else if (judged_here) begin
          verdict <= judge_verdict;
        end
      end

      assign verdicts[2*entry +: 2] = verdict;
    end
  endgenerate

  // READ SIDE

  // The head word is copied from its entry into a core register, which the pointer crossing
  // shows to be stable by then. The storage multiplexer is therefore off the path from the
  // aligner's ready to the read pointer.
  reg        head_valid;
  reg [18:0] head_word;
  wire [3:0] read_count_next = read_count + 4'd1;
  wire [3:0] words_seen = write_count_seen - read_count;
  wire       stored = ~clear_seen & (read_gray != write_gray_seen);
  wire       fetch_judged = (read_count == judge_count);   // the word fetched is judged in this cycle
  wire       fetch = stored & (~head_valid | read_ready);
  wire [3:0] read_count_after = fetch ? read_count_next : read_count;

  assign read_valid = head_valid;
  assign read_data = head_word;

  always @(posedge clk) begin
    read_urgent <= ~clear_seen & (words_seen >= 4'd6);
  end

  always @(posedge clk) begin
    if (clear_seen) begin
      read_count <= 4'd0;
      read_gray <= 4'd0;
      head_valid <= 1'b0;
    end else begin
      if (fetch) begin
        read_count <= read_count_next;
        read_gray <= read_count_next ^ {1'b0, read_count_next[3:1]};
      end
      head_valid <= fetch | (head_valid & ~read_ready);
    end
  end

  always @(posedge clk) begin
    if (fetch) begin
      head_word <= storage[19*read_count[2:0] +: 19];
    end
  end

  always @(posedge clk) begin
    if (forget) begin
      read_verdict <= CURRENT;
    end else if (fetch) begin
      read_verdict <= fetch_judged ? judge_verdict : verdicts[2*read_count[2:0] +: 2];
    end
  end

  // JUDGE POINTER

  always @(posedge clk) begin
    if (clear_seen) begin
      judge_count <= 4'd0;
    end else if (!range_open) begin
      judge_count <= read_count_after;
    end else if (judge_valid) begin
      judge_count <= judge_count + 4'd1;
    end
  end

  // HELD WORDS

  // Words judged before a range step hold the aligner's close tokens until they have left, so
  // that no word reaches a partition after the close of the event that it was judged into.
  // The flag is registered from the counts that the edge leaves: a word taken in this cycle,
  // the last one judged before the step, clears it at once.
  reg  [3:0] held_limit;
  wire [3:0] taken = read_count - {3'd0, head_valid};
  wire [3:0] taken_next = taken + 4'd1;
  wire       take = head_valid & read_ready;

  always @(posedge clk) begin
    if (range_step) begin
      held_limit <= judge_count;
    end
  end

  always @(posedge clk) begin
    if (clear_seen | forget) begin
      read_held <= 1'b0;
    end else if (range_step) begin
      read_held <= (judge_count != taken) & ~(take & (judge_count == taken_next));
    end else begin
      read_held <= read_held & ~(take & (held_limit == taken_next));
    end
  end

endmodule
