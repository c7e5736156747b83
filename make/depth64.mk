# WINDOW_DEPTH 64, outside CI
DEPTH64_BENCH_DIR ?= $(CURDIR)/build/bench_depth64
DEPTH64_SYNTH_DIR ?= $(CURDIR)/build/synth_depth64
DEPTH64_THREADS ?= 4

.PHONY: bench-depth64 synth-depth64

bench-depth64:
	THREADS=$(DEPTH64_THREADS) bash scripts/bench_depth.sh 64 $(DEPTH64_BENCH_DIR)

# the flow's own synthesis with the top parameter set, in a work folder of its own
synth-depth64: platform
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(DEPTH64_SYNTH_DIR) \
		NUM_CORES=$(DEPTH64_THREADS) DONT_USE_CELLS='$(DONT_USE_CELLS)' VERILOG_TOP_PARAMS='WINDOW_DEPTH 64' synth
	grep -m 1 ' cells$$' $(DEPTH64_SYNTH_DIR)/reports/asap7/$(DESIGN_NAME)/base/synth_stat.txt
