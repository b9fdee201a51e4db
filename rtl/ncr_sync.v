// Two-flop synchronizer for a level signal from another clock domain.
module ncr_sync (
  input  wire clk,
  input  wire data_in,
  output wire data_out
);

  // No reset, so that a reset of the receiving domain never forges a level
  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= data_in;
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule
