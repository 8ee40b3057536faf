# ECO 2 bench and level checks

# Bench of the copy at the grade's period
# The copy's file list names ECO 2's copy, and every run reads ECO 2's cases. The refusal cases follow the
# register cases in the same run, since the level keeps the grade's twelve runs.
ECO2_BENCH_OUT = $(BENCH_OUT)/$(ECO2)
ECO2_BENCH_FILES = $(ECO2_BENCH_OUT)/files.f
ECO2_BENCH_RUNS ?= workload credits+rms_credits settings+mode_switch coef_reload gamma_beta short_rows \
  special+rms_rows registers+mode_resets+mode_refusal reset_compute reset_config reset_both reset_transfers \
  reset_random
ECO2_CASES = +cases=$(ECO2_DIR)/tests/cases
ECO2_PERIOD_NS = $(GRADE_PERIOD_NS)
ECO2_RESET_RANDOM_SEEDS ?= $(RESET_RANDOM_SEEDS)

.PHONY: eco2-bench-build eco2-bench eco2-bench-4state eco2-bench-credits eco2-bench-reset-random eco2-reset-check \
  eco2-mutants

# List the copy's sources under its folder
$(ECO2_BENCH_FILES): $(ECO2_DIR)/copy.done
	@mkdir -p $(@D)
	@awk -v dir=$(ECO2_DIR) '/^[[:space:]]*($$|\/\/|[-+])/ { print; next } \
	  index($$1, "/") == 1 || index($$1, dir "/") == 1 { print $$1; next } { print dir "/" $$1 }' \
	  $(ECO2_DIR)/tb/cashel_sfu_tb.f > $@.new
	@awk '!/^[[:space:]]*($$|\/\/|[-+])/ { print $$1 }' $@.new | while read -r file; do \
	  [[ $$file == $(ECO2_DIR)/* && -s $$file ]] || { echo "eco2-bench: FAIL, $$file is not a source of the copy"; exit 1; }; \
	done
	@grep -q '^$(ECO2_DIR)/rtl/top/sfu_regfile.sv$$' $@.new \
	  || { echo "eco2-bench: FAIL, the file list does not name the copy's register file"; exit 1; }
	@mv $@.new $@

eco2-bench-build: $(ECO2_BENCH_FILES)
	@echo "eco2-bench: building from $(ECO2_BENCH_FILES)"
	@verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module cashel_sfu_tb \
	  -Mdir $(ECO2_BENCH_OUT)/obj -f $(ECO2_BENCH_FILES) -o bench > $(ECO2_BENCH_OUT)/build.log 2>&1 \
	  || { tail -20 $(ECO2_BENCH_OUT)/build.log; exit 1; }

# Run every run once
eco2-bench: eco2-bench-build
	@echo "eco2-bench: clk at $(ECO2_PERIOD_NS) ns, cases in $(ECO2_DIR)/tests/cases"
	@failed=0; for run in $(ECO2_BENCH_RUNS); do \
	  log=$(ECO2_BENCH_OUT)/$$run.log; \
	  $(ECO2_BENCH_OUT)/obj/bench +test=$$run +seed=1 +period_ns=$(ECO2_PERIOD_NS) $(ECO2_CASES) > $$log 2>&1 || true; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  grep -q ', clk period $(ECO2_PERIOD_NS) ns,' $$log || verdict="not at $(ECO2_PERIOD_NS) ns"; \
	  echo "eco2-bench: $$run $${verdict:-no verdict} $$(grep '^FIGURE' $$log | sed 's/FIGURE //' | tr '\n' ' ')"; \
	  grep -m 3 'ERROR:' $$log | sed "s/^/eco2-bench: $$run /" || true; \
	  [[ "$$verdict" == "BENCH PASS" ]] || failed=$$((failed + 1)); \
	done; echo "eco2-bench: $$failed runs failed"; test $$failed -eq 0

# Run every run in four states, from reset with no start value
eco2-bench-4state: $(ECO2_BENCH_FILES)
	@mkdir -p $(ECO2_BENCH_OUT)/poppy
	@failed=0; for run in $(ECO2_BENCH_RUNS); do \
	  log=$(ECO2_BENCH_OUT)/poppy/$$run.log; \
	  status=0; poppy sim -f $(ECO2_BENCH_FILES) --top cashel_sfu_tb --seed 1 --threads $(THREADS) +test=$$run +seed=1 \
	    +period_ns=$(ECO2_PERIOD_NS) $(ECO2_CASES) > $$log 2>&1 || status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "eco2-bench-4state: $$run $${verdict:-no verdict} (exit $$status)"; \
	  grep -m 3 'ERROR:' $$log | sed "s/^/eco2-bench-4state: $$run /" || true; \
	  [[ $$status -eq 0 && "$$verdict" == "BENCH PASS" ]] || failed=$$((failed + 1)); \
	done; echo "eco2-bench-4state: $$failed runs failed"; test $$failed -eq 0

# Run the sustained workload with output credits withheld at random, once for each seed
eco2-bench-credits: eco2-bench-build
	@mkdir -p $(ECO2_BENCH_OUT)/credits
	@failed=0; for seed in $(BENCH_SEEDS); do \
	  log=$(ECO2_BENCH_OUT)/credits/seed$$seed.log; \
	  $(ECO2_BENCH_OUT)/obj/bench +test=acceptance +seed=$$seed +period_ns=$(ECO2_PERIOD_NS) $(ECO2_CASES) > $$log 2>&1 || true; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "eco2-bench-credits: seed $$seed $${verdict:-no verdict}"; \
	  grep -E '^FIGURE|^latency histogram|^first word out' $$log | sed "s/^/eco2-bench-credits: seed $$seed /"; \
	  [[ "$$verdict" == "BENCH PASS" ]] || failed=$$((failed + 1)); \
	done; echo "eco2-bench-credits: $$failed seeds failed"; test $$failed -eq 0

# Run the resets at their minimum length from a random start state, once for each seed
ECO2_RESET_RANDOM_OUT = $(ECO2_BENCH_OUT)/reset_random

eco2-bench-reset-random: $(ECO2_BENCH_FILES)
	@mkdir -p $(ECO2_RESET_RANDOM_OUT)
	@: > $(ECO2_RESET_RANDOM_OUT)/start_states.txt; failed=0; for seed in $(ECO2_RESET_RANDOM_SEEDS); do \
	  log=$(ECO2_RESET_RANDOM_OUT)/seed$$seed.log; \
	  status=0; \
	  timeout 600 poppy sim -f $(ECO2_BENCH_FILES) --top cashel_sfu_tb --seed $$seed --threads $(THREADS) \
	    --two-state=random:$$seed --two-state-module cashel_sfu '-DREDRAW_STATE=$$poppy_redraw' \
	    +test=reset_random +seed=$$seed +period_ns=$(ECO2_PERIOD_NS) $(ECO2_CASES) > $$log 2>&1 || status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1 || true); \
	  cycles=$$(sed -n 's/^FIGURE cycles //p' $$log); \
	  echo "eco2-bench-reset-random: seed $$seed $${verdict:-no verdict} (exit $$status, $${cycles:-no} cycles)"; \
	  grep -m 3 'ERROR:' $$log | sed "s/^/eco2-bench-reset-random: seed $$seed /" || true; \
	  grep -h '^\[0.1 ns\] start state at time 0: out_data ' $$log | sed 's/^[^:]*: //' >> $(ECO2_RESET_RANDOM_OUT)/start_states.txt \
	    || { echo "eco2-bench-reset-random: seed $$seed printed no start state"; status=1; }; \
	  [[ $$status -eq 0 && "$$verdict" == "BENCH PASS" ]] || failed=$$((failed + 1)); \
	done; \
	repeated=$$(sort $(ECO2_RESET_RANDOM_OUT)/start_states.txt | uniq -d | wc -l); \
	echo "eco2-bench-reset-random: $$failed seeds failed, $$repeated start states repeated"; \
	test $$failed -eq 0 -a $$repeated -eq 0

# Check the copy's RTL for unknown outputs after both resets
# As for the grade, the locked reset bench runs from a copy in which only its clk period line differs.
ECO2_RESET_OUT = $(BUILD)/dft/$(ECO2)/reset
ECO2_RESET_BENCH = $(ECO2_RESET_OUT)/reset_check_tb.sv

eco2-reset-check: $(ECO2_DIR)/copy.done
	@cmp -s tb/reset_check_tb.sv $(ECO2_DIR)/tb/reset_check_tb.sv \
	  || { echo "$@: FAIL, the copy's tb/reset_check_tb.sv differs from the checkout's"; exit 1; }
	@mkdir -p $(ECO2_RESET_OUT)
	@sed -E 's/^(  localparam realtime CLK_PERIOD = )[0-9.]+ns;$$/\1$(ECO2_PERIOD_NS)ns;/' tb/reset_check_tb.sv \
	  > $(ECO2_RESET_BENCH)
	@grep -qx '  localparam realtime CLK_PERIOD = $(ECO2_PERIOD_NS)ns;' $(ECO2_RESET_BENCH) \
	  && [[ $$(diff tb/reset_check_tb.sv $(ECO2_RESET_BENCH) | grep -c '^>') -le 1 ]] \
	  || { echo "$@: FAIL, the bench's clk period line was not found or more than it changed"; exit 1; }
	@echo "$@: the reset bench with clk at $(ECO2_PERIOD_NS) ns on $(ECO2_DIR)'s sources"
	+@$(MAKE) --no-print-directory CLOCK_GRADE=$(GRADE) reset-check RESET_OUT=$(ECO2_RESET_OUT) \
	  RESET_BENCH=$(ECO2_RESET_BENCH) RESET_SOURCES="$(addprefix $(ECO2_DIR)/,$(RESET_SOURCES))"

# Mutants of the MODE refusal
# Each mutant is a scratch copy of the copy's sources with one line of the register file changed, built and run
# on ECO 2's cases. Three change the refusal term, dropping it or refusing 1 or 3 instead of 2. Two let it reach
# one place only, so that a refused MODE write either starts the settings write or is acknowledged without
# cfg_error. The target passes when the unchanged copy passes these runs and every mutant fails.
ECO2_MUTANT_OUT = $(ECO2_BENCH_OUT)/mutants
ECO2_MUTANT_RUNS ?= registers+mode_resets+mode_refusal
ECO2_MUTANT_SEED ?= 8
ECO2_MUTANTS = dropped one_refused three_refused write_started error_dropped

# $(1): log, $(2): bench, $(3): run
define eco2_mutant_run
timeout 900 $(2) +test=$(3) +seed=$(ECO2_MUTANT_SEED) +period_ns=$(ECO2_PERIOD_NS) $(ECO2_CASES) > $(1) 2>&1
endef

eco2-mutants: eco2-bench-build
	@rm -rf $(ECO2_MUTANT_OUT) && mkdir -p $(ECO2_MUTANT_OUT)
	@for run in $(ECO2_MUTANT_RUNS); do \
	  log=$(ECO2_MUTANT_OUT)/unchanged_$$run.log; \
	  $(call eco2_mutant_run,$$log,$(ECO2_BENCH_OUT)/obj/bench,$$run) || true; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "$@: unchanged copy, $$run $${verdict:-no verdict}"; \
	  [[ "$$verdict" == "BENCH PASS" ]] || { echo "$@: FAIL, the unchanged copy does not pass $$run"; exit 1; }; \
	done
	@survivors=0; for name in $(ECO2_MUTANTS); do \
	  old="WORD_MODE: write_refused = write_refused || (cfg_wdata[1:0] == 2'b10);"; \
	  case $$name in \
	    dropped) new="WORD_MODE: write_refused = write_refused;" ;; \
	    one_refused) new="WORD_MODE: write_refused = write_refused || (cfg_wdata[1:0] == 2'b01);" ;; \
	    three_refused) new="WORD_MODE: write_refused = write_refused || (cfg_wdata[1:0] == 2'b11);" ;; \
	    write_started) old="assign settings_write = cfg_write && !write_refused &&"; \
	      new="assign settings_write = cfg_write && !(write_refused && (word != WORD_MODE)) &&" ;; \
	    error_dropped) old="assign local_error = cfg_write ? (write_refused ||"; \
	      new="assign local_error = cfg_write ? ((write_refused && (word != WORD_MODE)) ||" ;; \
	    *) echo "$@: FAIL, no change is given for mutant $$name"; exit 1 ;; \
	  esac; \
	  dir=$(ECO2_MUTANT_OUT)/$$name; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r $(ECO2_DIR)/rtl $(ECO2_DIR)/sim $(ECO2_DIR)/tb $$dir/; \
	  python3 -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); \
	    open(path, "w").write(text.replace(old, new)); sys.exit(text.count(old) != 1)' \
	    $$dir/rtl/top/sfu_regfile.sv "$$old" "$$new" \
	    || { echo "$@: FAIL, mutant $$name's line is not in the register file exactly once"; exit 1; }; \
	  removed=$$(diff $(ECO2_DIR)/rtl/top/sfu_regfile.sv $$dir/rtl/top/sfu_regfile.sv | grep -c '^<' || true); \
	  added=$$(diff $(ECO2_DIR)/rtl/top/sfu_regfile.sv $$dir/rtl/top/sfu_regfile.sv | grep -c '^>' || true); \
	  [[ $$removed -eq 1 && $$added -eq 1 ]] \
	    || { echo "$@: FAIL, mutant $$name changed $$added lines of the register file, not one"; exit 1; }; \
	  echo "$@: mutant $$name: $$new"; \
	  sed "s|^$(ECO2_DIR)/|$$dir/|" $(ECO2_BENCH_FILES) > $$dir/files.f; \
	  [[ $$(grep -c "^$$dir/" $$dir/files.f) -eq $$(grep -c '^$(ECO2_DIR)/' $(ECO2_BENCH_FILES)) ]] \
	    || { echo "$@: FAIL, mutant $$name's file list does not name its own sources"; exit 1; }; \
	  verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module cashel_sfu_tb \
	    -Mdir $$dir/obj -f $$dir/files.f -o bench > $$dir/build.log 2>&1 \
	    || { tail -20 $$dir/build.log; echo "$@: FAIL, mutant $$name does not build"; exit 1; }; \
	  for run in $(ECO2_MUTANT_RUNS); do \
	    log=$$dir/$$run.log; status=0; \
	    $(call eco2_mutant_run,$$log,$$dir/obj/bench,$$run) || status=$$?; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	    if [[ "$$verdict" == "BENCH FAIL" || $$status -eq 124 ]]; then \
	      echo "$@: mutant $$name, $$run killed ($${verdict:-timed out})"; \
	      grep -m 3 -E 'ERROR:|no progress' $$log | sed "s/^/$@:   /" || true; \
	    else \
	      echo "$@: mutant $$name, $$run SURVIVED ($${verdict:-no verdict}, exit $$status)"; \
	      survivors=$$((survivors + 1)); \
	    fi; \
	  done; \
	done; \
	echo "$@: $$survivors survivors of $(words $(ECO2_MUTANTS)) mutants"; test $$survivors -eq 0
