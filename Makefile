SHELL := /bin/bash
.DEFAULT_GOAL := all

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# OpenROAD results repeat exactly only at a fixed thread count.
THREADS ?= 8
PARTITION := $(MAKE) -f flow/design.mk DESIGN=ncr_partition THREADS=$(THREADS)

# KIT SETUP
.PHONY: setup
setup:
	flow/remove_withdrawn_sram.sh

# PARTITION
.PHONY: partition-synth partition-floorplan partition-pdn partition-place partition-report partition-check partition-picture
partition-synth: setup
	$(PARTITION) synth

partition-floorplan: setup
	$(PARTITION) floorplan

partition-pdn: setup
	$(PARTITION) pdn

partition-place: setup
	$(PARTITION) place

partition-report: setup
	$(PARTITION) report

partition-check: setup
	$(PARTITION) check

partition-picture: setup
	$(PARTITION) picture

.PHONY: partition-cts partition-route partition-gds partition-views partition-scan-sim
partition-cts: setup
	$(PARTITION) cts

partition-route: setup
	$(PARTITION) route

partition-gds: setup
	$(PARTITION) gds

partition-views: setup
	$(PARTITION) views

partition-scan-sim: setup
	$(PARTITION) scan-sim

.PHONY: partition-early
partition-early: partition-place
	signoff run signoff/ncr_partition.toml --early build/ncr_partition/place.odb --out build/signoff-early-part

# CI
.PHONY: ci-flow
ci-flow:
	flow/ci_flow.sh

# EVERYTHING
# The top is placed on the views of the signed-off partition and goes to GDS, hand-off views and
# its layout picture.
.PHONY: all
all: setup partition-report partition-check partition-gds partition-views partition-scan-sim partition-picture top-report top-check top-views top-route-picture

-include mk/*.mk
