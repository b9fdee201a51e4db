// Tests a window for a stub and forms its charge sum, centroid and output word.
module ncr_stub_former (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [1:0]  partition_id,
  input  wire [1:0]  cfg_seed_threshold,
  input  wire [5:0]  cfg_stub_threshold,

  input  wire [26:0] window,         // cell 3*row + column, rows eta-1 to eta+1
  input  wire        window_read,
  input  wire        window_done,
  input  wire [6:0]  window_event,
  input  wire [4:0]  window_eta,
  input  wire [3:0]  window_column,

  output reg         stub_valid,
  output reg         stub_done,
  output reg  [6:0]  stub_event,
  output reg  [25:0] stub_data
);

  localparam CENTRE = 4;

  genvar i;

  function [2:0] weight;
    input [2:0] state;
    begin
      weight = state[2] ? ({1'b0, state[1:0]} + 3'd1) : 3'd0;
    end
  endfunction

  // Offset in quarter cells. floor((8 * |moment| + sum) / (2 * sum)) is the count of k from 1 to 4
  // with (2k - 1) * sum <= 8 * |moment|, so no divider is needed.
  function [3:0] centroid;
    input [4:0] moment;
    input [5:0] sum;
    reg   [3:0] magnitude;
    reg   [7:0] scaled;
    reg   [2:0] quarters;
    begin
      magnitude = moment[4] ? (4'd0 - moment[3:0]) : moment[3:0];
      scaled = {1'b0, magnitude, 3'd0};
      if (scaled >= 8'd7 * sum) begin
        quarters = 3'd4;
      end else if (scaled >= 8'd5 * sum) begin
        quarters = 3'd3;
      end else if (scaled >= 8'd3 * sum) begin
        quarters = 3'd2;
      end else if (scaled >= {2'd0, sum}) begin
        quarters = 3'd1;
      end else begin
        quarters = 3'd0;
      end
      centroid = moment[4] ? (4'd0 - {1'b0, quarters}) : {1'b0, quarters};
    end
  endfunction

  // CYCLE 3: CENTRE, LOCAL MAXIMUM, SUMS

  wire [26:0] weights;

  generate
    for (i = 0; i < 9; i = i + 1) begin : gen_weight
      assign weights[3*i +: 3] = weight(window[3*i +: 3]);
    end
  endgenerate

  wire [2:0] centre_weight = weights[3*CENTRE +: 3];
  wire       centre_seed = window[3*CENTRE + 2] & (window[3*CENTRE +: 2] >= cfg_seed_threshold);

  // Ties go to the neighbour before the centre (lower eta, or the same eta and a lower column).
  reg local_maximum;

  always @* begin : maximum_test
    integer k;
    local_maximum = 1'b1;
    for (k = 0; k < CENTRE; k = k + 1) begin
      local_maximum = local_maximum & (centre_weight > weights[3*k +: 3]);
    end
    for (k = CENTRE + 1; k < 9; k = k + 1) begin
      local_maximum = local_maximum & (centre_weight >= weights[3*k +: 3]);
    end
  end

  wire [3:0] lower_sum = weights[2:0] + weights[5:3] + weights[8:6];
  wire [3:0] middle_sum = weights[11:9] + weights[14:12] + weights[17:15];
  wire [3:0] upper_sum = weights[20:18] + weights[23:21] + weights[26:24];
  wire [3:0] left_sum = weights[2:0] + weights[11:9] + weights[20:18];
  wire [3:0] right_sum = weights[8:6] + weights[17:15] + weights[26:24];

  reg       formed_candidate;
  reg       formed_done;
  reg [6:0] formed_event;
  reg [4:0] formed_eta;
  reg [3:0] formed_column;
  reg [1:0] formed_class;
  reg [5:0] formed_sum;
  reg [4:0] formed_eta_moment;
  reg [4:0] formed_phi_moment;

  always @(posedge clk) begin
    if (!rst_n) begin
      formed_candidate <= 1'b0;
      formed_done <= 1'b0;
    end else begin
      formed_candidate <= window_read & centre_seed & local_maximum;
      formed_done <= window_done;
    end
  end

  always @(posedge clk) begin
    formed_event <= window_event;
    formed_eta <= window_eta;
    formed_column <= window_column;
    formed_class <= window[3*CENTRE +: 2];
    formed_sum <= {2'd0, lower_sum} + {2'd0, middle_sum} + {2'd0, upper_sum};
    formed_eta_moment <= {1'b0, upper_sum} - {1'b0, lower_sum};
    formed_phi_moment <= {1'b0, right_sum} - {1'b0, left_sum};
  end

  // CYCLE 4: CENTROID

  reg       centred_candidate;
  reg       centred_done;
  reg [6:0] centred_event;
  reg [4:0] centred_eta;
  reg [3:0] centred_column;
  reg [1:0] centred_class;
  reg [5:0] centred_sum;
  reg [3:0] centred_eta_offset;
  reg [3:0] centred_phi_offset;

  always @(posedge clk) begin
    if (!rst_n) begin
      centred_candidate <= 1'b0;
      centred_done <= 1'b0;
    end else begin
      centred_candidate <= formed_candidate;
      centred_done <= formed_done;
    end
  end

  always @(posedge clk) begin
    centred_event <= formed_event;
    centred_eta <= formed_eta;
    centred_column <= formed_column;
    centred_class <= formed_class;
    centred_sum <= formed_sum;
    centred_eta_offset <= centroid(formed_eta_moment, formed_sum);
    centred_phi_offset <= centroid(formed_phi_moment, formed_sum);
  end

  // CYCLE 5: STUB THRESHOLD AND OUTPUT WORD

  wire [2:0] local_phi = centred_column[2:0] - 3'd1;
  wire       stub_found = centred_candidate & (centred_sum >= cfg_stub_threshold);

  // The output word is reset and loaded only with a stub or a done marker, so it is never unknown.
  always @(posedge clk) begin
    if (!rst_n) begin
      stub_valid <= 1'b0;
      stub_done <= 1'b0;
      stub_event <= 7'd0;
      stub_data <= 26'd0;
    end else begin
      stub_valid <= stub_found;
      stub_done <= centred_done;
      if (stub_found | centred_done) begin
        stub_event <= centred_event;
      end
      if (stub_found) begin
        stub_data <= {centred_class, centred_phi_offset, centred_eta_offset, centred_sum, partition_id, local_phi, centred_eta};
      end
    end
  end

endmodule
