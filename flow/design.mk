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
MACRO_LEFS := $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
MACRO_LIBS_SLOW := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

export DESIGN OUT RTL_FILES CLOCK_PERIOD SDC_FUNC SDC_SHIFT PLATFORM_DIR
export TECH_LEF CELL_LEF CELL_LIB_SLOW MACRO_LEFS MACRO_LIBS_SLOW
export $(filter SYNTH_% FLOORPLAN_% PDN_% PLACE_%,$(.VARIABLES))

THREADS ?= 8
export THREADS
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS := TMPDIR=/tmp yosys -q -c

# CONTENT KEYS
# A stage reruns when the hash of its scripts, inputs and settings changes, never on file dates
# alone, because a fresh checkout dates every file anew while build/ is kept.
hash_files = $(shell cat $(1) | sha256sum | cut -c1-16)
hash_settings = $(shell printf '%s\n' $(foreach name,$(sort $(filter $(1)_%,$(.VARIABLES))),'$(name)=$($(name))') | sha256sum | cut -c1-16)

synth_key = $(call hash_files,$(RTL_FILES) flow/synth.tcl $(SYNTH_ABC_SCRIPT) $(MACRO_LIBS_SLOW))-$(call hash_settings,SYNTH)
floorplan_key = $(call hash_files,flow/floorplan.tcl flow/common.tcl $(SDC_FUNC))-$(call hash_settings,FLOORPLAN)
pdn_key = $(call hash_files,flow/pdn.tcl flow/common.tcl)-$(call hash_settings,PDN)
place_key = $(call hash_files,flow/place.tcl flow/common.tcl $(SDC_FUNC))-$(call hash_settings,PLACE)
report_key = $(call hash_files,flow/report_place.tcl flow/common.tcl $(SDC_FUNC))

define write_key
	@mkdir -p $(@D)/logs
	@echo '$(1)' | cmp -s - $@ || echo '$(1)' > $@
endef

$(OUT)/synth.key: FORCE ; $(call write_key,$(synth_key))
$(OUT)/floorplan.key: FORCE ; $(call write_key,$(floorplan_key))
$(OUT)/pdn.key: FORCE ; $(call write_key,$(pdn_key))
$(OUT)/place.key: FORCE ; $(call write_key,$(place_key))
$(OUT)/report.key: FORCE ; $(call write_key,$(report_key))

.PHONY: FORCE
FORCE:

# STAGES
$(OUT)/synth.v: $(OUT)/synth.key
	$(YOSYS) flow/synth.tcl -l $(OUT)/logs/synth.log

$(OUT)/floorplan.odb: $(OUT)/floorplan.key $(OUT)/synth.v
	$(OPENROAD) -log $(OUT)/logs/floorplan.log flow/floorplan.tcl

$(OUT)/pdn.odb: $(OUT)/pdn.key $(OUT)/floorplan.odb
	$(OPENROAD) -log $(OUT)/logs/pdn.log flow/pdn.tcl

$(OUT)/place.odb: $(OUT)/place.key $(OUT)/pdn.odb
	$(OPENROAD) -log $(OUT)/logs/place.log flow/place.tcl

$(OUT)/reports/place_timing.rpt: $(OUT)/report.key $(OUT)/place.odb
	$(OPENROAD) -log $(OUT)/logs/report_place.log flow/report_place.tcl

# The placement picture in runs/ is made here from the placed DEF.
runs/$(DESIGN)_place.png: $(OUT)/reports/place_timing.rpt flow/place_picture.py
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" klayout -zz -r flow/place_picture.py \
	    -rd definition=$(OUT)/place.def -rd picture=$@

.PHONY: synth floorplan pdn place report check picture
synth: $(OUT)/synth.v
floorplan: $(OUT)/floorplan.odb
pdn: $(OUT)/pdn.odb
place: $(OUT)/place.odb
report: $(OUT)/reports/place_timing.rpt
picture: runs/$(DESIGN)_place.png

# The check is cheap and judges the settings file as given, so it always runs.
check: $(OUT)/place.odb
	SETTINGS_FILE=$(SETTINGS) $(OPENROAD) -log $(OUT)/logs/check_floorplan.log flow/check_floorplan.tcl
