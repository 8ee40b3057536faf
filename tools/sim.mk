# Bench simulation

BENCH_FILES := tb/cashel_sfu_tb.f
BENCH_RUNS := workload credits settings coef_reload gamma_beta short_rows special registers reset_compute reset_config reset_both reset_transfers reset_random
BENCH_OUT := $(BUILD)/bench
BENCH_SEEDS := 1 2 3 4 5 6 7 8

.PHONY: bench bench-build bench-4state bench-credits bench-reset-random bench-sweep-periods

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
	  $(BENCH_OUT)/obj/bench +test=$$run +seed=1 +period_ns=$(CLOCK_PERIOD_NS) > $(BENCH_OUT)/$$run.log 2>&1 || true; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_OUT)/$$run.log | tail -1); \
	  echo "bench: $$run $${verdict:-no verdict} $$(grep '^FIGURE' $(BENCH_OUT)/$$run.log | sed 's/FIGURE //' | tr '\n' ' ')"; \
	  [[ "$$verdict" == "BENCH PASS" ]] || failed=$$((failed + 1)); \
	done; echo "bench: $$failed runs failed"; test $$failed -eq 0

# Run the reset sweep at both grades' periods and at 10:1 and 8:1 to clk_cfg
SWEEP_PERIODS := 1.111 1.176 1.000 1.250
SWEEP_OUT := $(BENCH_OUT)/reset_sweep

bench-sweep-periods: bench-build
	@mkdir -p $(SWEEP_OUT)
	@failed=0; for period in $(SWEEP_PERIODS); do \
	  log=$(SWEEP_OUT)/period_$$period.log; \
	  $(BENCH_OUT)/obj/bench +test=reset_transfers +seed=1 +period_ns=$$period > $$log 2>&1 || true; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "bench-sweep-periods: $$period ns $${verdict:-no verdict}, $$(sed -n 's/^FIGURE reset_cases //p' $$log) cases," \
	    "$$(sed -n 's/^FIGURE cycles //p' $$log) cycles"; \
	  grep -m 3 'ERROR:' $$log | sed "s/^/bench-sweep-periods: $$period ns /" || true; \
	  grep -q "^test reset_transfers, seed 1, clk period $$period ns," $$log \
	    || { echo "bench-sweep-periods: $$period ns, the run did not start at that period"; verdict=; }; \
	  [[ "$$verdict" == "BENCH PASS" ]] || failed=$$((failed + 1)); \
	done; echo "bench-sweep-periods: $$failed periods failed"; test $$failed -eq 0

# Run every run in four states, from reset with no start value
bench-4state:
	@mkdir -p $(BENCH_OUT)/poppy
	@failed=0; for run in $(BENCH_RUNS); do \
	  status=0; poppy sim -f $(BENCH_FILES) --top cashel_sfu_tb --seed 1 +test=$$run +seed=1 +period_ns=$(CLOCK_PERIOD_NS) \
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
	  $(BENCH_OUT)/obj/bench +test=acceptance +seed=$$seed +period_ns=$(CLOCK_PERIOD_NS) > $$log 2>&1 || true; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "bench-credits: seed $$seed $${verdict:-no verdict}"; \
	  grep -E '^FIGURE|^latency histogram|^first word out' $$log | sed "s/^/bench-credits: seed $$seed /"; \
	  [[ "$$verdict" == "BENCH PASS" ]] || failed=$$((failed + 1)); \
	done; echo "bench-credits: $$failed seeds failed"; test $$failed -eq 0

# Run the resets at their minimum length from a random start state, once for each seed
# Every flop and SRAM word of cashel_sfu starts random, and the bench draws them again with the redraw task
# before its last reset, at the seed plus 1000 so that no seed's second state is another seed's first.
RESET_RANDOM_SEEDS := $(BENCH_SEEDS)
RESET_RANDOM_OUT := $(BENCH_OUT)/reset_random

bench-reset-random:
	@mkdir -p $(RESET_RANDOM_OUT)
	@: > $(RESET_RANDOM_OUT)/start_states.txt; failed=0; for seed in $(RESET_RANDOM_SEEDS); do \
	  log=$(RESET_RANDOM_OUT)/seed$$seed.log; \
	  start=$$(date +%s%N); status=0; \
	  timeout 600 poppy sim -f $(BENCH_FILES) --top cashel_sfu_tb --seed $$seed --threads $(THREADS) \
	    --two-state=random:$$seed --two-state-module cashel_sfu '-DREDRAW_STATE=$$poppy_redraw' \
	    +test=reset_random +seed=$$seed +period_ns=$(CLOCK_PERIOD_NS) > $$log 2>&1 || status=$$?; \
	  seconds=$$(awk -v start=$$start -v end=$$(date +%s%N) 'BEGIN { printf "%.1f", (end - start) / 1e9 }'); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1 || true); \
	  cycles=$$(sed -n 's/^FIGURE cycles //p' $$log); \
	  errors=$$(grep -c 'ERROR:' $$log || true); \
	  echo "bench-reset-random: seed $$seed $${verdict:-no verdict} (exit $$status, $${cycles:-no} cycles, $$seconds s, $$errors errors)"; \
	  grep -m 3 'ERROR:' $$log | sed "s/^/bench-reset-random: seed $$seed /" || true; \
	  grep -h '^\[0.1 ns\] start state at time 0: out_data ' $$log | sed 's/^[^:]*: //' >> $(RESET_RANDOM_OUT)/start_states.txt \
	    || { echo "bench-reset-random: seed $$seed printed no start state"; status=1; }; \
	  [[ $$status -eq 0 && "$$verdict" == "BENCH PASS" ]] || failed=$$((failed + 1)); \
	done; \
	repeated=$$(sort $(RESET_RANDOM_OUT)/start_states.txt | uniq -d | wc -l); \
	echo "bench-reset-random: $$failed seeds failed, $$repeated start states repeated"; \
	test $$failed -eq 0 -a $$repeated -eq 0
