# CONGESTION MAP
# The global route's last congestion map is read back from its database, written as CSV beside
# it and drawn in runs/. CONGESTION_DB and CONGESTION_PICTURE can name another database and
# picture, for instance a released one.
CONGESTION_DB ?= build/ncr_top/grt.odb
CONGESTION_OUT ?= build/ncr_top/congestion
CONGESTION_PICTURE ?= runs/ncr_top_congestion.png

$(CONGESTION_PICTURE): $(CONGESTION_DB) flow/congestion_map.tcl flow/congestion_picture.py
	mkdir -p $(CONGESTION_OUT)
	TOP_CHECK_DB=$< TOP_PARTITION=$(TOP_PARTITION) CONGESTION_CSV=$(CONGESTION_OUT)/gcells.csv \
	    CONGESTION_SHAPES_CSV=$(CONGESTION_OUT)/shapes.csv \
	    openroad -no_init -no_splash -exit -threads 1 -log $(CONGESTION_OUT)/congestion_map.log flow/congestion_map.tcl
	python3 flow/congestion_picture.py $(CONGESTION_OUT)/gcells.csv $(CONGESTION_OUT)/shapes.csv $@

.PHONY: top-congestion-map
top-congestion-map: setup $(CONGESTION_PICTURE)
