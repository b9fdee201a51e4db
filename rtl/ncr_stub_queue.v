// 1024-word stub FIFO in two SRAMs, with a register prefetch that drives the stub port.
module ncr_stub_queue (
  input  wire        clk,
  input  wire        test_mode,
  input  wire        rst_n,

  input  wire        write_valid,
  input  wire [63:0] write_word,
  output reg  [10:0] free_words,

  output wire [63:0] stub_data,
  output wire        stub_valid,
  input  wire        stub_ready
);

  // POINTERS

  // even words in macro 0, odd words in macro 1
  reg  [10:0] write_pointer;
  reg  [10:0] read_pointer;
  reg  [2:0]  reserved;        // prefetch entries taken or promised to reads in flight
  wire        stored = (write_pointer != read_pointer);
  wire        write_macro = write_pointer[0];
  wire        read_macro = read_pointer[0];
  wire        issue = stored & (reserved != 3'd4) & ~(write_valid & (write_macro == read_macro));

  // MACROS

  wire [127:0] macro_out;

  genvar m;
  generate
    for (m = 0; m < 2; m = m + 1) begin : g_macro
      wire writing = write_valid & (write_macro == m);
      wire reading = issue & (read_macro == m);

      ncr_sram_512x64 u_sram (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (writing | reading),
        .write      (writing),
        .address    (writing ? write_pointer[9:1] : read_pointer[9:1]),
        .write_data (write_word),
        .write_mask ({64{1'b1}}),
        .read_data  (macro_out[64*m +: 64])
      );
    end
  endgenerate

  // READ CAPTURE

  // Only the macro select sits in front of the capture, because the read data arrives late.
  reg        read_pending;
  reg        read_pending_macro;
  reg        captured_valid;
  reg [63:0] captured_word;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      captured_valid <= 1'b0;
    end else begin
      read_pending <= issue;
      captured_valid <= read_pending;
    end
    read_pending_macro <= read_macro;
    if (read_pending) begin
      captured_word <= read_pending_macro ? macro_out[127:64] : macro_out[63:0];
    end
  end

  // PREFETCH

  // Entry 0 drives the port. stub_ready is used as it arrives, with no pin register, because a
  // transfer must advance the head at the edge where it is seen. It reaches only these
  // entries and the counters.
  reg  [2:0]   prefetch_count;
  reg          head_valid;
  wire         transfer = stub_valid & stub_ready;
  wire [2:0]   landing = prefetch_count - {2'd0, transfer};
  wire [2:0]   count_next = prefetch_count + {2'd0, captured_valid} - {2'd0, transfer};
  wire [319:0] prefetch;

  assign stub_data = prefetch[63:0];
  assign stub_valid = head_valid & rst_n;
  assign prefetch[319:256] = 64'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 11'd0;
      read_pointer <= 11'd0;
      reserved <= 3'd0;
      prefetch_count <= 3'd0;
      head_valid <= 1'b0;
      free_words <= 11'd1024;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 11'd1;
      end
      if (issue) begin
        read_pointer <= read_pointer + 11'd1;
      end
      reserved <= reserved + {2'd0, issue} - {2'd0, transfer};
      prefetch_count <= count_next;
      head_valid <= (count_next != 3'd0);
      free_words <= free_words - {10'd0, write_valid} + {10'd0, transfer};
    end
  end

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
      wire       landing_here = captured_valid & (landing == slot);
      reg [63:0] entry;

      always @(posedge clk) begin
        if (landing_here | transfer) begin
          entry <= landing_here ? captured_word : prefetch[64*slot+64 +: 64];
        end
      end

      assign prefetch[64*slot +: 64] = entry;
    end
  endgenerate

endmodule
