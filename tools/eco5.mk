# ECO 5 levels, bench and checks

# ECO 3's rules on ECO 5's copies
# Each ECO 5 target runs the ECO 3 target of the same name in a second make, with ECO 3's names set to ECO 5's levels,
# copies and layouts, so both tops are laid out with ECO 3's settings and ECO 4's, and the checks read ECO 5's
# folders. There ECO 3's copy rules apply ECO 3's, ECO 4's and then ECO 5's patches. The source that ECO 4 adds, its
# bench runs and its layout settings carry over unchanged. ECO5_LAYOUT or ECO5_GRADE_LAYOUT can name another folder
# for a trial of the same sources.
ECO5_LAYOUT ?= $(ECO5_DIR)
ECO5_GRADE_LAYOUT ?= $(ECO5_GRADE_DIR)
ECO5_MAKE = $(MAKE) --no-print-directory ECO3=$(ECO5) ECO3_DIR=$(ECO5_DIR) ECO3_GRADE=$(ECO5_GRADE) \
  ECO3_GRADE_DIR=$(ECO5_GRADE_DIR) ECO3_LAYOUT=$(ECO5_LAYOUT) ECO3_GRADE_LAYOUT=$(ECO5_GRADE_LAYOUT) \
  ECO3_PATCHES="$(ECO3_PATCHES) $(ECO4_PATCHES) $(ECO5_PATCHES)" ECO3_ADDED="$(ECO4_ADDED)" \
  ECO3_BENCH_RUNS="$(ECO4_BENCH_RUNS)" ECO3_GRADE_BENCH_RUNS="$(ECO4_GRADE_BENCH_RUNS)" TOP_RTL="$(ECO4_TOP_RTL)" \
  RESET_SOURCES="$(ECO4_RESET_SOURCES)" \
  ECO3_TOP_ENV="$(ECO3_TOP_ENV) $(ECO4_TOP_ENV) $(ECO5_TOP_ENV) TOP_PLACE_SEED=$(ECO4_LAYOUT)/place.def" \
  ECO3_GRADE_TOP_ENV="$(ECO3_GRADE_TOP_ENV) $(ECO4_GRADE_TOP_ENV) $(ECO5_TOP_ENV) \
    TOP_PLACE_SEED=$(ECO4_GRADE_LAYOUT)/place.def" \
  ECO3_STEP=$@ ECO3_CHANGE="ECO 5"

# Layout settings beyond ECO 4's
# ECO 5's forwarding logic, the forward paths into the store read captures and the copy state add about 125 um2 to the
# top's cells, so the netlist needs a core 1.3% (850 MHz) and 1.5% (900 MHz) over the released one at 54%. The outline
# is held, which starts the tops at 54.7% and 54.8%, and the floorplan's stop moves from 1% to 2% for these tops.
ECO5_TOP_ENV := TOP_OUTLINE_MARGIN=2

# Each SRAM whose nearest ungated leaf stands over 60 um away hangs on the input net of a clock gate near it, through
# one more buffer (flow/top/cts.tcl), because on these tops no ungated leaf stood near the stores.
ECO5_TOP_ENV += TOP_SRAM_CLOCK_GATES=1

# Each top's registers start from the places of its part's ECO 4 top (flow/top/place.tcl), which make signoff lays
# out first. Placed from nothing, both tops came out arranged otherwise than ECO 4's, with the scalar unit in the
# north and the register file in the west gap, and the reduction missed setup by 23 ps (850 MHz) and 58 ps (900 MHz)
# at sign-off. The placer still makes no room for wires of its own accord: with it the 850 MHz top routed, but missed
# setup by 44.7 ps and the port registers' skew by 12 ps at sign-off.

# The eco stage repairs setup on the extracted routes before it gives slack back as LVT cells, and again in each
# later pass before hold, three passes in all (flow/top/eco.tcl). Its first repair reroutes a few thousand nets, and
# on the seeded 850 MHz top the slack went from -21.9 ps to -29.6 ps after that reroute and to -2.7 ps after the
# second pass.
ECO5_TOP_ENV += TOP_ECO_SETUP_REPAIR=1 TOP_ECO_HOLD_PASSES=3

# Layouts, benches and level checks
ECO5_STEPS = $(ECO4_STEPS)

.PHONY: $(addprefix eco5-,$(ECO5_STEPS)) eco5-faults eco5-pictures
$(addprefix eco5-,$(ECO5_STEPS)): eco5-%:
	+@$(ECO5_MAKE) eco3-$*

# Show parameter_stream failing on each part's copy without ECO 5's RTL
# The copy keeps ECO 4's RTL and ECO 5's model, bench and cases. The bench must fail with both its throughput error
# and its latency error, and the ECO 3 rule counts a part as shown only when every sign split by | is in the log.
# With ECO5_FAULTS_REVERT=0 the copy keeps the mended RTL, on which the step must fail.
ECO5_RTL_PATCH = $(filter %rtl.patch,$(ECO5_PATCHES))
ECO5_FAULTS_REVERT ?= 1
ECO5_FAULT_SIGNS ?= cycles a row|cycles with credits free since its first word

eco5-faults:
	+@$(ECO5_MAKE) eco3-faults ECO3_FAULTS_PATCH=$(ECO5_RTL_PATCH) ECO3_FAULTS_TEST=parameter_stream \
	  ECO3_FAULT_SIGNS='$(ECO5_FAULT_SIGNS)' ECO3_FAULTS_REVERT=$(ECO5_FAULTS_REVERT) \
	  ECO3_FAULTS_OUT=$(BENCH_OUT)/eco5_faults

# Draw both parts' routed tops, with the grade's spare groups
eco5-pictures:
	+@$(ECO5_MAKE) eco3-pictures ECO3_PICTURES=$(BUILD)/pictures/eco5
