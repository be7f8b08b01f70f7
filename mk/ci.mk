.PHONY: ci ci-parts ci-checks ci-signoff ci-early bench-sweep bench-sweep-ci

# CI
# Both grades run through placement of the slice and the top, with equivalence of the placed
# slice, and every level through the sign-off groups that need no layout and the early
# constraint checks. The parts run side by side, each with its own log in build/ci, and each
# adds its line to build/ci/summary.txt. A part that fails prints its log. Make keeps going past
# a failure so that the other parts still run, and a part that never ran counts as failed.
CI_DIR := build/ci
SIGNOFF_OUT := build/signoff/ci

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR) && touch $(CI_DIR)/summary.txt
	@$(MAKE) --no-print-directory -k -O -j $(words $(CI_PARTS)) ci-parts; status=$$?; \
	passed=0; failed=0; \
	for part in $(patsubst ci-%,%,$(CI_PARTS)); do \
		if grep -q "^$$part: pass, " $(CI_DIR)/summary.txt; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); \
			grep -q "^$$part: " $(CI_DIR)/summary.txt || echo "$$part: not run" >> $(CI_DIR)/summary.txt; \
		fi; \
	done; \
	echo; cat $(CI_DIR)/summary.txt; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$status -eq 0 -a $$failed -eq 0

# $(call ci_part,PART,COMMANDS): the commands stop at the first that fails
define ci_part
@mkdir -p $(CI_DIR); start=$$(date +%s); \
( set -e; $2 ) > $(CI_DIR)/$1.log 2>&1; status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
if test $$status -eq 0; then \
	echo "$1: pass, $$seconds s" | tee -a $(CI_DIR)/summary.txt; \
else \
	echo "$1: FAIL, $$seconds s, $(CI_DIR)/$1.log" >> $(CI_DIR)/summary.txt; \
	echo "$1: FAIL after $$seconds s, $(CI_DIR)/$1.log:"; cat $(CI_DIR)/$1.log; \
	exit 1; \
fi
endef

# Each layout step takes 8 threads, so the two grades' flows are the only layout jobs. The
# sign-off function runs take most of the core time and finish last, so they run at low priority,
# and the flows and the early runs that wait for them go first. The mutants of a top take about
# twice the core time of a slice's, so a top's function run gets twice the cores.
ci_function_jobs = $(if $(findstring mutants,$(CI_GROUPS_$1)),$(if $(filter fmc_slice%,$1),3,6),2)
CI_FUNCTION_NICE := 10
CI_EARLY_JOBS := 3
CI_SWEEP_JOBS := 4

# The patched copies of release 1.2's sources are written once, before any part starts, because
# two makes that rewrite the same copy at once collide.
CI_PARTS_WITH_COPIES := ci-flow ci-flow-1200 ci-checks ci-slice-tests ci-bench-sweep \
	$(addprefix ci-function-,atsugi_fmc atsugi_fmc_revb atsugi_fmc_1200 atsugi_fmc_revb_1200)
$(CI_PARTS_WITH_COPIES): eco-m1-sources

# LAYOUT
# The flows run their levels' targets with one job each, so that the slice's three abstract
# corners never run beside the other grade's layout step.
ci-flow:
	$(call ci_part,flow,\
		$(MAKE) -j1 LEVEL=fmc_slice place equivalence-place; \
		$(MAKE) -j1 place-top)

# The grade's floorplans take their pins from 1.x's, so the grade's flow follows 1.x's.
ci-flow-1200: ci-flow
	$(call ci_part,flow-1200,\
		$(MAKE) GRADE=1200 -j1 LEVEL=fmc_slice place equivalence-place; \
		$(MAKE) GRADE=1200 -j1 LEVEL=fmc_slice abstract; \
		$(MAKE) GRADE=1200 -j1 LEVEL=atsugi_fmc place)

# OWN CHECKS
ci-checks:
	$(call ci_part,checks,\
		python3 -m pytest -q model; \
		$(MAKE) eco-m1-model-tests; \
		scripts/test_checks; \
		$(MAKE) check-grade-constraints)

ci-slice-tests:
	$(call ci_part,slice-tests,$(MAKE) check-slice-tests)

ci-layout-checks: ci-flow
	$(call ci_part,layout-checks,\
		scripts/check_floorplan slice build/pnr/fmc_slice/4_place.def --spares build/pnr/fmc_slice/spares.txt; \
		scripts/check_floorplan top build/pnr/atsugi_fmc/4_place.def --spares build/pnr/atsugi_fmc/spares.txt; \
		scripts/check_slvt build/pnr/fmc_slice/4_place.def; \
		scripts/check_slvt build/pnr/atsugi_fmc/4_place.def)

# A grade level's settings are 1.x's with the grade's file after them, as make reads them, and
# its top is read with the grade's slice.
PLATFORM_LEFS := $(foreach lef,$(sort $(wildcard $(PLATFORM_DIR)/lef/*.lef)),--lef $(lef))

ci-layout-checks-1200: ci-flow-1200
	$(call ci_part,layout-checks-1200,\
		cat flow/fmc_slice.mk flow/fmc_slice_1200.mk > $(CI_DIR)/fmc_slice_1200.mk; \
		cat flow/atsugi_fmc.mk flow/atsugi_fmc_1200.mk > $(CI_DIR)/atsugi_fmc_1200.mk; \
		scripts/check_floorplan slice build/pnr/fmc_slice_1200/4_place.def --settings $(CI_DIR)/fmc_slice_1200.mk \
			--spares build/pnr/fmc_slice_1200/spares.txt; \
		scripts/check_floorplan top build/pnr/atsugi_fmc_1200/4_place.def --settings $(CI_DIR)/atsugi_fmc_1200.mk \
			$(PLATFORM_LEFS) --lef build/pnr/fmc_slice_1200/fmc_slice.lef \
			--spares build/pnr/atsugi_fmc_1200/spares.txt; \
		scripts/check_slvt build/pnr/fmc_slice_1200/4_place.def; \
		scripts/check_slvt build/pnr/atsugi_fmc_1200/4_place.def)

# SIGN-OFF FUNCTION CHECKS
# Coverage runs beside mutants. Revision B of each grade's top shares its design file, and so its
# RTL, bench and clocks, with revision A's configuration of the same grade, so it runs lock
# alone, with the design check beside it because a run whose only check finds no locked limits
# judges nothing and fails. Both grades' tops have the same RTL, bench and model, but the grade's
# bench runs at its own clock and commit_traffic at another register clock, so bench, coverage
# and mutants run on both.
CI_FUNCTION := lock,design,bench,coverage,mutants
CI_GROUPS_fmc_slice := $(CI_FUNCTION)
CI_GROUPS_atsugi_fmc := $(CI_FUNCTION)
CI_GROUPS_atsugi_fmc_revb := lock,design
CI_GROUPS_fmc_slice_1200 := $(CI_FUNCTION)
CI_GROUPS_atsugi_fmc_1200 := $(CI_FUNCTION)
CI_GROUPS_atsugi_fmc_revb_1200 := lock,design
CI_FUNCTION_LEVELS := fmc_slice atsugi_fmc atsugi_fmc_revb fmc_slice_1200 atsugi_fmc_1200 atsugi_fmc_revb_1200

$(addprefix ci-function-,$(CI_FUNCTION_LEVELS)): ci-function-%:
	$(call ci_part,function-$*,\
		nice -n $(CI_FUNCTION_NICE) signoff run signoff/$*.toml --only $(CI_GROUPS_$*) \
			-j $(call ci_function_jobs,$*) --out $(SIGNOFF_OUT)/$*)

ci-signoff: $(addprefix ci-function-,$(CI_FUNCTION_LEVELS))

# EARLY CONSTRAINT CHECKS
# The slices and revision A of both grades are judged on their placed DEF, with taps. Revision B
# is laid out from revision A's final database, which CI does not build, so it is judged on the
# synthesized netlist that its configuration names.
CI_EARLY_INPUT_fmc_slice := build/pnr/fmc_slice/4_place.def
CI_EARLY_INPUT_atsugi_fmc := build/pnr/atsugi_fmc/4_place.def
CI_EARLY_INPUT_atsugi_fmc_revb := build/synth/atsugi_fmc/netlist.v
CI_EARLY_INPUT_fmc_slice_1200 := build/pnr/fmc_slice_1200/4_place.def
CI_EARLY_INPUT_atsugi_fmc_1200 := build/pnr/atsugi_fmc_1200/4_place.def
CI_EARLY_INPUT_atsugi_fmc_revb_1200 := build/synth/atsugi_fmc_1200/netlist.v
CI_EARLY_LEVELS := fmc_slice atsugi_fmc atsugi_fmc_revb
CI_EARLY_LEVELS_1200 := fmc_slice_1200 atsugi_fmc_1200 atsugi_fmc_revb_1200

signoff_early = signoff run signoff/$1.toml --early $(CI_EARLY_INPUT_$1) -j $(CI_EARLY_JOBS) \
	--out $(SIGNOFF_OUT)/$1_early

$(addprefix ci-early-,$(CI_EARLY_LEVELS)): ci-early-%: ci-flow
	$(call ci_part,early-$*,$(call signoff_early,$*))

$(addprefix ci-early-,$(CI_EARLY_LEVELS_1200)): ci-early-%: ci-flow-1200
	$(call ci_part,early-$*,$(call signoff_early,$*))

ci-early: $(addprefix ci-early-,$(CI_EARLY_LEVELS) $(CI_EARLY_LEVELS_1200))

# BENCH SWEEP
# Every run of the bench, as the top's and the slice's design files give it, at core clock
# periods from 0.834 to 1.25 ns against register clock periods of 9.992, 10.000 and 10.008 ns,
# with eight seeds each. The COMMIT requests of each point must fall into every eighth of the
# core clock period.
BENCH_SWEEP_JOBS ?= $(shell nproc)

bench-sweep: eco-m1-sources
	scripts/bench_sweep --out build/bench_sweep/full -j $(BENCH_SWEEP_JOBS)

# CI runs core clock periods of 0.938 and 0.834 ns against register clock periods of 10.008 and
# 9.992 ns, so the register clock drifts both ways, with three seeds of every run on both sources.
# Metal revision 1's sources are also the grade's, and 0.834 ns is the grade's period as the bench
# runs it.
bench_sweep_ci = scripts/bench_sweep --points 0.938/10.008,0.834/9.992 --seeds 3 --sources top,slice \
	--out build/bench_sweep/ci -j $1

bench-sweep-ci: eco-m1-sources
	$(call bench_sweep_ci,$(BENCH_SWEEP_JOBS))

ci-bench-sweep:
	$(call ci_part,bench-sweep,$(call bench_sweep_ci,$(CI_SWEEP_JOBS)))

# PARTS
CI_PARTS := ci-flow ci-flow-1200 ci-checks ci-slice-tests ci-layout-checks ci-layout-checks-1200 \
	$(addprefix ci-function-,$(CI_FUNCTION_LEVELS)) \
	$(addprefix ci-early-,$(CI_EARLY_LEVELS) $(CI_EARLY_LEVELS_1200)) ci-bench-sweep

.PHONY: $(CI_PARTS)

ci-parts: $(CI_PARTS)
