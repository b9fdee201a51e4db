// Keeps the sixteen largest stubs of each event over the four partitions and writes them out.
module ncr_sorter (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [3:0]   stub_valid,
  input  wire [3:0]   stub_done,
  input  wire [27:0]  stub_event,
  input  wire [103:0] stub_data,


  input  wire [10:0]  queue_free,
  output reg          write_valid,
  output reg  [63:0]  write_word,

  output reg          event_drop,
  output reg          stub_kept,
  output reg          event_sent
);

  // LOCAL RESET

  // The sorter takes the core reset a cycle late from its own register, because the reset net
  // cannot cross the hub and then pass the list logic in one cycle. Its outputs to the stub
  // queue and the counters are cleared by the incoming reset as well, so that a reset of a
  // single edge cannot pass them a word or a count of the merge that it interrupted.
  reg reset_n;

  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  // INPUT REGISTERS

  reg [3:0]   valid_sampled;
  reg [3:0]   done_sampled;
  reg [27:0]  event_sampled;
  reg [103:0] data_sampled;

  always @(posedge clk) begin
    if (!reset_n) begin
      valid_sampled <= 4'd0;
      done_sampled <= 4'd0;
    end else begin
      valid_sampled <= stub_valid;
      done_sampled <= stub_done;
    end
    event_sampled <= stub_event;
    data_sampled <= stub_data;
  end

  // MERGE STATE

  localparam IDLE = 2'd0;
  localparam CHECK = 2'd1;
  localparam MERGE = 2'd2;
  localparam DROP = 2'd3;

  localparam STORED = 2'd0;     // stubs wait in the merge bank
  localparam EMPTY = 2'd1;      // no stub
  localparam LOST = 2'd2;       // stubs came while no list was free

  reg  [1:0]   state;
  wire [3:0]   completed;       // a finished event waits at the head of each partition
  wire [3:0]   head_lost;
  wire [3:0]   head_ready;      // the head is empty or lost, or its stubs are in the merge bank
  wire [6:0]   head_event;
  wire         finish;          // the head events leave, merged or dropped
  wire [3:0]   winner;
  wire [103:0] heads;
  wire [19:0]  head_count;

  // PARTITION LISTS

  // Each partition inserts into one list and hands a finished list to its merge bank, which
  // keeps the event until all four partitions have finished it. A stub that finds the list
  // still holding a finished event, because the bank is busy, is discarded, and its event is
  // dropped whole and counted in EVENT_DROPS when it reaches the merge.
  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_partition
      wire         stub_in = valid_sampled[p];
      wire         done_in = done_sampled[p];
      reg          list_waiting;    // the list holds a finished event that the bank cannot take yet
      reg          event_lost;      // a stub of the current event found the list waiting
      reg          event_started;
      reg          bank_busy;
      wire [415:0] list_entries;
      wire [4:0]   list_count;
      wire [4:0]   bank_count;

      // Completions, in close order, of {kind, event}. Event control admits at most eight
      // events between strobe and merge, and one of them is always open, so at most seven
      // completions wait here.
      reg  [71:0]  done_queue;
      reg  [3:0]   done_count;
      wire [1:0]   head_kind = done_queue[8:7];
      wire [3:0]   done_landing = done_count - {3'd0, finish};
      wire [15:0]  landing_slot = 16'd1 << done_landing;
      wire [80:0]  done_shifted = {9'd0, done_queue};
      wire [1:0]   done_kind = event_lost ? LOST : (event_started ? STORED : EMPTY);

      wire bank_freed = finish & (head_kind == STORED);
      wire finished_list = list_waiting | (done_in & (done_kind == STORED));
      wire move = reset_n & finished_list & (~bank_busy | bank_freed);
      wire stub_kept_here = stub_in & ~(list_waiting & ~move);

      assign completed[p] = (done_count != 4'd0);
      assign head_lost[p] = (head_kind == LOST);
      assign head_ready[p] = (head_kind != STORED) | bank_busy;
      assign head_count[5*p +: 5] = (head_kind == STORED) ? bank_count : 5'd0;

      if (p == 0) begin : g_event
        assign head_event = done_queue[6:0];
      end

      always @(posedge clk) begin
        if (!reset_n) begin
          list_waiting <= 1'b0;
          event_lost <= 1'b0;
          event_started <= 1'b0;
          bank_busy <= 1'b0;
          done_count <= 4'd0;
        end else begin
          list_waiting <= finished_list & ~move;
          bank_busy <= move | (bank_busy & ~bank_freed);
          done_count <= done_count + {3'd0, done_in} - {3'd0, finish};
          if (done_in) begin
            event_lost <= 1'b0;
            event_started <= 1'b0;
          end else if (stub_in) begin
            event_lost <= event_lost | ~stub_kept_here;
            event_started <= 1'b1;
          end
        end
      end

      integer slot;

      always @(posedge clk) begin
        for (slot = 0; slot < 8; slot = slot + 1) begin
          if (done_in && landing_slot[slot]) begin
            done_queue[9*slot +: 9] <= {done_kind, event_sampled[7*p +: 7]};
          end else if (finish) begin
            done_queue[9*slot +: 9] <= done_shifted[9*slot+9 +: 9];
          end
        end
      end

      ncr_sorted_list u_list (
        .clk         (clk),
        .clear       (~reset_n | move),
        .insert      (reset_n & stub_kept_here & ~event_lost),
        .insert_stub (data_sampled[26*p +: 26]),
        .entries     (list_entries),
        .count       (list_count)
      );

      ncr_merge_bank u_bank (
        .clk          (clk),
        .clear        (~reset_n | bank_freed),
        .load         (move),
        .load_entries (list_entries),
        .load_count   (list_count),
        .pop          ((state == MERGE) & winner[p]),
        .head_stub    (heads[26*p +: 26]),
        .count        (bank_count)
      );
    end
  endgenerate

  // MERGE

  function [15:0] sort_key;
    input [15:0] stub;    // {charge_sum, phi, eta}
    begin
      sort_key = {stub[15:10], ~stub[9:5], ~stub[4:0]};
    end
  endfunction

  wire [3:0] present;

  assign present[0] = (head_count[4:0] != 5'd0);
  assign present[1] = (head_count[9:5] != 5'd0);
  assign present[2] = (head_count[14:10] != 5'd0);
  assign present[3] = (head_count[19:15] != 5'd0);

  // Keys are positions, which are unique, so exactly one present head beats all others.
  wire [15:0] key0 = sort_key(heads[15:0]);
  wire [15:0] key1 = sort_key(heads[41:26]);
  wire [15:0] key2 = sort_key(heads[67:52]);
  wire [15:0] key3 = sort_key(heads[93:78]);
  wire        above01 = key0 > key1;
  wire        above02 = key0 > key2;
  wire        above03 = key0 > key3;
  wire        above12 = key1 > key2;
  wire        above13 = key1 > key3;
  wire        above23 = key2 > key3;

  assign winner[0] = present[0] & (~present[1] | above01) & (~present[2] | above02) & (~present[3] | above03);
  assign winner[1] = present[1] & (~present[0] | ~above01) & (~present[2] | above12) & (~present[3] | above13);
  assign winner[2] = present[2] & (~present[0] | ~above02) & (~present[1] | ~above12) & (~present[3] | above23);
  assign winner[3] = present[3] & (~present[0] | ~above03) & (~present[1] | ~above13) & (~present[2] | ~above23);

  wire [25:0] winning_stub = ({26{winner[0]}} & heads[25:0]) | ({26{winner[1]}} & heads[51:26]) | ({26{winner[2]}} & heads[77:52]) | ({26{winner[3]}} & heads[103:78]);

  reg        any_lost;
  reg  [6:0] stub_total;
  reg  [4:0] remaining;
  reg  [3:0] rank;
  wire [4:0] word_total = (stub_total == 7'd0) ? 5'd1 : ((stub_total > 7'd16) ? 5'd16 : stub_total[4:0]);
  wire       fits = ({6'd0, word_total} + {10'd0, write_valid}) <= queue_free;
  wire       empty_event = (stub_total == 7'd0);
  wire       emit = (state == MERGE);
  wire       last = (remaining == 5'd1);

  assign finish = (state == DROP) | (emit & last);

  always @(posedge clk) begin
    if (!reset_n || !rst_n) begin
      write_valid <= 1'b0;
      event_drop <= 1'b0;
      stub_kept <= 1'b0;
      event_sent <= 1'b0;
    end else begin
      write_valid <= emit;
      event_drop <= (state == DROP);
      stub_kept <= emit & ~empty_event;
      event_sent <= emit & last;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (completed == 4'hf && head_ready == 4'hf) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          state <= (any_lost | ~fits) ? DROP : MERGE;
        end
        MERGE: begin
          if (last) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (state == IDLE) begin
      any_lost <= (head_lost != 4'd0);
      stub_total <= {2'd0, head_count[4:0]} + {2'd0, head_count[9:5]} + {2'd0, head_count[14:10]} + {2'd0, head_count[19:15]};
    end
    if (state == CHECK) begin
      remaining <= word_total;
      rank <= 4'd0;
    end
    if (emit) begin
      remaining <= remaining - 5'd1;
      rank <= rank + 4'd1;
      if (empty_event) begin
        write_word <= {2'b11, 55'd0, head_event};
      end else begin
        write_word <= {last, 26'd0, rank, winning_stub, head_event};
      end
    end
  end

endmodule
