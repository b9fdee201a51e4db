# HAND-OFF VIEWS
# The flow's own views are copied as they are, and the rest is written from the final database.
HANDOFF_OUT := build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_PARTITION_SIGNOFF ?= build/signoff-partition
HANDOFF_TOP_SIGNOFF ?= build/signoff-top
HANDOFF_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
HANDOFF_CHIP_LAYERS := TopMetal2
HANDOFF_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
# OVERLAP rectangles of each level's outline: the top's L is two, and the partition's rectangle
# needs none.
HANDOFF_OVERLAPS_ncr_top := 2
HANDOFF_OVERLAPS_ncr_partition := 0

.PHONY: handoff handoff-partition handoff-top handoff-level handoff-extractions

handoff: handoff-partition handoff-top

# The partition's views come from the newest database, so a placement newer than the final
# database would hand off placed estimates. The hand-off asks for the final one.
handoff-partition: export VIEWS_SOURCE = final
handoff-partition: partition-views
	$(MAKE) --no-print-directory handoff-level HANDOFF_LEVEL=ncr_partition \
	    HANDOFF_SIGNOFF=$(HANDOFF_PARTITION_SIGNOFF) \
	    HANDOFF_FILL_CELLS='$(shell sed -n 's/^ROUTE_FILL_CELLS *= *//p' flow/ncr_partition.mk)'

handoff-top: top-views
	$(MAKE) --no-print-directory handoff-level HANDOFF_LEVEL=ncr_top \
	    HANDOFF_SIGNOFF=$(HANDOFF_TOP_SIGNOFF) HANDOFF_FILL_CELLS='$(TOP_ROUTE_FILL_CELLS)'

# ONE LEVEL
# This part runs in a make of its own, after the views are written, so that it reads the
# databases and views as they are then.
ifdef HANDOFF_LEVEL
HANDOFF_SOURCE := build/$(HANDOFF_LEVEL)
HANDOFF_VIEWS := $(HANDOFF_SOURCE)/views
HANDOFF_DIR := $(HANDOFF_OUT)/$(HANDOFF_LEVEL)
HANDOFF_LOGS := $(HANDOFF_OUT)/logs
HANDOFF_COPIES := $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVEL).gds $(HANDOFF_LEVEL).v func.sdc shift.sdc \
    $(foreach entry,$(HANDOFF_CORNERS),$(HANDOFF_LEVEL)_$(firstword $(subst :, ,$(entry))).lib))
HANDOFF_EXTRACTIONS := $(foreach entry,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_LEVEL)_$(firstword $(subst :, ,$(entry))).spef)
HANDOFF_FILES := $(HANDOFF_COPIES) $(HANDOFF_DIR)/$(HANDOFF_LEVEL).lef $(HANDOFF_DIR)/$(HANDOFF_LEVEL).pg.v \
    $(HANDOFF_EXTRACTIONS) $(HANDOFF_DIR)/pin_map.txt $(HANDOFF_DIR)/clock_latency.txt

handoff-level: $(filter-out $(HANDOFF_EXTRACTIONS),$(HANDOFF_FILES)) handoff-extractions
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_FILES)) > SHA256SUMS
	@echo "handoff: $(words $(HANDOFF_FILES)) views of $(HANDOFF_LEVEL) in $(HANDOFF_DIR)"

$(HANDOFF_COPIES): $(HANDOFF_DIR)/%: $(HANDOFF_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT
$(HANDOFF_DIR)/$(HANDOFF_LEVEL).lef: $(HANDOFF_VIEWS)/$(HANDOFF_LEVEL).lef $(HANDOFF_SOURCE)/final.def flow/handoff_abstract.py flow/handoff_outline.py
	@mkdir -p $(@D)
	python3 flow/handoff_abstract.py --lef $< --def $(HANDOFF_SOURCE)/final.def \
	    --chip-layers $(HANDOFF_CHIP_LAYERS) --out $@.part
	READBACK_TECH_LEF=$(HANDOFF_TECH_LEF) READBACK_LEF=$@.part READBACK_CELL=$(HANDOFF_LEVEL) \
	    READBACK_CHIP_LAYERS='$(HANDOFF_CHIP_LAYERS)' READBACK_OVERLAPS=$(HANDOFF_OVERLAPS_$(HANDOFF_LEVEL)) \
	    openroad -no_init -no_splash -exit flow/handoff_readback.tcl
	mv $@.part $@

# NETLIST WITH SUPPLY PINS
$(HANDOFF_DIR)/$(HANDOFF_LEVEL).pg.v: $(HANDOFF_SOURCE)/final.odb flow/handoff_netlist.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@test -n "$(HANDOFF_FILL_CELLS)" || { echo "handoff: the settings name no fill cells for $(HANDOFF_LEVEL)"; exit 1; }
	HANDOFF_DATABASE=$< HANDOFF_NETLIST=$@.part HANDOFF_FILL_CELLS='$(HANDOFF_FILL_CELLS)' \
	    openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) \
	    -log $(HANDOFF_LOGS)/$(HANDOFF_LEVEL)_netlist.log flow/handoff_netlist.tcl
	test -s $@.part
	mv $@.part $@

# PARASITICS
# The flow extracts with one model for every corner. Sign-off extracts each corner with its own
# RC, so its extractions are handed off, and only when its run read this very database. The
# step always runs, because a newer sign-off run may have replaced them.
handoff-extractions: $(HANDOFF_SOURCE)/final.odb flow/handoff_parasitics.py
	python3 flow/handoff_parasitics.py --signoff $(HANDOFF_SIGNOFF) --database $< --design $(HANDOFF_LEVEL) \
	    --corners $(HANDOFF_CORNERS) --out $(HANDOFF_DIR)

# INTEGRATION FIGURES
$(HANDOFF_DIR)/pin_map.txt: $(HANDOFF_VIEWS)/$(HANDOFF_LEVEL).lef $(HANDOFF_SOURCE)/final.def flow/handoff_pin_map.py flow/handoff_outline.py
	@mkdir -p $(@D)
	python3 flow/handoff_pin_map.py --lef $< --def $(HANDOFF_SOURCE)/final.def > $@.part
	mv $@.part $@

$(HANDOFF_DIR)/clock_latency.txt: $(filter %.lib,$(HANDOFF_COPIES)) flow/handoff_clock_latency.py
	python3 flow/handoff_clock_latency.py $(filter %.lib,$^) > $@.part
	mv $@.part $@
	cat $@
endif
