TOP_DESIGN := ncr_top
TOP_OUT := build/$(TOP_DESIGN)
TOP_PARTITION := ncr_partition
TOP_PARTITION_VIEWS ?= build/$(TOP_PARTITION)/views
TOP_PARTITION_GDS ?= $(TOP_PARTITION_VIEWS)/$(TOP_PARTITION).gds
TOP_THREADS ?= 12

include flow/$(TOP_DESIGN).mk

# DESIGN DESCRIPTION
# The units that only the partition holds are left out, so that a change inside the partition
# does not rebuild the top, which sees the partition as a black box.
TOP_RTL := $(filter-out $(TOP_SYNTH_BLACKBOXES) $(TOP_SYNTH_PARTITION_UNITS),$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(TOP_DESIGN).json"))["files"]))'))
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
TOP_SRAM_LIB_TYP := $(TOP_SRAM_DIR)/lib/$(TOP_SRAM)_typ_1p20V_25C.lib
TOP_SRAM_LIB_FAST := $(TOP_SRAM_DIR)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib
TOP_SRAM_GDS := $(TOP_SRAM_DIR)/gds/$(TOP_SRAM).gds
TOP_PARTITION_LEF := $(TOP_PARTITION_VIEWS)/$(TOP_PARTITION).lef
TOP_PARTITION_LIB := $(TOP_PARTITION_VIEWS)/$(TOP_PARTITION)_slow.lib
TOP_PARTITION_LIB_TYP := $(TOP_PARTITION_VIEWS)/$(TOP_PARTITION)_typ.lib
TOP_PARTITION_LIB_FAST := $(TOP_PARTITION_VIEWS)/$(TOP_PARTITION)_fast.lib
TOP_PARTITION_FILES := $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB) $(TOP_PARTITION_LIB_TYP) $(TOP_PARTITION_LIB_FAST) \
    $(TOP_PARTITION_GDS)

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
    MACRO_LIBS_TYP='$(TOP_SRAM_LIB_TYP) $(TOP_PARTITION_LIB_TYP)' \
    MACRO_LIBS_FAST='$(TOP_SRAM_LIB_FAST) $(TOP_PARTITION_LIB_FAST)' \
    CELL_LIB_TYP=$(TOP_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    CELL_LIB_FAST=$(TOP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    RCX_RULES=$(TOP_PLATFORM)/rcx_patterns.rules \
    $(foreach name,$(sort $(filter TOP_FLOORPLAN_% TOP_PDN_% TOP_PLACE_% TOP_RC_% TOP_CTS_% TOP_ROUTE_% TOP_ECO_%,$(.VARIABLES))),$(name)='$($(name))')

# TOP_THREADS sets the checks and reports; each layout stage runs at the fixed count that its
# settings give (TOP_*_THREADS), so that a rebuild repeats.
TOP_OPENROAD := openroad -no_init -no_splash -exit -threads $(TOP_THREADS)

# Yosys and the layout stages start in the fixed environment that the partition's stages have
# (flow/design.mk): env -i clears the caller's variables, and TOP_ENV_SYNTH or TOP_ENV_LAYOUT
# gives the top's.
TOP_STAGE_ENV = mkdir -p build/home && env -i HOME=build/home TMPDIR=/tmp LC_ALL=C \
    PATH='$(PATH)' PDK_ROOT='$(PDK_ROOT)' FLOW_HOME='$(FLOW_HOME)'
top_openroad_at = $(enter_stage_dir) $(TOP_STAGE_ENV) LD_PRELOAD=$(MALLOC_SHIM) $(TOP_ENV_LAYOUT) $(2) openroad -no_init -no_splash -exit -threads $(1)
TOP_YOSYS = $(TOP_STAGE_ENV) $(TOP_ENV_SYNTH) yosys -q -c

# CONTENT KEYS
# Stages rerun when their scripts, inputs or settings change, as the partition's do.
top_hash_files = $(shell cat $(1) | sha256sum | cut -c1-16)
top_hash_settings = $(shell printf '%s\n' $(foreach name,$(sort $(filter $(1)_%,$(.VARIABLES))),'$(name)=$($(name))') | sha256sum | cut -c1-16)

TOP_KEY_SYNTH = $(call top_hash_files,$(TOP_RTL) $(TOP_SYNTH_BLACKBOXES) flow/top_synth.tcl flow/synth.tcl $(TOP_SYNTH_ABC_SCRIPT))-$(call top_hash_settings,TOP_SYNTH)
# Every partition view counts from the floorplan on, so that new views rebuild the whole layout.
TOP_KEY_FLOORPLAN = $(call top_hash_files,flow/top_floorplan.tcl flow/top_fences.tcl flow/common.tcl $(TOP_SDC_FUNC) $(TOP_PARTITION_FILES))-$(call top_hash_settings,TOP_FLOORPLAN)
TOP_KEY_PDN = $(call top_hash_files,flow/top_pdn.tcl flow/common.tcl)-$(call top_hash_settings,TOP_PDN)
TOP_KEY_PLACE = $(call top_hash_files,flow/top_place.tcl flow/top_common.tcl flow/top_fences.tcl flow/top_scan_chains.tcl flow/common.tcl $(TOP_SDC_FUNC))-$(call top_hash_settings,TOP_PLACE)
TOP_KEY_REPORT = $(call top_hash_files,flow/top_report_place.tcl flow/common.tcl $(TOP_SDC_FUNC))
TOP_RC_FILES := flow/top_rc.tcl flow/top_rc_fit.tcl
TOP_KEY_CTS = $(call top_hash_files,flow/top_cts.tcl flow/clock_leaves.tcl flow/top_common.tcl flow/top_legalize.tcl flow/corners.tcl flow/common.tcl $(TOP_RC_FILES) $(TOP_SDC_FUNC))-$(call top_hash_settings,TOP_CTS)-$(call top_hash_settings,TOP_RC)
TOP_KEY_GRT = $(call top_hash_files,flow/top_global_route.tcl flow/top_common.tcl flow/top_legalize.tcl flow/corners.tcl flow/common.tcl $(TOP_RC_FILES) $(TOP_SDC_FUNC))-$(call top_hash_settings,TOP_ROUTE)
TOP_KEY_ROUTE = $(call top_hash_files,flow/top_detail_route.tcl flow/common.tcl)-$(call top_hash_settings,TOP_ROUTE)
TOP_KEY_ECO = $(call top_hash_files,flow/top_eco.tcl flow/top_port_reference.tcl flow/top_eco_extract.tcl flow/top_common.tcl flow/top_legalize.tcl flow/corners.tcl flow/common.tcl $(TOP_RC_FILES) $(TOP_SDC_FUNC))-$(call top_hash_settings,TOP_ECO)-$(call top_hash_settings,TOP_RC)
TOP_KEY_FIX = $(call top_hash_files,flow/top_eco_fix.tcl flow/top_eco.tcl flow/top_port_reference.tcl flow/top_eco_extract.tcl flow/top_common.tcl flow/top_legalize.tcl flow/corners.tcl flow/common.tcl $(TOP_RC_FILES) $(TOP_SDC_FUNC))-$(call top_hash_settings,TOP_ECO)-$(call top_hash_settings,TOP_FIX)-$(call top_hash_settings,TOP_RC)
TOP_KEY_FINAL = $(TOP_FINAL_SOURCE)-$(call top_hash_files,flow/top_final.tcl flow/top_port_reference.tcl flow/top_common.tcl flow/corners.tcl flow/common.tcl $(TOP_RC_FILES) $(TOP_SDC_FUNC))-$(call top_hash_settings,TOP_ROUTE)-$(call top_hash_settings,TOP_RC)
TOP_KEY_GDS = $(call top_hash_files,flow/top_stream_gds.py)
TOP_KEY_VIEWS = $(call top_hash_files,flow/top_views.tcl flow/common.tcl $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT))-$(call top_hash_settings,TOP_VIEWS)

define top_write_key
	@mkdir -p $(@D)/logs
	@echo '$(1)' | cmp -s - $@ || echo '$(1)' > $@
endef

$(TOP_OUT)/synth.key: FORCE ; $(call top_write_key,$(TOP_KEY_SYNTH))
$(TOP_OUT)/floorplan.key: FORCE ; $(call top_write_key,$(TOP_KEY_FLOORPLAN))
$(TOP_OUT)/pdn.key: FORCE ; $(call top_write_key,$(TOP_KEY_PDN))
$(TOP_OUT)/place.key: FORCE ; $(call top_write_key,$(TOP_KEY_PLACE))
$(TOP_OUT)/report.key: FORCE ; $(call top_write_key,$(TOP_KEY_REPORT))
$(TOP_OUT)/cts.key: FORCE ; $(call top_write_key,$(TOP_KEY_CTS))
$(TOP_OUT)/grt.key: FORCE ; $(call top_write_key,$(TOP_KEY_GRT))
$(TOP_OUT)/route.key: FORCE ; $(call top_write_key,$(TOP_KEY_ROUTE))
$(TOP_OUT)/eco.key: FORCE ; $(call top_write_key,$(TOP_KEY_ECO))
$(TOP_OUT)/fix.key: FORCE ; $(call top_write_key,$(TOP_KEY_FIX))
$(TOP_OUT)/final.key: FORCE ; $(call top_write_key,$(TOP_KEY_FINAL))
$(TOP_OUT)/gds.key: FORCE ; $(call top_write_key,$(TOP_KEY_GDS))
$(TOP_OUT)/views.key: FORCE ; $(call top_write_key,$(TOP_KEY_VIEWS))

.PHONY: FORCE
FORCE:

# STAGES
include flow/stage.mk
$(foreach stage,floorplan pdn place cts grt route eco fix final,$(TOP_OUT)/$(stage).odb): $(MALLOC_SHIM)

$(TOP_OUT)/synth.v: $(TOP_OUT)/synth.key
	$(TOP_YOSYS) flow/top_synth.tcl -l $(TOP_OUT)/logs/synth.log

$(TOP_OUT)/floorplan.odb: $(TOP_OUT)/floorplan.key $(TOP_OUT)/synth.v
	$(call top_openroad_at,$(TOP_FLOORPLAN_THREADS)) -log $(TOP_OUT)/logs/floorplan.log flow/top_floorplan.tcl

$(TOP_OUT)/pdn.odb: $(TOP_OUT)/pdn.key $(TOP_OUT)/floorplan.odb
	$(call top_openroad_at,$(TOP_PDN_THREADS)) -log $(TOP_OUT)/logs/pdn.log flow/top_pdn.tcl

$(TOP_OUT)/place.odb: $(TOP_OUT)/place.key $(TOP_OUT)/pdn.odb
	$(call top_openroad_at,$(TOP_PLACE_THREADS)) -log $(TOP_OUT)/logs/place.log flow/top_place.tcl

$(TOP_OUT)/reports/place_timing.rpt: $(TOP_OUT)/report.key $(TOP_OUT)/place.odb
	$(TOP_ENV_LAYOUT) $(TOP_OPENROAD) -log $(TOP_OUT)/logs/report_place.log flow/top_report_place.tcl

$(TOP_OUT)/cts.odb: $(TOP_OUT)/cts.key $(TOP_OUT)/place.odb
	$(call top_openroad_at,$(TOP_CTS_THREADS)) -log $(TOP_OUT)/logs/cts.log flow/top_cts.tcl

$(TOP_OUT)/grt.odb: $(TOP_OUT)/grt.key $(TOP_OUT)/cts.odb
	$(call top_openroad_at,$(TOP_ROUTE_GRT_THREADS)) -log $(TOP_OUT)/logs/grt.log flow/top_global_route.tcl

$(TOP_OUT)/route.odb: $(TOP_OUT)/route.key $(TOP_OUT)/grt.odb
	$(call top_openroad_at,$(TOP_ROUTE_DRT_THREADS)) -log $(TOP_OUT)/logs/route.log flow/top_detail_route.tcl

# The ECO repairs the last misses on the routed database with its own extraction, in
# TOP_ECO_ROUNDS rounds. Each round extracts the last round's layout and writes eco_N.odb, and
# the last writes eco.odb. A round leaves eco_N.done once its database is whole, and a stopped
# stage resumes after the last round whose mark is newer than the key and its source.
$(TOP_OUT)/eco.odb: $(TOP_OUT)/eco.key $(TOP_OUT)/route.odb
	@set -e; source=route; \
	for round in $$(seq 1 $(TOP_ECO_ROUNDS)); do \
	    target=eco_$$round; [ $$round -lt $(TOP_ECO_ROUNDS) ] || target=eco; \
	    mark=$(TOP_OUT)/$$target.done; \
	    if [ $$target != eco ] && [ $$mark -nt $(TOP_OUT)/eco.key ] && [ $$mark -nt $(TOP_OUT)/$$source.odb ]; then \
	        echo "ECO round $$round: $$target.odb kept"; source=$$target; continue; \
	    fi; \
	    rm -f $$mark; \
	    echo "ECO round $$round: $$source to $$target"; \
	    $(call top_openroad_at,$(TOP_ECO_THREADS),ECO_SOURCE=$$source ECO_TARGET=$$target) \
	        -log $(TOP_OUT)/logs/$${target}_extract.log flow/top_eco_extract.tcl; \
	    $(call top_openroad_at,$(TOP_ECO_THREADS),ECO_SOURCE=$$source ECO_TARGET=$$target) \
	        -log $(TOP_OUT)/logs/$$target.log flow/top_eco.tcl; \
	    touch $$mark; \
	    source=$$target; \
	done

# The fix round is one more ECO round on the ECO stage's layout, with the setup margin
# TOP_FIX_SETUP_MARGIN and the drivers of pins still over their slew limit sized up
# (flow/top_eco_fix.tcl). It writes fix.odb and its reports under the name fix.
$(TOP_OUT)/fix.odb: $(TOP_OUT)/fix.key $(TOP_OUT)/eco.odb
	$(call top_openroad_at,$(TOP_ECO_THREADS),ECO_SOURCE=eco ECO_TARGET=fix) \
	    -log $(TOP_OUT)/logs/fix_extract.log flow/top_eco_extract.tcl
	$(call top_openroad_at,$(TOP_ECO_THREADS),ECO_SOURCE=eco ECO_TARGET=fix TOP_ECO_SETUP_MARGIN=$(TOP_FIX_SETUP_MARGIN)) \
	    -log $(TOP_OUT)/logs/fix.log flow/top_eco_fix.tcl

# TOP_FINAL_SOURCE = route takes the final stage straight from detailed routing, for a layout
# on which the ECO stage did not finish, and eco from the ECO stage without the fix round.
TOP_FINAL_SOURCE ?= fix
$(TOP_OUT)/final.odb: $(TOP_OUT)/final.key $(TOP_OUT)/$(TOP_FINAL_SOURCE).odb
	$(call top_openroad_at,$(TOP_ROUTE_FINAL_THREADS),TOP_FINAL_SOURCE=$(TOP_FINAL_SOURCE)) -log $(TOP_OUT)/logs/final.log flow/top_final.tcl

# The partition's GDS comes in whole, beside the kit's cells and the stub queue macros, with the
# cells that it shares with them read once.
$(TOP_OUT)/final.gds: $(TOP_OUT)/gds.key $(TOP_OUT)/final.odb
	set -o pipefail; klayout -zz -r flow/top_stream_gds.py -rd definition=$(abspath $(TOP_OUT)/final.def) -rd gds=$(abspath $@) \
	    -rd top=$(TOP_DESIGN) -rd lyt=$(TOP_PLATFORM)/sg13g2.lyt -rd map=$(TOP_PLATFORM)/sg13g2.map \
	    -rd lefs="$(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef $(TOP_SRAM_LEF) $(abspath $(TOP_PARTITION_LEF))" \
	    -rd cell_gds="$(TOP_PLATFORM)/gds/sg13g2_stdcell.gds $(TOP_SRAM_GDS)" -rd blocks="$(abspath $(TOP_PARTITION_GDS))" \
	    2>&1 | tee $(TOP_OUT)/logs/gds.log

# HAND-OFF VIEWS
# Each Liberty view is written in a session with its own corner alone.
TOP_VIEWS := $(TOP_OUT)/views
TOP_VIEW_CORNERS := slow typ fast
TOP_VIEW_FILES := $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/$(TOP_DESIGN)_$(corner).lib) \
    $(TOP_VIEWS)/$(TOP_DESIGN).lef $(TOP_VIEWS)/$(TOP_DESIGN).gds $(TOP_VIEWS)/$(TOP_DESIGN).v \
    $(TOP_VIEWS)/$(TOP_DESIGN).spef $(TOP_VIEWS)/func.sdc $(TOP_VIEWS)/shift.sdc

$(TOP_VIEWS)/$(TOP_DESIGN)_%.lib: $(TOP_OUT)/views.key $(TOP_OUT)/final.odb
	$(call top_openroad_at,$(TOP_VIEWS_THREADS),VIEWS_CORNER=$*) -log $(TOP_OUT)/logs/views_$*.log flow/top_views.tcl

$(TOP_VIEWS)/$(TOP_DESIGN).lef: $(TOP_VIEWS)/$(TOP_DESIGN)_slow.lib

$(TOP_VIEWS)/$(TOP_DESIGN).gds: $(TOP_OUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(TOP_VIEWS)/$(TOP_DESIGN).v: $(TOP_OUT)/final.odb
	@mkdir -p $(@D)
	cp $(TOP_OUT)/final.v $@

$(TOP_VIEWS)/$(TOP_DESIGN).spef: $(TOP_OUT)/final.odb
	@mkdir -p $(@D)
	cp $(TOP_OUT)/final.spef $@

$(TOP_VIEWS)/%.sdc: $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT)
	mkdir -p $(@D)
	cp constraints/$(TOP_DESIGN)/$*.sdc $@

# The feed points of the sign-off configuration's [power] table are written from the grid.
$(TOP_OUT)/feed_points.toml: $(TOP_OUT)/pdn.odb flow/top_feed_points.tcl
	DATABASE=$(TOP_OUT)/pdn.odb FEED_FILE=$@ FEED_PITCH=$(TOP_FEED_PITCH) FEED_FIRST_VDD=$(TOP_FEED_FIRST_VDD) \
	    FEED_FIRST_VSS=$(TOP_FEED_FIRST_VSS) $(TOP_OPENROAD) -log $(TOP_OUT)/logs/feed_points.log flow/top_feed_points.tcl

# The placement picture in runs/ is drawn from the placed DEF.
runs/$(TOP_DESIGN)_place.png: $(TOP_OUT)/reports/place_timing.rpt flow/layout_picture.py
	PICTURE_LEFS="$(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef $(TOP_SRAM_LEF) $(TOP_PARTITION_LEF)" \
	    klayout -zz -r flow/layout_picture.py -rd definition=$(TOP_OUT)/place.def -rd picture=$@ -rd wires=0

runs/$(TOP_DESIGN)_route.png: $(TOP_OUT)/final.odb flow/layout_picture.py
	PICTURE_LEFS="$(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef $(TOP_SRAM_LEF) $(TOP_PARTITION_LEF)" \
	    PICTURE_MAP=$(TOP_PLATFORM)/sg13g2.map \
	    klayout -zz -r flow/layout_picture.py -rd definition=$(TOP_OUT)/final.def -rd picture=$@ -rd wires=1

.PHONY: top-synth top-floorplan top-pdn top-place top-report top-picture top-early ci-top-early
.PHONY: top-cts top-grt top-route top-eco top-fix top-final top-gds top-views top-route-picture top-feed-points
top-synth: setup $(TOP_OUT)/synth.v
top-floorplan: setup $(TOP_OUT)/floorplan.odb
top-pdn: setup $(TOP_OUT)/pdn.odb
top-place: setup $(TOP_OUT)/place.odb
top-report: setup $(TOP_OUT)/reports/place_timing.rpt
top-picture: setup runs/$(TOP_DESIGN)_place.png
top-cts: setup $(TOP_OUT)/cts.odb
top-grt: setup $(TOP_OUT)/grt.odb
top-route: setup $(TOP_OUT)/route.odb
top-eco: setup $(TOP_OUT)/eco.odb
top-fix: setup $(TOP_OUT)/fix.odb
top-final: setup $(TOP_OUT)/final.odb
top-gds: setup $(TOP_OUT)/final.gds
top-views: setup $(TOP_VIEW_FILES)
top-route-picture: setup runs/$(TOP_DESIGN)_route.png
top-feed-points: setup $(TOP_OUT)/feed_points.toml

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

# RC CORRELATION
# The flow's estimates and its own extraction against sign-off's extraction of the same routed
# top, one openroad session a source at the slow corner, and the per-layer fit that
# flow/top_rc_fit.tcl holds.
RC_SIGNOFF ?= build/signoff-top
RC_OUT ?= build/rc-correlation
RC_CORRELATE = CORR_WORST=300 TOP_RC_CAP_SCALE='$(TOP_RC_CAP_SCALE)' TOP_RC_SINGLE_CORNER=slow \
    TOP_RC_CLOCK_ESTIMATE_RES=$(TOP_RC_CLOCK_ESTIMATE_RES) $(TOP_ENV_LAYOUT) \
    openroad -no_init -no_splash -exit -threads $(TOP_THREADS) flow/rc_correlation.tcl

.PHONY: top-rc-correlation top-rc-fit
top-rc-correlation: setup
	@test -f $(RC_SIGNOFF)/parasitics/slow_1p08V_125C.spef || { echo "no sign-off extraction in $(RC_SIGNOFF)"; exit 1; }
	mkdir -p $(RC_OUT)
	CORR_DB=$(RC_SIGNOFF)/layout/final.odb CORR_SOURCE=spef CORR_RC=platform \
	    CORR_SPEF=$(RC_SIGNOFF)/parasitics/slow_1p08V_125C.spef CORR_OUT=$(RC_OUT)/signoff $(RC_CORRELATE) > $(RC_OUT)/signoff.log 2>&1
	CORR_DB=$(RC_SIGNOFF)/layout/final.odb CORR_SOURCE=spef CORR_RC=platform CORR_ENDPOINTS=$(RC_OUT)/signoff_endpoints.csv \
	    CORR_SPEF=$(TOP_OUT)/final_slow.spef CORR_OUT=$(RC_OUT)/flow $(RC_CORRELATE) > $(RC_OUT)/flow.log 2>&1
	CORR_DB=$(TOP_OUT)/grt.odb CORR_SOURCE=global_route CORR_RC=calibrated CORR_ENDPOINTS=$(RC_OUT)/signoff_endpoints.csv \
	    CORR_OUT=$(RC_OUT)/global_route $(RC_CORRELATE) > $(RC_OUT)/global_route.log 2>&1
	CORR_DB=$(RC_SIGNOFF)/layout/final.odb CORR_SOURCE=placement CORR_RC=calibrated CORR_ENDPOINTS=$(RC_OUT)/signoff_endpoints.csv \
	    CORR_OUT=$(RC_OUT)/placement $(RC_CORRELATE) > $(RC_OUT)/placement.log 2>&1
	cd $(RC_OUT) && python3 $(CURDIR)/flow/rc_compare.py signoff flow global_route placement | tee correlation.txt

top-rc-fit: setup
	python3 flow/rc_fit.py $(RC_SIGNOFF)/layout/final.def $(RC_SIGNOFF)/parasitics/typ_1p20V_25C.spef --via-ohms 20 \
	    --tcl flow/top_rc_fit.tcl --source "$(RC_SOURCE)"
