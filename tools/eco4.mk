# ECO 4 levels, bench and checks

# ECO 3's rules on ECO 4's copies
# Each ECO 4 target runs the ECO 3 target of the same name in a second make, with ECO 3's names set to ECO 4's levels,
# copies and layouts, so both tops are laid out with ECO 3's settings and ECO4_TOP_ENV, and the checks read ECO 4's
# folders. There ECO 3's copy rules apply ECO 3's and then ECO 4's patches. ECO4_LAYOUT or ECO4_GRADE_LAYOUT can name
# another folder for a trial of the same sources.
ECO4_LAYOUT ?= $(ECO4_DIR)
ECO4_GRADE_LAYOUT ?= $(ECO4_GRADE_DIR)
ECO4_BENCH_RUNS ?= $(subst gamma_beta+port_faults,gamma_beta+port_faults+parameter_stream,$(ECO3_BENCH_RUNS))
ECO4_GRADE_BENCH_RUNS ?= $(subst gamma_beta+port_faults,gamma_beta+port_faults+parameter_stream,$(ECO3_GRADE_BENCH_RUNS))

# Layout settings beyond ECO 3's
# Both tops repair hold a second time after the eco stage's route, with scan_en low, because on the 850 MHz part's
# top a path in the Newton unit that the first repair, with scan_en free, read as met missed hold by 4.4 ps at FF.
ECO4_TOP_ENV := TOP_ECO_HOLD_PASSES=2

# The grade's top keeps all its spare groups and aims them at 20 um
# ECO 4's logic puts the grade's top over the floorplan check's 59% before any spare goes in (60.1%), so taking groups
# out above 58.9% no longer keeps it inside. With all 36 groups aimed at 22 um, a hold cell that the eco stage added
# on the coefficient bus stood 25.18 um from the nearest group, over 25 um.
ECO4_GRADE_TOP_ENV := $(ECO4_TOP_ENV) TOP_SPARE_UTILIZATION=100 TOP_SPARE_REACH=20

# The sources that ECO 4's RTL patch adds join the synthesis and reset check lists ahead of the top.
ECO4_TOP_RTL = $(patsubst rtl/cashel_sfu.sv,$(ECO4_ADDED) rtl/cashel_sfu.sv,$(TOP_RTL))
ECO4_RESET_SOURCES = $(patsubst rtl/cashel_sfu.sv,$(ECO4_ADDED) rtl/cashel_sfu.sv,$(RESET_SOURCES))
ECO4_MAKE = $(MAKE) --no-print-directory ECO3=$(ECO4) ECO3_DIR=$(ECO4_DIR) ECO3_GRADE=$(ECO4_GRADE) \
  ECO3_GRADE_DIR=$(ECO4_GRADE_DIR) ECO3_LAYOUT=$(ECO4_LAYOUT) ECO3_GRADE_LAYOUT=$(ECO4_GRADE_LAYOUT) \
  ECO3_PATCHES="$(ECO3_PATCHES) $(ECO4_PATCHES)" ECO3_ADDED="$(ECO4_ADDED)" ECO3_BENCH_RUNS="$(ECO4_BENCH_RUNS)" \
  ECO3_GRADE_BENCH_RUNS="$(ECO4_GRADE_BENCH_RUNS)" TOP_RTL="$(ECO4_TOP_RTL)" RESET_SOURCES="$(ECO4_RESET_SOURCES)" \
  ECO3_TOP_ENV="$(ECO3_TOP_ENV) $(ECO4_TOP_ENV)" ECO3_GRADE_TOP_ENV="$(ECO3_GRADE_TOP_ENV) $(ECO4_GRADE_TOP_ENV)" \
  ECO3_STEP=$@ ECO3_CHANGE="ECO 4"

# Layouts, benches and level checks
ECO4_STEPS = top grade-top run grade-run bench bench-4state bench-credits bench-reset-random grade-bench \
  grade-bench-4state grade-bench-credits grade-bench-reset-random flat-timing scan reset-check floorplan slvt handoff \
  hold-trace power $(addprefix grade-,$(ECO3_GRADE_CHECKS))

.PHONY: $(addprefix eco4-,$(ECO4_STEPS)) eco4-faults eco4-pictures
$(addprefix eco4-,$(ECO4_STEPS)): eco4-%:
	+@$(ECO4_MAKE) eco3-$*

# Show parameter_stream failing on each part's copy without ECO 4's RTL
# The copy keeps ECO 4's model, bench and cases, and the bench must fail with its throughput error, whose text
# ECO4_FAULT_SIGNS gives (more than one split by |). With ECO4_FAULTS_REVERT=0 the copy keeps the mended RTL, on
# which the step must fail.
ECO4_RTL_PATCH = $(filter %rtl.patch,$(ECO4_PATCHES))
ECO4_FAULTS_REVERT ?= 1
ECO4_FAULT_SIGNS ?= cycles a row

eco4-faults:
	+@$(ECO4_MAKE) eco3-faults ECO3_FAULTS_PATCH=$(ECO4_RTL_PATCH) ECO3_FAULTS_TEST=parameter_stream \
	  ECO3_FAULT_SIGNS='$(ECO4_FAULT_SIGNS)' ECO3_FAULTS_REVERT=$(ECO4_FAULTS_REVERT) \
	  ECO3_FAULTS_OUT=$(BENCH_OUT)/eco4_faults

# Draw both parts' routed tops, with the grade's spare groups
eco4-pictures:
	+@$(ECO4_MAKE) eco3-pictures ECO3_PICTURES=$(BUILD)/pictures/eco4
