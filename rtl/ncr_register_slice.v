// Two-entry register slice that registers both the data and the ready path.
module ncr_register_slice #(
  parameter WIDTH = 19
) (
  input  wire             clk,
  input  wire             rst_n,

  input  wire             in_valid,
  output wire             in_ready,
  input  wire [WIDTH-1:0] in_data,

  output reg              out_valid,
  output reg  [WIDTH-1:0] out_data,
  input  wire             out_ready
);

  reg             spare_valid;
  reg [WIDTH-1:0] spare_data;

  assign in_ready = ~spare_valid;

  wire take = in_valid & ~spare_valid;
  wire drain = ~out_valid | out_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (drain) begin
      out_valid <= spare_valid | take;
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid | take;
    end
  end

  always @(posedge clk) begin
    if (drain) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (!drain && take) begin
      spare_data <= in_data;
    end
  end

endmodule
