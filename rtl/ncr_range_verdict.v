// Judges the event of a link word against an open range.
module ncr_range_verdict (
  input  wire [6:0] word_event,
  input  wire       any_open,
  input  wire [6:0] oldest,
  input  wire [6:0] newest,
  output wire [1:0] verdict        // store, late, early, or judge again at the head
);

  localparam STORE = 2'd0;
  localparam LATE = 2'd1;
  localparam EARLY = 2'd2;
  localparam CURRENT = 2'd3;

  wire [6:0] open_span = newest - oldest;
  wire [6:0] behind = newest - word_event;
  wire [6:0] ahead = word_event - newest;

  wire is_open = any_open & (behind <= open_span);
  wire is_next = ~any_open | (ahead == 7'd1);
  wire is_early = any_open & ~ahead[6] & (ahead[5:1] != 5'd0);

  assign verdict = is_open ? STORE : (is_next ? CURRENT : (is_early ? EARLY : LATE));

endmodule
