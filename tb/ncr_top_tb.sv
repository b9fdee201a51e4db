`timescale 1ns/1ps

module ncr_top_tb;

  // CASE ENTRY TAGS
  localparam logic [7:0] SLOT       = 8'h01;
  localparam logic [7:0] WORD       = 8'h02;
  localparam logic [7:0] AXI_WRITE  = 8'h03;
  localparam logic [7:0] AXI_READ   = 8'h04;
  localparam logic [7:0] CORE_RESET = 8'h05;
  localparam logic [7:0] LINK_RESET = 8'h06;
  localparam logic [7:0] AXI_RESET  = 8'h07;
  localparam logic [7:0] STUB_READY = 8'h08;
  localparam logic [7:0] DRAIN      = 8'h09;
  localparam logic [7:0] EVENT      = 8'h10;
  localparam logic [7:0] OPTION     = 8'h11;
  localparam logic [7:0] STUB_WORD  = 8'h12;
  localparam logic [7:0] FINISH     = 8'hFF;

  localparam int ENTRIES = 16384;
  localparam int LINKS = 12;
  localparam int NO_DEADLINE = 24'hFFFFFF;
  localparam int LINK_MARGIN = 14;        // link cycles kept between a word and its closing strobe
  localparam int LINK_READY_LIMIT = 12;
  localparam int AXI_LIMIT = 64;
  localparam int DRAIN_LIMIT = 20000;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // CLOCKS
  // s_axi_aclk toggles in the same process and time step as the rising clk, so that their edges coincide.
  real period_ns = 8.6956;
  real link_period_ns = 8.3167;
  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic link_clk = 1'b0;
  int cycle = 0;
  int link_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    link_period_ns = 8.3167 * period_ns / 8.6956;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(period_ns / 2.0);
      cycle++;
      clk = 1'b0;
    end
  end

  // The link clock starts 1.37 ns late and runs on its own period, so its phase drifts against clk.
  initial begin
    #1.37;
    forever begin
      #(link_period_ns / 2.0);
      link_clk = 1'b1;
      #(link_period_ns / 2.0);
      link_cycle++;
      link_clk = 1'b0;
    end
  end

  // DUT
  logic         rst_n = 1'b0;
  logic         link_rst_n = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic         evt_strobe = 1'b0;
  logic [6:0]   evt_index = '0;
  logic [383:0] link_data = '0;
  logic [11:0]  link_valid = '0;
  logic [11:0]  link_ready;
  logic [63:0]  stub_data;
  logic         stub_valid;
  logic         stub_ready = 1'b1;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [11:0]  scan_out;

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
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  // CASE FILES
  string test = "random";
  string folder = "tests/cases";
  logic [127:0] stimulus [0:ENTRIES-1];
  logic [127:0] expected [0:ENTRIES-1];

  function automatic logic [7:0] tag_of(input logic [127:0] line);
    return line[127:120];
  endfunction

  function automatic int a_of(input logic [127:0] line);
    return int'(line[119:104]);
  endfunction

  function automatic int delay_of(input logic [127:0] line);
    return int'(line[103:88]);
  endfunction

  function automatic int b_of(input logic [127:0] line);
    return int'(line[87:64]);
  endfunction

  // SCHEDULE
  // Times are cycles of clk: a value driven at the falling edge that ends cycle c is sampled at the next rising edge.
  int slot_start [$];
  int strobe_cycle [$];
  logic [6:0] strobe_index [$];
  int word_link [$];
  real word_release [$];
  logic [31:0] word_data [$];
  int word_deadline [$];
  bit word_cleared [$];                   // must be taken before the next link reset
  logic agents_go = 1'b0;
  logic [127:0] axi_operation [$];
  int axi_cycle [$];
  logic [127:0] final_reads [$];
  int core_reset_cycle [$];
  int core_reset_length [$];
  real link_reset_time [$];
  int link_reset_length [$];
  int ready_cycle [$];
  int ready_value [$];

  function automatic real sample_time(input int start);
    return (real'(start) + 0.5) * period_ns;
  endfunction

  // EXPECTED EVENTS
  int event_index [$];
  bit event_optional [$];
  int event_option_first [$];
  int event_option_count [$];
  int option_word_first [$];
  int option_word_count [$];
  logic [63:0] expected_words [$];

  // CHECK STATE
  int errors = 0;
  int event_pointer = 0;
  int events_received = 0;
  int optional_skipped = 0;
  int words_received = 0;
  logic [63:0] received [$];
  logic rst_sampled = 1'b0;
  logic link_rst_sampled = 1'b0;
  logic axi_rst_sampled = 1'b0;
  logic monitor_on = 1'b0;
  logic held_valid = 1'b0;
  logic [63:0] held_data = '0;
  logic random_ready = 1'b0;
  logic ready_request = 1'b1;
  longint dropped_sum = 0;
  int link_ready_wait = -1;
  logic [11:0] link_ready_seen = '0;
`ifdef NCR_SUSTAINED
  int window_start = 0;
  int window_end = 0;
  int window_words = 0;
  int stubs_sent = 0;
  int event_drops = -1;
`endif

  task automatic fail(input string text);
    errors++;
    if (errors <= 25)
      $display("ERROR at %0.1f ns (cycle %0d): %s", $realtime, cycle, text);
  endtask

  function automatic string describe(input logic [63:0] word);
    if (word[62])
      return $sformatf("event %0d empty%s", word[6:0], word[63] ? " last" : "");
    return $sformatf("event %0d eta %0d phi %0d sum %0d offsets %0d %0d class %0d rank %0d%s", word[6:0], word[11:7],
                     word[16:12], word[22:17], $signed(word[26:23]), $signed(word[30:27]), word[32:31], word[36:33],
                     word[63] ? " last" : "");
  endfunction

  // STUB PORT CHECK
  function automatic bit option_matches(input int option);
    if (received.size() != option_word_count[option])
      return 1'b0;
    foreach (received[i])
      if (received[i] !== expected_words[option_word_first[option] + i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit event_matches(input int number);
    for (int option = 0; option < event_option_count[number]; option++)
      if (option_matches(event_option_first[number] + option))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic report_mismatch();
    int option;
    if (event_pointer >= event_index.size()) begin
      fail($sformatf("%0d words of event %0d after the last expected event", received.size(), received[0][6:0]));
      return;
    end
    option = event_option_first[event_pointer];
    fail($sformatf("event %0d gave %0d words, the model expects event %0d with %0d words (%0d options)",
                   received[0][6:0], received.size(), event_index[event_pointer], option_word_count[option],
                   event_option_count[event_pointer]));
    if (errors <= 25)
      for (int i = 0; i < received.size() || i < option_word_count[option]; i++)
        $display("  %2d got %-70s want %s", i, i < received.size() ? describe(received[i]) : "-",
                 i < option_word_count[option] ? describe(expected_words[option_word_first[option] + i]) : "-");
  endtask

  task automatic take_event();
    int start = event_pointer;
    while (event_pointer < event_index.size()) begin
      if (event_matches(event_pointer)) begin
        optional_skipped += event_pointer - start;
        event_pointer++;
        events_received++;
        received.delete();
        return;
      end
      if (!event_optional[event_pointer])
        break;
      event_pointer++;
    end
    event_pointer = start;
    report_mismatch();

    // Resume after the expected event of the same index, so that one fault is reported once
    for (int number = start; number < event_index.size() && number < start + 8; number++)
      if (received[0][6:0] == event_index[number][6:0]) begin
        event_pointer = number + 1;
        break;
      end
    received.delete();
  endtask

  function automatic bit events_complete();
    for (int number = event_pointer; number < event_index.size(); number++)
      if (!event_optional[number])
        return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk)
    rst_sampled <= rst_n;

  always @(posedge link_clk)
    link_rst_sampled <= link_rst_n;

  always @(posedge s_axi_aclk)
    axi_rst_sampled <= s_axi_aresetn;

  // stub_ready is driven here alone, before the transfer check, so that the check sees the value of the coming edge.
  always @(negedge clk) begin
    if (random_ready)
      stub_ready = $urandom_range(0, 9) < 7;
    else
      stub_ready = ready_request;
    if (monitor_on) begin
      if (!rst_sampled) begin
        if (stub_valid !== 1'b0)
          fail("stub_valid high while rst_n is low");
        if (received.size() != 0) begin
          if (!event_optional[event_pointer])
            fail($sformatf("core reset cut event %0d, which the model does not let go", received[0][6:0]));
          received.delete();
        end
        held_valid = 1'b0;
      end else begin
        if (held_valid && (stub_valid !== 1'b1 || stub_data !== held_data))
          fail("stub_data or stub_valid changed while stub_ready was low");
        if (stub_valid === 1'b1 && stub_ready === 1'b1) begin
          words_received++;
`ifdef NCR_SUSTAINED
          if (stub_data[62] !== 1'b1)
            stubs_sent++;
          if (cycle >= window_start && cycle < window_end)
            window_words++;
`endif
          received.push_back(stub_data);
          if (stub_data[63])
            take_event();
        end
        held_valid = stub_valid === 1'b1 && stub_ready === 1'b0;
        held_data = stub_data;
      end
      if (!axi_rst_sampled && cycle % 2 == 0 && {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
        fail("AXI ready or valid high while s_axi_aresetn is low");
    end
  end

  always @(negedge link_clk) begin
    if (monitor_on) begin
      if (!link_rst_sampled && link_ready !== 12'd0)
        fail($sformatf("link_ready %h while link_rst_n is low", link_ready));
      if (link_ready_wait >= 0) begin
        link_ready_seen = link_ready_seen | link_ready;
        if (link_ready_seen == 12'hFFF)
          link_ready_wait = -1;
        else if (link_ready_wait > LINK_READY_LIMIT) begin
          fail($sformatf("link_ready %h, not every link ready %0d cycles after the link reset", link_ready_seen,
                         LINK_READY_LIMIT));
          link_ready_wait = -1;
        end else
          link_ready_wait++;
      end
    end
  end

  // AXI MASTER
  // Inputs change at the falling clk edge before a rising s_axi_aclk edge, and outputs are read there too.
  task automatic axi_tick();
    do @(negedge clk); while (cycle % 2 != 0);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response);
    int waited = 0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < AXI_LIMIT) begin
      if (s_axi_awready !== s_axi_wready)
        fail("s_axi_awready and s_axi_wready differ");
      axi_tick();
      waited++;
    end
    axi_tick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (s_axi_bvalid !== 1'b1 && waited < AXI_LIMIT) begin
      axi_tick();
      waited++;
    end
    response = s_axi_bresp;
    if (waited >= AXI_LIMIT)
      fail($sformatf("AXI write to %h not answered", address));
    axi_tick();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    while (s_axi_arready !== 1'b1 && waited < AXI_LIMIT) begin
      axi_tick();
      waited++;
    end
    axi_tick();
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && waited < AXI_LIMIT) begin
      axi_tick();
      waited++;
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    if (waited >= AXI_LIMIT)
      fail($sformatf("AXI read of %h not answered", address));
    axi_tick();
    s_axi_rready = 1'b0;
  endtask

  task automatic check_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                             input logic [1:0] want);
    logic [1:0] response;
    axi_write(address, data, strobes, response);
    if (response !== want)
      fail($sformatf("write of %h to %h answered %0d, %0d expected", data, address, response, want));
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] want, input logic [1:0] want_response);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (data !== want || response !== want_response)
      fail($sformatf("read of %h gave %h (response %0d), %h (response %0d) expected", address, data, response,
                     want, want_response));
  endtask

  // A write and a read of one register whose handshakes complete at the same edge: the read gets the old value.
  task automatic write_meets_read(input logic [11:0] address, input logic [31:0] old_value, input logic [31:0] data);
    int write_tick = -1;
    int read_tick = -1;
    int tick = 0;
    logic [31:0] read_data;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    while ((write_tick < 0 || read_tick < 0) && tick < AXI_LIMIT) begin
      if (write_tick < 0 && s_axi_awready === 1'b1 && s_axi_wready === 1'b1)
        write_tick = tick;
      if (read_tick < 0 && s_axi_arready === 1'b1)
        read_tick = tick;
      axi_tick();
      tick++;
      if (write_tick >= 0) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (read_tick >= 0)
        s_axi_arvalid = 1'b0;
    end
    while (s_axi_rvalid !== 1'b1 && tick < AXI_LIMIT) begin
      axi_tick();
      tick++;
    end
    read_data = s_axi_rdata;
    while (s_axi_bvalid !== 1'b1 && tick < AXI_LIMIT) begin
      axi_tick();
      tick++;
    end
    axi_tick();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (tick >= AXI_LIMIT)
      fail("write and read of one register not answered");
    else if (read_tick == write_tick && read_data !== old_value)
      fail($sformatf("read at the write's edge gave %h, the old value %h expected", read_data, old_value));
    else if (read_tick > write_tick && read_data !== data)
      fail($sformatf("read after the write gave %h, %h expected", read_data, data));
    else if (read_tick < write_tick && read_data !== old_value)
      fail($sformatf("read before the write gave %h, %h expected", read_data, old_value));
    $display("write and read of %h: handshakes at ticks %0d and %0d", address, write_tick, read_tick);
  endtask

  // REGISTER MAP
  // Every byte of every row differs from the others and from zero
  function automatic logic [31:0] dead_pattern(input int row);
    return {8'(4 * row + 1), 8'(4 * row + 2), 8'(4 * row + 3), 8'(4 * row + 4)} ^ 32'h8040_2011;
  endfunction

  task automatic register_checks();
    logic [11:0] unmapped [$] = '{12'h010, 12'h0FC, 12'h180, 12'h1FC, 12'h228, 12'h300, 12'hFFC};
    check_read(12'h000, 32'h4E435231, OKAY);
    check_read(12'h004, 32'd1, OKAY);
    check_read(12'h008, 32'd1, OKAY);
    check_read(12'h00C, 32'd1, OKAY);
    for (int row = 0; row < 32; row++)
      check_read(12'h100 + 12'(4 * row), 32'd0, OKAY);
    for (int address = 12'h200; address <= 12'h224; address += 4)
      check_read(12'(address), 32'd0, OKAY);
    foreach (unmapped[i])
      check_read(unmapped[i], 32'd0, SLVERR);

    // Writable fields and their limits
    check_write(12'h004, 32'd0, 4'hF, OKAY);
    check_read(12'h004, 32'd1, OKAY);
    check_write(12'h004, 32'd3, 4'hF, OKAY);
    check_read(12'h004, 32'd2, OKAY);
    check_write(12'h004, 32'hFFFF_FFF5, 4'hF, OKAY);
    check_read(12'h004, 32'd1, OKAY);
    check_write(12'h004, 32'd2, 4'hE, OKAY);
    check_read(12'h004, 32'd1, OKAY);
    check_write(12'h008, 32'hFFFF_FFFF, 4'hF, OKAY);
    check_read(12'h008, 32'd3, OKAY);
    check_write(12'h008, 32'd0, 4'hF, OKAY);
    check_read(12'h008, 32'd0, OKAY);
    check_write(12'h00C, 32'hFFFF_FFFF, 4'hF, OKAY);
    check_read(12'h00C, 32'h3F, OKAY);
    check_write(12'h00C, 32'h25, 4'hF, OKAY);
    check_read(12'h00C, 32'h25, OKAY);
    check_write(12'h100, 32'hDEAD_BEEF, 4'hF, OKAY);
    check_write(12'h17C, 32'h8000_0001, 4'hF, OKAY);
    check_read(12'h100, 32'hDEAD_BEEF, OKAY);
    check_read(12'h17C, 32'h8000_0001, OKAY);
    check_write(12'h100, 32'h1122_3344, 4'b0101, OKAY);
    check_read(12'h100, 32'hDE22_BE44, OKAY);

    // Read-only and unmapped addresses refuse writes
    check_write(12'h000, 32'h0, 4'hF, SLVERR);
    check_read(12'h000, 32'h4E435231, OKAY);
    check_write(12'h200, 32'h1234, 4'hF, SLVERR);
    check_write(12'h224, 32'h1234, 4'hF, SLVERR);
    check_read(12'h200, 32'd0, OKAY);
    check_read(12'h224, 32'd0, OKAY);
    foreach (unmapped[i]) begin
      check_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
      check_read(unmapped[i], 32'd0, SLVERR);
    end

    write_meets_read(12'h108, 32'd0, 32'h0F0F_0F0F);
    check_read(12'h108, 32'h0F0F_0F0F, OKAY);

    // Every DEAD_MASK row and byte lane, then one lane per row
    for (int row = 0; row < 32; row++)
      check_write(12'h100 + 12'(4 * row), dead_pattern(row), 4'hF, OKAY);
    for (int row = 0; row < 32; row++)
      check_read(12'h100 + 12'(4 * row), dead_pattern(row), OKAY);
    for (int row = 0; row < 32; row++)
      check_write(12'h100 + 12'(4 * row), ~dead_pattern(row), 4'(1 << (row % 4)), OKAY);
    for (int row = 0; row < 32; row++)
      check_read(12'h100 + 12'(4 * row), dead_pattern(row) ^ (32'hFF << 8 * (row % 4)), OKAY);
    for (int row = 0; row < 32; row++)
      check_write(12'h100 + 12'(4 * row), 32'd0, 4'hF, OKAY);

    // Back to the reset values before traffic
    check_write(12'h004, 32'd1, 4'hF, OKAY);
    check_write(12'h008, 32'd1, 4'hF, OKAY);
    check_write(12'h00C, 32'd1, 4'hF, OKAY);
    check_write(12'h100, 32'd0, 4'hF, OKAY);
    check_write(12'h108, 32'd0, 4'hF, OKAY);
    check_write(12'h17C, 32'd0, 4'hF, OKAY);
  endtask

  // Final and in-run reads: b[7:4] is the comparison (exact, any value, range) and b[1:0] the response.
  task automatic scheduled_read(input logic [127:0] line);
    logic [31:0] data;
    logic [1:0] response;
    int mode = b_of(line) >> 4 & 15;
    axi_read(12'(a_of(line)), data, response);
    if (response !== 2'(b_of(line)))
      fail($sformatf("read of %h answered %0d, %0d expected", a_of(line), response, b_of(line) & 3));
    if (mode == 0 && data !== line[31:0])
      fail($sformatf("register %h reads %0d, the model %0d", a_of(line), data, line[31:0]));
    if (mode == 2 && (data < line[31:0] || data > line[63:32]))
      fail($sformatf("register %h reads %0d, the model allows %0d to %0d", a_of(line), data, line[31:0],
                     line[63:32]));
    if (a_of(line) >= 12'h200 && a_of(line) <= 12'h210)
      dropped_sum += data;
`ifdef NCR_SUSTAINED
    if (a_of(line) == 12'h210)
      event_drops = int'(data);
`endif
    $display("register %h = %0d", a_of(line), data);
  endtask

  // AGENTS
  task automatic strobe_agent();
    foreach (strobe_cycle[i]) begin
      while (cycle < strobe_cycle[i])
        @(negedge clk);
      evt_strobe = 1'b1;
      evt_index = strobe_index[i];
      @(negedge clk);
      evt_strobe = 1'b0;
    end
  endtask

  task automatic link_agent(input int link);
    real transfer;
    real deadline;
    for (int i = 0; i < word_data.size(); i++) begin
      if (word_link[i] != link)
        continue;
      while ($realtime < word_release[i])
        @(negedge link_clk);
      link_valid[link] = 1'b1;
      link_data[32 * link +: 32] = word_data[i];
      while (link_ready[link] !== 1'b1)
        @(negedge link_clk);
      transfer = $realtime + link_period_ns / 2.0;
      if (word_cleared[i])
        foreach (link_reset_time[k])
          if (link_reset_time[k] > word_release[i]) begin
            if (transfer > link_reset_time[k])
              fail($sformatf("link %0d word %h taken after the link reset that must clear it", link, word_data[i]));
            break;
          end
      if (word_deadline[i] != NO_DEADLINE) begin
        deadline = sample_time(slot_start[word_deadline[i]]) - LINK_MARGIN * link_period_ns;
        if (transfer > deadline)
          fail($sformatf("link %0d word %h of event %0d taken %0.1f ns before its closing strobe, too late to judge",
                         link, word_data[i], word_data[i][6:0], deadline - transfer + LINK_MARGIN * link_period_ns));
      end
      @(negedge link_clk);
      link_valid[link] = 1'b0;
    end
  endtask

  task automatic axi_agent();
    logic [1:0] response;
    foreach (axi_operation[i]) begin
      while (cycle < axi_cycle[i])
        axi_tick();
      case (tag_of(axi_operation[i]))
        AXI_WRITE: begin
          axi_write(12'(a_of(axi_operation[i])), axi_operation[i][31:0], 4'(b_of(axi_operation[i])), response);
          if (response !== OKAY)
            fail($sformatf("configuration write to %h answered %0d", a_of(axi_operation[i]), response));
        end
        AXI_READ: scheduled_read(axi_operation[i]);
        AXI_RESET: begin
          s_axi_aresetn = 1'b0;
          repeat (b_of(axi_operation[i])) axi_tick();
          s_axi_aresetn = 1'b1;
        end
        default: ;
      endcase
    end
  endtask

  task automatic reset_agent();
    foreach (core_reset_cycle[i]) begin
      while (cycle < core_reset_cycle[i])
        @(negedge clk);
      rst_n = 1'b0;
      repeat (core_reset_length[i]) @(negedge clk);
      rst_n = 1'b1;
    end
  endtask

  task automatic link_reset_agent();
    foreach (link_reset_time[i]) begin
      while ($realtime < link_reset_time[i])
        @(negedge link_clk);
      link_rst_n = 1'b0;
      repeat (link_reset_length[i]) @(negedge link_clk);
      link_rst_n = 1'b1;
      @(negedge link_clk);
      link_ready_seen = '0;
      link_ready_wait = 0;
    end
  endtask

  task automatic ready_agent();
    foreach (ready_cycle[i]) begin
      while (cycle < ready_cycle[i])
        @(negedge clk);
      random_ready = ready_value[i] == 2;
      ready_request = ready_value[i] != 0;
    end
  endtask

  for (genvar link = 0; link < LINKS; link++) begin : link_driver
    initial begin
      wait (agents_go);
      link_agent(link);
    end
  end

  // LOADING
  task automatic load_cases(input int base);
    int current = base;
    int slot = -1;
    bit draining = 1'b0;
    logic [127:0] line;

    for (int position = 0; tag_of(stimulus[position]) != FINISH; position++) begin
      line = stimulus[position];
      if (position == ENTRIES - 1) begin
        fail("stimulus file has no end");
        break;
      end
      case (tag_of(line))
        SLOT: begin
          slot++;
          slot_start.push_back(current);
          if (a_of(line) & 1) begin
            strobe_cycle.push_back(current);
            strobe_index.push_back(line[6:0]);
          end
          current += b_of(line);
        end
        WORD: begin
          word_link.push_back(a_of(line) & 255);
          word_cleared.push_back(a_of(line) >> 8 & 1);
          word_release.push_back(sample_time(slot_start[slot]) + delay_of(line) * link_period_ns);
          word_data.push_back(line[31:0]);
          word_deadline.push_back(b_of(line));
        end
        AXI_WRITE, AXI_READ, AXI_RESET: begin
          if (draining)
            final_reads.push_back(line);
          else begin
            axi_operation.push_back(line);
            axi_cycle.push_back(slot_start[slot] + delay_of(line));
          end
        end
        CORE_RESET: begin
          core_reset_cycle.push_back(slot_start[slot] + delay_of(line));
          core_reset_length.push_back(b_of(line));
        end
        LINK_RESET: begin
          link_reset_time.push_back(sample_time(slot_start[slot]) + delay_of(line) * link_period_ns);
          link_reset_length.push_back(b_of(line));
        end
        STUB_READY: begin
          ready_cycle.push_back(slot_start[slot] + delay_of(line));
          ready_value.push_back(a_of(line));
        end
        DRAIN: draining = 1'b1;
        default: fail($sformatf("unknown stimulus entry %h", line));
      endcase
    end
    slot_start.push_back(current);

    for (int position = 0; tag_of(expected[position]) != FINISH; position++) begin
      line = expected[position];
      if (position == ENTRIES - 1) begin
        fail("expected file has no end");
        break;
      end
      case (tag_of(line))
        EVENT: begin
          event_index.push_back(int'(line[6:0]));
          event_optional.push_back(a_of(line) != 0);
          event_option_first.push_back(option_word_first.size());
          event_option_count.push_back(b_of(line));
        end
        OPTION: begin
          option_word_first.push_back(expected_words.size());
          option_word_count.push_back(b_of(line));
        end
        STUB_WORD: expected_words.push_back(line[63:0]);
        default: fail($sformatf("unknown expected entry %h", line));
      endcase
    end
  endtask

`ifdef NCR_SUSTAINED
  // LOAD GENERATOR
  // Every event gives each partition 16 seeds and 28 writes, halo copies included. Seeds stand
  // at least two cells apart among empty-class neighbours, so each one gives a stub.
  localparam int SLOT_CYCLES = 45;
  localparam int LOAD_SEEDS = 16;
  localparam int LOAD_WRITES = 28;
  localparam int LONE_EVENTS = 4;
  localparam int MEASURE_FROM = 8;
  localparam int FIRST_EVENT = 40;
  localparam int CELLS = 1024;            // cell 32 * eta + phi

  int close_delay = 1;
  int load_events = 40;
  realtime load_from_ns = 0.0;
  realtime load_to_ns = 0.0;
  int unsigned random_state = 32'h6A09_E667;
  int cell_class [CELLS];                 // -1 for an empty cell
  logic [11:0] event_cells [$];           // {eta, phi, class}, seeds first
  int writes_of [4];

  function automatic int pick(input int range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % range);
  endfunction

  function automatic logic [127:0] line_of(input logic [7:0] tag, input int a, input int delay, input int b,
                                           input logic [63:0] data);
    return {tag, 16'(a), 16'(delay), 24'(b), data};
  endfunction

  // Partitions that store a column, the owner and a neighbour for an edge column
  function automatic logic [3:0] copies_of(input int phi);
    logic [3:0] copies = 4'b0001 << (phi / 8);
    if (phi % 8 == 0 && phi > 0)
      copies[phi / 8 - 1] = 1'b1;
    if (phi % 8 == 7 && phi < 31)
      copies[phi / 8 + 1] = 1'b1;
    return copies;
  endfunction

  function automatic bit fits(input int phi, input int limit);
    logic [3:0] copies = copies_of(phi);
    for (int p = 0; p < 4; p++)
      if (copies[p] && writes_of[p] >= limit)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void place(input int eta, input int phi, input int charge_class);
    logic [3:0] copies = copies_of(phi);
    cell_class[32 * eta + phi] = charge_class;
    event_cells.push_back({5'(eta), 5'(phi), 2'(charge_class)});
    for (int p = 0; p < 4; p++)
      if (copies[p])
        writes_of[p]++;
  endfunction

  function automatic int weight(input int eta, input int phi);
    if (eta < 0 || eta > 31 || phi < 0 || phi > 31 || cell_class[32 * eta + phi] < 0)
      return 0;
    return cell_class[32 * eta + phi] + 1;
  endfunction

  function automatic int offset(input int num, input int den);
    int size = num < 0 ? -num : num;
    int value = (8 * size + den) / (2 * den);
    return num < 0 ? -value : value;
  endfunction

  // Window rule of the interface at the reset thresholds. The stub is packed as
  // {sum, 31 - phi, 31 - eta, eta offset, phi offset, class}, so that a descending sort ranks it.
  function automatic bit window_stub(input int position, output logic [25:0] stub);
    int eta = position / 32;
    int phi = position % 32;
    int centre = weight(eta, phi);
    int sum = 0;
    int row_num = 0;
    int column_num = 0;
    bit maximum = 1'b1;
    stub = '0;
    if (centre < 2)
      return 1'b0;
    for (int k = 0; k < 9; k++) begin
      int d_eta = k / 3 - 1;
      int d_phi = k % 3 - 1;
      int other = weight(eta + d_eta, phi + d_phi);
      sum += other;
      row_num += d_eta * other;
      column_num += d_phi * other;
      if (k < 4 && other >= centre)
        maximum = 1'b0;
      if (k > 4 && other > centre)
        maximum = 1'b0;
    end
    if (!maximum)
      return 1'b0;
    stub = {6'(sum), 5'(31 - phi), 5'(31 - eta), 4'(offset(row_num, sum)), 4'(offset(column_num, sum)),
            2'(centre - 1)};
    return 1'b1;
  endfunction

  function automatic bit clear_of_seeds(input int eta, input int phi);
    for (int k = 0; k < 9; k++)
      if (weight(eta + k / 3 - 1, phi + k % 3 - 1) >= 2)
        return 1'b0;
    return 1'b1;
  endfunction

  // Seeds with room left for six empty-class neighbours in every partition, then the neighbours
  task automatic make_event(input int seeds, input int writes);
    int tries = 0;
    logic [11:0] shuffled [$];
    for (int position = 0; position < CELLS; position++)
      cell_class[position] = -1;
    event_cells.delete();
    writes_of = '{0, 0, 0, 0};
    for (int p = 0; p < 4; p++)
      for (int count = 0; count < seeds && tries < 100000; tries++) begin
        int eta = pick(32);
        int phi = 8 * p + pick(8);
        if (clear_of_seeds(eta, phi) && (seeds == 1 || fits(phi, writes - 6))) begin
          place(eta, phi, 1 + pick(3));
          count++;
        end
      end
    for (tries = 0; tries < 100000; tries++) begin
      int p = 0;
      int eta;
      int phi;
      logic [11:0] seed;
      for (int q = 1; q < 4; q++)
        if (writes_of[q] < writes_of[p])
          p = q;
      if (writes_of[p] >= writes)
        break;
      seed = event_cells[seeds * p + pick(seeds)];
      eta = int'(seed[11:7]) + pick(3) - 1;
      phi = int'(seed[6:2]) + pick(3) - 1;
      if (eta >= 0 && eta <= 31 && phi >= 0 && phi <= 31 && phi / 8 == p && cell_class[32 * eta + phi] < 0
          && fits(phi, writes))
        place(eta, phi, 0);
    end
    if (seeds > 1 && (writes_of[0] != writes || writes_of[1] != writes || writes_of[2] != writes
                      || writes_of[3] != writes))
      fail($sformatf("load event with %0d %0d %0d %0d writes in the partitions", writes_of[0], writes_of[1],
                     writes_of[2], writes_of[3]));
    while (event_cells.size() > 0) begin
      int chosen = pick(event_cells.size());
      shuffled.push_back(event_cells[chosen]);
      event_cells.delete(chosen);
    end
    event_cells = shuffled;
  endtask

  // The event's words as the sorter sends them, the 16 largest sums with ties to lower phi and eta
  function automatic int expect_event(input int index);
    logic [25:0] stubs [$];
    logic [25:0] stub;
    int kept;
    for (int position = 0; position < CELLS; position++)
      if (window_stub(position, stub))
        stubs.push_back(stub);
    stubs.rsort();
    kept = stubs.size() < 16 ? stubs.size() : 16;
    event_index.push_back(index);
    event_optional.push_back(1'b0);
    event_option_first.push_back(option_word_first.size());
    event_option_count.push_back(1);
    option_word_first.push_back(expected_words.size());
    option_word_count.push_back(kept == 0 ? 1 : kept);
    if (kept == 0)
      expected_words.push_back({2'b11, 55'd0, 7'(index)});
    for (int rank = 0; rank < kept; rank++) begin
      stub = stubs[rank];
      expected_words.push_back({rank == kept - 1, 26'd0, 4'(rank), stub[1:0], stub[5:2], stub[9:6], stub[25:20],
                                5'(31 - stub[19:15]), 5'(31 - stub[14:10]), 7'(index)});
    end
    return kept;
  endfunction

  // A slot that writes CLOSE_DELAY, the lone-seed slots, the load, and the slots that close it.
  // The words of a slot leave every link three link cycles apart.
  task automatic build_load(input int base);
    int current = base;
    int seeds = 0;
    int kept = 0;
    int closed = 0;
    int slots = 1 + LONE_EVENTS + load_events + close_delay;
    slot_start.push_back(current);
    axi_operation.push_back(line_of(AXI_WRITE, 12'h004, 4, 4'hF, 64'(close_delay)));
    axi_cycle.push_back(current + 4);
    current += 100;
    for (int slot = 1; slot < slots; slot++) begin
      int number = slot - 1;
      int index = (FIRST_EVENT + number) % 128;
      slot_start.push_back(current);
      strobe_cycle.push_back(current);
      strobe_index.push_back(7'(index));
      if (number == LONE_EVENTS + MEASURE_FROM)
        window_start = current;
      if (number == LONE_EVENTS + load_events)
        window_end = current;
      current += SLOT_CYCLES;
      if (number >= LONE_EVENTS + load_events)
        continue;
      make_event(number < LONE_EVENTS ? 1 : LOAD_SEEDS, number < LONE_EVENTS ? 1 : LOAD_WRITES);
      ncr_load::lone_event[index] = number < LONE_EVENTS;
      foreach (event_cells[i]) begin
        word_link.push_back(i % LINKS);
        word_cleared.push_back(1'b0);
        word_release.push_back(sample_time(slot_start[slot]) + (2 + 3 * (i / LINKS)) * link_period_ns);
        word_data.push_back({13'(pick(8192)), event_cells[i][1:0], event_cells[i][6:2], event_cells[i][11:7],
                             7'(index)});
        word_deadline.push_back(slot + close_delay);
      end
      seeds += number < LONE_EVENTS ? 4 : 4 * LOAD_SEEDS;
      kept += expect_event(index);
      closed++;
    end
    slot_start.push_back(current);
    for (int address = 12'h200; address <= 12'h224; address += 4) begin
      logic [63:0] want = 0;
      if (address == 12'h214)
        want = seeds;
      if (address == 12'h218)
        want = kept;
      if (address == 12'h21C)
        want = closed;
      final_reads.push_back(line_of(AXI_READ, address, 0, 0, want));
    end
    ncr_load::window_slots = load_events - MEASURE_FROM;
  endtask

  task automatic measure_window();
    while (cycle < window_start)
      @(negedge clk);
    ncr_load::measuring = 1'b1;
    load_from_ns = $realtime;
    while (cycle < window_end)
      @(negedge clk);
    ncr_load::measuring = 1'b0;
    load_to_ns = $realtime;
  endtask
`endif

  // SEQUENCE
  initial begin
    int waited;
    int base;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", folder));
`ifdef NCR_SUSTAINED
    void'($value$plusargs("close_delay=%d", close_delay));
    void'($value$plusargs("events=%d", load_events));
    if (test != "load") begin
`endif
    $readmemh({folder, "/top_", test, ".stim.hex"}, stimulus);
    $readmemh({folder, "/top_", test, ".expect.hex"}, expected);
    if (tag_of(stimulus[0]) != SLOT) begin
      $display("BENCH FAIL: no case %s in %s", test, folder);
      $finish;
    end
`ifdef NCR_SUSTAINED
    end
`endif

    // Power-up: all three resets low together for at least 16 cycles of each clock
    repeat (2) @(negedge clk);
    monitor_on = 1'b1;
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    @(negedge link_clk);
    link_rst_n = 1'b1;
    axi_tick();
    s_axi_aresetn = 1'b1;
    repeat (10) @(negedge clk);

    if (test == "registers")
      register_checks();
    axi_tick();
    base = cycle + 4;
`ifdef NCR_SUSTAINED
    if (test == "load") begin
      ncr_load::active = 1'b1;
      ncr_load::prefix_names = 1'b1;
      build_load(base);
      fork
        measure_window();
      join_none
    end else
`endif
    load_cases(base);
    $display("test %s: %0d slots, %0d strobes, %0d expected events", test, slot_start.size() - 1,
             strobe_cycle.size(), event_index.size());

    fork
      strobe_agent();
      axi_agent();
      reset_agent();
      link_reset_agent();
      ready_agent();
    join_none
    agents_go = 1'b1;

    // Run the slots, then wait for the last events
    while (cycle < slot_start[slot_start.size() - 1])
      @(negedge clk);
    waited = 0;
    while (!events_complete() && waited < DRAIN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!events_complete())
      fail($sformatf("%0d of %0d expected events received, none for %0d cycles", event_pointer, event_index.size(),
                     DRAIN_LIMIT));
    random_ready = 1'b0;
    ready_request = 1'b1;
    repeat (200) @(negedge clk);
    if (received.size() != 0)
      fail($sformatf("%0d words of an unfinished event at the end", received.size()));

    foreach (final_reads[i])
      scheduled_read(final_reads[i]);
    if (test == "workload")
      $display("FIGURE dropped %0d", dropped_sum);
`ifdef NCR_SUSTAINED
    if (test == "load") begin
      ncr_load::report_now = 1'b1;
      repeat (2) @(negedge clk);
      errors += ncr_load::errors;
      $display("FIGURE dropped %0d", dropped_sum);
      $display("FIGURE event_drops %0d", event_drops);
      $display("FIGURE stubs_sent %0d", stubs_sent);
      $display("FIGURE stub_port_occupancy %0.3f", real'(window_words) / real'(window_end - window_start));
      $display("FIGURE load_from_ns %0.1f", load_from_ns);
      $display("FIGURE load_to_ns %0.1f", load_to_ns);
    end
`endif
    $display("%0d events and %0d words received, %0d optional events absent", events_received, words_received,
             optional_skipped);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #1500000;
    $display("BENCH FAIL: watchdog expired at cycle %0d", cycle);
    $finish;
  end

endmodule

`ifdef NCR_SUSTAINED
// Each partition copy is measured at its own ports
bind ncr_partition ncr_partition_monitor u_load_monitor (
  .clk                (clk),
  .rst_n              (rst_n),
  .partition_id       (partition_id),
  .cfg_seed_threshold (cfg_seed_threshold),
  .in_valid           (in_valid),
  .in_ready           (in_ready),
  .in_close           (in_close),
  .in_event           (in_event),
  .in_eta             (in_eta),
  .in_column          (in_column),
  .in_class           (in_class),
  .stub_valid         (stub_valid),
  .stub_done          (stub_done),
  .stub_event         (stub_event),
  .stat_seed_issue    (stat_seed_issue),
  .stat_seed_drop     (stat_seed_drop)
);
`endif
