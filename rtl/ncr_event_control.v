// Opens the event named at each strobe and streams the closes to the aligners.
module ncr_event_control (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       evt_strobe,
  input  wire [6:0] evt_index,
  input  wire [1:0] close_delay,     // from the register file on s_axi_aclk
  input  wire       close_space,     // every aligner has room for a close token
  input  wire       event_done,      // the sorter has sent or dropped an event

  output reg        any_open,
  output reg  [6:0] oldest,
  output reg  [6:0] newest,
  output reg        range_step,      // the range above has just changed
  output wire       close_issue,     // registered in every aligner
  output wire [6:0] close_next,

  output reg        strobe_ignored,
  output reg        index_jump
);

  // PIN REGISTERS

  reg       strobe_sampled;
  reg [6:0] index_sampled;
  reg [1:0] delay_sampled;   // clk copy of CLOSE_DELAY

  always @(posedge clk) begin
    strobe_sampled <= evt_strobe;
    index_sampled <= evt_index;
    delay_sampled <= close_delay;
  end

  // SLOT TIMER

  reg [5:0] since_strobe;   // cycles since the last accepted strobe, stops at 45
  reg       strobe_seen;

  // CLOSE QUEUE

  // The aligners' room is registered here because it is gathered from the whole die.
  reg         space_seen;
  reg  [55:0] queue;
  reg  [3:0]  queue_count;
  reg  [6:0]  walk_event;
  reg  [1:0]  walk_left;
  wire        walk_push = (walk_left != 2'd0);
  wire        issue = (queue_count != 4'd0) & space_seen;
  wire [3:0]  landing = queue_count - {3'd0, issue};
  wire [15:0] landing_slot = 16'd1 << landing;
  wire [62:0] shifted = {7'd0, queue};

  assign close_issue = issue;
  assign close_next = queue[6:0];

  // STROBE RULES

  wire [6:0] n = index_sampled;
  wire [6:0] ahead = n - newest;
  wire [6:0] from_oldest = n - oldest;
  wire [6:0] delay = {5'd0, delay_sampled};
  wire       slot_over = ~strobe_seen | (since_strobe == 6'd45);

  // The queue must have room for the two closes that a strobe can bring. It only fills when
  // the aligners have had no room for several slots, and the strobe is then refused and
  // counted as ignored.
  wire       room = (queue_count <= 4'd6);

  // An index among the last eight accepted may still have words, seeds or stubs in flight, so a
  // strobe that names it again is refused. After an index jump these need not be consecutive.
  reg  [55:0] history;
  reg  [7:0]  history_valid;
  wire [7:0]  history_match;

  genvar entry;
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_history
      assign history_match[entry] = history_valid[entry] & (history[7*entry +: 7] == n);
    end
  endgenerate

  wire       recent = |history_match;

  // EVENTS IN FLIGHT

  // An event counts from its strobe until the sorter has sent or dropped it. Eight is the most
  // that the partitions' stores and the sorter's completion queues hold, so a strobe that would
  // open a ninth is refused.
  reg  [3:0] in_flight;
  wire       flight_room = (in_flight != 4'd8);

  wire       accept = strobe_sampled & slot_over & room & flight_room & ~recent;
  wire       follows = any_open & (ahead == 7'd1);
  wire       jumps = any_open & ~follows;
  wire       delay_reached = (from_oldest >= delay);
  wire [1:0] follow_closes = from_oldest[1:0] - delay_sampled + 2'd1;
  wire [1:0] jump_closes = newest[1:0] - oldest[1:0] + 2'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= 8'd0;
    end else if (accept) begin
      history_valid <= {history_valid[6:0], 1'b1};
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      history <= {history[48:0], n};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 4'd0;
    end else begin
      in_flight <= in_flight + {3'd0, accept} - {3'd0, event_done & (in_flight != 4'd0)};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      any_open <= 1'b0;
      range_step <= 1'b0;
      strobe_seen <= 1'b0;
      since_strobe <= 6'd0;
      walk_left <= 2'd0;
      strobe_ignored <= 1'b0;
      index_jump <= 1'b0;
    end else begin
      strobe_ignored <= strobe_sampled & ~accept;
      index_jump <= accept & jumps;
      range_step <= accept;

      if (accept) begin
        strobe_seen <= 1'b1;
        since_strobe <= 6'd1;
      end else if (since_strobe != 6'd45) begin
        since_strobe <= since_strobe + 6'd1;
      end

      if (walk_push) begin
        walk_event <= walk_event + 7'd1;
        walk_left <= walk_left - 2'd1;
      end

      if (accept) begin
        any_open <= 1'b1;
        newest <= n;
        if (!any_open || jumps) begin
          oldest <= n;
        end else if (delay_reached) begin
          oldest <= n - delay + 7'd1;
        end
        if (jumps) begin
          walk_event <= oldest;
          walk_left <= jump_closes;
        end else if (follows && delay_reached) begin
          walk_event <= oldest;
          walk_left <= follow_closes;
        end
      end
    end
  end

  // CLOSE STREAM

  integer slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 4'd0;
    end else begin
      queue_count <= queue_count + {3'd0, walk_push} - {3'd0, issue};
    end
  end

  // No reset, since the queue is empty while the aligners clear theirs.
  always @(posedge clk) begin
    space_seen <= close_space;
  end

  always @(posedge clk) begin
    for (slot = 0; slot < 8; slot = slot + 1) begin
      if (walk_push && landing_slot[slot]) begin
        queue[7*slot +: 7] <= walk_event;
      end else if (issue) begin
        queue[7*slot +: 7] <= shifted[7*slot+7 +: 7];
      end
    end
  end

endmodule
