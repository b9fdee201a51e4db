// Input register, dead-cell filter and write-combining queue of the grid store.
module ncr_write_queue (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         in_valid,
  output wire         in_ready,
  input  wire         in_close,
  input  wire [6:0]   in_event,
  input  wire [4:0]   in_eta,
  input  wire [3:0]   in_column,
  input  wire [1:0]   in_class,
  input  wire [1:0]   cfg_seed_threshold,
  input  wire [319:0] cfg_dead_mask,

  output wire         seed_valid,
  output wire [6:0]   seed_event,
  output wire [4:0]   seed_eta,
  output wire [3:0]   seed_column,
  output reg          dead_drop,

  output wire         close_valid,
  output wire [6:0]   close_event,
  input  wire         close_ready,

  output wire [3:0]   write_valid,     // one per macro {event[0], bank}
  output wire [35:0]  write_address,
  output wire [239:0] write_data,
  output wire [11:0]  write_slot,
  input  wire [3:0]   write_ready,

  input  wire [6:0]   lookup_event,    // event of the window read or done marker
  output wire         lookup_hit,
  output wire [2:0]   lookup_slot,
  input  wire         slot_release
);

  localparam ENTRIES = 8;
  localparam SLOTS = 8;

  genvar i;
  genvar j;
  genvar m;

  // INPUT REGISTER

  reg        running;
  reg        stage_valid;
  reg        stage_close;
  reg [6:0]  stage_event;
  reg [4:0]  stage_eta;
  reg [3:0]  stage_column;
  reg [1:0]  stage_class;
  reg [9:0]  stage_dead_row;   // dead-cell mask of the staged row
  reg [19:0] stage_cell;       // the staged cell within its word

  reg        close_pending;
  reg [6:0]  close_pending_event;

  reg  [ENTRIES-1:0] entry_valid;
  wire               entry_free_any = ~&entry_valid;
  wire               stage_drain;

  assign in_ready = running & entry_free_any & ~(stage_valid & stage_close & close_pending);

  wire accept = in_valid & in_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      running <= 1'b1;
      if (accept) begin
        stage_valid <= 1'b1;
      end else if (stage_drain) begin
        stage_valid <= 1'b0;
      end
    end
  end

  // The row of the dead-cell mask and the cell within its word are looked up at the input,
  // which halves the depth of the dead-cell test in the stage.
  wire [15:0] column_select = 16'd1 << in_column;
  wire [19:0] in_cell = in_eta[0] ? {column_select[9:0], 10'd0} : {10'd0, column_select[9:0]};

  always @(posedge clk) begin
    if (accept) begin
      stage_close <= in_close;
      stage_event <= in_event;
      stage_eta <= in_eta;
      stage_column <= in_column;
      stage_class <= in_class;
      stage_dead_row <= cfg_dead_mask[in_eta * 10 +: 10];
      stage_cell <= in_cell;
    end
  end

  // DEAD CELLS

  wire [15:0] dead_row_padded = {6'd0, stage_dead_row};
  wire        stage_dead = dead_row_padded[stage_column];
  wire        stage_cluster = stage_valid & ~stage_close;

  always @(posedge clk) begin
    if (!rst_n) begin
      dead_drop <= 1'b0;
    end else begin
      dead_drop <= stage_cluster & stage_dead;
    end
  end

  // EVENT SLOTS

  // Each event with stored clusters holds one of eight slots of written-word bits from its
  // first cluster to its done marker. The slot is not taken from the event index, because
  // after an index jump two events in flight can share their low index bits.
  reg  [SLOTS-1:0]   slot_valid;
  reg  [SLOTS*7-1:0] slot_event;
  wire [SLOTS-1:0]   slot_stage_hit;
  wire [SLOTS-1:0]   slot_lookup_hit;
  wire [SLOTS:0]     slot_free_below;
  wire [SLOTS-1:0]   slot_free_first;

  assign slot_free_below[0] = 1'b0;

  generate
    for (i = 0; i < SLOTS; i = i + 1) begin : gen_slot
      assign slot_stage_hit[i] = slot_valid[i] & (slot_event[7*i +: 7] == stage_event);
      assign slot_lookup_hit[i] = slot_valid[i] & (slot_event[7*i +: 7] == lookup_event);
      assign slot_free_below[i+1] = slot_free_below[i] | ~slot_valid[i];
      assign slot_free_first[i] = ~slot_valid[i] & ~slot_free_below[i];
    end
  endgenerate

  wire             stage_has_slot = |slot_stage_hit;
  wire [SLOTS-1:0] stage_slot_select = stage_has_slot ? slot_stage_hit : slot_free_first;
  wire [2:0]       stage_slot;

  assign stage_slot[0] = |(stage_slot_select & 8'b10101010);
  assign stage_slot[1] = |(stage_slot_select & 8'b11001100);
  assign stage_slot[2] = |(stage_slot_select & 8'b11110000);

  assign lookup_hit = |slot_lookup_hit;
  assign lookup_slot[0] = |(slot_lookup_hit & 8'b10101010);
  assign lookup_slot[1] = |(slot_lookup_hit & 8'b11001100);
  assign lookup_slot[2] = |(slot_lookup_hit & 8'b11110000);

  // CELL OF THE STAGED CLUSTER

  wire [59:0] cell_field_data;

  generate
    for (i = 0; i < 20; i = i + 1) begin : gen_cell
      assign cell_field_data[3*i +: 3] = {stage_cell[i], stage_class & {2{stage_cell[i]}}};
    end
  endgenerate

  // ENTRIES

  reg [ENTRIES*7-1:0]       entry_event;
  reg [ENTRIES*4-1:0]       entry_row_pair;
  reg [ENTRIES*3-1:0]       entry_slot;
  reg [ENTRIES*60-1:0]      entry_data;    // written cells carry their hit bit, the rest are zero
  reg [ENTRIES*ENTRIES-1:0] entry_older;   // bit j of row i: entry j is older than entry i

  wire [ENTRIES*2-1:0]  entry_macro;
  wire [ENTRIES*74-1:0] entry_fields;   // {event, row pair, slot, data}
  wire [ENTRIES-1:0]    entry_head;
  wire [ENTRIES-1:0]    entry_written;
  wire [ENTRIES-1:0]    entry_match;
  wire [ENTRIES-1:0]    entry_of_close;

  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : gen_entry
      wire [ENTRIES-1:0] same_macro;

      assign entry_macro[2*i +: 2] = {entry_event[7*i], entry_row_pair[4*i]};
      assign entry_fields[74*i +: 74] = {entry_event[7*i +: 7], entry_row_pair[4*i +: 4], entry_slot[3*i +: 3], entry_data[60*i +: 60]};

      for (j = 0; j < ENTRIES; j = j + 1) begin : gen_pair
        assign same_macro[j] = entry_macro[2*j +: 2] == entry_macro[2*i +: 2];
      end

      // Oldest valid entry of its macro
      assign entry_head[i] = entry_valid[i] & ~|(entry_older[ENTRIES*i +: ENTRIES] & entry_valid & same_macro);
      assign entry_written[i] = entry_head[i] & write_ready[entry_macro[2*i +: 2]];

      assign entry_match[i] = entry_valid[i] & (entry_event[7*i +: 7] == stage_event) & (entry_row_pair[4*i +: 4] == stage_eta[4:1]);
      assign entry_of_close[i] = entry_valid[i] & (entry_event[7*i +: 7] == close_pending_event);
    end
  endgenerate

  // MERGE OR ALLOCATE

  // A match that is written in this cycle does not count, so the cluster gets a new entry behind it.
  wire [ENTRIES-1:0] merge_target = entry_match & ~entry_written;
  wire               merge_any = |merge_target;

  wire [ENTRIES:0]   entry_free_below;
  wire [ENTRIES-1:0] entry_free_first;

  assign entry_free_below[0] = 1'b0;

  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : gen_free
      assign entry_free_below[i+1] = entry_free_below[i] | ~entry_valid[i];
      assign entry_free_first[i] = ~entry_valid[i] & ~entry_free_below[i];
    end
  endgenerate

  // A cluster waits for a free entry even when it could merge, so that its seed offer does not
  // wait on the writes of this cycle. It also waits for a slot, which only a ninth event would lack.
  wire slot_available = stage_has_slot | ~&slot_valid;
  wire cluster_store = stage_cluster & ~stage_dead & entry_free_any & slot_available;
  wire insert = cluster_store & ~merge_any;

  wire [ENTRIES-1:0] entry_allocate = entry_free_first & {ENTRIES{insert}};

  assign stage_drain = stage_close ? ~close_pending : (stage_dead | (entry_free_any & slot_available));

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= {ENTRIES{1'b0}};
    end else begin
      entry_valid <= (entry_valid & ~entry_written) | entry_allocate;
    end
  end

  // Data loads do not wait for the merge decision. The first free entry takes every staged
  // cluster and only becomes valid when the cluster is not merged. A matching entry takes the
  // cell even when it is written in this cycle, which is harmless because it then retires.
  // Merges are enabled cell by cell to keep the fanout of the late match signals small.
  always @(posedge clk) begin : entry_update
    integer k;
    integer c;
    for (k = 0; k < ENTRIES; k = k + 1) begin
      if (entry_free_first[k] & stage_cluster) begin
        entry_event[7*k +: 7] <= stage_event;
        entry_row_pair[4*k +: 4] <= stage_eta[4:1];
        entry_slot[3*k +: 3] <= stage_slot;
        entry_data[60*k +: 60] <= cell_field_data;
      end else begin
        for (c = 0; c < 20; c = c + 1) begin
          if (entry_match[k] & cluster_store & stage_cell[c]) begin
            entry_data[60*k + 3*c +: 3] <= {1'b1, stage_class};
          end
        end
      end
    end
  end

  // SLOT TABLE

  wire [SLOTS-1:0] slot_take = slot_free_first & {SLOTS{cluster_store & ~stage_has_slot}};
  wire [SLOTS-1:0] slot_free = slot_lookup_hit & {SLOTS{slot_release}};

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= {SLOTS{1'b0}};
    end else begin
      slot_valid <= (slot_valid & ~slot_free) | slot_take;
    end
  end

  always @(posedge clk) begin : slot_update
    integer k;
    for (k = 0; k < SLOTS; k = k + 1) begin
      if (slot_take[k]) begin
        slot_event[7*k +: 7] <= stage_event;
      end
    end
  end

  // AGE ORDER

  always @(posedge clk) begin : age_update
    integer k;
    for (k = 0; k < ENTRIES; k = k + 1) begin
      if (!rst_n) begin
        entry_older[ENTRIES*k +: ENTRIES] <= {ENTRIES{1'b0}};
      end else if (entry_allocate[k]) begin
        entry_older[ENTRIES*k +: ENTRIES] <= entry_valid;
      end else begin
        entry_older[ENTRIES*k +: ENTRIES] <= entry_older[ENTRIES*k +: ENTRIES] & ~entry_allocate;
      end
    end
  end

  // WRITE CANDIDATES

  generate
    for (m = 0; m < 4; m = m + 1) begin : gen_macro
      wire [ENTRIES-1:0] head_select;
      wire [73:0]        candidate;

      for (i = 0; i < ENTRIES; i = i + 1) begin : gen_select
        assign head_select[i] = entry_head[i] & (entry_macro[2*i +: 2] == m);
      end

      // Each candidate bit is one balanced OR across the entries
      for (j = 0; j < 74; j = j + 1) begin : gen_bit
        wire [ENTRIES-1:0] across;

        for (i = 0; i < ENTRIES; i = i + 1) begin : gen_across
          assign across[i] = entry_fields[74*i + j];
        end

        assign candidate[j] = |(head_select & across);
      end

      assign write_valid[m] = |head_select;
      assign write_address[9*m +: 9] = {candidate[73:68], candidate[66:64]};
      assign write_slot[3*m +: 3] = candidate[62:60];
      assign write_data[60*m +: 60] = candidate[59:0];
    end
  endgenerate

  // SEED OFFER

  wire owned_column = (stage_column >= 4'd1) & (stage_column <= 4'd8);

  assign seed_valid = cluster_store & owned_column & (stage_class >= cfg_seed_threshold);
  assign seed_event = stage_event;
  assign seed_eta = stage_eta;
  assign seed_column = stage_column;

  // CLOSE TOKEN

  assign close_valid = close_pending & ~|entry_of_close;
  assign close_event = close_pending_event;

  always @(posedge clk) begin
    if (!rst_n) begin
      close_pending <= 1'b0;
    end else if (stage_valid & stage_close & ~close_pending) begin
      close_pending <= 1'b1;
    end else if (close_valid & close_ready) begin
      close_pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (stage_valid & stage_close & ~close_pending) begin
      close_pending_event <= stage_event;
    end
  end

endmodule
