BENCH_DIR ?= build/bench
BENCH_THREADS ?= 4
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
                  -DFUNCTIONAL --x-initial unique --x-assign unique -Irtl -j $(BENCH_THREADS)

PARTITION_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/ncr_partition.json'))['files']))")
TOP_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/ncr_top.json'))['files']))")
PARTITION_RUNS = $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('designs/ncr_partition.json'))['bench']['plusargs']))")
TOP_RUNS = $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('designs/ncr_top.json'))['bench']['plusargs']))")

.PHONY: cases bench-local bench-partition bench-top

cases:
	python3 model/ncr_model.py gen

$(BENCH_DIR)/partition/bench: $(PARTITION_RTL) tb/ncr_partition_tb.sv
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module ncr_partition_tb --Mdir $(BENCH_DIR)/partition -o bench \
	    $(SRAM_MODELS) $(PARTITION_RTL) tb/ncr_partition_tb.sv

$(BENCH_DIR)/top/bench: $(TOP_RTL) tb/ncr_top_tb.sv
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module ncr_top_tb --Mdir $(BENCH_DIR)/top -o bench \
	    $(SRAM_MODELS) $(TOP_RTL) tb/ncr_top_tb.sv

# Each run's log lands beside the bench, named after its plusargs
bench-partition: $(BENCH_DIR)/partition/bench
	@for run in $(PARTITION_RUNS); do \
	    $< $$(echo $$run | tr ',' ' ') +period_ns=8.6956 > $(BENCH_DIR)/partition/$$run.log 2>&1; \
	    printf '%-40s %s\n' "$$run" "$$(grep -E 'BENCH (PASS|FAIL)' $(BENCH_DIR)/partition/$$run.log | tail -1 || echo 'no verdict')"; \
	done

bench-top: $(BENCH_DIR)/top/bench
	@for run in $(TOP_RUNS); do \
	    $< $$(echo $$run | tr ',' ' ') +period_ns=8.6956 > $(BENCH_DIR)/top/$$run.log 2>&1; \
	    printf '%-40s %s\n' "$$run" "$$(grep -E 'BENCH (PASS|FAIL)' $(BENCH_DIR)/top/$$run.log | tail -1 || echo 'no verdict')"; \
	done

bench-local: bench-partition bench-top
