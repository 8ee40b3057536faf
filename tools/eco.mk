# ECO 1 synthesis, simulation and level checks

# Layout of the ECO level
# The level's checks read the ECO's layout from its build folder. ECO1_LAYOUT can name another folder that holds
# the same files, which is then read as it stands.
ECO1_LAYOUT ?= $(ECO1_DIR)
ECO1_NETLIST = $(ECO1_LAYOUT)/$(ECO1).v
ECO1_SPEF = $(ECO1_LAYOUT)/$(ECO1).spef
ECO1_DEF = $(ECO1_LAYOUT)/$(ECO1).def
ECO1_GDS = $(ECO1_LAYOUT)/$(ECO1).gds
ECO1_CHAINS = $(ECO1_LAYOUT)/scan_chains.txt

.PHONY: eco1-synth eco1-bench-build eco1-bench eco1-bench-4state eco1-bench-credits eco1-bench-reset-random \
  eco1-reset-check eco1-final eco1-gds eco1-scan eco1-flat-timing eco1-hold-trace eco1-handoff

# Synthesize the copy
# A second make runs the top's own synthesis rule on the copy's sources, so that the netlist comes from the same
# script, settings and thread count as the release's. The copy holds the release's files under the same names.
ECO1_SYNTH = $(ECO1_DIR)/synth
ECO1_SYNTH_NETLIST = $(ECO1_DIR)/synth.v

eco1-synth: $(ECO1_DIR)/copy.done
	+@$(MAKE) --no-print-directory $(ECO1_SYNTH_NETLIST) TOP_NETLIST=$(ECO1_SYNTH_NETLIST) TOP_SYNTH=$(ECO1_SYNTH) \
	  TOP_RTL="$(addprefix $(ECO1_DIR)/,$(TOP_RTL))" TOP_TILE_RTL="$(addprefix $(ECO1_DIR)/,$(TOP_TILE_RTL))"
	@echo "eco1-synth: $$(grep -m1 -oE '^synth: [0-9]+ cells' $(ECO1_SYNTH)/synth.log | cut -d' ' -f2) cells," \
	  "$$(grep -m1 -oE '^synth: [0-9]+ cells' $(TOP_BUILD)/synth/synth.log | cut -d' ' -f2) in the release's netlist"

# Bench of the copy
# The copy's file list names its sources from the checkout's root, either in the release's folders or in the
# default folder of a copy, so they are listed again under the copy's folder, and every run reads the copy's cases.
# The tests that ECO 1 adds follow a release test in the same run. ECO1_BENCH_DIR can name a later change's copy.
ECO1_BENCH_DIR ?= $(ECO1_DIR)
ECO1_BENCH_OUT = $(BENCH_OUT)/$(ECO1)
ECO1_BENCH_FILES = $(ECO1_BENCH_OUT)/files.f
ECO1_BENCH_RUNS ?= workload credits+rms_credits settings+mode_switch coef_reload gamma_beta short_rows special+rms_rows \
  registers+mode_resets reset_compute reset_config reset_both reset_transfers reset_random
ECO1_CASES = +cases=$(ECO1_BENCH_DIR)/tests/cases

$(ECO1_BENCH_FILES): $(ECO1_BENCH_DIR)/copy.done
	@mkdir -p $(@D)
	@awk -v dir=$(ECO1_BENCH_DIR) -v home='^$(BUILD)/[^/]+/' '/^[[:space:]]*($$|\/\/|[-+])/ { print; next } \
	  index($$1, dir "/") != 1 && match($$1, home) { $$1 = substr($$1, RLENGTH + 1) } \
	  index($$1, "/") == 1 || index($$1, dir "/") == 1 { print $$1; next } { print dir "/" $$1 }' \
	  $(ECO1_BENCH_DIR)/tb/cashel_sfu_tb.f > $@.new
	@awk '!/^[[:space:]]*($$|\/\/|[-+])/ { print $$1 }' $@.new | while read -r file; do \
	  [[ $$file == $(ECO1_BENCH_DIR)/* && -s $$file ]] || { echo "eco1-bench: FAIL, $$file is not a source of the copy"; exit 1; }; \
	done
	@mv $@.new $@

eco1-bench-build: $(ECO1_BENCH_FILES)
	@echo "eco1-bench: building from $(ECO1_BENCH_FILES)"
	@verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module cashel_sfu_tb \
	  -Mdir $(ECO1_BENCH_OUT)/obj -f $(ECO1_BENCH_FILES) -o bench > $(ECO1_BENCH_OUT)/build.log 2>&1 \
	  || { tail -20 $(ECO1_BENCH_OUT)/build.log; exit 1; }

# Run every run once
eco1-bench: eco1-bench-build
	@failed=0; for run in $(ECO1_BENCH_RUNS); do \
	  $(ECO1_BENCH_OUT)/obj/bench +test=$$run +seed=1 +period_ns=$(CLOCK_PERIOD_NS) $(ECO1_CASES) > $(ECO1_BENCH_OUT)/$$run.log 2>&1 || true; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(ECO1_BENCH_OUT)/$$run.log | tail -1); \
	  echo "eco1-bench: $$run $${verdict:-no verdict} $$(grep '^FIGURE' $(ECO1_BENCH_OUT)/$$run.log | sed 's/FIGURE //' | tr '\n' ' ')"; \
	  [[ "$$verdict" == "BENCH PASS" ]] || failed=$$((failed + 1)); \
	done; echo "eco1-bench: $$failed runs failed"; test $$failed -eq 0

# Run every run in four states, from reset with no start value
eco1-bench-4state: $(ECO1_BENCH_FILES)
	@mkdir -p $(ECO1_BENCH_OUT)/poppy
	@failed=0; for run in $(ECO1_BENCH_RUNS); do \
	  status=0; poppy sim -f $(ECO1_BENCH_FILES) --top cashel_sfu_tb --seed 1 +test=$$run +seed=1 +period_ns=$(CLOCK_PERIOD_NS) \
	    $(ECO1_CASES) > $(ECO1_BENCH_OUT)/poppy/$$run.log 2>&1 || status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(ECO1_BENCH_OUT)/poppy/$$run.log | tail -1); \
	  echo "eco1-bench-4state: $$run $${verdict:-no verdict} (exit $$status)"; \
	  [[ $$status -eq 0 && "$$verdict" == "BENCH PASS" ]] || failed=$$((failed + 1)); \
	done; echo "eco1-bench-4state: $$failed runs failed"; test $$failed -eq 0

# Run the sustained workload with output credits withheld at random, once for each seed
eco1-bench-credits: eco1-bench-build
	@mkdir -p $(ECO1_BENCH_OUT)/credits
	@failed=0; for seed in $(BENCH_SEEDS); do \
	  log=$(ECO1_BENCH_OUT)/credits/seed$$seed.log; \
	  $(ECO1_BENCH_OUT)/obj/bench +test=acceptance +seed=$$seed +period_ns=$(CLOCK_PERIOD_NS) $(ECO1_CASES) > $$log 2>&1 || true; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "eco1-bench-credits: seed $$seed $${verdict:-no verdict}"; \
	  grep -E '^FIGURE|^latency histogram|^first word out' $$log | sed "s/^/eco1-bench-credits: seed $$seed /"; \
	  [[ "$$verdict" == "BENCH PASS" ]] || failed=$$((failed + 1)); \
	done; echo "eco1-bench-credits: $$failed seeds failed"; test $$failed -eq 0

# Run the resets at their minimum length from a random start state, once for each seed
ECO1_RESET_RANDOM_OUT = $(ECO1_BENCH_OUT)/reset_random

eco1-bench-reset-random: $(ECO1_BENCH_FILES)
	@mkdir -p $(ECO1_RESET_RANDOM_OUT)
	@: > $(ECO1_RESET_RANDOM_OUT)/start_states.txt; failed=0; for seed in $(RESET_RANDOM_SEEDS); do \
	  log=$(ECO1_RESET_RANDOM_OUT)/seed$$seed.log; \
	  status=0; \
	  timeout 600 poppy sim -f $(ECO1_BENCH_FILES) --top cashel_sfu_tb --seed $$seed --threads $(THREADS) \
	    --two-state=random:$$seed --two-state-module cashel_sfu '-DREDRAW_STATE=$$poppy_redraw' \
	    +test=reset_random +seed=$$seed +period_ns=$(CLOCK_PERIOD_NS) $(ECO1_CASES) > $$log 2>&1 || status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1 || true); \
	  cycles=$$(sed -n 's/^FIGURE cycles //p' $$log); \
	  echo "eco1-bench-reset-random: seed $$seed $${verdict:-no verdict} (exit $$status, $${cycles:-no} cycles)"; \
	  grep -m 3 'ERROR:' $$log | sed "s/^/eco1-bench-reset-random: seed $$seed /" || true; \
	  grep -h '^\[0.1 ns\] start state at time 0: out_data ' $$log | sed 's/^[^:]*: //' >> $(ECO1_RESET_RANDOM_OUT)/start_states.txt \
	    || { echo "eco1-bench-reset-random: seed $$seed printed no start state"; status=1; }; \
	  [[ $$status -eq 0 && "$$verdict" == "BENCH PASS" ]] || failed=$$((failed + 1)); \
	done; \
	repeated=$$(sort $(ECO1_RESET_RANDOM_OUT)/start_states.txt | uniq -d | wc -l); \
	echo "eco1-bench-reset-random: $$failed seeds failed, $$repeated start states repeated"; \
	test $$failed -eq 0 -a $$repeated -eq 0

# Check the copy's RTL for unknown outputs after both resets
# The release's rule runs on the copy's sources. It always reads the reset bench of the checkout, so the copy's
# must be the same file.
ECO1_DFT_OUT = $(BUILD)/dft/$(ECO1)

eco1-reset-check: $(ECO1_DIR)/copy.done
	@cmp -s tb/reset_check_tb.sv $(ECO1_DIR)/tb/reset_check_tb.sv \
	  || { echo "eco1-reset-check: FAIL, the copy's tb/reset_check_tb.sv differs from the one the rule reads"; exit 1; }
	+@$(MAKE) --no-print-directory reset-check RESET_OUT=$(ECO1_DFT_OUT)/reset \
	  RESET_SOURCES="$(addprefix $(ECO1_DIR)/,$(RESET_SOURCES))"

# Stream the ECO's layout with the tile's
# As the top's rule, from the DEF of the ECO level, whose design keeps the top's name.
$(ECO1_GDS): $(ECO1_LAYOUT)/final.odb $(BUILD)/sfu_tile/sfu_tile.gds flow/common/stream.py
	@mkdir -p $(ECO1_LAYOUT)/reports
	@echo "eco1-final: streaming the layout, log in $(ECO1_LAYOUT)/reports/stream.log"
	$(or $(PYTHON_EXE),python3) flow/common/stream.py --def $(ECO1_DEF) --top $(TOP_DESIGN) \
		--technology $(ASAP7)/KLayout/asap7.lyt \
		--lef $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
			$(TOP_SRAM_LEFS) $(abspath $(TILE_LEF)) \
		--gds $(foreach vt,L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		--block $(BUILD)/sfu_tile/sfu_tile.gds --black-box fakeram_256x128 fakeram7_128x64 \
		--output $@ > $(ECO1_LAYOUT)/reports/stream.log 2>&1 || { tail -20 $(ECO1_LAYOUT)/reports/stream.log; rm -f $@; exit 1; }
	@cat $(ECO1_LAYOUT)/reports/stream.log

eco1-gds: $(ECO1_GDS)
eco1-final: $(ECO1_GDS)

# Level files under the top's names
# Flat timing, the hold trace and the hand-off read a routed top as TOP.v, TOP.spef and TOP.gds beside final.odb
# and scan_chains.txt. This folder gives the ECO level's files those names, so that the release's rules read
# them unchanged.
# $(1): the level's files that the step needs, by their ECO names
ECO1_NAMES = $(ECO1_LAYOUT)/top_names

define eco1_names
	@for file in $(1); do \
	  test -s $(ECO1_LAYOUT)/$$file || { echo "$@: FAIL, $(ECO1_LAYOUT)/$$file is missing or empty"; exit 1; }; done
	@mkdir -p $(ECO1_NAMES)
	@for pair in final.odb:final.odb scan_chains.txt:scan_chains.txt $(foreach kind,v spef def gds,$(ECO1).$(kind):$(TOP_DESIGN).$(kind)); do \
	  ln -sfn ../$${pair%%:*} $(ECO1_NAMES)/$${pair##*:}; \
	done
	@echo "$@: reading $(ECO1_LAYOUT) through $(ECO1_NAMES)"
endef

# Shift through every chain of the ECO level and its tiles
eco1-scan: $(ECO1_LAYOUT)/final.odb
	+@$(MAKE) --no-print-directory top-scan DFT_OUT=$(ECO1_DFT_OUT) SCAN_TOP_NETLIST=$(ECO1_NETLIST) \
	  SCAN_TOP_CHAINS=$(ECO1_CHAINS)

# Flat timing of the ECO level and its tiles
eco1-flat-timing: $(ECO1_LAYOUT)/final.odb
	$(call eco1_names,$(ECO1).v $(ECO1).spef)
	+@$(MAKE) --no-print-directory flat-timing FLAT_TOP=$(ECO1_NAMES) FLAT_OUT=$(FLAT_OUT)/$(ECO1)

# Trace the hold cells of the ECO level
# The ECO's start cells keep their names, so each hold cell is found in the release's stage databases. A hold cell
# that the ECO added is in none of them and stops the trace.
eco1-hold-trace: $(ECO1_LAYOUT)/final.odb
	$(call eco1_names,$(ECO1).v $(ECO1).spef)
	+@$(MAKE) --no-print-directory hold-trace HOLD_TRACE_TOP=$(ECO1_NAMES) HOLD_TRACE_OUT=$(HOLD_TRACE_OUT)/$(ECO1) \
	  HOLD_TOP_STAGES="clock_tree=$(TOP_BUILD)/cts.odb global_route=$(TOP_BUILD)/groute_repaired.odb extracted=$(TOP_BUILD)/eco.odb"

# Hand-off views of release 1.2
# The tile's views are those of release 1.1 and the top's are the ECO level's, under the top's names, in a folder
# of their own.
eco1-handoff: $(ECO1_GDS)
	$(call eco1_names,final.odb scan_chains.txt $(ECO1).v $(ECO1).spef $(ECO1).gds)
	+@$(MAKE) --no-print-directory handoff HANDOFF_TOP=$(ECO1_NAMES) HANDOFF_OUT=$(HANDOFF_OUT)/$(ECO1)
