// AXI4-Lite register file with the configuration and the read view of the counters.
module ncr_axi_regs (
  input  wire          s_axi_aclk,
  input  wire          s_axi_aresetn,
  input  wire [11:0]   s_axi_awaddr,
  input  wire          s_axi_awvalid,
  output wire          s_axi_awready,
  input  wire [31:0]   s_axi_wdata,
  input  wire [3:0]    s_axi_wstrb,
  input  wire          s_axi_wvalid,
  output wire          s_axi_wready,
  output reg  [1:0]    s_axi_bresp,
  output wire          s_axi_bvalid,
  input  wire          s_axi_bready,
  input  wire [11:0]   s_axi_araddr,
  input  wire          s_axi_arvalid,
  output wire          s_axi_arready,
  output reg  [31:0]   s_axi_rdata,
  output reg  [1:0]    s_axi_rresp,
  output wire          s_axi_rvalid,
  input  wire          s_axi_rready,

  input  wire [319:0]  counts,
  output reg  [1:0]    close_delay,
  output reg  [1:0]    seed_threshold,
  output reg  [5:0]    stub_threshold,
  output wire [1023:0] dead_mask      // bit 32 r + c for eta r, phi c
);

  localparam OKAY = 2'b00;
  localparam SLVERR = 2'b10;

  // PIN REGISTERS

  reg        reset_n;
  reg [9:0]  write_word;       // byte address bits 11:2
  reg        write_address_valid;
  reg [31:0] write_data;
  reg [3:0]  write_strobe;
  reg        write_data_valid;
  reg [9:0]  read_word;
  reg        read_address_valid;

  // Write data reads as zero while the reset pin is low, so the dead-mask rows, which are enabled
  // in reset, clear without a reset term on every bit.
  always @(posedge s_axi_aclk) begin
    reset_n <= s_axi_aresetn;
    write_word <= s_axi_awaddr[11:2];
    write_address_valid <= s_axi_awvalid;
    write_data <= s_axi_wdata & {32{s_axi_aresetn}};
    write_strobe <= s_axi_wstrb;
    write_data_valid <= s_axi_wvalid;
    read_word <= s_axi_araddr[11:2];
    read_address_valid <= s_axi_arvalid;
  end

  // HANDSHAKES

  // Ready rises in the cycle after the sampled valid and the transfer completes at the next
  // edge, where the master still holds its request. bready and rready end a response at the
  // edge that they are seen, so they reach the valid registers without a pin register.
  reg write_ready;
  reg response_valid;
  reg read_ready;
  reg data_valid;

  assign s_axi_awready = write_ready & reset_n;
  assign s_axi_wready = write_ready & reset_n;
  assign s_axi_bvalid = response_valid & reset_n;
  assign s_axi_arready = read_ready & reset_n;
  assign s_axi_rvalid = data_valid & reset_n;

  wire write_commit = write_ready & reset_n;
  wire read_commit = read_ready & reset_n;

  always @(posedge s_axi_aclk) begin
    if (!reset_n) begin
      write_ready <= 1'b0;
      response_valid <= 1'b0;
      read_ready <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      write_ready <= write_address_valid & write_data_valid & ~write_ready & ~response_valid;
      if (write_ready) begin
        response_valid <= 1'b1;
      end else if (s_axi_bready) begin
        response_valid <= 1'b0;
      end
      read_ready <= read_address_valid & ~read_ready & ~data_valid;
      if (read_ready) begin
        data_valid <= 1'b1;
      end else if (s_axi_rready) begin
        data_valid <= 1'b0;
      end
    end
  end

  // WRITE DECODE

  wire       write_close_delay = (write_word == 10'h001);
  wire       write_seed = (write_word == 10'h002);
  wire       write_stub = (write_word == 10'h003);
  wire       write_dead = (write_word[9:5] == 5'b00010);
  wire       write_allowed = write_close_delay | write_seed | write_stub | write_dead;

  always @(posedge s_axi_aclk) begin
    if (write_commit) begin
      s_axi_bresp <= write_allowed ? OKAY : SLVERR;
    end
  end

  // CONFIGURATION

  // CLOSE_DELAY 0 stores 1, 3 stores 2
  wire [1:0] delay_written = (write_data[1:0] == 2'd0) ? 2'd1 : ((write_data[1:0] == 2'd3) ? 2'd2 : write_data[1:0]);

  always @(posedge s_axi_aclk) begin
    if (!reset_n) begin
      close_delay <= 2'd1;
      seed_threshold <= 2'd1;
      stub_threshold <= 6'd1;
    end else if (write_commit && write_strobe[0]) begin
      if (write_close_delay) begin
        close_delay <= delay_written;
      end
      if (write_seed) begin
        seed_threshold <= write_data[1:0];
      end
      if (write_stub) begin
        stub_threshold <= write_data[5:0];
      end
    end
  end

  // DEAD MASK

  // one enable per row and byte lane
  genvar row;
  genvar lane;
  generate
    for (row = 0; row < 32; row = row + 1) begin : g_row
      for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
        reg [7:0] lane_bits;

        always @(posedge s_axi_aclk) begin
          if (~reset_n | (write_commit & write_dead & (write_word[4:0] == row) & write_strobe[lane])) begin
            lane_bits <= write_data[8*lane +: 8];
          end
        end

        assign dead_mask[32*row + 8*lane +: 8] = lane_bits;
      end
    end
  endgenerate

  // READ MUX

  wire        read_control = (read_word[9:2] == 8'd0);
  wire        read_dead = (read_word[9:5] == 5'b00010);
  wire        read_count = (read_word[9:4] == 6'b001000) & (read_word[3:0] <= 4'd9);
  wire [31:0] control_value = (read_word[1:0] == 2'd0) ? 32'h4E435231 :
                              (read_word[1:0] == 2'd1) ? {30'd0, close_delay} :
                              (read_word[1:0] == 2'd2) ? {30'd0, seed_threshold} :
                              {26'd0, stub_threshold};
  wire [31:0] dead_value = dead_mask[32*read_word[4:0] +: 32];
  wire [511:0] count_table = {192'd0, counts};
  wire [31:0] count_value = count_table[32*read_word[3:0] +: 32];
  wire [31:0] read_value = read_control ? control_value :
                           read_dead ? dead_value :
                           read_count ? count_value :
                           32'd0;

  always @(posedge s_axi_aclk) begin
    if (read_commit) begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= (read_control | read_dead | read_count) ? OKAY : SLVERR;
    end
  end

endmodule
