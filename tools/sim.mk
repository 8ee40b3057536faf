# Bench simulation

BENCH_FILES := tb/cashel_sfu_tb.f
BENCH_RUNS := workload credits settings coef_reload gamma_beta short_rows special registers reset_compute reset_config reset_both reset_transfers
BENCH_OUT := $(BUILD)/bench
BENCH_SEEDS := 1 2 3 4 5 6 7 8

.PHONY: bench bench-build bench-4state bench-credits

# Build the bench in two states
bench-build:
	@mkdir -p $(BENCH_OUT)
	@echo "bench: building"
	@verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module cashel_sfu_tb \
	  -Mdir $(BENCH_OUT)/obj -f $(BENCH_FILES) -o bench > $(BENCH_OUT)/build.log 2>&1 \
	  || { tail -20 $(BENCH_OUT)/build.log; exit 1; }

# Run every run once
bench: bench-build
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(BENCH_OUT)/obj/bench +test=$$run +seed=1 +period_ns=1.176 > $(BENCH_OUT)/$$run.log 2>&1 || true; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_OUT)/$$run.log | tail -1); \
	  echo "bench: $$run $${verdict:-no verdict} $$(grep '^FIGURE' $(BENCH_OUT)/$$run.log | sed 's/FIGURE //' | tr '\n' ' ')"; \
	  [[ "$$verdict" == "BENCH PASS" ]] || failed=$$((failed + 1)); \
	done; echo "bench: $$failed runs failed"; test $$failed -eq 0

# Run every run in four states, from reset with no start value
bench-4state:
	@mkdir -p $(BENCH_OUT)/poppy
	@failed=0; for run in $(BENCH_RUNS); do \
	  status=0; poppy sim -f $(BENCH_FILES) --top cashel_sfu_tb --seed 1 +test=$$run +seed=1 +period_ns=1.176 \
	    > $(BENCH_OUT)/poppy/$$run.log 2>&1 || status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_OUT)/poppy/$$run.log | tail -1); \
	  echo "bench-4state: $$run $${verdict:-no verdict} (exit $$status)"; \
	  [[ $$status -eq 0 && "$$verdict" == "BENCH PASS" ]] || failed=$$((failed + 1)); \
	done; echo "bench-4state: $$failed runs failed"; test $$failed -eq 0

# Run the sustained workload with output credits withheld at random, once for each seed
bench-credits: bench-build
	@mkdir -p $(BENCH_OUT)/credits
	@failed=0; for seed in $(BENCH_SEEDS); do \
	  log=$(BENCH_OUT)/credits/seed$$seed.log; \
	  $(BENCH_OUT)/obj/bench +test=acceptance +seed=$$seed +period_ns=1.176 > $$log 2>&1 || true; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "bench-credits: seed $$seed $${verdict:-no verdict}"; \
	  grep -E '^FIGURE|^latency histogram|^first word out' $$log | sed "s/^/bench-credits: seed $$seed /"; \
	  [[ "$$verdict" == "BENCH PASS" ]] || failed=$$((failed + 1)); \
	done; echo "bench-credits: $$failed seeds failed"; test $$failed -eq 0
