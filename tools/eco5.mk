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
  ECO3_TOP_ENV="$(filter-out $(ECO5_TOP_DROP),$(ECO3_TOP_ENV) $(ECO4_TOP_ENV)) $(ECO5_TOP_ENV)" \
  ECO3_GRADE_TOP_ENV="$(filter-out $(ECO5_TOP_DROP),$(ECO3_GRADE_TOP_ENV) $(ECO4_GRADE_TOP_ENV)) $(ECO5_TOP_ENV)" \
  ECO3_STEP=$@ ECO3_CHANGE="ECO 5"

# Layout settings beyond ECO 4's
# ECO 5's forwarding logic, the forward paths into the store read captures and the copy state add about 125 um2 to the
# top's cells, so the netlist needs a core 1.3% (850 MHz) and 1.5% (900 MHz) over the released one at 54%. The outline
# is held, which starts the tops at 54.7% and 54.8%, and the floorplan's stop moves from 1% to 1.5% for these tops.
ECO5_TOP_ENV := TOP_OUTLINE_MARGIN=1.5

# The placer makes room for wires again on ECO 5's tops. Without it the 850 MHz top's global route left 1,558
# congested gcell edges in the spine and 2,747 over the tiles, against 598 and 725 on ECO 4's, and its detailed route
# did not close. With it the figures are 947 and 1,698, and the worst setup estimate at global route is -42.3 ps
# instead of -67.3 ps.
ECO5_TOP_DROP ?= TOP_PLACE_SKIP_ROUTABILITY=1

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
