// Steers clusters and close tokens from the twelve aligners to the four partitions.
module ncr_crossbar (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [11:0]  in_valid,
  input  wire [11:0]  urgent,       // the link's FIFO is nearly full
  input  wire [275:0] in_heads,     // twelve of {owner, boundary, close, class, phi, eta, event}
  output wire [11:0]  in_ready,

  output reg  [3:0]   out_valid,
  output reg  [79:0]  out_words,    // four of {close, class, phi, eta, event}
  input  wire [3:0]   out_ready
);

  // Urgent requests sit below the others and masked requests below the full set, so the
  // lowest set bit is the first urgent request at or after the pointer, else the first
  // request. The prefix OR doubles its reach at each step to keep the search shallow.
  function [11:0] round_robin;
    input [11:0] request;
    input [11:0] mask;
    input [11:0] hot;
    reg   [47:0] both;
    reg   [47:0] below;    // some request sits at or below this bit
    reg   [47:0] first;
    begin
      both = {request, request & mask, request & hot, request & hot & mask};
      below = both;
      below = below | {below[46:0], 1'b0};
      below = below | {below[45:0], 2'b0};
      below = below | {below[43:0], 4'b0};
      below = below | {below[39:0], 8'b0};
      below = below | {below[31:0], 16'b0};
      below = below | {below[15:0], 32'b0};
      first = both & ~{below[46:0], 1'b0};
      round_robin = first[11:0] | first[23:12] | first[35:24] | first[47:36];
    end
  endfunction

  // INPUT REGISTERS

  // The arbiters see only registered heads and urgency, and their grants reach only registers
  // here. The aligners and FIFOs lie up to 4 mm away, and that wire and the arbitration do not
  // fit in one cycle together.
  reg  [11:0]  urgent_seen;
  wire [11:0]  head_valid;
  wire [275:0] heads;
  wire [11:0]  head_pop;

  always @(posedge clk) begin
    urgent_seen <= urgent;
  end

  genvar link;
  generate
    for (link = 0; link < 12; link = link + 1) begin : g_head
      ncr_register_slice #(
        .WIDTH (23)
      ) u_head (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid[link]),
        .in_ready  (in_ready[link]),
        .in_data   (in_heads[23*link +: 23]),
        .out_valid (head_valid[link]),
        .out_data  (heads[23*link +: 23]),
        .out_ready (head_pop[link])
      );
    end
  endgenerate

  // INPUT DECODE

  wire [3:0]  free = ~out_valid | out_ready;
  wire [11:0] is_close;
  wire [11:0] boundary;
  wire [11:0] eligible;
  wire [47:0] owned;         // per output, inputs that it arbitrates

  genvar i;
  generate
    for (i = 0; i < 12; i = i + 1) begin : g_input
      wire [1:0] owner = heads[23*i+21 +: 2];
      wire [3:0] owner_bit = 4'd1 << owner;
      wire [3:0] request = boundary[i] ? owner_bit | (owner_bit << 1) : owner_bit;

      assign boundary[i] = heads[23*i+20];
      assign is_close[i] = heads[23*i+19];
      assign eligible[i] = head_valid[i] & ~is_close[i] & ((request & ~free) == 4'd0);
      assign owned[i] = owner_bit[0];
      assign owned[12+i] = owner_bit[1];
      assign owned[24+i] = owner_bit[2];
      assign owned[36+i] = owner_bit[3];
    end
  endgenerate

  // ROUND ROBIN PER OWNER

  // Each input belongs to the arbiter of the lowest output that it requests, so the four
  // arbiters see disjoint inputs and run side by side. A link whose FIFO is nearly full goes
  // first, because round robin alone serves a busy link last and lets its FIFO hold its link
  // off late in the slot. After such a grant the next one is plain round robin, so a link
  // that never stops cannot starve the others.
  reg  [47:0] priority_masks;   // per output, inputs at or after the pointer
  reg  [3:0]  urgency_turn;
  wire [47:0] picks;
  wire [3:0]  has_pick;

  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : g_arbiter
      wire [11:0] candidates = eligible & owned[12*q +: 12];

      assign picks[12*q +: 12] = round_robin(candidates, priority_masks[12*q +: 12], urgent_seen & {12{urgency_turn[q]}});
      assign has_pick[q] = (candidates != 12'd0);
    end
  endgenerate

  // BOUNDARY RESOLUTION

  // A boundary pick of output q also takes output q+1. When q+1 has a pick of its own, the
  // two alternate through upper_first so that neither side can be starved.
  reg  [2:0] upper_first;
  wire [2:0] pick_boundary;    // output 3 has no upper neighbour
  wire [3:0] forced;
  wire [3:0] keep;
  wire [2:0] conflict;

  assign forced[0] = 1'b0;

  generate
    for (q = 0; q < 4; q = q + 1) begin : g_resolve
      if (q < 3) begin : g_pair
        assign pick_boundary[q] = ((picks[12*q +: 12] & boundary) != 12'd0);
        assign conflict[q] = has_pick[q] & ~forced[q] & pick_boundary[q] & has_pick[q+1];
        assign keep[q] = has_pick[q] & ~forced[q] & ~(conflict[q] & upper_first[q]);
        assign forced[q+1] = keep[q] & pick_boundary[q];
      end else begin : g_last
        assign keep[q] = has_pick[q] & ~forced[q];
      end
    end
  endgenerate

  // CLOSE TOKENS

  wire       close_fire = ((head_valid & is_close) == 12'hfff) & (free == 4'hf);
  wire [6:0] close_event = heads[6:0];

  // POPS

  wire [47:0] kept_picks;

  generate
    for (q = 0; q < 4; q = q + 1) begin : g_kept
      assign kept_picks[12*q +: 12] = keep[q] ? picks[12*q +: 12] : 12'd0;
    end
  endgenerate

  assign head_pop = close_fire ? 12'hfff : kept_picks[11:0] | kept_picks[23:12] | kept_picks[35:24] | kept_picks[47:36];

  // OUTPUT REGISTERS

  // own word or the one forced from below

  function [18:0] selected_word;
    input [11:0]  select;
    input [275:0] all_heads;
    integer k;
    begin
      selected_word = 19'd0;
      for (k = 0; k < 12; k = k + 1) begin
        selected_word = selected_word | ({19{select[k]}} & all_heads[23*k +: 19]);
      end
    end
  endfunction

  wire [3:0]  load = forced | keep;
  wire [75:0] picked_words;
  wire [75:0] next_words;
  integer out_index;
  integer word_index;

  generate
    for (q = 0; q < 4; q = q + 1) begin : g_word
      assign picked_words[19*q +: 19] = selected_word(picks[12*q +: 12], heads);
      if (q == 0) begin : g_first
        assign next_words[18:0] = picked_words[18:0];
      end else begin : g_next
        assign next_words[19*q +: 19] = forced[q] ? picked_words[19*(q-1) +: 19] : picked_words[19*q +: 19];
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 4'd0;
      priority_masks <= {48{1'b1}};
      upper_first <= 3'd0;
      urgency_turn <= 4'hf;
    end else begin
      out_valid <= close_fire ? 4'hf : load | (out_valid & ~out_ready);
      upper_first <= upper_first ^ conflict;
      for (out_index = 0; out_index < 4; out_index = out_index + 1) begin
        if (keep[out_index]) begin
          priority_masks[12*out_index +: 12] <= ~(picks[12*out_index +: 12] | (picks[12*out_index +: 12] - 12'd1));
          urgency_turn[out_index] <= ~(urgency_turn[out_index] & ((picks[12*out_index +: 12] & urgent_seen) != 12'd0));
        end
      end
    end
  end

  always @(posedge clk) begin
    for (word_index = 0; word_index < 4; word_index = word_index + 1) begin
      if (close_fire) begin
        out_words[20*word_index +: 20] <= {13'h1000, close_event};
      end else if (load[word_index]) begin
        out_words[20*word_index +: 20] <= {1'b0, next_words[19*word_index +: 19]};
      end
    end
  end

endmodule
