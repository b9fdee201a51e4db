DESIGN ?= ncr_partition
SETTINGS ?= flow/$(DESIGN).mk
OUT := build/$(DESIGN)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include $(SETTINGS)

# DESIGN DESCRIPTION
design_field = $(shell python3 -c 'import json; d = json.load(open("designs/$(DESIGN).json")); print($(1))')
RTL_FILES := $(call design_field,*d["files"])
MACROS := $(call design_field,*d["macros"])
CLOCK_PERIOD := $(call design_field,d["clocks"][0]["period_ns"])
SDC_FUNC := constraints/$(DESIGN)/func.sdc
SDC_SHIFT := constraints/$(DESIGN)/shift.sdc

# KIT VIEWS
# The technology and the cells come from the flow's platform folder, which sign-off reads too.
# The SRAM views come from the kit, because the platform's copy of the Liberty gives A_DOUT a
# max_capacitance of 6.4e-14 pF (64 fF written in farads), which stops the resizer.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_LEFS := $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
MACRO_LIBS_SLOW := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
MACRO_LIBS_TYP := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
MACRO_LIBS_FAST := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
MACRO_GDS := $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

export DESIGN OUT RTL_FILES CLOCK_PERIOD SDC_FUNC SDC_SHIFT PLATFORM_DIR
export TECH_LEF CELL_LEF CELL_LIB_SLOW MACRO_LEFS MACRO_LIBS_SLOW
export CELL_LIB_TYP CELL_LIB_FAST MACRO_LIBS_TYP MACRO_LIBS_FAST MACRO_GDS CELL_GDS RCX_RULES CELL_VERILOG
# The hand-off views come from the newest database of the chain, so the top can start on placed
# estimates and the same target writes them again once the partition is routed. A routed
# database is taken through the final stage first.
ifndef VIEWS_SOURCE
VIEWS_SOURCE := $(basename $(notdir $(firstword $(shell ls -t $(wildcard $(foreach stage,place cts grt route final,$(OUT)/$(stage).odb)) 2>/dev/null))))
VIEWS_SOURCE := $(patsubst route,final,$(or $(VIEWS_SOURCE),final))
endif

export $(filter SYNTH_% FLOORPLAN_% PDN_% PLACE_% CTS_% ROUTE_% VIEWS_%,$(.VARIABLES))

# THREADS sets the checks and reports; each layout stage runs at the fixed count that its
# settings give (*_THREADS), so that a rebuild repeats.
THREADS ?= 8
export THREADS
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

# Yosys and the layout stages start in a fixed environment: only the variables below, HOME on a
# folder inside build/ given by a relative path, and a fixed locale. Their results otherwise hung
# on the caller's environment (runs/repeat_1.rst).
STAGE_VARIABLES := $(sort PATH PDK_ROOT FLOW_HOME DESIGN OUT RTL_FILES CLOCK_PERIOD SDC_FUNC SDC_SHIFT \
    PLATFORM_DIR TECH_LEF CELL_LEF CELL_LIB_SLOW CELL_LIB_TYP CELL_LIB_FAST MACRO_LEFS MACRO_LIBS_SLOW \
    MACRO_LIBS_TYP MACRO_LIBS_FAST MACRO_GDS CELL_GDS RCX_RULES CELL_VERILOG VIEWS_SOURCE \
    $(filter SYNTH_% FLOORPLAN_% PDN_% PLACE_% CTS_% ROUTE_% VIEWS_%,$(.VARIABLES)))
STAGE_HOME := build/home
stage_env = mkdir -p $(STAGE_HOME) && env -i HOME=$(STAGE_HOME) TMPDIR=/tmp LC_ALL=C \
    $(foreach name,$(STAGE_VARIABLES),$(name)='$($(name))')
openroad_at = $(enter_stage_dir) $(stage_env) LD_PRELOAD=$(MALLOC_SHIM) $(2) openroad -no_init -no_splash -exit -threads $(1)
YOSYS = $(stage_env) yosys -q -c

include flow/stage.mk

# CONTENT KEYS
# A stage reruns when the hash of its scripts, inputs and settings changes, never on file dates
# alone, because a fresh checkout dates every file anew while build/ is kept.
hash_files = $(shell cat $(1) | sha256sum | cut -c1-16)
hash_settings = $(shell printf '%s\n' $(foreach name,$(sort $(filter $(1)_%,$(.VARIABLES))),'$(name)=$($(name))') | sha256sum | cut -c1-16)

synth_key = $(call hash_files,$(RTL_FILES) flow/synth.tcl $(SYNTH_ABC_SCRIPT) $(MACRO_LIBS_SLOW))-$(call hash_settings,SYNTH)
floorplan_key = $(call hash_files,flow/floorplan.tcl flow/common.tcl $(SDC_FUNC))-$(call hash_settings,FLOORPLAN)
pdn_key = $(call hash_files,flow/pdn.tcl flow/common.tcl)-$(call hash_settings,PDN)
place_key = $(call hash_files,flow/place.tcl flow/scan_chains.tcl flow/channels.tcl flow/common.tcl $(SDC_FUNC))-$(call hash_settings,PLACE)
report_key = $(call hash_files,flow/report_place.tcl flow/common.tcl $(SDC_FUNC))
cts_key = $(call hash_files,flow/cts.tcl flow/clock_leaves.tcl flow/channels.tcl flow/corners.tcl flow/common.tcl $(SDC_FUNC))-$(call hash_settings,CTS)
grt_key = $(call hash_files,flow/global_route.tcl flow/top_rc.tcl flow/top_rc_fit.tcl flow/channels.tcl flow/corners.tcl flow/common.tcl $(SDC_FUNC))-$(call hash_settings,ROUTE)
route_key = $(call hash_files,flow/detail_route.tcl flow/corners.tcl flow/common.tcl)-$(call hash_settings,ROUTE)
final_key = $(call hash_files,flow/final.tcl flow/top_rc.tcl flow/top_rc_fit.tcl flow/corners.tcl flow/common.tcl $(SDC_FUNC))-$(call hash_settings,ROUTE)
gds_key = $(call hash_files,flow/stream_gds.py)
views_key = $(call hash_files,flow/views.tcl flow/common.tcl $(SDC_FUNC))-$(call hash_settings,VIEWS)

define write_key
	@mkdir -p $(@D)/logs
	@echo '$(1)' | cmp -s - $@ || echo '$(1)' > $@
endef

$(OUT)/synth.key: FORCE ; $(call write_key,$(synth_key))
$(OUT)/floorplan.key: FORCE ; $(call write_key,$(floorplan_key))
$(OUT)/pdn.key: FORCE ; $(call write_key,$(pdn_key))
$(OUT)/place.key: FORCE ; $(call write_key,$(place_key))
$(OUT)/report.key: FORCE ; $(call write_key,$(report_key))
$(OUT)/cts.key: FORCE ; $(call write_key,$(cts_key))
$(OUT)/grt.key: FORCE ; $(call write_key,$(grt_key))
$(OUT)/route.key: FORCE ; $(call write_key,$(route_key))
$(OUT)/final.key: FORCE ; $(call write_key,$(final_key))
$(OUT)/gds.key: FORCE ; $(call write_key,$(gds_key))
$(OUT)/views.key: FORCE ; $(call write_key,$(views_key))

.PHONY: FORCE
FORCE:

# STAGES
$(foreach stage,floorplan pdn place cts grt route final,$(OUT)/$(stage).odb): $(MALLOC_SHIM)

$(OUT)/synth.v: $(OUT)/synth.key
	$(YOSYS) flow/synth.tcl -l $(OUT)/logs/synth.log

$(OUT)/floorplan.odb: $(OUT)/floorplan.key $(OUT)/synth.v
	$(call openroad_at,$(FLOORPLAN_THREADS)) -log $(OUT)/logs/floorplan.log flow/floorplan.tcl

$(OUT)/pdn.odb: $(OUT)/pdn.key $(OUT)/floorplan.odb
	$(call openroad_at,$(PDN_THREADS)) -log $(OUT)/logs/pdn.log flow/pdn.tcl

$(OUT)/place.odb: $(OUT)/place.key $(OUT)/pdn.odb
	$(call openroad_at,$(PLACE_THREADS)) -log $(OUT)/logs/place.log flow/place.tcl

$(OUT)/reports/place_timing.rpt: $(OUT)/report.key $(OUT)/place.odb
	$(OPENROAD) -log $(OUT)/logs/report_place.log flow/report_place.tcl

$(OUT)/cts.odb: $(OUT)/cts.key $(OUT)/place.odb
	$(call openroad_at,$(CTS_THREADS)) -log $(OUT)/logs/cts.log flow/cts.tcl

$(OUT)/grt.odb: $(OUT)/grt.key $(OUT)/cts.odb
	$(call openroad_at,$(ROUTE_GRT_THREADS)) -log $(OUT)/logs/grt.log flow/global_route.tcl

$(OUT)/route.odb: $(OUT)/route.key $(OUT)/grt.odb
	$(call openroad_at,$(ROUTE_DRT_THREADS)) -log $(OUT)/logs/route.log flow/detail_route.tcl

$(OUT)/final.odb: $(OUT)/final.key $(OUT)/route.odb
	$(call openroad_at,$(ROUTE_FINAL_THREADS)) -log $(OUT)/logs/final.log flow/final.tcl

$(OUT)/final.gds: $(OUT)/gds.key $(OUT)/final.odb
	klayout -zz -r flow/stream_gds.py -rd definition=$(abspath $(OUT)/final.def) -rd gds=$(abspath $@) \
	    -rd top=$(DESIGN) -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd cell_gds="$(CELL_GDS) $(MACRO_GDS)" \
	    2>&1 | tee $(OUT)/logs/gds.log

# HAND-OFF VIEWS
# Each Liberty view is written in a session of its own corner. GDS, netlist and SPEF exist only
# for the final database.
VIEW_CORNERS := slow typ fast
VIEWS := $(OUT)/views
VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) $(VIEWS)/$(DESIGN).lef \
    $(VIEWS)/func.sdc $(VIEWS)/shift.sdc
ifeq ($(VIEWS_SOURCE),final)
VIEW_FILES += $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef
endif

$(VIEWS)/$(DESIGN)_%.lib: $(OUT)/views.key $(OUT)/$(VIEWS_SOURCE).odb
	$(call openroad_at,$(VIEWS_THREADS),VIEWS_CORNER=$*) -log $(OUT)/logs/views_$*.log flow/views.tcl

$(VIEWS)/$(DESIGN).lef: $(VIEWS)/$(DESIGN)_slow.lib

$(VIEWS)/$(DESIGN).gds: $(OUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(OUT)/final.odb
	@mkdir -p $(@D)
	cp $(OUT)/final.v $@

$(VIEWS)/$(DESIGN).spef: $(OUT)/final.odb
	@mkdir -p $(@D)
	cp $(OUT)/final.spef $@

$(VIEWS)/%.sdc: $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $(@D)
	cp constraints/$(DESIGN)/$*.sdc $@

# The pictures in runs/ are made here from the placed and the final DEF.
runs/$(DESIGN)_place.png: $(OUT)/reports/place_timing.rpt flow/layout_picture.py
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" klayout -zz -r flow/layout_picture.py \
	    -rd definition=$(OUT)/place.def -rd picture=$@ -rd wires=0

runs/$(DESIGN)_route.png: $(OUT)/final.odb flow/layout_picture.py
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" PICTURE_MAP=$(PLATFORM_DIR)/sg13g2.map klayout -zz -r flow/layout_picture.py \
	    -rd definition=$(OUT)/final.def -rd picture=$@ -rd wires=1

.PHONY: synth floorplan pdn place report check picture cts grt route final gds views scan-sim
synth: $(OUT)/synth.v
cts: $(OUT)/cts.odb
grt: $(OUT)/grt.odb
route: $(OUT)/route.odb
final: $(OUT)/final.odb
gds: $(OUT)/final.gds
views: $(VIEW_FILES)
	@echo "views written from $(VIEWS_SOURCE).odb"

# The shift simulation judges the final netlist, so it always runs.
scan-sim: $(OUT)/final.odb
	flow/scan_shift_sim $(OUT)/final.v --top $(DESIGN) --work $(OUT)/scan_sim
floorplan: $(OUT)/floorplan.odb
pdn: $(OUT)/pdn.odb
place: $(OUT)/place.odb
report: $(OUT)/reports/place_timing.rpt
picture: runs/$(DESIGN)_place.png runs/$(DESIGN)_route.png

# The check is cheap and judges the settings file as given, so it always runs.
check: $(OUT)/place.odb
	SETTINGS_FILE=$(SETTINGS) $(OPENROAD) -log $(OUT)/logs/check_floorplan.log flow/check_floorplan.tcl
