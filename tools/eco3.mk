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
ECO3_BENCH_RUNS ?= $(ECO1_BENCH_RUNS) port_faults
ECO3_GRADE_BENCH_RUNS ?= $(ECO2_BENCH_RUNS) port_faults
ECO3_BENCH = $(MAKE) --no-print-directory ECO1_BENCH_DIR=$(ECO3_DIR) ECO1_BENCH_OUT=$(BENCH_OUT)/$(ECO3) \
  ECO1_BENCH_RUNS="$(ECO3_BENCH_RUNS)"
ECO3_GRADE_BENCH = $(MAKE) --no-print-directory CLOCK_GRADE=$(GRADE) ECO1_BENCH_DIR=$(ECO3_GRADE_DIR) \
  ECO1_BENCH_OUT=$(BENCH_OUT)/$(ECO3_GRADE) ECO1_BENCH_RUNS="$(ECO3_GRADE_BENCH_RUNS)"

.PHONY: eco3-bench eco3-bench-4state eco3-bench-credits eco3-bench-reset-random eco3-grade-bench \
  eco3-grade-bench-4state eco3-grade-bench-credits eco3-grade-bench-reset-random
eco3-bench eco3-bench-4state eco3-bench-credits eco3-bench-reset-random: eco3-%: $(ECO3_DIR)/copy.done
	@echo "$@: the copy in $(ECO3_DIR) with clk at $(CLOCK_PERIOD_NS) ns"
	+@$(ECO3_BENCH) eco1-$*
eco3-grade-bench eco3-grade-bench-4state eco3-grade-bench-credits eco3-grade-bench-reset-random: eco3-grade-%: \
  $(ECO3_GRADE_DIR)/copy.done
	@echo "$@: the copy in $(ECO3_GRADE_DIR) with clk at $(GRADE_PERIOD_NS) ns"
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
	  || { echo "$@: FAIL, the copy's tb/reset_check_tb.sv differs from the one the rule reads"; exit 1; }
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
