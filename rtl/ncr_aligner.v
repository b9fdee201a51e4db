// Judges the words of one link against the open events and merges in the close tokens.
module ncr_aligner (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        word_valid,
  input  wire [18:0] word,          // {class, phi, eta, event}
  output wire        word_ready,

  input  wire        any_open,
  input  wire [6:0]  oldest,
  input  wire [6:0]  newest,
  input  wire        close_issue,
  input  wire [6:0]  close_next,
  output wire        close_space,

  output wire        head_valid,
  output wire [22:0] head,          // {owner, boundary, close, class, phi, eta, event}
  input  wire        head_ready,    // registered in the crossbar

  output reg         late_drop,
  output reg         early_drop
);

  // EVENT CONTROL COPIES

  // The open range and the close stream are registered beside each aligner, because event
  // control lies up to 4 mm away and the judgement still has to reach the FIFO's read pointer
  // in the same cycle. The range therefore moves one cycle after event control's, which is
  // still a cycle before the first close token that the same strobe can bring.
  reg       open_seen;
  reg [6:0] oldest_seen;
  reg [6:0] newest_seen;
  reg       close_valid;
  reg [6:0] close_event;

  always @(posedge clk) begin
    if (!rst_n) begin
      open_seen <= 1'b0;
      close_valid <= 1'b0;
    end else begin
      open_seen <= any_open;
      close_valid <= close_issue;
    end
  end

  always @(posedge clk) begin
    oldest_seen <= oldest;
    newest_seen <= newest;
    close_event <= close_next;
  end

  // JUDGEMENT

  wire [6:0] word_event = word[6:0];
  wire [6:0] open_span = newest_seen - oldest_seen;
  wire [6:0] behind = newest_seen - word_event;
  wire [6:0] ahead = word_event - newest_seen;

  wire is_open = open_seen & (behind <= open_span);
  wire is_next = ~open_seen | (ahead == 7'd1);
  wire is_early = open_seen & ~ahead[6] & (ahead[5:1] != 5'd0);
  wire is_late = ~is_open & ~is_next & ~is_early;

  // A close token takes the queue input for its cycle, so the word is judged a cycle later.
  wire judge = rst_n & word_valid & ~close_valid;

  reg  [2:0] count;
  wire pass = judge & is_open & (count != 3'd4);
  wire drop_late = judge & is_late;
  wire drop_early = judge & is_early;

  assign word_ready = pass | drop_late | drop_early;

  always @(posedge clk) begin
    if (!rst_n) begin
      late_drop <= 1'b0;
      early_drop <= 1'b0;
    end else begin
      late_drop <= drop_late;
      early_drop <= drop_early;
    end
  end

  // CROSSBAR REQUEST

  // Decoded here, ahead of the crossbar's input register, to shorten its grant path.
  wire [1:0] primary = word[16:15];
  wire       low_edge = (word[14:12] == 3'd0) & (primary != 2'd0);
  wire       high_edge = (word[14:12] == 3'd7) & (primary != 2'd3);
  wire [1:0] owner = low_edge ? primary - 2'd1 : primary;

  // OUTPUT QUEUE

  // Event control registers close_space before it issues a close, so a token can arrive two
  // cycles after the count that allowed it, behind up to two more pushes. Four entries with
  // the flag at one or fewer leave room for it.
  wire         head_pop = head_valid & head_ready;
  wire         push = close_valid | pass;
  wire [22:0]  push_entry = close_valid ? {4'b0001, 12'd0, close_event} : {owner, low_edge | high_edge, 1'b0, word};
  wire [2:0]   landing = count - {2'd0, head_pop};
  wire [114:0] entries;

  assign head_valid = (count != 3'd0);
  assign head = entries[22:0];
  assign close_space = (count <= 3'd1);
  assign entries[114:92] = 23'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else begin
      count <= count + {2'd0, push} - {2'd0, head_pop};
    end
  end

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
      wire       landing_here = push & (landing == slot);
      reg [22:0] entry;

      always @(posedge clk) begin
        if (landing_here | head_pop) begin
          entry <= landing_here ? push_entry : entries[23*slot+23 +: 23];
        end
      end

      assign entries[23*slot +: 23] = entry;
    end
  endgenerate

endmodule
