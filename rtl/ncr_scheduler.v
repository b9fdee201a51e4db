// Shares the four macros between the window read and the queued writes.
module ncr_scheduler (
  input  wire        issue_read,
  input  wire [6:0]  issue_event,
  input  wire [4:0]  issue_eta,

  input  wire [3:0]  write_valid,     // one per macro {event[0], bank}
  input  wire [35:0] write_address,
  output wire [3:0]  write_ready,

  output wire [3:0]  memory_enable,
  output wire [3:0]  memory_write,
  output wire [35:0] memory_address,

  output wire [7:0]  read_row_pair,   // one per bank
  output wire [1:0]  read_in_sector
);

  genvar m;

  // ROW PAIRS OF THE WINDOW

  wire [4:0] row_below = issue_eta - 5'd1;
  wire [4:0] row_above = issue_eta + 5'd1;
  wire [3:0] pair_below = row_below[4:1];
  wire [3:0] pair_above = row_above[4:1];

  // Rows -1 and 32 wrap to pairs 15 and 0 here and are masked as empty by the store.
  wire below_in_sector = issue_eta != 5'd0;
  wire above_in_sector = issue_eta != 5'd31;

  wire [3:0] bank0_pair = pair_below[0] ? pair_above : pair_below;
  wire [3:0] bank1_pair = pair_below[0] ? pair_below : pair_above;

  assign read_row_pair = {bank1_pair, bank0_pair};
  assign read_in_sector[0] = pair_below[0] ? above_in_sector : below_in_sector;
  assign read_in_sector[1] = pair_below[0] ? below_in_sector : above_in_sector;

  // MACRO ARBITRATION

  generate
    for (m = 0; m < 4; m = m + 1) begin : gen_macro
      localparam [1:0] MACRO = m;

      wire [3:0] read_pair = MACRO[0] ? bank1_pair : bank0_pair;
      wire       read_use = issue_read & (issue_event[0] == MACRO[1]);

      // A write goes wherever the read leaves the macro free
      assign write_ready[m] = ~read_use;
      assign memory_enable[m] = read_use | write_valid[m];
      assign memory_write[m] = write_valid[m] & ~read_use;
      assign memory_address[9*m +: 9] = read_use ? {issue_event[6:1], read_pair[3:1]} : write_address[9*m +: 9];
    end
  endgenerate

endmodule
