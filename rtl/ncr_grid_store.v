// Grid store of four 512x64 macros with written-word bits and bank-select capture.
module ncr_grid_store (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,

  input  wire [3:0]   memory_enable,   // one per macro {event[0], bank}
  input  wire [3:0]   memory_write,
  input  wire [35:0]  memory_address,
  input  wire [239:0] write_data,
  input  wire [11:0]  write_slot,

  input  wire         issue_read,
  input  wire         issue_done,
  input  wire [6:0]   issue_event,
  input  wire [4:0]   issue_eta,
  input  wire [3:0]   issue_column,
  input  wire [7:0]   read_row_pair,   // one per bank
  input  wire [1:0]   read_in_sector,
  input  wire         read_slot_hit,
  input  wire [2:0]   read_slot,

  output reg  [59:0]  bank0_word,
  output reg  [59:0]  bank1_word,
  output reg          captured_read,
  output reg          captured_done,
  output reg  [6:0]   captured_event,
  output reg  [4:0]   captured_eta,
  output reg  [3:0]   captured_column
);

  genvar m;
  genvar c;

  // WRITTEN-WORD BITS

  reg  [127:0] word_written;   // bit {event slot, row pair}
  wire [511:0] set_by_macro;
  wire [255:0] read_data;
  wire [1:0]   read_seen;
  reg  [3:0]   read_select;

  wire [127:0] set_bits = set_by_macro[127:0] | set_by_macro[255:128] | set_by_macro[383:256] | set_by_macro[511:384];
  wire [127:0] clear_bits;

  generate
    for (c = 0; c < 8; c = c + 1) begin : gen_clear
      localparam [2:0] SLOT = c;

      assign clear_bits[16*c +: 16] = {16{issue_done & read_slot_hit & (read_slot == SLOT)}};
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      word_written <= 128'd0;
    end else begin
      word_written <= (word_written & ~clear_bits) | set_bits;
    end
  end

  // MACROS

  generate
    for (m = 0; m < 4; m = m + 1) begin : gen_macro
      localparam [1:0] MACRO = m;

      wire [8:0]  address = memory_address[9*m +: 9];
      wire [6:0]  word_index = {write_slot[3*m +: 3], address[2:0], MACRO[0]};
      wire        write_seen = word_written[word_index];
      wire [59:0] data = write_data[60*m +: 60];
      wire [59:0] cell_mask;
      wire [59:0] write_mask;

      // Every cell a write carries is hit, so its hit bit doubles as its mask
      for (c = 0; c < 20; c = c + 1) begin : gen_cell
        assign cell_mask[3*c +: 3] = {3{data[3*c + 2]}};
      end

      // First write of a word in an event clears the cells around the new ones
      assign write_mask = write_seen ? cell_mask : {60{1'b1}};

      for (c = 0; c < 128; c = c + 1) begin : gen_set
        localparam [6:0] INDEX = c;

        assign set_by_macro[128*m + c] = memory_write[m] & (word_index == INDEX);
      end

      ncr_sram_512x64 u_sram (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (memory_enable[m]),
        .write      (memory_write[m]),
        .address    (address),
        .write_data ({4'd0, data}),
        .write_mask ({4'd0, write_mask}),
        .read_data  (read_data[64*m +: 64])
      );
    end

    for (m = 0; m < 2; m = m + 1) begin : gen_bank
      wire [6:0] word_index = {read_slot, read_row_pair[4*m +: 4]};

      assign read_seen[m] = read_slot_hit & read_in_sector[m] & word_written[word_index];
    end
  endgenerate

  // BANK SELECT

  // The selects already carry the written-word bit and the sector edge, so the capture is
  // one AND-OR level behind the macro outputs. Macros 0 and 2 hold bank 0, 1 and 3 bank 1.
  always @(posedge clk) begin
    if (!rst_n) begin
      read_select <= 4'd0;
    end else begin
      read_select[0] <= issue_read & ~issue_event[0] & read_seen[0];
      read_select[1] <= issue_read & ~issue_event[0] & read_seen[1];
      read_select[2] <= issue_read & issue_event[0] & read_seen[0];
      read_select[3] <= issue_read & issue_event[0] & read_seen[1];
    end
  end

  // CAPTURE

  always @(posedge clk) begin
    bank0_word <= (read_data[59:0] & {60{read_select[0]}}) | (read_data[187:128] & {60{read_select[2]}});
    bank1_word <= (read_data[123:64] & {60{read_select[1]}}) | (read_data[251:192] & {60{read_select[3]}});
  end

  // WINDOW TOKEN

  reg       issued_read;
  reg       issued_done;
  reg [6:0] issued_event;
  reg [4:0] issued_eta;
  reg [3:0] issued_column;

  always @(posedge clk) begin
    if (!rst_n) begin
      issued_read <= 1'b0;
      issued_done <= 1'b0;
      captured_read <= 1'b0;
      captured_done <= 1'b0;
    end else begin
      issued_read <= issue_read;
      issued_done <= issue_done;
      captured_read <= issued_read;
      captured_done <= issued_done;
    end
  end

  always @(posedge clk) begin
    issued_event <= issue_event;
    issued_eta <= issue_eta;
    issued_column <= issue_column;
    captured_event <= issued_event;
    captured_eta <= issued_eta;
    captured_column <= issued_column;
  end

endmodule
