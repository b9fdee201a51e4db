SUSTAINED_DIR ?= build/sustained
SUSTAINED_THREADS ?= 4
SUSTAINED_PARTITION_NETLIST ?= build/ncr_partition/final.v
SUSTAINED_TOP_NETLIST ?= build/ncr_top/final.v
SUSTAINED_TIMEOUT ?= 3600

SUSTAINED_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SUSTAINED_SRAM = $(SUSTAINED_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
SUSTAINED_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
                  -DFUNCTIONAL -DNCR_SUSTAINED --x-initial unique --x-assign unique -j $(SUSTAINED_THREADS)
SUSTAINED_PARTITION_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/ncr_partition.json'))['files']))")
SUSTAINED_TOP_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/ncr_top.json'))['files']))")

# RUNS
# A run is its plusargs with commas for spaces, and names its log. The slot=0 runs offer the
# partition's input back to back and so give its capacity. The bank=0 runs put every write of
# an event in bank 0, so that one macro of the set takes them all.
SUSTAINED_PARTITION_RUNS = test=load,close_delay=1 test=load,close_delay=2 \
                           test=load,close_delay=1,slot=0 test=load,close_delay=2,slot=0 \
                           test=load,close_delay=2,bank=0 test=load,close_delay=2,bank=0,slot=0
SUSTAINED_TOP_RUNS = test=load,close_delay=1 test=load,close_delay=2

# Each run must end on BENCH PASS within the time-out. Its figures go to figures.txt beside the
# logs, and its time to times.txt.
define sustained_runs
	@rm -f $(2)/figures.txt $(2)/times.txt; \
	status=0; \
	for run in $(3); do \
	    start=$$(date +%s); \
	    timeout $(SUSTAINED_TIMEOUT) $(1) $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=8.6956 > $(2)/$$run.log 2>&1; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(2)/$$run.log | tail -n 1); \
	    [ "$$verdict" = "BENCH PASS" ] || status=1; \
	    printf '%-40s %-12s %5d s\n' "$$run" "$${verdict:-no verdict}" $$(( $$(date +%s) - start )) | tee -a $(2)/times.txt; \
	    sed -n "s/^FIGURE /$$run /p" $(2)/$$run.log >> $(2)/figures.txt; \
	done; \
	exit $$status
endef

.PHONY: sustained-rtl sustained-bad sustained-netlist sustained-netlist-partition sustained-netlist-top

# RTL
$(SUSTAINED_DIR)/rtl/partition/bench: $(SUSTAINED_PARTITION_RTL) tb/ncr_partition_tb.sv
	@mkdir -p $(@D)
	verilator $(SUSTAINED_FLAGS) -Irtl --top-module ncr_partition_tb --Mdir $(@D) -o bench \
	    $(SUSTAINED_SRAM) $(SUSTAINED_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(SUSTAINED_PARTITION_RTL) tb/ncr_partition_tb.sv > $(@D)/build.log 2>&1

# The top's bench takes the partition monitor and the load package from the partition's bench.
$(SUSTAINED_DIR)/rtl/top/bench: $(SUSTAINED_TOP_RTL) tb/ncr_partition_tb.sv tb/ncr_top_tb.sv
	@mkdir -p $(@D)
	verilator $(SUSTAINED_FLAGS) -Irtl --top-module ncr_top_tb --Mdir $(@D) -o bench \
	    $(SUSTAINED_SRAM) $(SUSTAINED_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(SUSTAINED_TOP_RTL) tb/ncr_partition_tb.sv tb/ncr_top_tb.sv > $(@D)/build.log 2>&1

sustained-rtl: $(SUSTAINED_DIR)/rtl/partition/bench $(SUSTAINED_DIR)/rtl/top/bench sustained-bad
	$(call sustained_runs,$(SUSTAINED_DIR)/rtl/partition/bench,$(SUSTAINED_DIR)/rtl/partition,$(SUSTAINED_PARTITION_RUNS))
	$(call sustained_runs,$(SUSTAINED_DIR)/rtl/top/bench,$(SUSTAINED_DIR)/rtl/top,$(SUSTAINED_TOP_RUNS))

# BAD SCHEDULER
# This scheduler lets a write through on a macro that the window read holds. The CLOSE_DELAY 2
# load, in which reads and writes meet on one macro set, must fail on it, and the target fails
# if it passes.
$(SUSTAINED_DIR)/bad/ncr_scheduler.v: rtl/ncr_scheduler.v
	@mkdir -p $(@D)
	sed -e 's/assign write_ready\[m\] = ~read_use;/assign write_ready[m] = 1'"'"'b1;/' \
	    -e 's/assign memory_write\[m\] = write_valid\[m\] & ~read_use;/assign memory_write[m] = write_valid[m];/' $< > $@
	if [ $$(diff $< $@ | grep -c '^>') -ne 2 ]; then echo "sustained: the bad scheduler is not the one intended"; exit 1; fi

$(SUSTAINED_DIR)/bad/bench: $(SUSTAINED_PARTITION_RTL) $(SUSTAINED_DIR)/bad/ncr_scheduler.v tb/ncr_partition_tb.sv
	verilator $(SUSTAINED_FLAGS) -Irtl --top-module ncr_partition_tb --Mdir $(@D) -o bench \
	    $(SUSTAINED_SRAM) $(SUSTAINED_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(filter-out rtl/ncr_scheduler.v,$(SUSTAINED_PARTITION_RTL)) $(SUSTAINED_DIR)/bad/ncr_scheduler.v \
	    tb/ncr_partition_tb.sv > $(@D)/build.log 2>&1

sustained-bad: $(SUSTAINED_DIR)/bad/bench
	$< +test=load +close_delay=2 +period_ns=8.6956 > $(SUSTAINED_DIR)/bad/load.log 2>&1; \
	grep -m 3 '^ERROR' $(SUSTAINED_DIR)/bad/load.log; \
	grep '^BENCH' $(SUSTAINED_DIR)/bad/load.log; \
	if ! grep -q '^BENCH FAIL' $(SUSTAINED_DIR)/bad/load.log; then \
	    echo "sustained: the load passed with writes let through under reads"; exit 1; \
	fi

# NETLISTS
# Verilator skips the kit's specify blocks, and only their timing checks drive the delayed_*
# copies of each cell's inputs. The cells are therefore built from a copy of the kit's models
# with the inputs themselves in those places. The copy also delays every flip-flop and latch
# output by 100 ps, and the SRAM's read data likewise, since with zero delays a register behind
# more clock buffers than its neighbour would take the neighbour's new value.
$(SUSTAINED_DIR)/cells/cells.v: $(SUSTAINED_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	@mkdir -p $(@D)
	sed -E -e 's/\bdelayed_([A-Za-z0-9_]+)/\1/g' \
	    -e 's/buf \(Q, int_fwire_IQ\);/assign #0.1 Q = int_fwire_IQ;/' \
	    -e 's/not \(int_fwire_IQN, int_fwire_IQ\);/assign #0.1 int_fwire_IQN = ~int_fwire_IQ;/' $< > $@
	if grep -q 'delayed_' $@; then echo "sustained: delayed_ names left in $@"; exit 1; fi

$(SUSTAINED_DIR)/cells/sram_core.v: $(SUSTAINED_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
	@mkdir -p $(@D)
	sed 's/^assign A_DOUT=  dr_r;/assign #0.1 A_DOUT = dr_r;/' $< > $@
	if ! grep -q 'assign #0.1 A_DOUT' $@; then echo "sustained: the SRAM read data is not delayed"; exit 1; fi

SUSTAINED_CELLS = $(SUSTAINED_DIR)/cells/cells.v $(SUSTAINED_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(SUSTAINED_SRAM) $(SUSTAINED_DIR)/cells/sram_core.v

$(SUSTAINED_DIR)/netlist/partition/bench: $(SUSTAINED_PARTITION_NETLIST) $(SUSTAINED_DIR)/cells/cells.v \
        $(SUSTAINED_DIR)/cells/sram_core.v tb/ncr_partition_tb.sv
	@mkdir -p $(@D)
	verilator $(SUSTAINED_FLAGS) -DNCR_NETLIST --top-module ncr_partition_tb --Mdir $(@D) -o bench \
	    $(SUSTAINED_CELLS) $(SUSTAINED_PARTITION_NETLIST) tb/ncr_partition_tb.sv > $(@D)/build.log 2>&1

$(SUSTAINED_DIR)/netlist/top/bench: $(SUSTAINED_TOP_NETLIST) $(SUSTAINED_PARTITION_NETLIST) \
        $(SUSTAINED_DIR)/cells/cells.v $(SUSTAINED_DIR)/cells/sram_core.v tb/ncr_partition_tb.sv tb/ncr_top_tb.sv
	@mkdir -p $(@D)
	verilator $(SUSTAINED_FLAGS) -DNCR_NETLIST --top-module ncr_top_tb --Mdir $(@D) -o bench \
	    $(SUSTAINED_CELLS) $(SUSTAINED_TOP_NETLIST) $(SUSTAINED_PARTITION_NETLIST) \
	    tb/ncr_partition_tb.sv tb/ncr_top_tb.sv > $(@D)/build.log 2>&1

sustained-netlist-partition: $(SUSTAINED_DIR)/netlist/partition/bench
	$(call sustained_runs,$<,$(SUSTAINED_DIR)/netlist/partition,$(SUSTAINED_PARTITION_RUNS))

sustained-netlist-top: $(SUSTAINED_DIR)/netlist/top/bench
	$(call sustained_runs,$<,$(SUSTAINED_DIR)/netlist/top,$(SUSTAINED_TOP_RUNS))

sustained-netlist: sustained-netlist-partition sustained-netlist-top
