// Finished stub list of one partition, read out largest first during the merge.
module ncr_merge_bank (
  input  wire         clk,
  input  wire         clear,
  input  wire         load,
  input  wire [415:0] load_entries,
  input  wire [4:0]   load_count,
  input  wire         pop,
  output wire [25:0]  head_stub,
  output reg  [4:0]   count
);

  reg [415:0] entries;

  assign head_stub = entries[25:0];

  always @(posedge clk) begin
    if (load) begin
      count <= load_count;
    end else if (clear) begin
      count <= 5'd0;
    end else if (pop) begin
      count <= count - 5'd1;
    end
  end

  always @(posedge clk) begin
    if (load | pop) begin
      entries <= load ? load_entries : {26'd0, entries[415:26]};
    end
  end

endmodule
