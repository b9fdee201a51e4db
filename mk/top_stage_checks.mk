# TOP STAGE CHECKS
# Each check reads one stage's database of the top and passes only if its report ends with
# CHECK PASS, so a crash or a cut-off report fails.
STAGE ?= place
TOP_CHECK_REPORTS = $(TOP_OUT)/reports
TOP_CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads 1

.PHONY: top-regions top-fence-check top-fence-check-bad top-pin-reach
top-regions: top-place
	mkdir -p $(TOP_CHECK_REPORTS)
	TOP_CHECK_DB=$(TOP_OUT)/place.odb SETTINGS_FILE=flow/ncr_top.mk REGION_REPORT=$(TOP_CHECK_REPORTS)/regions.rpt \
	    $(TOP_CHECK_OPENROAD) flow/top_regions.tcl
	[ "$$(tail -n 1 $(TOP_CHECK_REPORTS)/regions.rpt)" = "CHECK PASS" ]

top-fence-check: top-$(STAGE)
	mkdir -p $(TOP_CHECK_REPORTS)
	TOP_CHECK_DB=$(TOP_OUT)/$(STAGE).odb FENCE_REPORT=$(TOP_CHECK_REPORTS)/fences_$(STAGE).rpt \
	    $(TOP_CHECK_OPENROAD) flow/top_fence_check.tcl
	[ "$$(tail -n 1 $(TOP_CHECK_REPORTS)/fences_$(STAGE).rpt)" = "CHECK PASS" ]

top-pin-reach: top-$(STAGE)
	mkdir -p $(TOP_CHECK_REPORTS)
	TOP_CHECK_DB=$(TOP_OUT)/$(STAGE).odb SETTINGS_FILE=flow/ncr_top.mk \
	    PIN_REPORT=$(TOP_CHECK_REPORTS)/pins_$(STAGE).rpt $(TOP_CHECK_OPENROAD) flow/top_pin_reach.tcl
	[ "$$(tail -n 1 $(TOP_CHECK_REPORTS)/pins_$(STAGE).rpt)" = "CHECK PASS" ]

# The same database with one member of every fence moved 50 um out of its box must fail, and
# each moved member must be among the members that the report finds outside.
top-fence-check-bad: top-$(STAGE)
	mkdir -p $(TOP_CHECK_REPORTS)
	rm -f $(TOP_CHECK_REPORTS)/fences_$(STAGE)_bad.rpt
	if TOP_FENCE_DISPLACE=50 TOP_CHECK_DB=$(TOP_OUT)/$(STAGE).odb \
	        FENCE_REPORT=$(TOP_CHECK_REPORTS)/fences_$(STAGE)_bad.rpt $(TOP_CHECK_OPENROAD) flow/top_fence_check.tcl \
	        > /dev/null; then \
	    echo "$@: the moved members passed"; exit 1; \
	fi
	awk '$$1 == "moved" { moved[$$2] = 1 } $$1 == "outside" { outside[$$2] = 1 } \
	    END { for (name in moved) { count++; if (!(name in outside)) { print "not found outside: " name; exit 1 } } \
	    if (!count) { print "no member was moved"; exit 1 } }' $(TOP_CHECK_REPORTS)/fences_$(STAGE)_bad.rpt
	grep '^moved ' $(TOP_CHECK_REPORTS)/fences_$(STAGE)_bad.rpt
	tail -n 1 $(TOP_CHECK_REPORTS)/fences_$(STAGE)_bad.rpt | grep -q '^CHECK FAIL'
	echo "$@: every moved member is found outside its fence, as it must be"
