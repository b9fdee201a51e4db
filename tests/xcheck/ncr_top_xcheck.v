`timescale 1ns/1ps
// Four-state reset check: no control output of the top is unknown once reset has acted.
module ncr_top_xcheck;

  // CLOCKS
  reg clk = 1'b0;
  reg link_clk = 1'b0;
  reg s_axi_aclk = 1'b0;

  always #4.3478 clk = ~clk;
  always #4.15835 link_clk = ~link_clk;
  always @(posedge clk) s_axi_aclk <= ~s_axi_aclk;

  // STIMULUS
  reg          rst_n = 1'b0;
  reg          link_rst_n = 1'b0;
  reg          s_axi_aresetn = 1'b0;
  reg          evt_strobe = 1'b0;
  reg  [6:0]   evt_index = 7'd0;
  reg  [383:0] link_data = 384'd0;
  reg  [11:0]  link_valid = 12'd0;
  reg          stub_ready = 1'b1;

  wire [11:0]  link_ready;
  wire [63:0]  stub_data;
  wire         stub_valid;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire [1:0]   s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_rresp;
  wire         s_axi_rvalid;
  wire [11:0]  scan_out;

  ncr_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .evt_strobe    (evt_strobe),
    .evt_index     (evt_index),
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_n),
    .link_data     (link_data),
    .link_valid    (link_valid),
    .link_ready    (link_ready),
    .stub_data     (stub_data),
    .stub_valid    (stub_valid),
    .stub_ready    (stub_ready),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUTS
  wire [17:0] control = {link_ready, stub_valid, s_axi_awready, s_axi_wready, s_axi_bvalid,
                         s_axi_arready, s_axi_rvalid};
  reg         checking = 1'b0;
  integer     errors = 0;
  integer     stub_words = 0;

  always @(negedge clk) begin
    if (checking && ^control === 1'bx) begin
      errors = errors + 1;
      if (errors <= 5)
        $display("XCHECK unknown control output %b at %0t", control, $time);
    end
    if (checking && stub_valid === 1'b1 && stub_ready)
      stub_words = stub_words + 1;
  end

  // TRAFFIC
  // One word on every link for each of a few events, with the store never written before.
  integer link;
  integer event_number;

  initial begin
    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    link_rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (2) @(posedge clk);
    checking = 1'b1;

    for (event_number = 0; event_number < 6; event_number = event_number + 1) begin
      @(posedge clk);
      evt_strobe <= 1'b1;
      evt_index <= event_number;
      @(posedge clk);
      evt_strobe <= 1'b0;
      @(posedge link_clk);
      for (link = 0; link < 12; link = link + 1)
        link_data[32*link +: 32] <= {13'd0, 2'd3, 5'(2 * link + 4), 5'(event_number + 10), 7'(event_number)};
      link_valid <= 12'hfff;
      @(posedge link_clk);
      link_valid <= 12'd0;
      repeat (60) @(posedge clk);
    end

    repeat (300) @(posedge clk);
    // The events must reach the stub port, or the check has judged an idle block.
    $display("stub words %0d", stub_words);
    if (errors == 0 && stub_words >= 5)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
