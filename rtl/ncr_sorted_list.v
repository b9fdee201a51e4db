// Insertion list that keeps the sixteen largest stubs of one partition's current event.
module ncr_sorted_list (
  input  wire         clk,
  input  wire         clear,
  input  wire         insert,
  input  wire [25:0]  insert_stub,   // {class, phi_offset, eta_offset, charge_sum, phi, eta}
  output wire [415:0] entries,       // largest first
  output reg  [4:0]   count
);

  // charge sum, then lower phi, then lower eta
  function [15:0] sort_key;
    input [15:0] stub;    // {charge_sum, phi, eta}
    begin
      sort_key = {stub[15:10], ~stub[9:5], ~stub[4:0]};
    end
  endfunction

  // ORDER

  reg  [15:0]  filled;    // thermometer of valid entries
  wire [15:0]  new_key = sort_key(insert_stub[15:0]);
  wire [15:0]  stays;     // entry ranks above the new stub
  wire [415:0] above = {entries[389:0], insert_stub};

  genvar slot;
  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : g_compare
      assign stays[slot] = filled[slot] & ~clear & (sort_key(entries[26*slot +: 16]) > new_key);
    end
  endgenerate

  wire [15:0] stays_before = {stays[14:0], 1'b1};
  wire [15:0] reached = {filled[14:0] & ~{15{clear}}, 1'b1};   // entry is valid or the first free one

  always @(posedge clk) begin
    if (clear) begin
      filled <= {15'd0, insert};
      count <= {4'd0, insert};
    end else if (insert) begin
      filled <= {filled[14:0], 1'b1};
      if (count != 5'd16) begin
        count <= count + 5'd1;
      end
    end
  end

  // ENTRIES

  // one enable per entry
  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : g_entry
      reg [25:0] stub;

      always @(posedge clk) begin
        if (insert & ~stays[slot] & reached[slot]) begin
          stub <= stays_before[slot] ? insert_stub : above[26*slot +: 26];
        end
      end

      assign entries[26*slot +: 26] = stub;
    end
  endgenerate

endmodule
