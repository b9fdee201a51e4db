// Saturating 32-bit event counters of the core clock domain.
module ncr_counters (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [11:0]  late_drop,
  input  wire [11:0]  early_drop,
  input  wire [3:0]   dead_drop,
  input  wire [3:0]   seed_drop,
  input  wire         event_drop,
  input  wire [3:0]   seed_issue,
  input  wire         stub_kept,
  input  wire         event_sent,
  input  wire         strobe_ignored,
  input  wire         index_jump,

  output wire [319:0] counts     // in register order, LATE_DROPS first
);

  function [3:0] ones;
    input [11:0] pulses;
    integer k;
    begin
      ones = 4'd0;
      for (k = 0; k < 12; k = k + 1) begin
        ones = ones + {3'd0, pulses[k]};
      end
    end
  endfunction

  function [31:0] saturating_sum;
    input [31:0] value;
    input [3:0]  increment;
    reg   [32:0] sum;
    begin
      sum = {1'b0, value} + {29'd0, increment};
      saturating_sum = sum[32] ? 32'hffffffff : sum[31:0];
    end
  endfunction

  // INCREMENTS

  // pulses per cycle, registered
  reg [39:0] increments;

  always @(posedge clk) begin
    if (!rst_n) begin
      increments <= 40'd0;
    end else begin
      increments[3:0] <= ones(late_drop);
      increments[7:4] <= ones(early_drop);
      increments[11:8] <= ones({8'd0, dead_drop});
      increments[15:12] <= ones({8'd0, seed_drop});
      increments[19:16] <= {3'd0, event_drop};
      increments[23:20] <= ones({8'd0, seed_issue});
      increments[27:24] <= {3'd0, stub_kept};
      increments[31:28] <= {3'd0, event_sent};
      increments[35:32] <= {3'd0, strobe_ignored};
      increments[39:36] <= {3'd0, index_jump};
    end
  end

  // COUNTERS

  reg [319:0] values;

  assign counts = values;

  integer c;

  always @(posedge clk) begin
    if (!rst_n) begin
      values <= 320'd0;
    end else begin
      for (c = 0; c < 10; c = c + 1) begin
        values[32*c +: 32] <= saturating_sum(values[32*c +: 32], increments[4*c +: 4]);
      end
    end
  end

endmodule
