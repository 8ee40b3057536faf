# ECO 3 levels, bench and checks

# Layout of each part's top from its copy
# The 900 MHz grade's top follows the grade's recipe, spare groups included, and the 850 MHz part's takes the
# grade's placement and repair settings without spares. Each is built against its part's tile views.
# ECO3_LAYOUT or ECO3_GRADE_LAYOUT can name another folder for a trial of the same sources.
ECO3_LAYOUT ?= $(ECO3_DIR)
ECO3_GRADE_LAYOUT ?= $(ECO3_GRADE_DIR)
ECO3_TOP_MAKE = $(MAKE) --no-print-directory TOP_BUILD=$(ECO3_LAYOUT) \
  TOP_RTL="$(addprefix $(ECO3_DIR)/,$(TOP_RTL))" TOP_TILE_RTL="$(addprefix $(ECO3_DIR)/,$(TOP_TILE_RTL))" \
  TOP_GRADE_ENV='$(ECO3_TOP_ENV)'
ECO3_GRADE_TOP_MAKE = $(GRADE_TILE_MAKE) TOP_BUILD=$(ECO3_GRADE_LAYOUT) \
  TOP_RTL="$(addprefix $(ECO3_GRADE_DIR)/,$(TOP_RTL))" TOP_TILE_RTL="$(addprefix $(ECO3_GRADE_DIR)/,$(TOP_TILE_RTL))" \
  TOP_GRADE_ENV='$(ECO3_GRADE_TOP_ENV)'

# Names in messages
# A later change that runs these rules on its own copies names its step and itself here.
ECO3_STEP ?= $@
ECO3_CHANGE ?= ECO 3

# The checks take the routed databases as they stand
ECO3_CHECK_MAKE = $(ECO3_TOP_MAKE) -o $(TILE_OUT)/final.odb -o $(ECO3_LAYOUT)/final.odb
ECO3_GRADE_CHECK = $(MAKE) --no-print-directory GRADE_TOP_LAYOUT=$(ECO3_GRADE_LAYOUT) GRADE_TOP_LEVEL=$(ECO3_GRADE) \
  GRADE_SOURCE_DIR=$(ECO3_GRADE_DIR) GRADE_HANDOFF_OUT=$(HANDOFF_OUT)/$(ECO3_GRADE)

.PHONY: eco3-top eco3-grade-top eco3-run eco3-grade-run
eco3-top: $(ECO3_DIR)/copy.done
	+@$(ECO3_TOP_MAKE) top-final
eco3-grade-top: $(ECO3_GRADE_DIR)/copy.done grade-tile
	+@$(ECO3_GRADE_TOP_MAKE) top-final

# Any goal of the flow in a part's folders, for example GOALS=top-cts
eco3-run: $(ECO3_DIR)/copy.done
	+@$(ECO3_TOP_MAKE) $(GOALS)
eco3-grade-run: $(ECO3_GRADE_DIR)/copy.done
	+@$(ECO3_GRADE_TOP_MAKE) $(GOALS)

# Bench of each copy at its part's period
# ECO 1's bench rules run on the copy's sources and cases, with the file list written anew for the copy.
ECO3_BENCH_RUNS ?= $(subst gamma_beta,gamma_beta+port_faults,$(ECO1_BENCH_RUNS))
ECO3_GRADE_BENCH_RUNS ?= $(subst gamma_beta,gamma_beta+port_faults,$(ECO2_BENCH_RUNS))
ECO3_BENCH = $(MAKE) --no-print-directory ECO1_BENCH_DIR=$(ECO3_DIR) ECO1_BENCH_OUT=$(BENCH_OUT)/$(ECO3) \
  ECO1_BENCH_RUNS="$(ECO3_BENCH_RUNS)"
ECO3_GRADE_BENCH = $(MAKE) --no-print-directory CLOCK_GRADE=$(GRADE) ECO1_BENCH_DIR=$(ECO3_GRADE_DIR) \
  ECO1_BENCH_OUT=$(BENCH_OUT)/$(ECO3_GRADE) ECO1_BENCH_RUNS="$(ECO3_GRADE_BENCH_RUNS)"

.PHONY: eco3-bench eco3-bench-4state eco3-bench-credits eco3-bench-reset-random eco3-grade-bench \
  eco3-grade-bench-4state eco3-grade-bench-credits eco3-grade-bench-reset-random
eco3-bench eco3-bench-4state eco3-bench-credits eco3-bench-reset-random: eco3-%: $(ECO3_DIR)/copy.done
	@echo "$(ECO3_STEP): the copy in $(ECO3_DIR) with clk at $(CLOCK_PERIOD_NS) ns"
	+@$(ECO3_BENCH) eco1-$*
eco3-grade-bench eco3-grade-bench-4state eco3-grade-bench-credits eco3-grade-bench-reset-random: eco3-grade-%: \
  $(ECO3_GRADE_DIR)/copy.done
	@echo "$(ECO3_STEP): the copy in $(ECO3_GRADE_DIR) with clk at $(GRADE_PERIOD_NS) ns"
	+@$(ECO3_GRADE_BENCH) eco1-$*

# Checks of the 850 MHz part's level
# The release's rules read the level's folder, which holds the top's files under the top's names.
.PHONY: eco3-flat-timing eco3-scan eco3-reset-check eco3-floorplan eco3-slvt eco3-handoff eco3-hold-trace eco3-power
eco3-flat-timing:
	+@$(ECO3_CHECK_MAKE) flat-timing FLAT_TOP=$(ECO3_LAYOUT) FLAT_OUT=$(FLAT_OUT)/$(ECO3)

eco3-scan:
	+@$(ECO3_CHECK_MAKE) tile-scan top-scan DFT_OUT=$(BUILD)/dft/$(ECO3)

eco3-reset-check: $(ECO3_DIR)/copy.done
	@cmp -s tb/reset_check_tb.sv $(ECO3_DIR)/tb/reset_check_tb.sv \
	  || { echo "$(ECO3_STEP): FAIL, the copy's tb/reset_check_tb.sv differs from the one the rule reads"; exit 1; }
	+@$(MAKE) --no-print-directory reset-check RESET_OUT=$(BUILD)/dft/$(ECO3)/reset \
	  RESET_SOURCES="$(addprefix $(ECO3_DIR)/,$(RESET_SOURCES))"

ECO3_CELL_LEFS = $(GRADE_CELL_LEFS)
eco3-floorplan:
	@status=0; \
	python3 scripts/check_floorplan.py --level tile --def $(TILE_OUT)/place_detail.def --lef $(ECO3_CELL_LEFS) \
	  --settings $(wildcard flow/common/*.tcl flow/tile/*.tcl) --chains $(TILE_OUT)/scan_chains.txt \
	  --pending tb/pending || status=1; \
	python3 scripts/check_floorplan.py --level top --def $(ECO3_LAYOUT)/place.def --lef $(ECO3_CELL_LEFS) \
	  $(GRADE_LEF_DIR)/fakeram_256x128.lef $(GRADE_LEF_DIR)/fakeram7_128x64.lef $(TILE_OUT)/views/sfu_tile.lef \
	  --settings $(wildcard flow/common/*.tcl flow/top/*.tcl) --chains $(ECO3_LAYOUT)/scan_chains.txt \
	  --package $(ECO3_DIR)/rtl/sfu_pkg.sv --pending tb/pending || status=1; \
	exit $$status

eco3-slvt:
	@status=0; \
	python3 scripts/check_slvt.py --name sfu_tile $(TILE_OUT)/sfu_tile.v || status=1; \
	python3 scripts/check_slvt.py --name $(ECO3) $(ECO3_LAYOUT)/cashel_sfu.v || status=1; \
	exit $$status

eco3-handoff:
	+@$(ECO3_CHECK_MAKE) handoff HANDOFF_TOP=$(ECO3_LAYOUT) HANDOFF_OUT=$(HANDOFF_OUT)/$(ECO3)

eco3-hold-trace:
	+@$(ECO3_CHECK_MAKE) hold-trace HOLD_TRACE_TOP=$(ECO3_LAYOUT) HOLD_TRACE_OUT=$(HOLD_TRACE_OUT)/$(ECO3)

# The split reads the level's sign-off run and the tile's, so it follows them
eco3-power:
	python3 scripts/power_groups.py --run $(BUILD)/signoff/sfu_tile --def $(TILE_OUT)/sfu_tile.def \
	  --config signoff/sfu_tile.toml | tee $(BUILD)/signoff/sfu_tile_power.md
	python3 scripts/power_groups.py --run $(BUILD)/signoff/$(ECO3) --def $(ECO3_LAYOUT)/cashel_sfu.def \
	  --lef $(TILE_OUT)/views/sfu_tile.lef --config signoff/$(ECO3).toml --block sfu_tile=$(BUILD)/signoff/sfu_tile \
	  | tee $(BUILD)/signoff/$(ECO3)_power.md

# Checks of the 900 MHz grade's level
# The grade's rules run on the level's folder and copy, beside the grade's tile.
ECO3_GRADE_CHECKS = flat-timing scan reset-check floorplan slvt handoff hold-trace power spares
.PHONY: $(addprefix eco3-grade-,$(ECO3_GRADE_CHECKS))
$(addprefix eco3-grade-,$(ECO3_GRADE_CHECKS)): eco3-grade-%:
	+@$(ECO3_GRADE_CHECK) grade-$*

# Show port_faults failing on each part's copy without ECO 3's RTL
# The copy keeps ECO 3's model, bench and cases and takes its RTL patch back, so the bench must fail with every
# fault that the patch mends: STATUS reads 1 after gamma and beta rows, in_credit and cfg_ack stay high after their
# reset falls, and rows behind gamma or beta rows miss the latency bound. ECO3_FAULTS_REVERT=0 keeps the mended RTL,
# on which the step must fail. A later change gives its own RTL patch, test, signs and folder.
ECO3_FAULTS_REVERT ?= 1
ECO3_FAULTS_PATCH ?= eco/eco3/rtl.patch
ECO3_FAULTS_TEST ?= port_faults
ECO3_FAULTS_OUT = $(BENCH_OUT)/eco3_faults
ECO3_FAULT_SIGNS = register read of STATUS: 00000001, expected 00000000|after rst_n fell: in_credit 1|after rst_cfg_n fell: cfg_ack 1|cycles with credits free since its first word, bound 64

.PHONY: eco3-faults
eco3-faults: $(ECO3_DIR)/copy.done $(ECO3_GRADE_DIR)/copy.done
	+@$(ECO3_BENCH) $(BENCH_OUT)/$(ECO3)/files.f
	+@$(ECO3_GRADE_BENCH) $(BENCH_OUT)/$(ECO3_GRADE)/files.f
	@failed=0; for part in $(ECO3):$(ECO3_DIR):$(CLOCK_PERIOD_NS) $(ECO3_GRADE):$(ECO3_GRADE_DIR):$(GRADE_PERIOD_NS); do \
	  IFS=: read -r level copy period <<< "$$part"; \
	  out=$(ECO3_FAULTS_OUT)/$$level; \
	  rm -rf $$out; mkdir -p $$out; \
	  cp -r $$copy/rtl $$out/rtl; \
	  [[ $(ECO3_FAULTS_REVERT) == 0 ]] || patch -R -p1 --fuzz=0 --silent -d $$out -i $(abspath $(ECO3_FAULTS_PATCH)) \
	    || { echo "$(ECO3_STEP): $$level, $(ECO3_CHANGE)'s RTL patch does not come off the copy"; failed=$$((failed + 1)); continue; }; \
	  sed "s|^$$copy/rtl/|$$out/rtl/|" $(BENCH_OUT)/$$level/files.f > $$out/files.f; \
	  verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module cashel_sfu_tb \
	    -Mdir $$out/obj -f $$out/files.f -o bench > $$out/build.log 2>&1 || { tail -5 $$out/build.log; failed=$$((failed + 1)); continue; }; \
	  $$out/obj/bench +test=$(ECO3_FAULTS_TEST) +seed=1 +period_ns=$$period +cases=$$copy/tests/cases > $$out/$(ECO3_FAULTS_TEST).log 2>&1 || true; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$out/$(ECO3_FAULTS_TEST).log | tail -1); \
	  missing=0; while IFS= read -r sign; do \
	    count=$$(grep -cF "$$sign" $$out/$(ECO3_FAULTS_TEST).log || true); \
	    echo "$(ECO3_STEP): $$level without $(ECO3_CHANGE)'s RTL, $$count errors '$$sign'"; \
	    [[ $$count -gt 0 ]] || missing=$$((missing + 1)); \
	  done <<< "$$(tr '|' '\n' <<< '$(ECO3_FAULT_SIGNS)')"; \
	  echo "$(ECO3_STEP): $$level without $(ECO3_CHANGE)'s RTL, $${verdict:-no verdict}, $$missing faults not shown"; \
	  [[ "$$verdict" == "BENCH FAIL" && $$missing -eq 0 ]] || failed=$$((failed + 1)); \
	done; echo "$(ECO3_STEP): $$failed parts did not show every fault"; test $$failed -eq 0

# Draw both parts' routed tops, with the grade's spare groups
ECO3_PICTURES = $(BUILD)/pictures/eco3

.PHONY: eco3-pictures
eco3-pictures:
	$(call grade_inputs,$(ECO3_LAYOUT)/cashel_sfu.def $(ECO3_GRADE_LAYOUT)/cashel_sfu.def)
	@mkdir -p $(ECO3_PICTURES)
	$(PYTHON_EXE) scripts/draw_floorplan.py --def $(ECO3_LAYOUT)/cashel_sfu.def --lef $(GRADE_PICTURE_LEFS) \
	  $(GRADE_LEF_DIR)/fakeram_256x128.lef $(GRADE_LEF_DIR)/fakeram7_128x64.lef $(TILE_OUT)/views/sfu_tile.lef \
	  --output $(ECO3_PICTURES)/$(ECO3).png --width 700 --title $(ECO3) \
	  --label=152,94,spine --label=-12,93,in --label=289,93,out --label="138,193,register port, clk_cfg, resets, scan"
	$(PYTHON_EXE) scripts/draw_floorplan.py --def $(ECO3_GRADE_LAYOUT)/cashel_sfu.def --lef $(GRADE_PICTURE_LEFS) \
	  $(GRADE_LEF_DIR)/fakeram_256x128.lef $(GRADE_LEF_DIR)/fakeram7_128x64.lef $(GRADE_TILE_LAYOUT)/views/sfu_tile.lef \
	  --output $(ECO3_PICTURES)/$(ECO3_GRADE).png --width 700 --title $(ECO3_GRADE) \
	  --label=152,94,spine --label=-12,93,in --label=289,93,out --label="138,193,register port, clk_cfg, resets, scan"
