// Hardened partition that stores eight phi columns with their halo and forms stubs.
module ncr_partition #(
  parameter SEED_QUEUE_DEPTH = 64
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [1:0]   partition_id,

  input  wire         in_valid,
  output wire         in_ready,
  input  wire         in_close,
  input  wire [6:0]   in_event,
  input  wire [4:0]   in_eta,
  input  wire [3:0]   in_column,
  input  wire [1:0]   in_class,

  input  wire [1:0]   cfg_seed_threshold,
  input  wire [5:0]   cfg_stub_threshold,
  input  wire [319:0] cfg_dead_mask,

  output wire         stub_valid,
  output wire         stub_done,
  output wire [6:0]   stub_event,
  output wire [25:0]  stub_data,

  output wire         stat_seed_issue,
  output wire         stat_seed_drop,
  output wire         stat_dead_drop,

  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [1:0]   scan_in,
  output wire [1:0]   scan_out
);

  // SCAN

  // The chains are stitched in the flow, which replaces this tie.
  assign scan_out = 2'b00;

  // INPUT AND WRITE QUEUE

  wire         seed_valid;
  wire [6:0]   seed_event;
  wire [4:0]   seed_eta;
  wire [3:0]   seed_column;
  wire         close_valid;
  wire [6:0]   close_event;
  wire         close_ready;
  wire [3:0]   write_valid;
  wire [35:0]  write_address;
  wire [239:0] write_data;
  wire [11:0]  write_slot;
  wire [3:0]   write_ready;
  wire         slot_hit;
  wire [2:0]   slot;
  wire         issue_read;
  wire         issue_done;
  wire [6:0]   issue_event;
  wire [4:0]   issue_eta;
  wire [3:0]   issue_column;

  ncr_write_queue u_write_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_close           (in_close),
    .in_event           (in_event),
    .in_eta             (in_eta),
    .in_column          (in_column),
    .in_class           (in_class),
    .cfg_seed_threshold (cfg_seed_threshold),
    .cfg_dead_mask      (cfg_dead_mask),
    .seed_valid         (seed_valid),
    .seed_event         (seed_event),
    .seed_eta           (seed_eta),
    .seed_column        (seed_column),
    .dead_drop          (stat_dead_drop),
    .close_valid        (close_valid),
    .close_event        (close_event),
    .close_ready        (close_ready),
    .write_valid        (write_valid),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_slot         (write_slot),
    .write_ready        (write_ready),
    .lookup_event       (issue_event),
    .lookup_hit         (slot_hit),
    .lookup_slot        (slot),
    .slot_release       (issue_done)
  );

  // SEED QUEUE

  ncr_seed_queue #(
    .SEED_QUEUE_DEPTH (SEED_QUEUE_DEPTH)
  ) u_seed_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .seed_valid   (seed_valid),
    .seed_event   (seed_event),
    .seed_eta     (seed_eta),
    .seed_column  (seed_column),
    .seed_drop    (stat_seed_drop),
    .close_valid  (close_valid),
    .close_event  (close_event),
    .close_ready  (close_ready),
    .issue_read   (issue_read),
    .issue_done   (issue_done),
    .issue_event  (issue_event),
    .issue_eta    (issue_eta),
    .issue_column (issue_column)
  );

  assign stat_seed_issue = issue_read;

  // SCHEDULER

  wire [3:0]  memory_enable;
  wire [3:0]  memory_write;
  wire [35:0] memory_address;
  wire [7:0]  read_row_pair;
  wire [1:0]  read_in_sector;

  ncr_scheduler u_scheduler (
    .issue_read     (issue_read),
    .issue_event    (issue_event),
    .issue_eta      (issue_eta),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_ready    (write_ready),
    .memory_enable  (memory_enable),
    .memory_write   (memory_write),
    .memory_address (memory_address),
    .read_row_pair  (read_row_pair),
    .read_in_sector (read_in_sector)
  );

  // GRID STORE

  wire [59:0] bank0_word;
  wire [59:0] bank1_word;
  wire        captured_read;
  wire        captured_done;
  wire [6:0]  captured_event;
  wire [4:0]  captured_eta;
  wire [3:0]  captured_column;

  ncr_grid_store u_grid_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (scan_mode),
    .memory_enable   (memory_enable),
    .memory_write    (memory_write),
    .memory_address  (memory_address),
    .write_data      (write_data),
    .write_slot      (write_slot),
    .issue_read      (issue_read),
    .issue_done      (issue_done),
    .issue_event     (issue_event),
    .issue_eta       (issue_eta),
    .issue_column    (issue_column),
    .read_row_pair   (read_row_pair),
    .read_in_sector  (read_in_sector),
    .read_slot_hit   (slot_hit),
    .read_slot       (slot),
    .bank0_word      (bank0_word),
    .bank1_word      (bank1_word),
    .captured_read   (captured_read),
    .captured_done   (captured_done),
    .captured_event  (captured_event),
    .captured_eta    (captured_eta),
    .captured_column (captured_column)
  );

  // WINDOW

  wire [26:0] window;
  wire        window_read;
  wire        window_done;
  wire [6:0]  window_event;
  wire [4:0]  window_eta;
  wire [3:0]  window_column;

  ncr_window_extract u_window_extract (
    .clk             (clk),
    .rst_n           (rst_n),
    .bank0_word      (bank0_word),
    .bank1_word      (bank1_word),
    .captured_read   (captured_read),
    .captured_done   (captured_done),
    .captured_event  (captured_event),
    .captured_eta    (captured_eta),
    .captured_column (captured_column),
    .window          (window),
    .window_read     (window_read),
    .window_done     (window_done),
    .window_event    (window_event),
    .window_eta      (window_eta),
    .window_column   (window_column)
  );

  // STUB

  ncr_stub_former u_stub_former (
    .clk                (clk),
    .rst_n              (rst_n),
    .partition_id       (partition_id),
    .cfg_seed_threshold (cfg_seed_threshold),
    .cfg_stub_threshold (cfg_stub_threshold),
    .window             (window),
    .window_read        (window_read),
    .window_done        (window_done),
    .window_event       (window_event),
    .window_eta         (window_eta),
    .window_column      (window_column),
    .stub_valid         (stub_valid),
    .stub_done          (stub_done),
    .stub_event         (stub_event),
    .stub_data          (stub_data)
  );

endmodule
