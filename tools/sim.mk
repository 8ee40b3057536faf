# Bench simulation

BENCH_FILES := tb/cashel_sfu_tb.f
BENCH_RUNS := workload credits settings coef_reload gamma_beta short_rows special registers reset_compute reset_config reset_both
BENCH_OUT := $(BUILD)/bench

.PHONY: bench bench-4state

# Build the bench in two states and run every run once
bench:
	@mkdir -p $(BENCH_OUT)
	@echo "bench: building"
	@verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module cashel_sfu_tb \
	  -Mdir $(BENCH_OUT)/obj -f $(BENCH_FILES) -o bench > $(BENCH_OUT)/build.log 2>&1 \
	  || { tail -20 $(BENCH_OUT)/build.log; exit 1; }
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(BENCH_OUT)/obj/bench +test=$$run +seed=1 +period_ns=1.176 > $(BENCH_OUT)/$$run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_OUT)/$$run.log | tail -1); \
	  echo "bench: $$run $${verdict:-no verdict} $$(grep '^FIGURE' $(BENCH_OUT)/$$run.log | sed 's/FIGURE //' | tr '\n' ' ')"; \
	  [[ "$$verdict" == "BENCH PASS" ]] || failed=$$((failed + 1)); \
	done; echo "bench: $$failed runs failed"; test $$failed -eq 0

# Run every run in four states, from reset with no start value
bench-4state:
	@mkdir -p $(BENCH_OUT)/poppy
	@failed=0; for run in $(BENCH_RUNS); do \
	  poppy sim -f $(BENCH_FILES) --top cashel_sfu_tb --seed 1 +test=$$run +seed=1 +period_ns=1.176 \
	    > $(BENCH_OUT)/poppy/$$run.log 2>&1; status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_OUT)/poppy/$$run.log | tail -1); \
	  echo "bench-4state: $$run $${verdict:-no verdict} (exit $$status)"; \
	  [[ $$status -eq 0 && "$$verdict" == "BENCH PASS" ]] || failed=$$((failed + 1)); \
	done; echo "bench-4state: $$failed runs failed"; test $$failed -eq 0
