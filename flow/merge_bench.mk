# Merge testbench

MERGE_BENCH_DIR = $(BUILD_DIR)/merge_bench
MERGE_BENCH_SEEDS ?= 1 2 3
MERGE_BENCH_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MERGE_BENCH_FILES = \
  rtl/lpa_pkg.sv \
  rtl/lpa_clock_gate.sv \
  rtl/lpa_merge.sv \
  tb/lpa_merge_tb.sv \
  $(MERGE_BENCH_CELLS)/sg13g2_udp.v \
  $(MERGE_BENCH_CELLS)/sg13g2_stdcell.v

# Every seed runs even when an earlier one fails
.PHONY: merge-bench
merge-bench:
	@test -n "$(PDK_ROOT)" || { echo "merge-bench: FAIL: PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(MERGE_BENCH_DIR)
	@echo "merge-bench: compiling with Icarus into $(MERGE_BENCH_DIR)"
	@iverilog -g2012 -gspecify -o $(MERGE_BENCH_DIR)/merge_bench.vvp -s lpa_merge_tb $(MERGE_BENCH_FILES) \
	  >$(MERGE_BENCH_DIR)/compile.log 2>&1 || { grep -v "sorry: ifnone" $(MERGE_BENCH_DIR)/compile.log; \
	  echo "merge-bench: FAIL: Icarus does not compile the bench"; exit 1; }
	@failed=""; \
	for seed in $(MERGE_BENCH_SEEDS); do \
	  echo "merge-bench: seed $$seed"; \
	  set -o pipefail; \
	  timeout 300 vvp -n $(MERGE_BENCH_DIR)/merge_bench.vvp +seed=$$seed 2>&1 | tee $(MERGE_BENCH_DIR)/seed_$$seed.log \
	    || failed="$$failed $$seed"; \
	done; \
	if [ -n "$$failed" ]; then echo "merge-bench: FAIL on seeds$$failed"; exit 1; fi; \
	echo "merge-bench: PASS on seeds $(MERGE_BENCH_SEEDS)"
