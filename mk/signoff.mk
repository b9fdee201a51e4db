# SIGN-OFF
SIGNOFF_STEPS := build/signoff-steps
SIGNOFF_SUMMARY := build/signoff-summary.txt
SIGNOFF_CHECK_OUT := build/signoff-checks

# Steps call make through a copy of its name, so that make -n signoff lists them without running
# them into the last run's logs.
SIGNOFF_MAKE := $(MAKE)

# Make starts ready steps in this order, so that under make -j2 the top's flow starts beside the
# partition's sign-off.
SIGNOFF_STEP_NAMES := partition-build top-build partition-signoff partition-check partition-scan-sim \
    top-signoff top-check top-scan-sim xcheck-netlist flat-timing

# A step writes its output to STEP.log and one line to STEP: name, verdict, seconds and a note.
# A check step always exits with 0, so that make goes on to the steps after it, and the summary
# judges the verdicts.
define signoff_check
	@echo "signoff: $(@F) started"
	@start=$$(date +%s); \
	if $(1) > $@.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$(@F) $$verdict $$(( $$(date +%s) - start ))" > $@; \
	echo "signoff: $(@F) $$verdict"
endef

# A level's run records its figures (--record), because the record check would otherwise hold a
# new layout to the last one's figures, and a level without rows could never pass. A level that
# neither passes nor ends open (every failure listed in signoff/pending) gets its earlier rows of
# runs/signoff.csv back.
define signoff_level
	@echo "signoff: $(@F) started"
	@cp runs/signoff.csv $@.csv
	@start=$$(date +%s); \
	signoff run signoff/$(1).toml --record -j $(THREADS) --out $(2) > $@.log 2>&1; \
	line=$$(grep '^SIGNOFF ' $@.log | tail -n 1); \
	verdict=$$(echo "$$line" | cut -d ' ' -f 2 | tr -d :); \
	echo "$(@F) $${verdict:-FAIL} $$(( $$(date +%s) - start )) $${line#*: }" > $@; \
	echo "signoff: $(@F) $${line:-ended without a verdict}"
	@if ! grep -qE '^[^ ]* (PASS|OPEN) ' $@; then \
	    { head -n 1 $@.csv; \
	      { tail -n +2 runs/signoff.csv | grep -v '^$(1),'; grep '^$(1),' $@.csv; } | LC_ALL=C sort; \
	    } > $@.kept; \
	    cp $@.kept runs/signoff.csv; \
	fi
endef

# BUILD
# The partition is built by one make, since separate makes of its stages under -j would build the
# same database side by side. Its views come from the final database, and the top's flow starts
# only once they are written.
$(SIGNOFF_STEPS)/partition-build: setup
	$(call signoff_check,$(PARTITION) VIEWS_SOURCE=final report gds views picture)
	@grep -q '^[^ ]* PASS ' $@

$(SIGNOFF_STEPS)/top-build: $(SIGNOFF_STEPS)/partition-build
	$(call signoff_check,$(SIGNOFF_MAKE) top-report top-views top-route-picture)
	@grep -q '^[^ ]* PASS ' $@

# SIGN-OFF RUNS
# The top's run reads the partition's report for its levels check.
$(SIGNOFF_STEPS)/partition-signoff: $(SIGNOFF_STEPS)/partition-build
	$(call signoff_level,ncr_partition,build/signoff-partition)

$(SIGNOFF_STEPS)/top-signoff: $(SIGNOFF_STEPS)/top-build $(SIGNOFF_STEPS)/partition-signoff
	$(call signoff_level,ncr_top,build/signoff-top)

# PROJECT CHECKS
# Each floorplan check runs with the test that it fails on bad settings.
$(SIGNOFF_STEPS)/partition-check: $(SIGNOFF_STEPS)/partition-build
	$(call signoff_check,$(SIGNOFF_MAKE) -k partition-check ci-checks CI_OUT=$(SIGNOFF_CHECK_OUT)/ci)

$(SIGNOFF_STEPS)/partition-scan-sim: $(SIGNOFF_STEPS)/partition-build
	$(call signoff_check,$(SIGNOFF_MAKE) partition-scan-sim)

$(SIGNOFF_STEPS)/top-check: $(SIGNOFF_STEPS)/top-build
	$(call signoff_check,$(SIGNOFF_MAKE) -k top-check ci-top-checks CHECK_OUT=$(SIGNOFF_CHECK_OUT))

$(SIGNOFF_STEPS)/top-scan-sim: $(SIGNOFF_STEPS)/top-build
	$(call signoff_check,$(SIGNOFF_MAKE) top-scan-sim CHECK_OUT=$(SIGNOFF_CHECK_OUT))

$(SIGNOFF_STEPS)/xcheck-netlist: $(SIGNOFF_STEPS)/top-build
	$(call signoff_check,$(SIGNOFF_MAKE) xcheck-netlist CHECK_OUT=$(SIGNOFF_CHECK_OUT))

$(SIGNOFF_STEPS)/flat-timing: $(SIGNOFF_STEPS)/partition-signoff $(SIGNOFF_STEPS)/top-signoff
	$(call signoff_check,$(SIGNOFF_MAKE) flat-timing CHECK_OUT=$(SIGNOFF_CHECK_OUT))

# SUMMARY
# make signoff builds what make all builds, with the checks of all as steps. Every step runs even
# when a check before it has failed, so that one run gives every figure. A step that never ran,
# because a build before it failed, counts as failed.
.PHONY: signoff
signoff:
	rm -rf $(SIGNOFF_STEPS)
	mkdir -p $(SIGNOFF_STEPS)
	date +%s > $(SIGNOFF_STEPS)/started
	$(MAKE) -k $(addprefix $(SIGNOFF_STEPS)/,$(SIGNOFF_STEP_NAMES)) || true
	@{ commit=$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo +wip); \
	   elapsed=$$(( ($$(date +%s) - $$(cat $(SIGNOFF_STEPS)/started)) / 60 )); \
	   echo "make signoff on $$commit, $$elapsed minutes, logs in $(SIGNOFF_STEPS)"; \
	   printf '%-20s %-8s %8s  %s\n' step verdict minutes note; \
	   failed=0; \
	   for step in $(SIGNOFF_STEP_NAMES); do \
	       verdict=NOT-RUN; minutes=-; note="a build before it failed"; \
	       if [ -f $(SIGNOFF_STEPS)/$$step ]; then \
	           read -r name verdict seconds note < $(SIGNOFF_STEPS)/$$step; \
	           minutes=$$(awk "BEGIN { printf \"%.1f\", $$seconds / 60 }"); \
	           [ "$$verdict" = FAIL ] && grep -q "^$$step " signoff/pending && note="listed in signoff/pending"; \
	           [ "$$verdict" = OPEN ] && note="every failure listed in signoff/pending: $$note"; \
	       fi; \
	       [ "$$verdict" = PASS ] || failed=$$((failed + 1)); \
	       printf '%-20s %-8s %8s  %s\n' $$step $$verdict $$minutes "$$note"; \
	   done; \
	   if [ $$failed -eq 0 ]; then echo "make signoff: PASS"; \
	   else echo "make signoff: FAIL, $$failed of $(words $(SIGNOFF_STEP_NAMES)) steps did not pass"; fi; \
	} > $(SIGNOFF_SUMMARY)
	@cat $(SIGNOFF_SUMMARY)
	@tail -n 1 $(SIGNOFF_SUMMARY) | grep -qx 'make signoff: PASS'
