TOP_DESIGN := ncr_top
TOP_OUT := build/$(TOP_DESIGN)
TOP_PARTITION := ncr_partition
TOP_PARTITION_VIEWS ?= build/$(TOP_PARTITION)/views
TOP_THREADS ?= 8

include flow/$(TOP_DESIGN).mk

# DESIGN DESCRIPTION
# The partition's own units are read too, and fall away once the partition is a black box.
TOP_RTL := $(filter-out $(TOP_SYNTH_BLACKBOXES),$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(TOP_DESIGN).json"))["files"]))'))
TOP_CLOCK_PERIOD := $(shell python3 -c 'import json; print(json.load(open("designs/$(TOP_DESIGN).json"))["clocks"][0]["period_ns"])')
TOP_SDC_FUNC := constraints/$(TOP_DESIGN)/func.sdc
TOP_SDC_SHIFT := constraints/$(TOP_DESIGN)/shift.sdc

# VIEWS
TOP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
# The macro views come from the kit, as in the partition, because the platform's copy of the
# Liberty gives A_DOUT its max_capacitance in farads, which stops the resizer (RSZ-0169).
TOP_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_SRAM_LEF := $(TOP_SRAM_DIR)/lef/$(TOP_SRAM).lef
TOP_SRAM_LIB := $(TOP_SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib
TOP_PARTITION_LEF := $(TOP_PARTITION_VIEWS)/$(TOP_PARTITION).lef
TOP_PARTITION_LIB := $(TOP_PARTITION_VIEWS)/$(TOP_PARTITION)_slow.lib

TOP_ENV := DESIGN=$(TOP_DESIGN) OUT=$(TOP_OUT) CLOCK_PERIOD=$(TOP_CLOCK_PERIOD) \
    RTL_FILES='$(TOP_RTL)' SDC_FUNC=$(TOP_SDC_FUNC) SDC_SHIFT=$(TOP_SDC_SHIFT) \
    PLATFORM_DIR=$(TOP_PLATFORM) TECH_LEF=$(TOP_PLATFORM)/lef/sg13g2_tech.lef \
    CELL_LEF=$(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
    CELL_LIB_SLOW=$(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    TOP_PARTITION=$(TOP_PARTITION)

# Synthesis maps against the kit alone and keeps the partition as a black box from its RTL ports.
TOP_ENV_SYNTH := $(TOP_ENV) MACRO_LIBS_SLOW=$(TOP_SRAM_LIB) \
    TOP_BLACKBOX_FILES='$(TOP_SYNTH_BLACKBOXES)' SYNTH_KEEP_MODULES='$(TOP_SYNTH_KEEP_MODULES)' \
    SYNTH_DONT_USE='$(TOP_SYNTH_DONT_USE)' SYNTH_ABC_SCRIPT=$(TOP_SYNTH_ABC_SCRIPT) \
    SYNTH_ABC_DRIVER=$(TOP_SYNTH_ABC_DRIVER) SYNTH_ABC_LOAD=$(TOP_SYNTH_ABC_LOAD)

TOP_ENV_LAYOUT := $(TOP_ENV) MACRO_LEFS='$(TOP_SRAM_LEF) $(TOP_PARTITION_LEF)' \
    MACRO_LIBS_SLOW='$(TOP_SRAM_LIB) $(TOP_PARTITION_LIB)' \
    $(foreach name,$(filter TOP_FLOORPLAN_% TOP_PDN_% TOP_PLACE_%,$(.VARIABLES)),$(name)='$($(name))')

TOP_OPENROAD := openroad -no_init -no_splash -exit -threads $(TOP_THREADS)
TOP_YOSYS := TMPDIR=/tmp yosys -q -c

# CONTENT KEYS
# Stages rerun when their scripts, inputs or settings change, as the partition's do.
top_hash_files = $(shell cat $(1) | sha256sum | cut -c1-16)
top_hash_settings = $(shell printf '%s\n' $(foreach name,$(sort $(filter $(1)_%,$(.VARIABLES))),'$(name)=$($(name))') | sha256sum | cut -c1-16)

TOP_KEY_SYNTH = $(call top_hash_files,$(TOP_RTL) $(TOP_SYNTH_BLACKBOXES) flow/top_synth.tcl flow/synth.tcl $(TOP_SYNTH_ABC_SCRIPT))-$(call top_hash_settings,TOP_SYNTH)
TOP_KEY_FLOORPLAN = $(call top_hash_files,flow/top_floorplan.tcl flow/top_fences.tcl flow/common.tcl $(TOP_SDC_FUNC) $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB))-$(call top_hash_settings,TOP_FLOORPLAN)
TOP_KEY_PDN = $(call top_hash_files,flow/top_pdn.tcl flow/common.tcl)-$(call top_hash_settings,TOP_PDN)
TOP_KEY_PLACE = $(call top_hash_files,flow/top_place.tcl flow/top_fences.tcl flow/common.tcl $(TOP_SDC_FUNC))-$(call top_hash_settings,TOP_PLACE)
TOP_KEY_REPORT = $(call top_hash_files,flow/top_report_place.tcl flow/common.tcl $(TOP_SDC_FUNC))

define top_write_key
	@mkdir -p $(@D)/logs
	@echo '$(1)' | cmp -s - $@ || echo '$(1)' > $@
endef

$(TOP_OUT)/synth.key: FORCE ; $(call top_write_key,$(TOP_KEY_SYNTH))
$(TOP_OUT)/floorplan.key: FORCE ; $(call top_write_key,$(TOP_KEY_FLOORPLAN))
$(TOP_OUT)/pdn.key: FORCE ; $(call top_write_key,$(TOP_KEY_PDN))
$(TOP_OUT)/place.key: FORCE ; $(call top_write_key,$(TOP_KEY_PLACE))
$(TOP_OUT)/report.key: FORCE ; $(call top_write_key,$(TOP_KEY_REPORT))

.PHONY: FORCE
FORCE:

# STAGES
$(TOP_OUT)/synth.v: $(TOP_OUT)/synth.key
	$(TOP_ENV_SYNTH) $(TOP_YOSYS) flow/top_synth.tcl -l $(TOP_OUT)/logs/synth.log

$(TOP_OUT)/floorplan.odb: $(TOP_OUT)/floorplan.key $(TOP_OUT)/synth.v
	$(TOP_ENV_LAYOUT) $(TOP_OPENROAD) -log $(TOP_OUT)/logs/floorplan.log flow/top_floorplan.tcl

$(TOP_OUT)/pdn.odb: $(TOP_OUT)/pdn.key $(TOP_OUT)/floorplan.odb
	$(TOP_ENV_LAYOUT) $(TOP_OPENROAD) -log $(TOP_OUT)/logs/pdn.log flow/top_pdn.tcl

$(TOP_OUT)/place.odb: $(TOP_OUT)/place.key $(TOP_OUT)/pdn.odb
	$(TOP_ENV_LAYOUT) $(TOP_OPENROAD) -log $(TOP_OUT)/logs/place.log flow/top_place.tcl

$(TOP_OUT)/reports/place_timing.rpt: $(TOP_OUT)/report.key $(TOP_OUT)/place.odb
	$(TOP_ENV_LAYOUT) $(TOP_OPENROAD) -log $(TOP_OUT)/logs/report_place.log flow/top_report_place.tcl

# The placement picture in runs/ is drawn from the placed DEF.
runs/$(TOP_DESIGN)_place.png: $(TOP_OUT)/reports/place_timing.rpt flow/layout_picture.py
	PICTURE_LEFS="$(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef $(TOP_SRAM_LEF) $(TOP_PARTITION_LEF)" \
	    klayout -zz -r flow/layout_picture.py -rd definition=$(TOP_OUT)/place.def -rd picture=$@ -rd wires=0

.PHONY: top-synth top-floorplan top-pdn top-place top-report top-picture top-early ci-top-early
top-synth: setup $(TOP_OUT)/synth.v
top-floorplan: setup $(TOP_OUT)/floorplan.odb
top-pdn: setup $(TOP_OUT)/pdn.odb
top-place: setup $(TOP_OUT)/place.odb
top-report: setup $(TOP_OUT)/reports/place_timing.rpt
top-picture: setup runs/$(TOP_DESIGN)_place.png

# SIGN-OFF
# An early run is at best SIGNOFF PARTIAL, and anything else stops the target.
top-early: top-report
	signoff run signoff/$(TOP_DESIGN).toml --early $(TOP_OUT)/place.odb --out build/signoff-early-top \
	    | tee build/signoff-early-top.txt
	tail -n 1 build/signoff-early-top.txt | grep -q '^SIGNOFF PARTIAL'

# CI checks the constraints on the synthesized netlist, which needs no partition views.
ci-top-early: top-synth
	signoff run signoff/$(TOP_DESIGN).toml --early $(TOP_OUT)/synth.v --out build/signoff-early-top-synth \
	    | tee build/signoff-early-top-synth.txt
	tail -n 1 build/signoff-early-top-synth.txt | grep -q '^SIGNOFF PARTIAL'
