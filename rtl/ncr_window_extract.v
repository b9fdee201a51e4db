// Picks the 3x3 window around a seed out of the two captured row-pair words.
module ncr_window_extract (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [59:0] bank0_word,
  input  wire [59:0] bank1_word,
  input  wire        captured_read,
  input  wire        captured_done,
  input  wire [6:0]  captured_event,
  input  wire [4:0]  captured_eta,
  input  wire [3:0]  captured_column,

  output reg  [26:0] window,         // three cells a row, rows eta-1 to eta+1
  output reg         window_read,
  output reg         window_done,
  output reg  [6:0]  window_event,
  output reg  [4:0]  window_eta,
  output reg  [3:0]  window_column
);

  // ROWS

  // Row r lies in bank r[1] at half r[0], so the two low bits of a row pick it among the
  // four captured rows.
  wire [119:0] rows = {bank1_word, bank0_word};
  wire [1:0]   lower_row = captured_eta[1:0] - 2'd1;
  wire [1:0]   upper_row = captured_eta[1:0] + 2'd1;

  wire [29:0] lower_cells = rows[30*lower_row +: 30];
  wire [29:0] centre_cells = rows[30*captured_eta[1:0] +: 30];
  wire [29:0] upper_cells = rows[30*upper_row +: 30];

  // COLUMNS

  // Seeds lie in the owned columns 1 to 8, so the window never leaves the ten stored columns.
  function [8:0] around_column;
    input [29:0] cells;
    input [3:0]  column;
    begin
      case (column)
        4'd1:    around_column = cells[8:0];
        4'd2:    around_column = cells[11:3];
        4'd3:    around_column = cells[14:6];
        4'd4:    around_column = cells[17:9];
        4'd5:    around_column = cells[20:12];
        4'd6:    around_column = cells[23:15];
        4'd7:    around_column = cells[26:18];
        4'd8:    around_column = cells[29:21];
        default: around_column = 9'd0;
      endcase
    end
  endfunction

  wire [8:0] lower_window = around_column(lower_cells, captured_column);
  wire [8:0] centre_window = around_column(centre_cells, captured_column);
  wire [8:0] upper_window = around_column(upper_cells, captured_column);

  // WINDOW REGISTER

  always @(posedge clk) begin
    if (!rst_n) begin
      window_read <= 1'b0;
      window_done <= 1'b0;
    end else begin
      window_read <= captured_read;
      window_done <= captured_done;
    end
  end

  always @(posedge clk) begin
    window <= {upper_window, centre_window, lower_window};
    window_event <= captured_event;
    window_eta <= captured_eta;
    window_column <= captured_column;
  end

endmodule
