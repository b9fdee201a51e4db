`timescale 1ns/1ps

`ifdef NCR_SUSTAINED
// Load state shared by the benches, the partition monitors and the macro probes
package ncr_load;
  bit active = 1'b0;
  bit measuring = 1'b0;
  bit report_now = 1'b0;
  bit prefix_names = 1'b0;
  bit lone_event [128];
  int window_slots = 0;
  int errors = 0;
  int single_partition = 0;
  int macro_writes [int];                 // by 4 * partition + macro
  int macro_reads [int];
  int conflicts [int];                    // by partition
  int write_waits [int];
  int seed_queue_peak [int];

  // Digit that follows a name in an instance path, or -1
  function automatic int index_after(input string path, input string name);
    for (int i = 0; i + name.len() < path.len(); i++)
      if (path.substr(i, i + name.len() - 1) == name && path.getc(i + name.len()) >= "0"
          && path.getc(i + name.len()) <= "9")
        return path.getc(i + name.len()) - "0";
    return -1;
  endfunction
endpackage
`endif

module ncr_partition_tb;

  // CASE ENTRY TAGS
  localparam logic [7:0] CONFIG  = 8'h20;
  localparam logic [7:0] DEAD    = 8'h21;
  localparam logic [7:0] CLUSTER = 8'h22;
  localparam logic [7:0] CLOSE   = 8'h23;
  localparam logic [7:0] IDLE    = 8'h24;
  localparam logic [7:0] RESET   = 8'h25;
  localparam logic [7:0] GAP     = 8'h26;
  localparam logic [7:0] MEASURE = 8'h27;
  localparam logic [7:0] WAIT_READ = 8'h28;
  localparam logic [7:0] EVENT   = 8'h30;
  localparam logic [7:0] STUB    = 8'h31;
  localparam logic [7:0] TOTAL   = 8'h32;
  localparam logic [7:0] FINISH  = 8'hFF;

  localparam int ENTRIES = 16384;
  localparam int IN_FLIGHT = 8;
  localparam int STUB_LATENCY = 6;
  localparam int IDLE_LIMIT = 4000;

  // CLOCK
  real period_ns = 8.6956;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DUT
  logic         rst_n = 1'b0;
  logic [1:0]   partition_id = 2'd0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic         in_close = 1'b0;
  logic [6:0]   in_event = '0;
  logic [4:0]   in_eta = '0;
  logic [3:0]   in_column = '0;
  logic [1:0]   in_class = '0;
  logic [1:0]   cfg_seed_threshold = 2'd1;
  logic [5:0]   cfg_stub_threshold = 6'd1;
  logic [319:0] cfg_dead_mask = '0;
  logic         stub_valid;
  logic         stub_done;
  logic [6:0]   stub_event;
  logic [25:0]  stub_data;
  logic         stat_seed_issue;
  logic         stat_seed_drop;
  logic         stat_dead_drop;
  logic [1:0]   scan_out;

  ncr_partition dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .partition_id       (partition_id),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_close           (in_close),
    .in_event           (in_event),
    .in_eta             (in_eta),
    .in_column          (in_column),
    .in_class           (in_class),
    .cfg_seed_threshold (cfg_seed_threshold),
    .cfg_stub_threshold (cfg_stub_threshold),
    .cfg_dead_mask      (cfg_dead_mask),
    .stub_valid         (stub_valid),
    .stub_done          (stub_done),
    .stub_event         (stub_event),
    .stub_data          (stub_data),
    .stat_seed_issue    (stat_seed_issue),
    .stat_seed_drop     (stat_seed_drop),
    .stat_dead_drop     (stat_dead_drop),
    .scan_en            (1'b0),
    .scan_mode          (1'b0),
    .scan_in            (2'b00),
    .scan_out           (scan_out)
  );

`ifdef NCR_SUSTAINED
  ncr_partition_monitor u_monitor (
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

  // CASE FILES
  string test = "sustained";
  string folder = "tests/cases";
  logic [127:0] stimulus [0:ENTRIES-1];
  logic [127:0] expected [0:ENTRIES-1];

  function automatic logic [7:0] tag_of(input logic [127:0] line);
    return line[127:120];
  endfunction

  function automatic logic [15:0] a_of(input logic [127:0] line);
    return line[119:104];
  endfunction

  function automatic logic [23:0] b_of(input logic [127:0] line);
    return line[87:64];
  endfunction

  // CHECK STATE
  int errors = 0;
  int cycle = 0;
  int started = 0;
  int done_count = 0;
  int expect_pointer = 0;
  int issue_count = 0;
  int seed_drop_count = 0;
  int dead_drop_count = 0;
  int issues_since_stub = 0;
  int last_issue_cycle = 0;
  int latency_max = 0;
  int latency_samples = 0;
  int measure_first = -1;
  int measure_last = -1;
  int done_cycle [int];
  logic rst_sampled = 1'b0;
  logic monitor_on = 1'b0;
  logic [25:0] bucket [128][$];

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.1f ns (cycle %0d): %s", $realtime, cycle, text);
  endtask

  // EVENT CHECK
  task automatic check_event(input logic [6:0] event_index);
    logic [127:0] line;
    logic [25:0] want [$];
    int count;

    line = expected[expect_pointer];
    if (tag_of(line) != EVENT) begin
      fail($sformatf("stub_done for event %0d, none expected", event_index));
      return;
    end
    if (line[6:0] != event_index)
      fail($sformatf("stub_done for event %0d, expected event %0d next", event_index, line[6:0]));
    count = int'(b_of(line));
    expect_pointer++;
    for (int i = 0; i < count; i++) begin
      want.push_back(expected[expect_pointer][25:0]);
      expect_pointer++;
    end
    bucket[line[6:0]].sort();
    if (bucket[line[6:0]] != want) begin
      fail($sformatf("event %0d gave %0d stubs, the model %0d", line[6:0], bucket[line[6:0]].size(), count));
      foreach (want[i])
        if (!(want[i] inside {bucket[line[6:0]]}))
          $display("  missing stub eta %0d phi %0d sum %0d offsets %0d %0d class %0d", want[i][4:0], want[i][9:5],
                   want[i][15:10], $signed(want[i][19:16]), $signed(want[i][23:20]), want[i][25:24]);
      foreach (bucket[line[6:0]][i])
        if (!(bucket[line[6:0]][i] inside {want}))
          $display("  unexpected stub eta %0d phi %0d sum %0d offsets %0d %0d class %0d", bucket[line[6:0]][i][4:0],
                   bucket[line[6:0]][i][9:5], bucket[line[6:0]][i][15:10], $signed(bucket[line[6:0]][i][19:16]),
                   $signed(bucket[line[6:0]][i][23:20]), bucket[line[6:0]][i][25:24]);
    end
    bucket[line[6:0]].delete();
  endtask

`ifdef NCR_SUSTAINED
  // LOAD GENERATOR
  // Seeds stand at least two cells apart and their neighbours are empty-class cells, so every
  // seed is a local maximum and gives exactly one stub, in the order of its window read.
  localparam logic [7:0] SLOT_START = 8'h29;
  localparam int LOAD_SEEDS = 16;
  localparam int LOAD_WRITES = 28;
  localparam int LOAD_HALO = 4;
  localparam int LONE_EVENTS = 8;
  localparam int MEASURE_FROM = 8;
  localparam int CELLS = 320;             // local cell 10 * eta + column

  int close_delay = 1;
  int slot_length = 45;
  int only_bank = -1;                     // 0 or 1 puts every write in that bank
  int load_events = 40;
  int slot_next = 0;
  int slots_late = 0;
  realtime load_from_ns = 0.0;
  realtime load_to_ns = 0.0;
  int unsigned random_state = 32'h2545_F491;
  int cell_class [CELLS];                 // -1 for an empty cell
  logic [10:0] event_writes [$];          // {eta, column, class}

  function automatic int pick(input int range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % range);
  endfunction

  function automatic logic [127:0] line_of(input logic [7:0] tag, input int a, input int b, input logic [63:0] data);
    return {tag, 16'(a), 16'd0, 24'(b), data};
  endfunction

  function automatic int class_at(input int eta, input int column);
    int phi = 8 * int'(partition_id) + column - 1;
    if (eta < 0 || eta > 31 || column < 0 || column > 9 || phi < 0 || phi > 31)
      return -1;
    return cell_class[10 * eta + column];
  endfunction

  function automatic int offset(input int num, input int den);
    int size = num < 0 ? -num : num;
    int value = (8 * size + den) / (2 * den);
    return num < 0 ? -value : value;
  endfunction

  // Window rule of the interface, on the cells of the event being built
  function automatic bit window_stub(input int location, output logic [25:0] stub);
    int eta = location / 10;
    int column = location % 10;
    int centre = class_at(eta, column) + 1;
    int sum = 0;
    int row_num = 0;
    int column_num = 0;
    bit maximum = 1'b1;
    stub = '0;
    if (centre == 0 || centre - 1 < int'(cfg_seed_threshold))
      return 1'b0;
    for (int k = 0; k < 9; k++) begin
      int d_eta = k / 3 - 1;
      int d_column = k % 3 - 1;
      int other = class_at(eta + d_eta, column + d_column) + 1;
      sum += other;
      row_num += d_eta * other;
      column_num += d_column * other;
      if (k < 4 && other >= centre)
        maximum = 1'b0;
      if (k > 4 && other > centre)
        maximum = 1'b0;
    end
    if (!maximum || sum < int'(cfg_stub_threshold))
      return 1'b0;
    stub = {2'(centre - 1), 4'(offset(column_num, sum)), 4'(offset(row_num, sum)), 6'(sum),
            5'(8 * int'(partition_id) + column - 1), 5'(eta)};
    return 1'b1;
  endfunction

  function automatic bit clear_of_seeds(input int eta, input int column);
    for (int k = 0; k < 9; k++) begin
      int near_eta = eta + k / 3 - 1;
      int near_column = column + k % 3 - 1;
      if (near_column >= 1 && near_column <= 8 && class_at(near_eta, near_column) >= 1)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit allowed(input int eta);
    return eta >= 0 && eta <= 31 && (only_bank < 0 || eta / 2 % 2 == only_bank);
  endfunction

  function automatic void place(input int eta, input int column, input int charge_class);
    cell_class[10 * eta + column] = charge_class;
    event_writes.push_back({5'(eta), 4'(column), 2'(charge_class)});
  endfunction

  // Seeds, halo cells clear of them, then empty-class neighbours of the seeds, in random order
  task automatic make_event(input int seeds, input int writes);
    int tries = 0;
    int halo = 0;
    logic [10:0] shuffled [$];
    for (int location = 0; location < CELLS; location++)
      cell_class[location] = -1;
    event_writes.delete();
    while (event_writes.size() < seeds) begin
      int eta = pick(32);
      int column = 1 + pick(8);
      if (allowed(eta) && clear_of_seeds(eta, column))
        place(eta, column, 1 + pick(3));
    end
    while (seeds > 1 && halo < LOAD_HALO) begin
      int eta = pick(32);
      int column = 9 * pick(2);
      if (allowed(eta) && class_at(eta, column) < 0 && clear_of_seeds(eta, column)) begin
        place(eta, column, pick(4));
        halo++;
      end
    end
    while (event_writes.size() < writes && tries < 10000) begin
      logic [10:0] seed = event_writes[pick(seeds)];
      int eta = int'(seed[10:6]) + pick(3) - 1;
      int column = int'(seed[5:2]) + pick(3) - 1;
      tries++;
      if (allowed(eta) && column >= 0 && column <= 9 && class_at(eta, column) < 0)
        place(eta, column, 0);
    end
    if (event_writes.size() != writes)
      fail($sformatf("load event built with %0d writes", event_writes.size()));
    while (event_writes.size() > 0) begin
      int chosen = pick(event_writes.size());
      shuffled.push_back(event_writes[chosen]);
      event_writes.delete(chosen);
    end
    event_writes = shuffled;
  endtask

  // Expected stubs of the event just built, in the form that check_event reads
  function automatic int expect_event(input int event_index, input int pointer);
    logic [25:0] stubs [$];
    logic [25:0] stub;
    for (int location = 0; location < CELLS; location++)
      if (location % 10 != 0 && location % 10 != 9 && window_stub(location, stub))
        stubs.push_back(stub);
    stubs.sort();
    expected[pointer++] = line_of(EVENT, 0, stubs.size(), 64'(event_index));
    foreach (stubs[i])
      expected[pointer++] = line_of(STUB, 0, 0, 64'(stubs[i]));
    return pointer;
  endfunction

  function automatic int cluster_lines(input int event_index, input int pointer);
    foreach (event_writes[i])
      stimulus[pointer++] = line_of(CLUSTER, i == 0, 0, 64'({event_writes[i][1:0], event_writes[i][5:2],
                                                               event_writes[i][10:6], 7'(event_index)}));
    return pointer;
  endfunction

  // Lone seeds, then the load. Each slot closes the event opened close_delay slots before and
  // then offers the clusters of its own event.
  task automatic build_load();
    int position = 0;
    int pointer = 0;
    int reads = 0;
    int first = 16;
    partition_id = 2'd1;
    stimulus[position++] = line_of(CONFIG, 0, 0, 64'h1_0101);
    stimulus[position++] = line_of(IDLE, 0, 20, 0);
    for (int number = 0; number < LONE_EVENTS; number++) begin
      make_event(1, 1);
      ncr_load::lone_event[first + number] = 1'b1;
      position = cluster_lines(first + number, position);
      stimulus[position++] = line_of(CLOSE, 0, 0, 64'(first + number));
      stimulus[position++] = line_of(IDLE, 0, 12, 0);
      pointer = expect_event(first + number, pointer);
      reads++;
    end

    first += LONE_EVENTS;
    for (int slot = 0; slot <= load_events + close_delay; slot++) begin
      stimulus[position++] = line_of(SLOT_START, slot, slot_length, 0);
      if (slot >= close_delay && slot < load_events + close_delay)
        stimulus[position++] = line_of(CLOSE, 0, 0, 64'((first + slot - close_delay) % 128));
      if (slot < load_events) begin
        make_event(LOAD_SEEDS, LOAD_WRITES);
        position = cluster_lines((first + slot) % 128, position);
        pointer = expect_event((first + slot) % 128, pointer);
        reads += LOAD_SEEDS;
      end
    end
    stimulus[position++] = line_of(IDLE, 0, 20, 0);
    stimulus[position] = line_of(FINISH, 0, 0, 0);
    expected[pointer++] = line_of(TOTAL, 0, reads, 64'(reads));
    expected[pointer++] = line_of(TOTAL, 1, 0, 0);
    expected[pointer++] = line_of(TOTAL, 2, 0, 0);
    expected[pointer] = line_of(FINISH, 0, 0, 0);
    ncr_load::window_slots = load_events - MEASURE_FROM;
  endtask

  // A slot starts slot_length cycles after the last, or at once with slot_length 0. The
  // measurement covers the input of slots MEASURE_FROM to load_events - 1.
  task automatic slot_start(input int slot, input int length);
    if (slot == 0 || length == 0)
      slot_next = cycle;
    while (cycle < slot_next)
      @(negedge clk);
    if (cycle > slot_next)
      slots_late++;
    slot_next += length;
    if (slot == MEASURE_FROM) begin
      ncr_load::measuring = 1'b1;
      load_from_ns = $realtime;
    end
    if (slot == load_events) begin
      ncr_load::measuring = 1'b0;
      load_to_ns = $realtime;
    end
  endtask
`endif

  // OUTPUT MONITOR
  // Outputs are read at the falling edge, where they hold the values that the next rising edge samples.
  always @(posedge clk)
    rst_sampled <= rst_n;

  always @(negedge clk) begin
    cycle++;
    if (monitor_on) begin
      if (!rst_sampled) begin
        if (in_ready !== 1'b0)
          fail("in_ready high during reset");
        if (stub_valid !== 1'b0 || stub_done !== 1'b0)
          fail("stub output active during reset");
      end
      if (rst_sampled) begin
        if (stub_valid === 1'b1 && stub_done === 1'b1)
          fail("stub_valid and stub_done high together");
        if (stat_seed_issue === 1'b1) begin
          issue_count++;
          issues_since_stub++;
          last_issue_cycle = cycle;
        end
        if (stat_seed_drop === 1'b1)
          seed_drop_count++;
        if (stat_dead_drop === 1'b1)
          dead_drop_count++;
        if (stub_valid === 1'b1) begin
          bucket[stub_event].push_back(stub_data);
          if (issues_since_stub == 1) begin
            latency_samples++;
            if (cycle - last_issue_cycle > latency_max)
              latency_max = cycle - last_issue_cycle;
            if (test == "latency" && cycle - last_issue_cycle != STUB_LATENCY)
              fail($sformatf("lone seed stub %0d cycles after its issue, %0d expected",
                             cycle - last_issue_cycle, STUB_LATENCY));
          end
          issues_since_stub = 0;
        end
        if (stub_done === 1'b1) begin
          check_event(stub_event);
          done_cycle[done_count] = cycle;
          done_count++;
        end
      end
    end
  end

  // INPUT DRIVER
  task automatic offer(input logic close, input logic [63:0] data, input logic prompt);
    in_valid = 1'b1;
    in_close = close;
    in_event = data[6:0];
    in_eta = data[11:7];
    in_column = data[15:12];
    in_class = data[17:16];
    if (prompt && in_ready !== 1'b1)
      fail($sformatf("in_ready low for a cluster of event %0d that the write queue has room for", data[6:0]));
    while (in_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic wait_idle();
    int waited = 0;
    in_valid = 1'b0;
    while (done_count != started && waited < IDLE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (done_count != started)
      fail($sformatf("%0d events not done after %0d cycles", started - done_count, IDLE_LIMIT));
  endtask

  task automatic wait_read();
    int reads_before = issue_count;
    int waited = 0;
    in_valid = 1'b0;
    while (issue_count == reads_before && waited < IDLE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (issue_count == reads_before)
      fail($sformatf("no window read within %0d cycles", IDLE_LIMIT));
  endtask

  task automatic apply_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    started = 0;
    done_count = 0;
    issues_since_stub = 0;
  endtask

  // SEQUENCE
  initial begin
    logic [127:0] line;
    int position;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", folder));
`ifdef NCR_SUSTAINED
    void'($value$plusargs("close_delay=%d", close_delay));
    void'($value$plusargs("slot=%d", slot_length));
    void'($value$plusargs("events=%d", load_events));
    void'($value$plusargs("bank=%d", only_bank));
    if (test == "load") begin
      ncr_load::active = 1'b1;
      ncr_load::single_partition = 1;
      build_load();
    end else begin
`endif
    $readmemh({folder, "/partition_", test, ".stim.hex"}, stimulus);
    $readmemh({folder, "/partition_", test, ".expect.hex"}, expected);
`ifdef NCR_SUSTAINED
    end
`endif

    if (tag_of(stimulus[0]) != CONFIG) begin
      $display("BENCH FAIL: no case %s in %s", test, folder);
      $finish;
    end
    cfg_seed_threshold = stimulus[0][1:0];
    cfg_stub_threshold = stimulus[0][13:8];
    partition_id = stimulus[0][17:16];
    position = 1;
    while (tag_of(stimulus[position]) == DEAD) begin
      for (int column = 0; column < 10; column++)
        cfg_dead_mask[10 * a_of(stimulus[position]) + column] = stimulus[position][column];
      position++;
    end
    $display("partition %0d, seed threshold %0d, stub threshold %0d, test %s", partition_id,
             cfg_seed_threshold, cfg_stub_threshold, test);

    // Power-up reset, with the monitor checking the outputs from its second cycle
    repeat (2) @(negedge clk);
    monitor_on = 1'b1;
    repeat (18) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    while (tag_of(stimulus[position]) != FINISH) begin
      line = stimulus[position];
      case (tag_of(line))
        CLUSTER, CLOSE: begin
          if (a_of(line)[0]) begin
            while (started - done_count >= IN_FLIGHT)
              @(negedge clk);
            started++;
          end
          offer(tag_of(line) == CLOSE, line[63:0], a_of(line)[1]);
        end
        WAIT_READ: wait_read();
        IDLE: begin
          wait_idle();
          repeat (int'(b_of(line))) @(negedge clk);
        end
        RESET: apply_reset(int'(b_of(line)));
        GAP: repeat (int'(b_of(line))) @(negedge clk);
`ifdef NCR_SUSTAINED
        SLOT_START: slot_start(int'(a_of(line)), int'(b_of(line)));
`endif
        MEASURE: begin
          if (a_of(line)[0])
            measure_first = started;
          else
            measure_last = started - 1;
        end
        default: begin
          fail($sformatf("unknown stimulus entry %h", line));
          break;
        end
      endcase
      position++;
    end
    wait_idle();
    repeat (20) @(negedge clk);

    // Totals over the run
    while (tag_of(expected[expect_pointer]) == TOTAL) begin
      line = expected[expect_pointer];
      case (a_of(line))
        0: if (issue_count < line[31:0] || issue_count > b_of(line))
             fail($sformatf("%0d window reads, the model allows %0d to %0d", issue_count, line[31:0], b_of(line)));
        1: if (seed_drop_count != line[31:0])
             fail($sformatf("%0d seed drops, the model %0d", seed_drop_count, line[31:0]));
        2: if (dead_drop_count != line[31:0])
             fail($sformatf("%0d dead drops, the model %0d", dead_drop_count, line[31:0]));
        default: fail("unknown total");
      endcase
      expect_pointer++;
    end
    if (tag_of(expected[expect_pointer]) != FINISH)
      fail($sformatf("expected events left over at entry %0d", expect_pointer));
    for (int e = 0; e < 128; e++)
      if (bucket[e].size() != 0)
        fail($sformatf("%0d stubs of event %0d after its stub_done", bucket[e].size(), e));

    // Figures
    if (test == "latency") begin
      if (latency_samples == 0)
        fail("no lone-seed latency measured");
      $display("FIGURE stub_latency_cycles %0d", latency_max);
    end
`ifdef NCR_SUSTAINED
    if (test == "load") begin
      ncr_load::report_now = 1'b1;
      repeat (2) @(negedge clk);
      errors += ncr_load::errors;
      if (slots_late != 0)
        fail($sformatf("%0d slots started late, held back by in_ready", slots_late));
      $display("FIGURE slots_late %0d", slots_late);
      $display("FIGURE load_from_ns %0.1f", load_from_ns);
      $display("FIGURE load_to_ns %0.1f", load_to_ns);
    end
`endif
    if (measure_first >= 0) begin
      if (measure_last <= measure_first || !done_cycle.exists(measure_last))
        fail("slot measurement incomplete");
      else
        $display("FIGURE slot_cycles %0.2f", real'(done_cycle[measure_last] - done_cycle[measure_first])
                 / real'(measure_last - measure_first));
    end
    $display("%0d events, %0d window reads, %0d seed drops, %0d dead drops", done_count, issue_count,
             seed_drop_count, dead_drop_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog expired at cycle %0d", cycle);
    $finish;
  end

endmodule

`ifdef NCR_SUSTAINED
// Load figures of one partition, taken at its ports at the falling edge
module ncr_partition_monitor (
  input wire       clk,
  input wire       rst_n,
  input wire [1:0] partition_id,
  input wire [1:0] cfg_seed_threshold,
  input wire       in_valid,
  input wire       in_ready,
  input wire       in_close,
  input wire [6:0] in_event,
  input wire [4:0] in_eta,
  input wire [3:0] in_column,
  input wire [1:0] in_class,
  input wire       stub_valid,
  input wire       stub_done,
  input wire [6:0] stub_event,
  input wire       stat_seed_issue,
  input wire       stat_seed_drop
);

  localparam int STUB_LATENCY = 6;
  localparam int SLOT_CYCLES = 45;

  int cycle = 0;
  int writes = 0;
  int reads = 0;
  int seed_drops = 0;
  int offered = 0;
  int removed = 0;
  int queue_peak = 0;
  int issue_cycle [$];
  int lone_latency [$];
  int load_latency [$];
  int done_cycle [$];
  int close_cycle [int];
  int close_to_done [$];
  bit [319:0] seen [128];                 // seeds offered, by event and local cell
  bit reported = 1'b0;

  function automatic int largest(input int values [$]);
    int sorted [$] = values;
    sorted.sort();
    return sorted.size() == 0 ? -1 : sorted[sorted.size() - 1];
  endfunction

  function automatic int typical(input int values [$]);
    int sorted [$] = values;
    sorted.sort();
    return sorted.size() == 0 ? -1 : sorted[sorted.size() / 2];
  endfunction

  task automatic fault(input string text);
    ncr_load::errors++;
    $display("ERROR partition %0d monitor at cycle %0d: %s", partition_id, cycle, text);
  endtask

  always @(negedge clk) begin
    cycle++;
    if (ncr_load::active && rst_n === 1'b1) begin

      // INPUT
      if (in_valid === 1'b1 && in_ready === 1'b1) begin
        if (in_close === 1'b1)
          close_cycle[in_event] = cycle;
        else begin
          if (ncr_load::measuring)
            writes++;
          if (in_column >= 4'd1 && in_column <= 4'd8 && in_class >= cfg_seed_threshold
              && !seen[in_event][10 * in_eta + in_column]) begin
            seen[in_event][10 * in_eta + in_column] = 1'b1;
            offered++;
          end
        end
      end

      // STUBS
      // Every seed of the load gives a stub, so stubs pair with window reads in order.
      if (stub_valid === 1'b1) begin
        if (issue_cycle.size() == 0)
          fault("stub with no window read outstanding");
        else if (ncr_load::lone_event[stub_event])
          lone_latency.push_back(cycle - issue_cycle.pop_front());
        else
          load_latency.push_back(cycle - issue_cycle.pop_front());
      end
      if (stub_done === 1'b1) begin
        seen[stub_event] = '0;
        if (ncr_load::measuring) begin
          done_cycle.push_back(cycle);
          if (close_cycle.exists(stub_event))
            close_to_done.push_back(cycle - close_cycle[stub_event]);
        end
        if (issue_cycle.size() != 0 && issue_cycle[0] <= cycle - STUB_LATENCY)
          fault($sformatf("event %0d done with the window read of cycle %0d still without a stub", stub_event,
                          issue_cycle[0]));
      end

      // WINDOW READS AND DROPS
      if (stat_seed_issue === 1'b1) begin
        issue_cycle.push_back(cycle);
        removed++;
        if (ncr_load::measuring)
          reads++;
      end
      if (stat_seed_drop === 1'b1) begin
        removed++;
        seed_drops++;
      end
      if (offered - removed > queue_peak)
        queue_peak = offered - removed;
    end

    if (ncr_load::active && ncr_load::report_now && !reported) begin
      reported = 1'b1;
      report();
    end
  end

  task automatic report();
    string prefix = ncr_load::prefix_names ? $sformatf("p%0d_", partition_id) : "";
    real slots = real'(ncr_load::window_slots);
    int key = int'(partition_id);
    int gap = 0;
    if (done_cycle.size() < 2 || lone_latency.size() == 0 || load_latency.size() == 0 || slots == 0.0) begin
      fault("too few events measured for the load figures");
      return;
    end
    for (int i = 1; i < done_cycle.size(); i++)
      if (done_cycle[i] - done_cycle[i - 1] > gap)
        gap = done_cycle[i] - done_cycle[i - 1];
    if (done_cycle[done_cycle.size() - 1] - done_cycle[0] > SLOT_CYCLES * (done_cycle.size() - 1))
      fault("events ended more than 45 cycles apart on average");
    if (largest(lone_latency) > STUB_LATENCY)
      fault($sformatf("lone seed stub %0d cycles after its window read", largest(lone_latency)));
    if (seed_drops != 0)
      fault($sformatf("%0d seeds dropped", seed_drops));

    $display("FIGURE %sslot_cycles %0.2f", prefix,
             real'(done_cycle[done_cycle.size() - 1] - done_cycle[0]) / real'(done_cycle.size() - 1));
    $display("FIGURE %sslot_cycles_max %0d", prefix, gap);
    $display("FIGURE %swrites_per_slot %0.2f", prefix, real'(writes) / slots);
    $display("FIGURE %swindow_reads_per_slot %0.2f", prefix, real'(reads) / slots);
    $display("FIGURE %sclose_to_done_max %0d", prefix, largest(close_to_done));
    $display("FIGURE %sclose_to_done_typical %0d", prefix, typical(close_to_done));
    $display("FIGURE %sseed_queue_peak_ports %0d", prefix, queue_peak);
    $display("FIGURE %sseed_drops %0d", prefix, seed_drops);
    $display("FIGURE %sstub_latency_lone_max %0d", prefix, largest(lone_latency));
    $display("FIGURE %sstub_latency_lone_typical %0d", prefix, typical(lone_latency));
    $display("FIGURE %sstub_latency_load_max %0d", prefix, largest(load_latency));
    $display("FIGURE %sstub_latency_load_typical %0d", prefix, typical(load_latency));
    for (int macro = 0; macro < 4; macro++) begin
      int writes_seen = ncr_load::macro_writes.exists(4 * key + macro) ? ncr_load::macro_writes[4 * key + macro] : 0;
      int reads_seen = ncr_load::macro_reads.exists(4 * key + macro) ? ncr_load::macro_reads[4 * key + macro] : 0;
      if (reads_seen == 0)
        fault($sformatf("no read of macro %0d seen", macro));
      $display("FIGURE %smacro%0d_writes_per_slot %0.2f", prefix, macro, real'(writes_seen) / slots);
      $display("FIGURE %smacro%0d_reads_per_slot %0.2f", prefix, macro, real'(reads_seen) / slots);
    end
`ifndef NCR_NETLIST
    $display("FIGURE %smacro_conflicts %0d", prefix, ncr_load::conflicts[key]);
    $display("FIGURE %swrite_waits %0d", prefix, ncr_load::write_waits[key]);
`endif
    $display("FIGURE %sseed_queue_peak %0d", prefix, ncr_load::seed_queue_peak[key]);
  endtask

endmodule

// MACRO PROBE
// Word writes and reads at every 512x64 macro of a partition. The macro's place comes from its
// instance path, which reads the same in the RTL and in the netlists.
module ncr_sram_probe (
  input wire A_CLK,
  input wire A_MEN,
  input wire A_WEN
);

  int partition = -2;
  int macro = -1;

  always @(negedge A_CLK)
    if (ncr_load::measuring && A_MEN === 1'b1) begin
      if (partition == -2) begin
        partition = ncr_load::index_after($sformatf("%m"), "partition[");
        macro = ncr_load::index_after($sformatf("%m"), "gen_macro[");
        if (partition < 0)
          partition = ncr_load::single_partition;
      end
      if (macro >= 0) begin
        if (A_WEN === 1'b1)
          ncr_load::macro_writes[4 * partition + macro]++;
        else
          ncr_load::macro_reads[4 * partition + macro]++;
      end
    end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist ncr_sram_probe u_load_probe (
  .A_CLK (A_CLK),
  .A_MEN (A_MEN),
  .A_WEN (A_WEN)
);

`ifndef NCR_NETLIST
// PARTITION PROBE
// A conflict is a macro that the window read takes while the write queue holds a write for
// it. The scheduler must hold that write back.
module ncr_partition_probe (
  input wire        clk,
  input wire [1:0]  partition_id,
  input wire        issue_read,
  input wire [6:0]  issue_event,
  input wire [3:0]  write_valid,
  input wire [3:0]  write_ready,
  input wire [63:0] seed_entries
);

  wire [3:0] read_macros = issue_read ? (issue_event[0] ? 4'b1100 : 4'b0011) : 4'b0000;

  always @(negedge clk)
    if (ncr_load::active) begin
      int key = int'(partition_id);
      if (!ncr_load::seed_queue_peak.exists(key)) begin
        ncr_load::seed_queue_peak[key] = 0;
        ncr_load::conflicts[key] = 0;
        ncr_load::write_waits[key] = 0;
      end
      if ($countones(seed_entries) > ncr_load::seed_queue_peak[key])
        ncr_load::seed_queue_peak[key] = $countones(seed_entries);
      if (ncr_load::measuring) begin
        ncr_load::conflicts[key] += $countones(write_valid & read_macros);
        ncr_load::write_waits[key] += $countones(write_valid & read_macros & ~write_ready);
      end
    end

endmodule

bind ncr_partition ncr_partition_probe u_load_probe (
  .clk          (clk),
  .partition_id (partition_id),
  .issue_read   (issue_read),
  .issue_event  (issue_event),
  .write_valid  (write_valid),
  .write_ready  (write_ready),
  .seed_entries (u_seed_queue.entry_valid)
);
`else
// SEED QUEUE PROBE
// The netlists keep each seed-queue entry's flip-flop output under its RTL name.
module ncr_seed_queue_probe (
  input wire        clk,
  input wire [1:0]  partition_id,
  input wire [63:0] seed_entries
);

  always @(negedge clk)
    if (ncr_load::active) begin
      int key = int'(partition_id);
      if (!ncr_load::seed_queue_peak.exists(key) || $countones(seed_entries) > ncr_load::seed_queue_peak[key])
        ncr_load::seed_queue_peak[key] = $countones(seed_entries);
    end

endmodule

bind ncr_partition ncr_seed_queue_probe u_load_probe (
  .clk          (clk),
  .partition_id (partition_id),
  .seed_entries ({
    \u_seed_queue.entry_valid[63] , \u_seed_queue.entry_valid[62] , \u_seed_queue.entry_valid[61] , \u_seed_queue.entry_valid[60] ,
    \u_seed_queue.entry_valid[59] , \u_seed_queue.entry_valid[58] , \u_seed_queue.entry_valid[57] , \u_seed_queue.entry_valid[56] ,
    \u_seed_queue.entry_valid[55] , \u_seed_queue.entry_valid[54] , \u_seed_queue.entry_valid[53] , \u_seed_queue.entry_valid[52] ,
    \u_seed_queue.entry_valid[51] , \u_seed_queue.entry_valid[50] , \u_seed_queue.entry_valid[49] , \u_seed_queue.entry_valid[48] ,
    \u_seed_queue.entry_valid[47] , \u_seed_queue.entry_valid[46] , \u_seed_queue.entry_valid[45] , \u_seed_queue.entry_valid[44] ,
    \u_seed_queue.entry_valid[43] , \u_seed_queue.entry_valid[42] , \u_seed_queue.entry_valid[41] , \u_seed_queue.entry_valid[40] ,
    \u_seed_queue.entry_valid[39] , \u_seed_queue.entry_valid[38] , \u_seed_queue.entry_valid[37] , \u_seed_queue.entry_valid[36] ,
    \u_seed_queue.entry_valid[35] , \u_seed_queue.entry_valid[34] , \u_seed_queue.entry_valid[33] , \u_seed_queue.entry_valid[32] ,
    \u_seed_queue.entry_valid[31] , \u_seed_queue.entry_valid[30] , \u_seed_queue.entry_valid[29] , \u_seed_queue.entry_valid[28] ,
    \u_seed_queue.entry_valid[27] , \u_seed_queue.entry_valid[26] , \u_seed_queue.entry_valid[25] , \u_seed_queue.entry_valid[24] ,
    \u_seed_queue.entry_valid[23] , \u_seed_queue.entry_valid[22] , \u_seed_queue.entry_valid[21] , \u_seed_queue.entry_valid[20] ,
    \u_seed_queue.entry_valid[19] , \u_seed_queue.entry_valid[18] , \u_seed_queue.entry_valid[17] , \u_seed_queue.entry_valid[16] ,
    \u_seed_queue.entry_valid[15] , \u_seed_queue.entry_valid[14] , \u_seed_queue.entry_valid[13] , \u_seed_queue.entry_valid[12] ,
    \u_seed_queue.entry_valid[11] , \u_seed_queue.entry_valid[10] , \u_seed_queue.entry_valid[9] , \u_seed_queue.entry_valid[8] ,
    \u_seed_queue.entry_valid[7] , \u_seed_queue.entry_valid[6] , \u_seed_queue.entry_valid[5] , \u_seed_queue.entry_valid[4] ,
    \u_seed_queue.entry_valid[3] , \u_seed_queue.entry_valid[2] , \u_seed_queue.entry_valid[1] , \u_seed_queue.entry_valid[0] 
  })
);
`endif
`endif
