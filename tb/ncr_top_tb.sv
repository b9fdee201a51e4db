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
  real withdraw_ns = 1.0e30;              // words released before it and not yet offered are never offered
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
  int errors_before = 0;                  // errors of the earlier tests of the run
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
  real least_lead = 1.0e30;               // link cycles from a word's transfer to its closing strobe
`ifdef NCR_SUSTAINED
  int window_start = 0;
  int window_end = 0;
  int window_words = 0;
  int stubs_sent = 0;
  int event_drops = -1;
`endif

  task automatic fail(input string text);
    errors++;
    if (errors - errors_before <= 25)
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
    if (errors - errors_before <= 25)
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
          if (stub_data[63] && test == "overload")
            check_frame();
          else if (stub_data[63])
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
  task automatic drive_strobe(input int at, input logic [6:0] index);
    while (cycle < at)
      @(negedge clk);
    evt_strobe = 1'b1;
    evt_index = index;
    @(negedge clk);
    evt_strobe = 1'b0;
  endtask

  task automatic strobe_agent();
    foreach (strobe_cycle[i])
      drive_strobe(strobe_cycle[i], strobe_index[i]);
  endtask

  task automatic link_agent(input int link);
    real transfer;
    real deadline;
    for (int i = 0; i < word_data.size(); i++) begin
      if (word_link[i] != link)
        continue;
      while ($realtime < word_release[i])
        @(negedge link_clk);
      if ($realtime >= withdraw_ns && word_release[i] < withdraw_ns)
        continue;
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
        if ((deadline - transfer) / link_period_ns + LINK_MARGIN < least_lead)
          least_lead = (deadline - transfer) / link_period_ns + LINK_MARGIN;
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

  // GENERATED EVENTS
  localparam int CELLS = 1024;            // cell 32 * eta + phi

  int unsigned random_state = 32'h6A09_E667;
  int cell_class [CELLS];                 // -1 for an empty cell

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

  // Counter reads at the end of a test
  task automatic expect_counters(input longint seeds, input longint kept, input longint closed);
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

  int close_delay = 1;
  int load_events = 40;
  int load_words = 0;
  realtime load_from_ns = 0.0;
  realtime load_to_ns = 0.0;
  logic [11:0] event_cells [$];           // {eta, phi, class}, seeds first
  int writes_of [4];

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
      if (number >= LONE_EVENTS)
        load_words += event_cells.size();
      seeds += number < LONE_EVENTS ? 4 : 4 * LOAD_SEEDS;
      kept += expect_event(index);
      closed++;
    end
    slot_start.push_back(current);
    expect_counters(seeds, kept, closed);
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

  // OVERLOAD
  // Partition 3 gets every one of its cells in each of 24 slots at SEED_THRESHOLD 0, so it falls
  // events behind the other three. Six events of lone clusters follow once the block is quiet.
  localparam int BURST_FIRST = 20;
  localparam int BURST_SLOTS = 24;
  localparam int BURST_CYCLES = 45;
  localparam int SLOW_CYCLES = 300;
  localparam int QUIET_CYCLES = 2000;
  localparam int STEADY_EVENTS = 6;
  localparam int STEADY_CYCLES = 50;
  localparam int FLUSH_LIMIT = 40;        // strobes allowed for the offered words to be taken
  localparam int FRAMES_SHOWN = 4;

  logic [1:0] burst_class [128][256];     // class sent for cell 8 * eta + phi - 24
  bit burst_sent [128];
  int strobe_order [128] = '{default: -1};
  int strobes_driven = 0;
  int steady_first = -1;
  int frames_seen = 0;
  int last_order = -1;
  int last_event = -1;
  int frame_faults = 0;

  always @(posedge clk)
    if (evt_strobe === 1'b1) begin
      strobe_order[evt_index] = strobes_driven;
      strobes_driven++;
    end

  task automatic build_overload(input int base);
    int current = base;
    axi_operation.push_back(line_of(AXI_WRITE, 12'h004, 0, 4'hF, 64'd1));
    axi_operation.push_back(line_of(AXI_WRITE, 12'h008, 0, 4'hF, 64'd0));
    axi_operation.push_back(line_of(AXI_WRITE, 12'h00C, 0, 4'hF, 64'd1));
    repeat (3) axi_cycle.push_back(current + 4);
    current += 100;

    for (int slot = 0; slot < BURST_SLOTS; slot++) begin
      int index = BURST_FIRST + slot;
      int unsent [$];
      slot_start.push_back(current);
      strobe_cycle.push_back(current);
      strobe_index.push_back(7'(index));
      burst_sent[index] = 1'b1;
      for (int position = 0; position < 256; position++)
        unsent.push_back(position);
      while (unsent.size() > 0) begin
        int chosen = pick(unsent.size());
        int position = unsent[chosen];
        unsent.delete(chosen);
        burst_class[index][position] = 2'(pick(4));
        word_link.push_back(pick(LINKS));
        word_cleared.push_back(1'b0);
        word_release.push_back(sample_time(current));
        word_data.push_back({13'd0, burst_class[index][position], 5'(24 + position % 8), 5'(position / 8),
                             7'(index)});
        word_deadline.push_back(NO_DEADLINE);
      end
      current += BURST_CYCLES;
    end
    slot_start.push_back(current);
  endtask

  task automatic overload_tail();
    int at = slot_start[slot_start.size() - 1];
    int index = BURST_FIRST + BURST_SLOTS;
    int flush = 0;
    int first_slot;

    // No new words, strobes until every offered word is taken
    while (cycle < at)
      @(negedge clk);
    withdraw_ns = $realtime;
    while (link_valid !== 12'd0 && flush < FLUSH_LIMIT) begin
      drive_strobe(at, 7'(index));
      index++;
      flush++;
      at += BURST_CYCLES;
      while (cycle < at)
        @(negedge clk);
    end
    if (link_valid !== 12'd0)
      fail($sformatf("links %h still offer a word after %0d strobes", link_valid, flush));
    $display("every offered word taken after %0d more strobes", flush);

    // Slow strobes, then a quiet block
    at -= BURST_CYCLES;
    repeat (4) begin
      at += SLOW_CYCLES;
      drive_strobe(at, 7'(index));
      index++;
    end
    while (cycle < at + QUIET_CYCLES)
      @(negedge clk);

    // Lone clusters, one per partition in each event
    check_write(12'h008, 32'd1, 4'hF, OKAY);
    at = cycle + 10;
    steady_first = index;
    first_slot = slot_start.size();
    for (int number = 0; number <= STEADY_EVENTS; number++)
      slot_start.push_back(at + STEADY_CYCLES * number);
    word_link.delete();
    word_cleared.delete();
    word_release.delete();
    word_data.delete();
    word_deadline.delete();
    for (int number = 0; number < STEADY_EVENTS; number++) begin
      int event_number = index + number;
      for (int position = 0; position < CELLS; position++)
        cell_class[position] = -1;
      for (int q = 0; q < 4; q++) begin
        int eta = (event_number + 7 * q) % 32;
        int phi = 8 * q + 3;
        cell_class[32 * eta + phi] = 1 + q % 3;
        word_link.push_back((q + 4 * number) % LINKS);
        word_cleared.push_back(1'b0);
        word_release.push_back(sample_time(slot_start[first_slot + number]) + 2 * link_period_ns);
        word_data.push_back({13'd0, 2'(1 + q % 3), 5'(phi), 5'(eta), 7'(event_number)});
        word_deadline.push_back(first_slot + number + 1);
      end
      void'(expect_event(event_number));
    end
    for (int link = 0; link < LINKS; link++)
      fork
        automatic int number = link;
        link_agent(number);
      join_none
    for (int number = 0; number <= STEADY_EVENTS; number++)
      drive_strobe(slot_start[first_slot + number], 7'(index + number));
  endtask

  function automatic int burst_weight(input int index, input int eta, input int phi);
    if (!burst_sent[index] || eta < 0 || eta > 31 || phi < 24 || phi > 31)
      return 0;
    return burst_class[index][8 * eta + phi - 24] + 1;
  endfunction

  // Which cells of the event reached the store is open under overload, so the stub must be the
  // window of some set of them that holds the centre.
  function automatic bit own_window(input int index, input logic [63:0] word);
    int eta = int'(word[11:7]);
    int phi = int'(word[16:12]);
    int centre = burst_weight(index, eta, phi);
    int around [9];
    if (centre == 0 || int'(word[32:31]) != centre - 1)
      return 1'b0;
    for (int k = 0; k < 9; k++)
      around[k] = k == 4 ? 0 : burst_weight(index, eta + k / 3 - 1, phi + k % 3 - 1);
    for (int stored = 0; stored < 512; stored++) begin
      int sum = centre;
      int row_num = 0;
      int column_num = 0;
      bit maximum = 1'b1;
      for (int k = 0; k < 9; k++) begin
        int other = stored[k] ? around[k] : 0;
        sum += other;
        row_num += (k / 3 - 1) * other;
        column_num += (k % 3 - 1) * other;
        if (k < 4 && other >= centre)
          maximum = 1'b0;
        if (k > 4 && other > centre)
          maximum = 1'b0;
      end
      if (maximum && sum == int'(word[22:17]) && 4'(offset(row_num, sum)) == word[26:23]
          && 4'(offset(column_num, sum)) == word[30:27])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [15:0] rank_key(input logic [63:0] word);
    return {word[22:17], ~word[16:12], ~word[11:7]};
  endfunction

  // Framing, close order and sorting hold for every event, and the six lone-cluster events are
  // compared word for word.
  task automatic check_frame();
    int index = int'(received[0][6:0]);
    int order = strobe_order[index];
    bit steady = steady_first >= 0 && (index - steady_first + 128) % 128 < STEADY_EVENTS;
    string problem = "";
    frames_seen++;
    foreach (received[i]) begin
      logic [63:0] word = received[i];
      if (word[6:0] != 7'(index))
        problem = $sformatf("word %0d belongs to event %0d", i, word[6:0]);
      else if (word[63] != (i == received.size() - 1))
        problem = $sformatf("word %0d has the wrong last bit", i);
      else if (word[62] && (received.size() != 1 || word[61:7] != '0))
        problem = $sformatf("word %0d is an empty word in an event of %0d words", i, received.size());
      else if (!word[62] && (word[61:37] != '0 || int'(word[36:33]) != i))
        problem = $sformatf("word %0d carries rank %0d or stray bits", i, word[36:33]);
      else if (!word[62] && i > 0 && rank_key(received[i - 1]) <= rank_key(word))
        problem = $sformatf("word %0d is out of sort order", i);
      else if (!word[62] && !steady && !own_window(index, word))
        problem = $sformatf("word %0d is not a window of the event's own cells", i);
      if (problem != "")
        break;
    end
    if (received.size() > 16)
      problem = $sformatf("%0d words", received.size());
    if (order < 0)
      problem = "no strobe opened it";
    else if (order <= last_order)
      problem = $sformatf("it comes a second time or after event %0d, which was opened later", last_event);
    else if (order == strobes_driven - 1)
      problem = "it is sent before a strobe could close it";
    if (order > last_order) begin
      last_order = order;
      last_event = index;
    end

    if (problem != "") begin
      if (frame_faults < FRAMES_SHOWN) begin
        fail($sformatf("event %0d on the stub port: %s", index, problem));
        foreach (received[i])
          $display("  %2d %s", i, describe(received[i]));
      end
      frame_faults++;
    end
    if (steady)
      take_event();
    else
      received.delete();
  endtask

  // Every accepted strobe but the last closes one event, which is sent or counted as dropped
  task automatic overload_counts();
    logic [31:0] counter [10];
    logic [1:0] response;
    int accepted;
    for (int number = 0; number < 10; number++) begin
      axi_read(12'h200 + 12'(4 * number), counter[number], response);
      if (response !== OKAY)
        fail($sformatf("read of %h answered %0d", 12'h200 + 12'(4 * number), response));
      $display("register %h = %0d", 12'h200 + 12'(4 * number), counter[number]);
    end
    accepted = strobes_driven - int'(counter[8]);
    $display("%0d strobes driven, %0d accepted, %0d events framed on the stub port", strobes_driven, accepted,
             frames_seen);
    if (frame_faults > FRAMES_SHOWN)
      fail($sformatf("%0d events broke the stub port rules, the first %0d shown", frame_faults, FRAMES_SHOWN));
    if (int'(counter[7]) != frames_seen)
      fail($sformatf("EVENTS_SENT reads %0d, %0d events framed on the stub port", counter[7], frames_seen));
    if (int'(counter[7]) + int'(counter[4]) != accepted - 1)
      fail($sformatf("EVENTS_SENT %0d plus EVENT_DROPS %0d, %0d events closed by %0d accepted strobes", counter[7],
                     counter[4], accepted - 1, accepted));
  endtask

  // READS BESIDE WRITES
  // Events come in threes. The first gives two partitions 54 seeds each, so that their window
  // reads run from about 24 cycles after the next strobe to about 32 cycles into the slot after
  // it. The second sends each of those partitions 16 words on four links, late enough in its
  // slot to meet the reads: one in every row pair of one bank, then one in every row pair of
  // the other. Each link sends the first bank's words first, so that held writes of that bank
  // would fill the write queue and leave the later words waiting at the crossbar. At
  // CLOSE_DELAY 1 these writes go to the other event set and never wait for the reads, so the
  // second event's close token leaves the crossbar at once. The third event sends 24 words on
  // one link to each of the other two partitions, more than a link holds behind a waiting close
  // token, and they are taken in time only once that token has gone. The pair, the bank and the
  // event set change from one three to the next, so that every macro of every partition takes
  // writes beside the reads of the other set.
  localparam int SHARE_FIRST = 36;
  localparam int SHARE_GROUPS = 8;
  localparam int SHARE_CYCLES = 45;
  localparam int SHARE_SEEDS = 54;
  localparam int SHARE_WRITES = 16;
  localparam int SHARE_WRITE_LINKS = 4;
  localparam int SHARE_WRITE_DELAY = 22;  // link cycles after the strobe
  localparam int SHARE_BURST = 24;

  // Distinct cells of partition p away from its edge columns, in random order
  task automatic inner_cells(input int p, input int count, ref int cells [$]);
    int free [$];
    cells.delete();
    for (int eta = 0; eta < 32; eta++)
      for (int phi = 8 * p + 1; phi < 8 * p + 7; phi++)
        free.push_back(32 * eta + phi);
    repeat (count) begin
      int chosen = pick(free.size());
      cells.push_back(free[chosen]);
      free.delete(chosen);
    end
  endtask

  task automatic share_word(input int number, input int link, input int position, input int charge_class,
                            input real offered);
    cell_class[position] = charge_class;
    word_link.push_back(link);
    word_cleared.push_back(1'b0);
    word_release.push_back(offered);
    word_data.push_back({13'(pick(8192)), 2'(charge_class), 5'(position % 32), 5'(position / 32),
                         7'(SHARE_FIRST + number)});
    word_deadline.push_back(number + 2);
  endtask

  task automatic build_read_write(input int base);
    int current = base;
    int events = 3 * SHARE_GROUPS;
    int seeds = 0;
    int kept = 0;
    int cells [$];

    // Slot 0 offers the first words, then a strobe every slot
    for (int slot = 0; slot <= events + 1; slot++) begin
      slot_start.push_back(current);
      if (slot > 0) begin
        strobe_cycle.push_back(current);
        strobe_index.push_back(7'(SHARE_FIRST + slot - 1));
      end
      current += SHARE_CYCLES;
    end
    slot_start.push_back(current);

    for (int number = 0; number < events; number++) begin
      int group = number / 3;
      int reading = group / 4 % 2 == 0 ? 0 : 2;       // the pair of partitions that reads
      int bank = group / 2 % 2;
      real ahead = sample_time(slot_start[number]) + 2 * link_period_ns;
      real opened = sample_time(slot_start[number + 1]) + 2 * link_period_ns;
      real late = sample_time(slot_start[number + 1]) + SHARE_WRITE_DELAY * link_period_ns;
      for (int position = 0; position < CELLS; position++)
        cell_class[position] = -1;
      for (int k = 0; k < 2; k++) begin
        int p = reading + k;
        int q = 2 - reading + k;
        case (number % 3)
          0: begin
            inner_cells(p, SHARE_SEEDS, cells);
            foreach (cells[i])
              share_word(number, 6 * k + i % 6, cells[i], 1 + pick(3), ahead);
            seeds += SHARE_SEEDS;
          end
          1: for (int step = 0; step < SHARE_WRITES; step++) begin
               int pair = 2 * (step % 8) + (step < 8 ? bank : 1 - bank);
               int position = 32 * (2 * pair + pick(2)) + 8 * p + 1 + pick(6);
               share_word(number, 6 * k + step % SHARE_WRITE_LINKS, position, 0, late);
             end
          default: begin
            inner_cells(q, SHARE_BURST, cells);
            foreach (cells[i])
              share_word(number, 6 * k, cells[i], 0, opened);
          end
        endcase
      end
      kept += expect_event(SHARE_FIRST + number);
    end

    expect_counters(seeds, kept, events);
  endtask

  // WORDS AT THE RANGE STEP
  // A word of the next event waits at the head of its link's aligner when a strobe opens that
  // event, and the words behind it reach the core side right at the range step. The link clock's
  // rising edges are 1.37 ns + (m + 0.5) link periods, so a word can be put on a chosen edge.
  localparam int STEP_FIRST = 9;
  localparam int STEP_ROUNDS = 360;
  localparam int STEP_OPEN_CYCLES = 59;
  localparam int STEP_CLOSE_CYCLES = 60;
  localparam int STEP_HEAD_DELAY = 22;    // cycles from the strobe before to the waiting word
  localparam int HEAD_FIRST = 20;
  localparam int HEAD_ROUNDS = 48;
  localparam int HEAD_RESET_CYCLES = 16;
  localparam int HEAD_ROUND_CYCLES = 500;
  localparam int WAIT_RESET_CYCLES = 16;
  localparam int WAIT_STROBE_DELAY = 24;  // cycles from the end of the reset to the first strobe
  localparam int WAIT_SLOT_CYCLES = 60;
  localparam int WAIT_WORD_DELAY = 15;    // cycles from a strobe to the words sent beside it
  localparam int WAIT_READ_DELAY = 250;   // cycles from the last strobe to the counter reads
  localparam int CHAIN_FIRST = 40;
  localparam int CHAIN_ROUNDS = 24;
  localparam int CHAIN_STROBES = 9;
  localparam int CHAIN_ROUND_CYCLES = 820;
  localparam int OPEN_FIRST = 100;
  localparam int OPEN_ROUNDS = 42;
  localparam int OPEN_ROUND_CYCLES = 520;

  // Each half period is rounded to the time precision of 1 ps, and over the 60,000 cycles of a
  // run that differs from the nominal period by several nanoseconds.
  function automatic real to_precision(input real half);
    return $floor(half * 1000.0 + 0.5) / 1000.0;
  endfunction

  function automatic real clk_edge(input int start);
    return (2 * start + 1) * to_precision(period_ns / 2.0);
  endfunction

  // The last rising link edge at or before a time
  function automatic int link_edge_before(input real at);
    return $floor((at - 1.37 - to_precision(link_period_ns / 2.0)) / (2.0 * to_precision(link_period_ns / 2.0)));
  endfunction

  // Offered at the falling edge before rising edge m, so that it is taken at that edge
  function automatic real on_link_edge(input int m);
    return 1.37 + 2 * m * to_precision(link_period_ns / 2.0) - 0.05;
  endfunction

  task automatic step_word(input int link, input real offered, input int number, input int eta, input int phi,
                           input int charge_class, input int deadline);
    word_link.push_back(link);
    word_cleared.push_back(1'b0);
    word_release.push_back(offered);
    word_data.push_back({13'd0, 2'(charge_class), 5'(phi), 5'(eta), 7'(number)});
    word_deadline.push_back(deadline);
  endtask

  task automatic expect_cells(input int index, input int cells [$], input int classes [$]);
    for (int position = 0; position < CELLS; position++)
      cell_class[position] = -1;
    foreach (cells[i])
      cell_class[cells[i]] = classes[i];
    void'(expect_event(index));
  endtask

  // The event may also come out empty, when its one word was judged against the range before
  // the strobe that it was sent beside and dropped as early.
  task automatic or_empty(input int index);
    event_option_count[event_option_count.size() - 1] = 2;
    option_word_first.push_back(expected_words.size());
    option_word_count.push_back(1);
    expected_words.push_back({2'b11, 55'd0, 7'(index)});
  endtask

  // Event a opens, and 22 cycles later word A of event b = a + 1 waits at its aligner's head.
  // Event b opens 59 cycles after a. Word B of event c = a + 2 is taken on one of four link
  // edges around that strobe, from the second last before it to the second after it, and word
  // W of event b on the next edge. Events c and a + 3 follow 60 cycles apart, and a + 3 starts the
  // next round. Event b must hold A and W: W is taken after the strobe that opens b, or before
  // it as a word of the next event, and either way 60 cycles before b closes. B may be dropped
  // as early only when it is taken before that strobe. The link and the edge change from round
  // to round, and the drift of the link clock against clk moves the phase.
  task automatic build_close_at_head(input int base);
    int current = base;
    int late_edges = 0;
    int seeds = 0;
    int none [$];
    for (int round = 0; round < STEP_ROUNDS; round++) begin
      int a = (STEP_FIRST + 3 * round) % 128;
      int link = round % LINKS;
      int shift = (round / LINKS) % 4 - 1;
      int opened;
      int m;
      for (int k = 0; k < 3; k++) begin
        slot_start.push_back(current);
        strobe_cycle.push_back(current);
        strobe_index.push_back(7'((a + k) % 128));
        current += k == 0 ? STEP_OPEN_CYCLES : STEP_CLOSE_CYCLES;
      end
      opened = slot_start[3 * round + 1];
      m = link_edge_before(clk_edge(opened)) + shift;
      step_word(link, sample_time(slot_start[3 * round] + STEP_HEAD_DELAY), (a + 1) % 128, 3, 2, 3, 3 * round + 2);
      step_word(link, on_link_edge(m), (a + 2) % 128, 7, 6, 2, 3 * round + 3);
      step_word(link, on_link_edge(m + 1), (a + 1) % 128, 11, 10, 1, 3 * round + 2);
      expect_cells(a, none, none);
      expect_cells((a + 1) % 128, '{32 * 3 + 2, 32 * 11 + 10}, '{3, 1});
      expect_cells((a + 2) % 128, '{32 * 7 + 6}, '{2});
      seeds += 2;
      if (shift <= 0) begin
        or_empty((a + 2) % 128);
        late_edges++;
      end else
        seeds++;
    end
    slot_start.push_back(current);
    strobe_cycle.push_back(current);
    strobe_index.push_back(7'((STEP_FIRST + 3 * STEP_ROUNDS) % 128));
    slot_start.push_back(current + STEP_CLOSE_CYCLES);

    final_reads.push_back(line_of(AXI_READ, 12'h200, 0, 0, 64'd0));
    final_reads.push_back(line_of(AXI_READ, 12'h204, 0, 2 << 4, {32'(late_edges), 32'd0}));
    final_reads.push_back(line_of(AXI_READ, 12'h210, 0, 0, 64'd0));
    final_reads.push_back(line_of(AXI_READ, 12'h214, 0, 2 << 4, {32'(seeds + late_edges), 32'(seeds)}));
    final_reads.push_back(line_of(AXI_READ, 12'h21C, 0, 0, 64'(3 * STEP_ROUNDS)));
  endtask

  // Words P of event n + 1 and Q of n + 2 reach link L's FIFO during a core reset. The first
  // strobe after it opens n, so P waits at the head as the next event's word, and Q, two events
  // ahead, is dropped as early. The next strobe opens n + 1 and closes n, and P is stored. Word
  // W of n + 1 is taken on one of the first four link edges after that strobe, about when the
  // close token of n reaches the aligner, and must be stored with P. LATE_DROPS is read before
  // each reset.
  task automatic build_reset_head(input int base);
    int current = base;
    int none [$];
    for (int round = 0; round < HEAD_ROUNDS; round++) begin
      int n = (HEAD_FIRST + 4 * round) % 128;
      int link = round % LINKS;
      int shift = 1 + round / LINKS;
      int first = slot_start.size();
      int m;
      core_reset_cycle.push_back(current);
      core_reset_length.push_back(HEAD_RESET_CYCLES);
      slot_start.push_back(current);
      step_word(link, sample_time(current + 2), (n + 1) % 128, 5, 20, 2, first + 3);
      step_word(link, sample_time(current + 3), (n + 2) % 128, 25, 28, 3, first + 4);
      for (int k = 0; k < 4; k++) begin
        slot_start.push_back(current + HEAD_RESET_CYCLES + 10 + STEP_CLOSE_CYCLES * k);
        strobe_cycle.push_back(slot_start[first + 1 + k]);
        strobe_index.push_back(7'((n + k) % 128));
      end
      m = link_edge_before(clk_edge(slot_start[first + 2])) + shift;
      step_word(link, on_link_edge(m), (n + 1) % 128, 15, 12, 1, first + 3);
      expect_cells(n, none, none);
      expect_cells((n + 1) % 128, '{32 * 5 + 20, 32 * 15 + 12}, '{2, 1});
      expect_cells((n + 2) % 128, none, none);
      axi_operation.push_back(line_of(AXI_READ, 12'h200, 0, 0, 64'd0));
      axi_cycle.push_back(slot_start[first + 4] + 250);
      current += HEAD_ROUND_CYCLES;
    end
    slot_start.push_back(current);
  endtask

  // A round of the tests below: a core reset at cycle current, except in round 0, which follows
  // the power-up, and strobes for n onwards 60 cycles apart from WAIT_STROBE_DELAY after it.
  task automatic wait_round(input int round, input int current, input int n, input int strobes);
    int first = slot_start.size();
    if (round > 0) begin
      core_reset_cycle.push_back(current);
      core_reset_length.push_back(WAIT_RESET_CYCLES);
    end
    slot_start.push_back(current);
    for (int k = 0; k < strobes; k++) begin
      slot_start.push_back(current + WAIT_RESET_CYCLES + WAIT_STROBE_DELAY + WAIT_SLOT_CYCLES * k);
      strobe_cycle.push_back(slot_start[first + 1 + k]);
      strobe_index.push_back(7'((n + k) % 128));
    end
  endtask

  task automatic read_drops(input int at, input int late, input int early);
    axi_operation.push_back(line_of(AXI_READ, 12'h200, 0, 0, 64'(late)));
    axi_cycle.push_back(at);
    axi_operation.push_back(line_of(AXI_READ, 12'h204, 0, 0, 64'(early)));
    axi_cycle.push_back(at);
  endtask

  // Link L sends P of event n + 1 and Q of n + 2 after a reset and before any strobe. The
  // first strobe opens n, so P waits at the head of its aligner and Q, two events ahead, is
  // dropped as early. Z of n + 3 follows 15 cycles later and is dropped as early too. Strobes
  // for n + 1 to n + 8 come 60 cycles apart, and 15 cycles after each of the first four, L
  // sends a word of n + 4 to n + 7, three events ahead and dropped, and then V of the event
  // just opened. Every V is stored. LATE_DROPS and EARLY_DROPS are read before each reset.
  // Round 0 starts from the power-up, the others from a core reset, and the link changes from
  // round to round.
  task automatic build_reset_chain(input int base);
    int current = base;
    int none [$];
    for (int round = 0; round < CHAIN_ROUNDS; round++) begin
      int n = (CHAIN_FIRST + CHAIN_STROBES * round) % 128;
      int link = round % LINKS;
      int start = current + WAIT_RESET_CYCLES;
      int first = slot_start.size();
      wait_round(round, current, n, CHAIN_STROBES);

      // Words of event n + j close at slot first + 2 + j
      step_word(link, sample_time(start + 2), (n + 1) % 128, 5, 20, 3, first + 3);
      step_word(link, sample_time(start + 3), (n + 2) % 128, 25, 28, 2, first + 4);
      step_word(link, sample_time(slot_start[first + 1] + WAIT_WORD_DELAY), (n + 3) % 128, 9, 3, 2, first + 5);
      for (int k = 1; k <= 4; k++) begin
        real offered = sample_time(slot_start[first + 1 + k] + WAIT_WORD_DELAY);
        step_word(link, offered, (n + 3 + k) % 128, 28, 6, 2, first + 5 + k);
        step_word(link, offered, (n + k) % 128, 15, 12, 1, first + 2 + k);
      end

      expect_cells(n, none, none);
      expect_cells((n + 1) % 128, '{32 * 5 + 20, 32 * 15 + 12}, '{3, 1});
      for (int k = 2; k < 5; k++)
        expect_cells((n + k) % 128, '{32 * 15 + 12}, '{1});
      for (int k = 5; k < 8; k++)
        expect_cells((n + k) % 128, none, none);

      read_drops(slot_start[first + CHAIN_STROBES] + WAIT_READ_DELAY, 0, 6);
      current += CHAIN_ROUND_CYCLES;
    end
    slot_start.push_back(current);
  endtask

  // Link L sends P of event n + 1 and Q of n + 2 before the first strobe after a reset, during
  // the core reset in some rounds and after it in the others. The first strobe opens n, and L
  // sends X of n 4 to 24 cycles later, behind P waiting at the head. Strobes for n + 1 to
  // n + 3 follow 60 cycles apart. X is stored in n and P in n + 1, and Q, two events ahead of
  // the first strobe, is dropped as early. LATE_DROPS and EARLY_DROPS are read before each
  // reset. Round 0 starts from the power-up, and the link, the delay of X and the kind of start
  // change from round to round.
  task automatic build_reset_first(input int base);
    int current = base;
    int none [$];
    for (int round = 0; round < OPEN_ROUNDS; round++) begin
      int n = (OPEN_FIRST + 4 * round) % 128;
      int link = round % LINKS;
      int delay = 4 + round % 21;
      bit in_reset = round > 0 && round / LINKS % 2 == 1;
      int start = current + WAIT_RESET_CYCLES;
      int sent = in_reset ? current : start;
      int first = slot_start.size();
      wait_round(round, current, n, 4);

      step_word(link, sample_time(sent + 2), (n + 1) % 128, 5, 20, 3, first + 3);
      step_word(link, sample_time(sent + 3), (n + 2) % 128, 25, 28, 2, first + 4);
      step_word(link, sample_time(slot_start[first + 1] + delay), n, 13, 9, 1, first + 2);
      expect_cells(n, '{32 * 13 + 9}, '{1});
      expect_cells((n + 1) % 128, '{32 * 5 + 20}, '{3});
      expect_cells((n + 2) % 128, none, none);

      read_drops(slot_start[first + 4] + WAIT_READ_DELAY, 0, 1);
      current += OPEN_ROUND_CYCLES;
    end
    slot_start.push_back(current);
  endtask

  // SEQUENCE
  // A run is one test or several joined by colons (+test=reset_sweep:reset_edge). Every test
  // starts from the power-up state with an empty schedule and its own checks.
  localparam int WATCHDOG_NS = 1500000;

  string tests = "random";
  string failed_tests = "";

  function automatic void split_tests(input string text, ref string names [$]);
    int from = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ":") begin
        names.push_back(text.substr(from, i - 1));
        from = i + 1;
      end
  endfunction

  task automatic clear_state();
    slot_start.delete();
    strobe_cycle.delete();
    strobe_index.delete();
    word_link.delete();
    word_release.delete();
    word_data.delete();
    word_deadline.delete();
    word_cleared.delete();
    withdraw_ns = 1.0e30;
    axi_operation.delete();
    axi_cycle.delete();
    final_reads.delete();
    core_reset_cycle.delete();
    core_reset_length.delete();
    link_reset_time.delete();
    link_reset_length.delete();
    ready_cycle.delete();
    ready_value.delete();

    event_index.delete();
    event_optional.delete();
    event_option_first.delete();
    event_option_count.delete();
    option_word_first.delete();
    option_word_count.delete();
    expected_words.delete();

    event_pointer = 0;
    events_received = 0;
    optional_skipped = 0;
    words_received = 0;
    received.delete();
    held_valid = 1'b0;
    held_data = '0;
    random_ready = 1'b0;
    ready_request = 1'b1;
    dropped_sum = 0;
    link_ready_wait = -1;
    link_ready_seen = '0;
    least_lead = 1.0e30;
`ifdef NCR_SUSTAINED
    window_start = 0;
    window_end = 0;
    window_words = 0;
    stubs_sent = 0;
    event_drops = -1;
    load_words = 0;
`endif

    random_state = 32'h6A09_E667;
    foreach (cell_class[i])
      cell_class[i] = 0;
    foreach (burst_class[i, j])
      burst_class[i][j] = '0;
    foreach (burst_sent[i]) begin
      burst_sent[i] = 1'b0;
      strobe_order[i] = -1;
    end
    strobes_driven = 0;
    steady_first = -1;
    frames_seen = 0;
    last_order = -1;
    last_event = -1;
    frame_faults = 0;
  endtask

  // All three resets low together for at least 16 cycles of each clock, then released in turn.
  // The ports are idled first, since a failed test may leave an agent's transfer half done.
  task automatic power_up();
    evt_strobe = 1'b0;
    link_valid = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (2) @(negedge clk);
    clear_state();
    monitor_on = 1'b1;
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    @(negedge link_clk);
    link_rst_n = 1'b1;
    axi_tick();
    s_axi_aresetn = 1'b1;
    repeat (10) @(negedge clk);
  endtask

  function automatic bit has_case(input string name);
    if (name == "overload" || name == "read_write" || name == "close_at_head" || name == "reset_head"
        || name == "reset_chain" || name == "reset_first")
      return 1'b0;
`ifdef NCR_SUSTAINED
    if (name == "load")
      return 1'b0;
`endif
    return 1'b1;
  endfunction

  task automatic run_test();
    int waited;
    int base;

    // Case files, cleared first because a missing file leaves the memory as it was
    if (has_case(test)) begin
      for (int i = 0; i < ENTRIES; i++) begin
        stimulus[i] = '0;
        expected[i] = '0;
      end
      $readmemh({folder, "/top_", test, ".stim.hex"}, stimulus);
      $readmemh({folder, "/top_", test, ".expect.hex"}, expected);
      if (tag_of(stimulus[0]) != SLOT) begin
        fail($sformatf("no case %s in %s", test, folder));
        return;
      end
    end

    // Watchdog of this test alone
    fork
      begin
        #WATCHDOG_NS;
        $display("BENCH FAIL: watchdog expired in test %s at cycle %0d", test, cycle);
        $finish;
      end
    join_none
    power_up();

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
    if (test == "overload")
      build_overload(base);
    else if (test == "read_write")
      build_read_write(base);
    else if (test == "close_at_head")
      build_close_at_head(base);
    else if (test == "reset_head")
      build_reset_head(base);
    else if (test == "reset_chain")
      build_reset_chain(base);
    else if (test == "reset_first")
      build_reset_first(base);
    else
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
    for (int link = 0; link < LINKS; link++)
      fork
        automatic int number = link;
        link_agent(number);
      join_none

    // Run the slots, then wait for the last events
    while (cycle < slot_start[slot_start.size() - 1])
      @(negedge clk);
    if (test == "overload")
      overload_tail();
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
    if (test == "overload")
      overload_counts();
    if (test == "workload")
      $display("FIGURE dropped %0d", dropped_sum);
    if (test == "read_write")
      $display("latest word taken %0.1f link cycles before its closing strobe, %0d allowed", least_lead, LINK_MARGIN);
`ifdef NCR_SUSTAINED
    if (test == "load") begin
      ncr_load::report_now = 1'b1;
      repeat (2) @(negedge clk);
      errors += ncr_load::errors;
      $display("FIGURE dropped %0d", dropped_sum);
      $display("FIGURE event_drops %0d", event_drops);
      $display("FIGURE stubs_sent %0d", stubs_sent);
      $display("FIGURE link_words_per_slot %0.2f", real'(load_words) / real'(LINKS * load_events));
      $display("FIGURE stub_port_occupancy %0.3f", real'(window_words) / real'(window_end - window_start));
      $display("FIGURE load_from_ns %0.1f", load_from_ns);
      $display("FIGURE load_to_ns %0.1f", load_to_ns);
    end
`endif
    $display("%0d events and %0d words received, %0d optional events absent", events_received, words_received,
             optional_skipped);

    // Agents and the watchdog end with the test
    disable fork;
  endtask

  initial begin
    string names [$];

    void'($value$plusargs("test=%s", tests));
    void'($value$plusargs("cases=%s", folder));
`ifdef NCR_SUSTAINED
    void'($value$plusargs("close_delay=%d", close_delay));
    void'($value$plusargs("events=%d", load_events));
`endif
    split_tests(tests, names);
    foreach (names[i]) begin
      test = names[i];
      errors_before = errors;
      run_test();
      if (errors == errors_before)
        $display("test %s passed", test);
      else begin
        $display("test %s failed with %0d errors", test, errors - errors_before);
        failed_tests = {failed_tests, " ", test};
      end
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, in%s", errors, failed_tests);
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
