// Top level of the neighbour-cluster stub router.
module ncr_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         evt_strobe,
  input  wire [6:0]   evt_index,

  input  wire         link_clk,
  input  wire         link_rst_n,
  input  wire [383:0] link_data,
  input  wire [11:0]  link_valid,
  output wire [11:0]  link_ready,

  output wire [63:0]  stub_data,
  output wire         stub_valid,
  input  wire         stub_ready,

  input  wire         s_axi_aclk,
  input  wire         s_axi_aresetn,
  input  wire [11:0]  s_axi_awaddr,
  input  wire         s_axi_awvalid,
  output wire         s_axi_awready,
  input  wire [31:0]  s_axi_wdata,
  input  wire [3:0]   s_axi_wstrb,
  input  wire         s_axi_wvalid,
  output wire         s_axi_wready,
  output wire [1:0]   s_axi_bresp,
  output wire         s_axi_bvalid,
  input  wire         s_axi_bready,
  input  wire [11:0]  s_axi_araddr,
  input  wire         s_axi_arvalid,
  output wire         s_axi_arready,
  output wire [31:0]  s_axi_rdata,
  output wire [1:0]   s_axi_rresp,
  output wire         s_axi_rvalid,
  input  wire         s_axi_rready,

  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [11:0]  scan_in,
  output wire [11:0]  scan_out
);

  // CORE RESET PIN REGISTER

  // The link reset is sampled in each link FIFO.
  reg core_reset_n;

  always @(posedge clk) begin
    core_reset_n <= rst_n;
  end

  // EVENT CONTROL

  wire        any_open;
  wire [6:0]  oldest;
  wire [6:0]  newest;
  wire        range_step;
  wire        close_issue;
  wire [6:0]  close_next;
  wire [11:0] close_space;
  wire        strobe_ignored;
  wire        index_jump;
  wire [1:0]  close_delay;
  wire        event_drop;
  wire        event_sent;

  ncr_event_control u_event_control (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .evt_strobe     (evt_strobe),
    .evt_index      (evt_index),
    .close_delay    (close_delay),
    .close_space    (&close_space),
    .event_done     (event_sent | event_drop),
    .any_open       (any_open),
    .oldest         (oldest),
    .newest         (newest),
    .range_step     (range_step),
    .close_issue    (close_issue),
    .close_next     (close_next),
    .strobe_ignored (strobe_ignored),
    .index_jump     (index_jump)
  );

  // LINKS

  wire [11:0]  head_valid;
  wire [275:0] heads;
  wire [11:0]  head_ready;
  wire [11:0]  late_drop;
  wire [11:0]  early_drop;
  wire [11:0]  urgent;

  genvar link;
  generate
    for (link = 0; link < 12; link = link + 1) begin : g_link
      wire        range_open;
      wire [6:0]  range_oldest;
      wire [6:0]  range_newest;
      wire        range_changed;
      wire        forget;
      wire        word_valid;
      wire [18:0] word;
      wire [1:0]  word_verdict;
      wire        word_held;
      wire        word_ready;

      ncr_link_fifo u_fifo (
        .link_clk        (link_clk),
        .link_rst_n      (link_rst_n),
        .link_data       (link_data[32*link +: 19]),
        .link_valid      (link_valid[link]),
        .link_ready      (link_ready[link]),
        .clk             (clk),
        .range_open      (range_open),
        .range_oldest    (range_oldest),
        .range_newest    (range_newest),
        .range_step      (range_changed),
        .forget          (forget),
        .read_valid      (word_valid),
        .read_data       (word),
        .read_verdict    (word_verdict),
        .read_held       (word_held),
        .read_ready      (word_ready),
        .read_urgent     (urgent[link])
      );

      ncr_aligner u_aligner (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .range_open      (range_open),
        .range_oldest    (range_oldest),
        .range_newest    (range_newest),
        .range_changed   (range_changed),
        .forget          (forget),
        .word_valid      (word_valid),
        .word            (word),
        .word_verdict    (word_verdict),
        .word_held       (word_held),
        .word_ready      (word_ready),
        .any_open        (any_open),
        .oldest          (oldest),
        .newest          (newest),
        .range_step      (range_step),
        .close_issue     (close_issue),
        .close_next      (close_next),
        .close_space     (close_space[link]),
        .head_valid      (head_valid[link]),
        .head            (heads[23*link +: 23]),
        .head_ready      (head_ready[link]),
        .late_drop       (late_drop[link]),
        .early_drop      (early_drop[link])
      );
    end
  endgenerate

  // CROSSBAR

  wire [3:0]  crossbar_valid;
  wire [79:0] crossbar_words;     // four of {close, class, phi, eta, event}
  wire [3:0]  crossbar_ready;

  ncr_crossbar u_crossbar (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .in_valid   (head_valid),
    .urgent     (urgent),
    .in_heads   (heads),
    .in_ready   (head_ready),
    .out_valid  (crossbar_valid),
    .out_words  (crossbar_words),
    .out_ready  (crossbar_ready)
  );

  // CONFIGURATION

  wire [1:0]    seed_threshold;
  wire [5:0]    stub_threshold;
  wire [1023:0] dead_mask;
  wire [319:0]  counts;

  ncr_axi_regs u_axi_regs (
    .s_axi_aclk     (s_axi_aclk),
    .s_axi_aresetn  (s_axi_aresetn),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .counts         (counts),
    .close_delay    (close_delay),
    .seed_threshold (seed_threshold),
    .stub_threshold (stub_threshold),
    .dead_mask      (dead_mask)
  );

  // PARTITIONS

  wire [3:0]   part_stub_valid;
  wire [3:0]   part_stub_done;
  wire [27:0]  part_stub_event;
  wire [103:0] part_stub_data;
  wire [3:0]   seed_issue;
  wire [3:0]   seed_drop;
  wire [3:0]   dead_drop;

  genvar p;
  genvar row;
  genvar column;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_partition
      wire         in_valid;
      wire         in_ready;
      wire [18:0]  slice_word;    // {close, class, column, eta, event}
      wire [18:0]  in_word;
      wire [319:0] local_dead_mask;
      localparam [1:0] PARTITION_ID = p;

      // Local column c is global phi 8p - 1 + c, and columns outside the sector read as live.
      for (row = 0; row < 32; row = row + 1) begin : g_row
        for (column = 0; column < 10; column = column + 1) begin : g_column
          if (8*p - 1 + column >= 0 && 8*p - 1 + column <= 31) begin : g_inside
            assign local_dead_mask[10*row + column] = dead_mask[32*row + 8*p - 1 + column];
          end else begin : g_outside
            assign local_dead_mask[10*row + column] = 1'b0;
          end
        end
      end

      // local column, halo copies in 0 and 9
      wire [19:0] crossbar_word = crossbar_words[20*p +: 20];
      wire [1:0]  word_part = crossbar_word[16:15];
      wire [3:0]  local_column = (word_part == PARTITION_ID) ? {1'b0, crossbar_word[14:12]} + 4'd1 :
                           ({1'b0, word_part} == {1'b0, PARTITION_ID} + 3'd1) ? 4'd9 :
                           4'd0;

      assign slice_word = {crossbar_word[19:17], local_column, crossbar_word[11:0]};

      ncr_register_slice #(
        .WIDTH (19)
      ) u_slice (
        .clk       (clk),
        .rst_n     (core_reset_n),
        .in_valid  (crossbar_valid[p]),
        .in_ready  (crossbar_ready[p]),
        .in_data   (slice_word),
        .out_valid (in_valid),
        .out_data  (in_word),
        .out_ready (in_ready)
      );

      ncr_partition u_partition (
        .clk                (clk),
        .rst_n              (core_reset_n),
        .partition_id       (PARTITION_ID),
        .in_valid           (in_valid),
        .in_ready           (in_ready),
        .in_close           (in_word[18]),
        .in_event           (in_word[6:0]),
        .in_eta             (in_word[11:7]),
        .in_column          (in_word[15:12]),
        .in_class           (in_word[17:16]),
        .cfg_seed_threshold (seed_threshold),
        .cfg_stub_threshold (stub_threshold),
        .cfg_dead_mask      (local_dead_mask),
        .stub_valid         (part_stub_valid[p]),
        .stub_done          (part_stub_done[p]),
        .stub_event         (part_stub_event[7*p +: 7]),
        .stub_data          (part_stub_data[26*p +: 26]),
        .stat_seed_issue    (seed_issue[p]),
        .stat_seed_drop     (seed_drop[p]),
        .stat_dead_drop     (dead_drop[p]),
        .scan_en            (scan_en),
        .scan_mode          (scan_mode),
        .scan_in            (scan_in[4+2*p +: 2]),
        .scan_out           (scan_out[4+2*p +: 2])
      );
    end
  endgenerate

  // The top's own chains are stitched in the flow, which replaces this tie.
  assign scan_out[3:0] = 4'd0;

  // SORTER AND STUB QUEUE

  wire [10:0] queue_free;
  wire        write_valid;
  wire [63:0] write_word;
  wire        stub_kept;

  ncr_sorter u_sorter (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .stub_valid  (part_stub_valid),
    .stub_done   (part_stub_done),
    .stub_event  (part_stub_event),
    .stub_data   (part_stub_data),
    .queue_free  (queue_free),
    .write_valid (write_valid),
    .write_word  (write_word),
    .event_drop  (event_drop),
    .stub_kept   (stub_kept),
    .event_sent  (event_sent)
  );

  ncr_stub_queue u_stub_queue (
    .clk         (clk),
    .test_mode   (scan_mode),
    .rst_n       (core_reset_n),
    .write_valid (write_valid),
    .write_word  (write_word),
    .free_words  (queue_free),
    .stub_data   (stub_data),
    .stub_valid  (stub_valid),
    .stub_ready  (stub_ready)
  );

  // COUNTERS

  ncr_counters u_counters (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .late_drop      (late_drop),
    .early_drop     (early_drop),
    .dead_drop      (dead_drop),
    .seed_drop      (seed_drop),
    .event_drop     (event_drop),
    .seed_issue     (seed_issue),
    .stub_kept      (stub_kept),
    .event_sent     (event_sent),
    .strobe_ignored (strobe_ignored),
    .index_jump     (index_jump),
    .counts         (counts)
  );

endmodule
