// Judges the words of one link against the open events and merges in the close tokens.
module ncr_aligner (
  input  wire        clk,
  input  wire        rst_n,

  output reg         range_open,    // the open range as registered here
  output reg  [6:0]  range_oldest,
  output reg  [6:0]  range_newest,
  output reg         range_changed,
  output wire        forget,        // every verdict, at a core reset

  input  wire        word_valid,
  input  wire [18:0] word,          // {class, phi, eta, event}
  input  wire [1:0]  word_verdict,
  input  wire        word_held,
  output wire        word_ready,

  input  wire        any_open,
  input  wire [6:0]  oldest,
  input  wire [6:0]  newest,
  input  wire        range_step,
  input  wire        close_issue,
  input  wire [6:0]  close_next,
  output wire        close_space,

  output wire        head_valid,
  output wire [22:0] head,          // {owner, boundary, close, class, phi, eta, event}
  input  wire        head_ready,    // registered in the crossbar

  output reg         late_drop,
  output reg         early_drop
);

  // EVENT CONTROL COPIES

  // The open range and the close stream are registered beside each aligner, because event
  // control lies up to 4 mm away and the judgement still has to reach the FIFO's read pointer
  // in the same cycle. The range therefore moves one cycle after event control's, which is
  // still a cycle before the first close token that the same strobe can bring.
  reg       close_valid;
  reg [6:0] close_event;

  always @(posedge clk) begin
    if (!rst_n) begin
      range_open <= 1'b0;
      close_valid <= 1'b0;
      range_changed <= 1'b0;
    end else begin
      range_open <= any_open;
      close_valid <= close_issue;
      range_changed <= range_step;
    end
  end

  always @(posedge clk) begin
    range_oldest <= oldest;
    range_newest <= newest;
    close_event <= close_next;
  end

  // JUDGEMENT

  localparam STORE = 2'd0;
  localparam LATE = 2'd1;
  localparam EARLY = 2'd2;
  localparam CURRENT = 2'd3;    // the next event, or a verdict given up: judged when read

  // The FIFO judges words as they arrive, and the verdict is read with the word. A word of the
  // next event, and a head word read before the first strobe or kept across a core reset, is
  // judged again against the range when it is read, and waits there while it is still the next
  // event's.
  wire [1:0] read_judgement;

  ncr_range_verdict u_read_verdict (
    .word_event (word[6:0]),
    .any_open   (range_open),
    .oldest     (range_oldest),
    .newest     (range_newest),
    .verdict    (read_judgement)
  );
  wire [1:0] verdict = (word_verdict == CURRENT) ? read_judgement : word_verdict;

  // CLOSE TOKENS

  // A close token waits while words judged before the last range step are still held, so that
  // they reach the partition ahead of the close. A head that waits for a strobe never holds
  // such words back, because a word judged as the next event's before a step is open after it,
  // and no word is judged while no event is open.
  reg        token_waiting;
  reg  [6:0] token_event;
  reg  [2:0] count;
  wire       token_valid = close_valid | token_waiting;
  wire       token_room = token_valid & (count != 3'd4);
  wire       push_close = token_room & ~word_held;
  wire [6:0] push_event = token_waiting ? token_event : close_event;

  assign forget = ~rst_n;

  always @(posedge clk) begin
    if (!rst_n) begin
      token_waiting <= 1'b0;
    end else begin
      token_waiting <= token_valid & ~push_close;
    end
  end

  always @(posedge clk) begin
    if (close_valid & ~token_waiting) begin
      token_event <= close_event;
    end
  end

  // A close token takes the queue input for its cycle, so the word is judged a cycle later.
  wire judge = rst_n & word_valid & ~push_close;

  wire pass = judge & (verdict == STORE) & (count != 3'd4);
  wire drop_late = judge & (verdict == LATE);
  wire drop_early = judge & (verdict == EARLY);

  assign word_ready = pass | drop_late | drop_early;

  always @(posedge clk) begin
    if (!rst_n) begin
      late_drop <= 1'b0;
      early_drop <= 1'b0;
    end else begin
      late_drop <= drop_late;
      early_drop <= drop_early;
    end
  end

  // CROSSBAR REQUEST

  // Decoded here, ahead of the crossbar's input register, to shorten its grant path.
  wire [1:0] primary = word[16:15];
  wire       low_edge = (word[14:12] == 3'd0) & (primary != 2'd0);
  wire       high_edge = (word[14:12] == 3'd7) & (primary != 2'd3);
  wire [1:0] owner = low_edge ? primary - 2'd1 : primary;

  // OUTPUT QUEUE

  // Event control registers close_space before it issues a close, so a token can arrive two
  // cycles after the count that allowed it, behind up to two more pushes. Four entries with
  // the flag at one or fewer leave room for it. The flag also falls for a cycle at each range
  // step and while a token waits or may have to, so that one waiting token is the most.
  wire         head_pop = head_valid & head_ready;
  wire         push = push_close | pass;
  wire [22:0]  push_entry = push_close ? {4'b0001, 12'd0, push_event} : {owner, low_edge | high_edge, 1'b0, word};
  wire [2:0]   landing = count - {2'd0, head_pop};
  wire [114:0] entries;

  assign head_valid = (count != 3'd0);
  assign head = entries[22:0];
  assign close_space = (count <= 3'd1) & ~range_changed & ~token_waiting & ~word_held;
  assign entries[114:92] = 23'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else begin
      count <= count + {2'd0, push} - {2'd0, head_pop};
    end
  end

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
      wire       landing_here = push & (landing == slot);
      reg [22:0] entry;

      always @(posedge clk) begin
        if (landing_here | head_pop) begin
          entry <= landing_here ? push_entry : entries[23*slot+23 +: 23];
        end
      end

      assign entries[23*slot +: 23] = entry;
    end
  endgenerate

endmodule
