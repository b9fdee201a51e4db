# PROJECT CHECKS OF THE TOP
# Each check runs on the final views of both levels, and each proves on a bad input that it can
# fail. Every check has its own folder, since a rerun overwrites it.
CHECK_OUT ?= build/chk-top
CHECK_TOP_NETLIST ?= build/ncr_top/final.v
CHECK_PARTITION_NETLIST ?= build/ncr_partition/final.v
CHECK_THREADS ?= 3

# SCAN SHIFT
# Chains 0 and 1 shift on clk, 2 on link_clk and 3 on s_axi_aclk, and each partition p brings
# chains 4 + 2p and 5 + 2p on clk. The cut copy ties the scan input of the first scan flop in the
# top's netlist low, or in the partition's while the top has none, and must fail a chain that
# the design passes.
SCAN_CLOCKS := --top ncr_top --clock clk=0,1,4-11 --clock link_clk=2 --clock s_axi_aclk=3

.PHONY: top-scan-sim
top-scan-sim: setup
	mkdir -p $(CHECK_OUT)/scan-cut
	if grep -q '\.SCD(' $(CHECK_TOP_NETLIST); then \
	    sed "0,/\.SCD([^)]*)/s//.SCD(1'b0)/" $(CHECK_TOP_NETLIST) > $(CHECK_OUT)/scan-cut/top.v; \
	    cp $(CHECK_PARTITION_NETLIST) $(CHECK_OUT)/scan-cut/partition.v; \
	else \
	    cp $(CHECK_TOP_NETLIST) $(CHECK_OUT)/scan-cut/top.v; \
	    sed "0,/\.SCD([^)]*)/s//.SCD(1'b0)/" $(CHECK_PARTITION_NETLIST) > $(CHECK_OUT)/scan-cut/partition.v; \
	fi
	if cat $(CHECK_OUT)/scan-cut/top.v $(CHECK_OUT)/scan-cut/partition.v \
	        | cmp -s - <(cat $(CHECK_TOP_NETLIST) $(CHECK_PARTITION_NETLIST)); then \
	    echo "top-scan-sim: the cut copy is unchanged"; exit 1; \
	fi
	flow/scan_shift_sim $(CHECK_TOP_NETLIST) $(CHECK_PARTITION_NETLIST) $(SCAN_CLOCKS) --work $(CHECK_OUT)/scan \
	    > $(CHECK_OUT)/scan.txt 2>&1 & design=$$!; \
	flow/scan_shift_sim $(CHECK_OUT)/scan-cut/top.v $(CHECK_OUT)/scan-cut/partition.v $(SCAN_CLOCKS) \
	    --work $(CHECK_OUT)/scan-cut > $(CHECK_OUT)/scan-cut.txt 2>&1 & cut=$$!; \
	wait $$design; design_status=$$?; wait $$cut; cut_status=$$?; \
	cat $(CHECK_OUT)/scan.txt; \
	caught=$$(grep '^SCAN FAIL chain' $(CHECK_OUT)/scan-cut.txt \
	    | grep -vxF -f <(grep '^SCAN FAIL chain' $(CHECK_OUT)/scan.txt)); \
	if [ $$cut_status -eq 0 ] || [ -z "$$caught" ]; then \
	    echo "top-scan-sim: the cut chain was not caught"; exit 1; \
	fi; \
	echo "$$caught" | head -n 4; \
	echo "top-scan-sim: the cut chain fails, as it must"; \
	exit $$design_status

# FOUR-STATE RESET
.PHONY: xcheck-netlist
xcheck-netlist: setup
	tests/xcheck/run.sh --netlist $(CHECK_TOP_NETLIST) $(CHECK_PARTITION_NETLIST) $(CHECK_OUT)/xcheck

# FLAT TIMING
# One sta session a mode and corner, on the netlists and extractions that sign-off wrote for each
# level. A session passes only if it prints FLAT PASS, so a crash or a cut-off log fails.
FLAT_TOP_OUT ?= build/signoff-top
FLAT_PARTITION_OUT ?= build/signoff-partition
FLAT_MODES := func shift
FLAT_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
FLAT_STA := sta -no_init -no_splash -threads $(CHECK_THREADS) -exit flow/flat_timing.tcl

# The partition alone must first fail on a bad input with three faults: one net taken out of its
# extraction, its period cut to 2 ns for setup, and 3 ns of hold uncertainty.
.PHONY: flat-timing
flat-timing: setup
	mkdir -p $(CHECK_OUT)/flat
	awk '/^\*D_NET/ && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip' \
	    $(FLAT_PARTITION_OUT)/parasitics/slow_1p08V_125C.spef > $(CHECK_OUT)/flat/bad_input.spef
	sed 's/^set period .*/set period 2.0/' constraints/ncr_partition/func.sdc > $(CHECK_OUT)/flat/bad_input.sdc
	echo 'set_clock_uncertainty -hold 3.0 [get_clocks clk]' >> $(CHECK_OUT)/flat/bad_input.sdc
	grep -qx 'set period 2.0' $(CHECK_OUT)/flat/bad_input.sdc
	if FLAT_MODE=func FLAT_CORNER=slow FLAT_TOP=ncr_partition FLAT_TOP_NETLIST=$(FLAT_PARTITION_OUT)/layout/final.v \
	        FLAT_TOP_SPEF=$(CHECK_OUT)/flat/bad_input.spef FLAT_SDC=$(CHECK_OUT)/flat/bad_input.sdc \
	        FLAT_REPORTS=$(CHECK_OUT)/flat/bad_input $(FLAT_STA) > $(CHECK_OUT)/flat/bad_input.txt 2>&1; then \
	    echo "flat-timing: the bad input passed"; exit 1; \
	fi
	grep 'loaded nets without parasitics' $(CHECK_OUT)/flat/bad_input.txt
	grep -m 1 '^FLAT FAIL setup slack' $(CHECK_OUT)/flat/bad_input.txt
	grep -m 1 '^FLAT FAIL hold slack' $(CHECK_OUT)/flat/bad_input.txt
	status=0; \
	for mode in $(FLAT_MODES); do \
	    for entry in $(FLAT_CORNERS); do \
	        corner=$${entry%%:*}; extraction=$${entry#*:}; log=$(CHECK_OUT)/flat/$$mode-$$corner.txt; \
	        FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP=ncr_top FLAT_TOP_NETLIST=$(FLAT_TOP_OUT)/layout/final.v \
	            FLAT_TOP_SPEF=$(FLAT_TOP_OUT)/parasitics/$$extraction.spef FLAT_BLOCK=ncr_partition \
	            FLAT_BLOCK_NETLIST=$(FLAT_PARTITION_OUT)/layout/final.v \
	            FLAT_BLOCK_SPEF=$(FLAT_PARTITION_OUT)/parasitics/$$extraction.spef \
	            FLAT_SDC=constraints/ncr_top/$$mode.sdc FLAT_REPORTS=$(CHECK_OUT)/flat \
	            $(FLAT_STA) > $$log 2>&1 || status=1; \
	        grep -qx 'FLAT PASS' $$log || status=1; \
	        grep '^FLAT' $$log; \
	    done; \
	done; \
	exit $$status

# TOP FLOORPLAN
# One script judges the top's floorplan database in CI and the placed top in sign-off, where it
# also judges the power grid. A run passes only if it prints CHECK PASS, so a crash fails.
top_floorplan_check = TOP_CHECK_STAGE=$(1) TOP_CHECK_DB=build/ncr_top/$(1).odb SETTINGS_FILE=$(2) \
    TOP_PARTITION=ncr_partition openroad -no_init -no_splash -exit -threads 1 flow/check_top_floorplan.tcl

define top_floorplan_pass
	mkdir -p $(CHECK_OUT)/$(1)
	$(call top_floorplan_check,$(1),flow/ncr_top.mk) > $(CHECK_OUT)/$(1)/check.txt 2>&1; \
	status=$$?; cat $(CHECK_OUT)/$(1)/check.txt; \
	[ $$status -eq 0 ] && grep -qx 'CHECK PASS' $(CHECK_OUT)/$(1)/check.txt
endef

# A copy of the settings with one bad value must fail the check with the expected line.
define top_floorplan_bad
	sed 's/^$(3) *=.*/$(3) = $(4)/' flow/ncr_top.mk > $(CHECK_OUT)/$(1)/$(2).mk
	grep -qx '$(3) = $(4)' $(CHECK_OUT)/$(1)/$(2).mk
	if $(call top_floorplan_check,$(1),$(CHECK_OUT)/$(1)/$(2).mk) > $(CHECK_OUT)/$(1)/$(2).txt 2>&1; then \
	    echo "$@: the check passed $(2).mk"; exit 1; \
	fi
	grep "$(5)" $(CHECK_OUT)/$(1)/$(2).txt
endef

.PHONY: top-check ci-top-checks ci-top-floorplan
top-check: top-place
	$(call top_floorplan_pass,place)

ci-top-checks: top-place
	mkdir -p $(CHECK_OUT)/place
	$(call top_floorplan_bad,place,bad_min_channel,TOP_FLOORPLAN_MIN_CHANNEL,45,below the floorplan's 45 um)
	$(call top_floorplan_bad,place,bad_stub_spread,TOP_FLOORPLAN_STUB_SPREAD,60,off their stretch of edge)
	$(call top_floorplan_bad,place,bad_core_space,TOP_FLOORPLAN_CORE_SPACE,10,region edge_links has x1)
	echo "$@: the check fails on every bad setting, as it must"

# CI has the partition only to placement, so the top's floorplan is built on the partition views
# written from its placed database.
ci-top-floorplan: setup
	$(PARTITION) VIEWS_SOURCE=place views
	$(MAKE) --no-print-directory top-floorplan
	$(call top_floorplan_pass,floorplan)
	$(call top_floorplan_bad,floorplan,bad_min_channel,TOP_FLOORPLAN_MIN_CHANNEL,45,below the floorplan's 45 um)
	$(call top_floorplan_bad,floorplan,bad_stub_spread,TOP_FLOORPLAN_STUB_SPREAD,60,off their stretch of edge)
	$(call top_floorplan_bad,floorplan,bad_fence_density,TOP_FLOORPLAN_FENCE_DENSITY,0.45,at density 0.45)
	echo "$@: the check fails on every bad setting, as it must"
