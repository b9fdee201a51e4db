# CONTINUOUS INTEGRATION
# .ci/run calls these targets one by one. Each sign-off run gets its own folder, since a run
# empties its folder first.
CI_OUT := build/ci

.PHONY: ci ci-function ci-checks synth-repeat place-repeat stage-repeat
ci: setup ci-function ci-flow place-repeat synth-repeat ci-top-early ci-top-floorplan ci-checks

ci-function: setup
	mkdir -p $(CI_OUT)
	status=0; \
	for level in ncr_partition ncr_top; do \
	    signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants \
	        --out $(CI_OUT)/$$level-function > $(CI_OUT)/$$level-function.txt 2>&1 || status=1; \
	    cat $(CI_OUT)/$$level-function.txt; \
	done; \
	exit $$status

# The floorplan check must fail on settings that break a target: here the pin edge. It runs on
# the placed partition with the same views as the flow's own check.
CI_CHECK_ENV := OUT=build/ncr_partition SDC_FUNC=constraints/ncr_partition/func.sdc \
    PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
    CELL_LIB_SLOW=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    MACRO_LIBS_SLOW=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    PLACE_EARLY_SRAM_CLOCK=0.8

ci-checks: partition-place
	mkdir -p $(CI_OUT)
	sed 's/^FLOORPLAN_PIN_EDGE *=.*/FLOORPLAN_PIN_EDGE = bottom/' flow/ncr_partition.mk > $(CI_OUT)/bad_pin_edge.mk
	if $(CI_CHECK_ENV) SETTINGS_FILE=$(CI_OUT)/bad_pin_edge.mk openroad -no_init -no_splash -exit \
	        -threads $(THREADS) flow/check_floorplan.tcl > $(CI_OUT)/bad_pin_edge.txt 2>&1; then \
	    echo "ci-checks: the floorplan check passed settings with the pins on the wrong edge"; \
	    exit 1; \
	fi
	grep "not on the bottom edge" $(CI_OUT)/bad_pin_edge.txt
	echo "ci-checks: the floorplan check fails on the wrong pin edge, as it must"

# REPEAT CHECKS
# Both levels' syntheses must give one netlist whatever environment starts them, and the
# partition's placement one database in two runs from one power-grid database.
synth-repeat:
	flow/synth_repeat.sh $(CI_OUT)/synth-repeat

place-repeat: partition-pdn
	mkdir -p $(CI_OUT)
	STAGE_REPEAT_SECOND=PLACE_DENSITY=0.62 flow/stage_repeat.sh ncr_partition place build/ncr_partition \
	    $(CI_OUT)/place-repeat-bad > $(CI_OUT)/place-repeat-bad.txt 2>&1 & bad=$$!; \
	flow/stage_repeat.sh ncr_partition place build/ncr_partition $(CI_OUT)/place-repeat; status=$$?; \
	if wait $$bad; then \
	    echo "place-repeat: the check passed two runs at different densities"; exit 1; \
	fi; \
	grep "DIFFERENT place.odb" $(CI_OUT)/place-repeat-bad.txt || exit 1; \
	echo "place-repeat: the check fails on two runs at different densities, as it must"; \
	exit $$status

# Any stage of either level from its input in build/, such as
# make stage-repeat LEVEL=ncr_top STAGE=cts.
LEVEL ?= ncr_partition
STAGE ?= place
stage-repeat: setup
	flow/stage_repeat.sh $(LEVEL) $(STAGE) build/$(LEVEL) build/repeat/$(LEVEL)-$(STAGE)

# Four-state reset check of the top in Icarus, with its own bad copy.
.PHONY: xcheck
xcheck:
	tests/xcheck/run.sh build/xcheck
