# SYNTHESIS
TOP_SYNTH_BLACKBOXES = rtl/ncr_partition.v
TOP_SYNTH_PARTITION_UNITS = rtl/ncr_write_queue.v rtl/ncr_seed_queue.v rtl/ncr_first_one.v rtl/ncr_scheduler.v rtl/ncr_grid_store.v \
    rtl/ncr_window_extract.v rtl/ncr_stub_former.v
# Units that the floorplan fences keep their boundaries, so that their cells keep the instance
# names that the fences query. The aligners keep theirs so that their copies of event control's
# registers are not merged back into one.
TOP_SYNTH_KEEP_MODULES = ncr_link_fifo ncr_aligner ncr_crossbar ncr_sorter ncr_stub_queue ncr_axi_regs ncr_counters
TOP_SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
TOP_SYNTH_ABC_SCRIPT = $(FLOW_HOME)/scripts/abc_area.script
TOP_SYNTH_ABC_DRIVER = sg13g2_buf_4
TOP_SYNTH_ABC_LOAD = 6

# FLOORPLAN
TOP_FLOORPLAN_MARGIN = 19.2
TOP_FLOORPLAN_CORE_SPACE = 3.78
TOP_FLOORPLAN_MIN_CHANNEL = 20
TOP_FLOORPLAN_MAX_CHANNEL = 50
TOP_FLOORPLAN_SPINE = 250
TOP_FLOORPLAN_HALO = 10
TOP_FLOORPLAN_PAIR_CHANNEL = 45
TOP_FLOORPLAN_FENCE_DENSITY = 0.60
TOP_FLOORPLAN_TRACK_PITCH_X = 0.48
TOP_FLOORPLAN_TRACK_PITCH_Y = 0.42
TOP_FLOORPLAN_SCAN_CHAINS = 4
TOP_FLOORPLAN_STUB_SPREAD = 120
TOP_FLOORPLAN_PIN_LAYER_H = Metal3
TOP_FLOORPLAN_PIN_LAYER_V = Metal4
TOP_FLOORPLAN_PIN_DISTANCE = 2
TOP_FLOORPLAN_LEFT_PINS = scan_in* scan_en scan_mode clk rst_n evt_strobe evt_index* s_axi_aclk s_axi_aresetn s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* scan_out*

# POWER GRID
TOP_PDN_RAIL_WIDTH = 0.44
TOP_PDN_STRAP_WIDTH = 2.2
TOP_PDN_JOIN = 5.0
TOP_PDN_MACRO_STRAP_PITCH = 20
TOP_PDN_MACRO_STRAP_WIDTH = 2.0

# PLACEMENT
TOP_PLACE_DENSITY = 0.60
TOP_PLACE_SIGNAL_LAYERS = Metal2-Metal5
TOP_PLACE_LAYER_ADJUSTMENT = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
TOP_PLACE_EARLY_SRAM_CLOCK = 0.8
TOP_PLACE_SETUP_MARGIN = 0.05
TOP_PLACE_SCAN_BAND = 40
TOP_PLACE_SCAN_CLOCKS = clk clk link_clk s_axi_aclk
TOP_PLACE_SCAN_SYNC_FIRST = *stage1$$*
TOP_PLACE_SCAN_ENABLE_BUFFER = sg13g2_buf_4

# WIRE RC
# Sign-off scales its extraction's capacitance by these per corner (the SPEF's C_UNIT). The
# single-corner sessions are the slow corner's.
TOP_RC_CAP_SCALE = slow 1.12 typ 1.0 fast 0.88
TOP_RC_SINGLE_CORNER = slow
# Placement estimates of clock nets: the resistance in ohm/um at which the estimated register
# latency of clk matched extraction within 0.03 ns (rc_correlation_1).
TOP_RC_CLOCK_ESTIMATE_RES = 0.8

# CLOCK TREE
TOP_CTS_PORT_BUFFER = sg13g2_buf_4
TOP_CTS_ROOT_BUFFER = sg13g2_buf_16
TOP_CTS_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
TOP_CTS_CLUSTER_SIZE = 8
TOP_CTS_CLUSTER_DIAMETER = 60
TOP_CTS_MAX_DISPLACEMENT = 600 600
TOP_CTS_BUFFER_DISTANCE = 200
TOP_CTS_TRUNK_BUFFER = sg13g2_buf_16
TOP_CTS_TRUNK_STEP = 400
TOP_CTS_TRUNK_OFFSET = 40
TOP_CTS_LEAF_BUFFER = sg13g2_buf_8
TOP_CTS_LEAF_SPAN = 150
TOP_CTS_SRAM_LEAD = 0.8
TOP_CTS_LEAD_TOLERANCE = 0.08
TOP_CTS_COARSE_STEP = 0.7
TOP_CTS_COARSE_DELAY = sg13g2_dlygate4sd3_1
TOP_CTS_FINE_DELAY = sg13g2_buf_2
TOP_CTS_MAX_DELAYS = 60
TOP_CTS_SETUP_MARGIN = 0.05
TOP_CTS_GATE_CELL = sg13g2_slgcp_1
TOP_CTS_GATE_MARGIN = 1.0
TOP_CTS_GATE_ROUNDS = 10
TOP_CTS_GATE_REACH = 150
TOP_CTS_PORT_SKEW = 0.25
TOP_CTS_PORT_ROUNDS = 4
# The stage of the buffer that feeds a late port register's leaf from an earlier tree net.
TOP_CTS_FEED_DELAY = 0.15
# An input whose nearest load is further from its pin gets a buffer at the pin's nearest row.
TOP_CTS_PIN_REACH = 100
TOP_CTS_PIN_BUFFER = sg13g2_buf_8
TOP_CTS_SLEW_MARGIN = 25
TOP_CTS_HOLD_MARGIN = 0.05

# ROUTING
TOP_ROUTE_SIGNAL_LAYERS = Metal2-Metal5
TOP_ROUTE_CLOCK_LAYERS = Metal2-Metal5
TOP_ROUTE_LAYER_ADJUSTMENT = Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15
TOP_ROUTE_CONGESTION_ITERATIONS = 20
TOP_ROUTE_SETUP_MARGIN = 0.3
TOP_ROUTE_REPAIR_TNS = 30
TOP_ROUTE_SLEW_MARGIN = 40
TOP_ROUTE_CLOCK_FANOUT = 8
TOP_ROUTE_DIODE = sg13g2_antennanp
TOP_ROUTE_ANTENNA_MARGIN = 50
TOP_ROUTE_ANTENNA_ROUNDS = 2
TOP_ROUTE_FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ECO
TOP_ECO_SLEW_MARGIN = 10
# The ECO's incremental rerouting took 0.063 ns of setup and 0.082 ns of hold back from the
# slacks that the stage had repaired to on extracted parasitics (top_eco_3 against
# top_signoff_5), so the setup margin covers that. Hold repair keeps the clock tree stage's
# margin instead, and the later rounds repair what rerouting costs it. At 0.12 ns the first
# round of release 1.3 added 1,690 hold cells and its detailed routing stalled near 3,000
# violations; at 0.05 ns it added 175 and fell to 822 violations in four passes (top_route_15).
TOP_ECO_SETUP_MARGIN = 0.1
TOP_ECO_HOLD_MARGIN = 0.05
# A round that repaired setup to +0.106 ns came out at -0.128 ns once the 3,737 nets of its
# 1,889 changed cells were routed again, and the next two rounds, with 65 and 19 changed cells,
# came out at -0.055 ns and +0.070 ns (top_eco_5). Each round repairs on the extraction of the
# last round's layout.
TOP_ECO_ROUNDS = 3
# Sign-off's LVS found _0427_ shorted with net25709, two nets whose wires came unchanged from
# detailed routing, where the router reported no violation (top_signoff_7). Its cause is not
# found; routing the two nets again cured it (top_lvs_1).
TOP_ECO_REROUTE_NETS = _0427_ net25709
# Sign-off holds every clock pin to 150 ps of slew at typical. A clock pin that reads more than
# TOP_ECO_CLOCK_SLEW at slow, about 0.13 ns at typical (slow reads 1.56 times typical on the
# extraction), gets a TOP_ECO_CLOCK_SINK_BUFFER of its own (runs/top_eco_8.rst).
TOP_ECO_CLOCK_SLEW = 0.2
TOP_ECO_CLOCK_SINK_BUFFER = sg13g2_buf_4
# The repair's own sg13g2_buf_1 rebuffers on the paths within the setup margin come out before
# each round's repair, and the repair does not use that buffer: strung in chains on long wires,
# they read 0.14 to 0.15 ns slower on the extraction than on the estimate (runs/top_eco_8.rst).
TOP_ECO_WEAK_BUFFER = sg13g2_buf_1
# A clock gate or flip-flop that captures a path within TOP_ECO_SKEW_STEP of the setup margin on
# the extraction, whose launched paths and hold have room and whose latest register stays within
# TOP_ECO_SKEW_PORT_SKEW of its clock's mean arrival, gets a TOP_ECO_SKEW_BUFFER on its clock pin
# in each round (runs/top_eco_8.rst). Sign-off holds port registers to 0.5 ns of the mean.
TOP_ECO_SKEW_BUFFER = sg13g2_buf_2
TOP_ECO_SKEW_STEP = 0.08
TOP_ECO_SKEW_PORT_SKEW = 0.35
# The fix round after the ECO stage (flow/top_eco_fix.tcl) repairs setup to this margin, so that
# a capture register with 0.149 ns on the paths that it launches can be clocked one skew step
# later (top_route_15).
TOP_FIX_SETUP_MARGIN = 0.05

# POWER FEED
# The chip's TopMetal2 straps, as the specification takes them: each net every 200 um, VDD and
# VSS 100 um apart.
TOP_FEED_PITCH = 200
TOP_FEED_FIRST_VDD = 100
TOP_FEED_FIRST_VSS = 200

# THREADS
# Every layout stage runs at a thread count of its own, fixed here and not by the caller, at
# which a rebuild repeats byte for byte (runs/repeat_1.rst). Global placement repeats at one
# thread only, and the power grid at 12 threads once wrote a database that differed from
# another build's in 694 bytes with an equal DEF, so these stages and the floorplan run at one.
TOP_FLOORPLAN_THREADS = 1
TOP_PDN_THREADS = 1
TOP_PLACE_THREADS = 1
TOP_CTS_THREADS = 12
TOP_ROUTE_GRT_THREADS = 12
TOP_ROUTE_DRT_THREADS = 12
TOP_ECO_THREADS = 12
TOP_ROUTE_FINAL_THREADS = 12
TOP_VIEWS_THREADS = 12
