LEVEL ?= fmc_slice
# A speed grade other than release 1.x's names its levels LEVEL_GRADE, with their own constraints,
# design files, settings and build folders (flow/LEVEL_GRADE.mk).
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
NAME := $(LEVEL)$(GRADE_SUFFIX)

comma := ,
space := $(subst ,, )

include flow/settings.mk
include flow/$(LEVEL).mk
ifneq ($(GRADE),)
include flow/$(NAME).mk
endif
include tools/tools.mk
-include tools/checks.mk
ifneq ($(GRADE_STAGE_HOOKS),)
export STAGE_HOOK_BASE := $(STAGE_HOOKS)
export STAGE_HOOKS := $(GRADE_STAGE_HOOKS)
endif

SYNTH_DIR := build/synth/$(NAME)
PNR_DIR := build/pnr/$(NAME)
NETLIST := $(SYNTH_DIR)/netlist.v
FUNC_SDC := constraints/$(NAME)_func.sdc
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(NAME).json'))['files']))")

export FLOW_DIR := $(CURDIR)/flow
export DESIGN := $(LEVEL)
export NETLIST_FILE := $(CURDIR)/$(NETLIST)
export SDC := $(CURDIR)/$(FUNC_SDC)
export RESULTS := $(CURDIR)/$(PNR_DIR)
export SLICE_VIEWS := $(CURDIR)/build/pnr/fmc_slice$(GRADE_SUFFIX)

.DELETE_ON_ERROR:
.PHONY: FORCE synth place cts route gds abstract picture picture-routed equivalence-synth equivalence-place \
	synth-slice place-slice route-slice gds-slice abstract-slice equivalence-slice synth-top place-top \
	route-top gds-top images images-routed ci ci-checks ci-signoff signoff signoff-layouts signoff-1200 check-floorplan-final \
	check-slvt-final cost clean bench-sweep bench-sweep-ci

# LEVELS
synth-slice:
	$(MAKE) LEVEL=fmc_slice synth
place-slice:
	$(MAKE) LEVEL=fmc_slice place
route-slice:
	$(MAKE) LEVEL=fmc_slice route
gds-slice:
	$(MAKE) LEVEL=fmc_slice gds
abstract-slice:
	$(MAKE) LEVEL=fmc_slice abstract
equivalence-slice:
	$(MAKE) LEVEL=fmc_slice equivalence-synth equivalence-place
synth-top:
	$(MAKE) LEVEL=atsugi_fmc synth
place-top: abstract-slice
	$(MAKE) LEVEL=atsugi_fmc place
route-top: abstract-slice
	$(MAKE) LEVEL=atsugi_fmc route
gds-top: abstract-slice gds-slice
	$(MAKE) LEVEL=atsugi_fmc gds
images: place-slice place-top
	$(MAKE) LEVEL=fmc_slice picture
	$(MAKE) LEVEL=atsugi_fmc picture
path-classes-slice-1200:
	$(MAKE) GRADE=1200 LEVEL=fmc_slice path-classes
path-classes-top-1200:
	$(MAKE) GRADE=1200 LEVEL=atsugi_fmc path-classes
images-routed: route-slice route-top
	$(MAKE) LEVEL=fmc_slice picture-routed
	$(MAKE) LEVEL=atsugi_fmc picture-routed

# SPEED GRADE 1.2 GHZ

# The grade takes the pins of 1.x's floorplans, which are built first.
released-floorplans:
	$(MAKE) LEVEL=fmc_slice build/pnr/fmc_slice/1_floorplan.odb
	$(MAKE) abstract-slice
	$(MAKE) LEVEL=atsugi_fmc build/pnr/atsugi_fmc/1_floorplan.odb

synth-slice-1200:
	$(MAKE) GRADE=1200 LEVEL=fmc_slice synth
place-slice-1200: released-floorplans
	$(MAKE) GRADE=1200 LEVEL=fmc_slice place
route-slice-1200: released-floorplans
	$(MAKE) GRADE=1200 LEVEL=fmc_slice route
gds-slice-1200: released-floorplans
	$(MAKE) GRADE=1200 LEVEL=fmc_slice gds
abstract-slice-1200: released-floorplans
	$(MAKE) GRADE=1200 LEVEL=fmc_slice abstract
equivalence-slice-1200: released-floorplans
	$(MAKE) GRADE=1200 LEVEL=fmc_slice equivalence-synth equivalence-place
synth-top-1200: eco-m1-sources
	$(MAKE) GRADE=1200 LEVEL=atsugi_fmc synth
place-top-1200: eco-m1-sources abstract-slice-1200 released-floorplans
	$(MAKE) GRADE=1200 LEVEL=atsugi_fmc place
route-top-1200: eco-m1-sources abstract-slice-1200 released-floorplans
	$(MAKE) GRADE=1200 LEVEL=atsugi_fmc route
gds-top-1200: eco-m1-sources abstract-slice-1200 gds-slice-1200 released-floorplans
	$(MAKE) GRADE=1200 LEVEL=atsugi_fmc gds

# The grade's functional constraints are written from release 1.x's, and the committed copies
# must be those that the generator writes.
GRADE_CONSTRAINTS := $(foreach level,fmc_slice atsugi_fmc,constraints/$(level)_1200_func.sdc)

grade-constraints:
	$(foreach sdc,$(GRADE_CONSTRAINTS),scripts/grade_constraints $(subst _1200,,$(sdc)) 833.3 -o $(sdc) &&) true

check-grade-constraints:
	mkdir -p build/checks/grade_constraints
	$(foreach sdc,$(GRADE_CONSTRAINTS),scripts/grade_constraints $(subst _1200,,$(sdc)) 833.3 \
		-o build/checks/grade_constraints/$(notdir $(sdc)) > /dev/null && \
		cmp build/checks/grade_constraints/$(notdir $(sdc)) $(sdc) &&) true

# FINGERPRINTS
# A stage runs again only when the content of its inputs or settings changes. Each fingerprint
# holds the one of the stage before it, so a change runs every later stage too.
# $(call fingerprint,FILE,INPUT FILES,SETTINGS)
define fingerprint
mkdir -p $(dir $1)
{ sha256sum $2; echo '$3'; } | sha256sum | cut -c1-64 > $1.new
if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

settings = $(foreach name,$1,$(name)=$($(name)))

# SYNTHESIS
synth: $(NETLIST)

# A level's sources may include copies patched from release 1.1's (mk/eco.mk), made first.
$(SYNTH_DIR)/netlist.hash: $(filter build/eco/m1/%,$(RTL)) FORCE
	@$(call fingerprint,$@,$(RTL) tools/synth.tcl tools/tools.mk $(FUNC_SDC) /opt/signoff/sdc.tcl,$(TOOL_VERSIONS) $(LEVEL) $(BLACKBOXES))

$(NETLIST): $(SYNTH_DIR)/netlist.hash
	rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(LEVEL),$(SYNTH_DIR),$(FUNC_SDC),$(BLACKBOXES),$(RTL)) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "^ +[0-9]+ +[0-9.]+ cells$$|^(wns|tns|area) " $(SYNTH_DIR)/synth.log

# LAYOUT STAGES
FLOORPLAN_SETTINGS := TAP_CELL CORE_UTILIZATION CORE_MARGIN DIE_WIDTH DIE_HEIGHT ROW_HEIGHT SITE_WIDTH \
	SLICE_CHANNEL NORTH_RESERVE AXI_ZONE MACRO_COLUMN_GAP SLICE_PIN_CLEARANCE MACRO_HALO \
	MIN_ROUTING_LAYER MAX_ROUTING_LAYER PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL MACRO_CELLS \
	CELL_VTS DONT_USE_CELLS M7_STRAP_WIDTH M7_STRAP_PITCH M7_STRAP_OFFSET
GRID_SETTINGS := TAP_CELL TAP_DISTANCE MACRO_HALO M5_STRAP_PITCH M7_STRAP_WIDTH M7_STRAP_PITCH M7_STRAP_OFFSET \
	MEMORY_M7_PITCH MEMORY_M7_OFFSET
SCAN_SETTINGS := SCAN_EXCLUDE
PLACE_SETTINGS := SCAN_CLOCKS LOCKUP_LATCH PLACE_DENSITY SETUP_MARGIN SLEW_MARGIN SLVT_SHARE_LIMIT MACRO_ORIENTATIONS PORT_BUFFERS \
	MACRO_HALO SPARE_MIX SPARE_TIE SPARE_RADIUS SPARE_SHARE SPARE_CLOCK SPARE_NORTH_RESERVE
CTS_SETTINGS := REPAIR_CORNERS MACRO_CLOCK_PINS CLOCK_TAP_BUFFER CLOCK_DELAY_MATCH CLOCK_DELAY_BUFFER \
	CLOCK_DELAY_TOLERANCE SLEW_MARGIN CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_MAX_SLEW SETUP_MARGIN HOLD_MARGIN HOLD_CELLS
ROUTE_SETTINGS := REPAIR_CORNERS SLEW_MARGIN MIN_CLOCK_LAYER ROUTING_ADJUSTMENT SETUP_MARGIN HOLD_MARGIN HOLD_CELLS $(GRADE_ROUTE_SETTINGS)
FINAL_SETTINGS := REPAIR_CORNERS FILL_CELLS PHYSICAL_CELLS

# Stages behind the clock tree time slow and fast together and read the SDC with the tree built.
# Their SDC keeps hold between the two clocks, which the shift mode times from one source, and
# the release of the resets, which that mode times as tester inputs (constraints/LEVEL_repair.sdc).
REPAIR_SDC := $(PNR_DIR)/repair.sdc
REPAIR_ENV := CORNERS="$(REPAIR_CORNERS)" CLOCK_TREE_BUILT=1 SDC=$(CURDIR)/$(REPAIR_SDC)
5_cts_ENV := CORNERS="$(REPAIR_CORNERS)" SDC=$(CURDIR)/$(REPAIR_SDC)
6_groute_ENV := $(REPAIR_ENV)
7_droute_ENV := $(REPAIR_ENV)
8_final_ENV := $(REPAIR_ENV)

# $(call stage,STAGE,PREVIOUS FINGERPRINT,PREVIOUS OUTPUT,SCRIPT,SETTINGS,SOURCED SCRIPTS,OTHER INPUTS)
define stage
$(PNR_DIR)/$1.hash: $2 $7 FORCE
	@$$(call fingerprint,$$@,$2 $(addprefix flow/,$4 $6) $(FUNC_SDC) $7 $(wildcard $(STAGE_HOOKS)/$1.tcl $(addsuffix /$1.tcl,$(STAGE_HOOK_BASE))),$$(call settings,$5) $$(LAYOUT_VERSIONS))

$(PNR_DIR)/$1.odb: $(PNR_DIR)/$1.hash | $3
	@echo "$(NAME) $1"
	@start=$$$$(date +%s); \
	STAGE=$1 PREVIOUS_STAGE=$(basename $(notdir $3)) $$($1_ENV) $$(call layout,flow/$4,$(PNR_DIR)/$1.log) \
		|| { grep -E "CHECK FAILED|Error" $(PNR_DIR)/$1.log; tail -5 $(PNR_DIR)/$1.log; exit 1; }; \
	echo "$1 $$$$(( $$$$(date +%s) - start )) s" >> $(PNR_DIR)/runtime.txt
endef

# Stages on a routed layout have it extracted by OpenROAD, as sign-off does (flow/extraction.tcl).
LAYOUT_VERSIONS = $(TOOL_VERSIONS) extraction $(shell openroad -version 2>&1 | head -1)
STAGE_SCRIPTS := libraries.tcl read_stage.tcl save_stage.tcl layer_rc.tcl extraction.tcl signoff_parasitics.tcl reference_override.tcl

$(eval $(call stage,1_floorplan,$(SYNTH_DIR)/netlist.hash,$(NETLIST),floorplan_$(LEVEL).tcl,$(FLOORPLAN_SETTINGS),$(STAGE_SCRIPTS) read_design.tcl pin_reference.tcl,$(SLICE_VIEW_FILES) $(PIN_REFERENCE_DEF)))
$(eval $(call stage,2_grid,$(PNR_DIR)/1_floorplan.hash,$(PNR_DIR)/1_floorplan.odb,grid_$(LEVEL).tcl,$(GRID_SETTINGS),$(STAGE_SCRIPTS)))
$(eval $(call stage,3_scan,$(PNR_DIR)/2_grid.hash,$(PNR_DIR)/2_grid.odb,scan.tcl,$(SCAN_SETTINGS),$(STAGE_SCRIPTS) scan_chains.tcl))
$(eval $(call stage,4_place,$(PNR_DIR)/3_scan.hash,$(PNR_DIR)/3_scan.odb,place.tcl,$(PLACE_SETTINGS),$(STAGE_SCRIPTS) scan_chains.tcl spares.tcl checks.tcl report.tcl))
REPAIR_ADDITIONS := $(wildcard constraints/$(LEVEL)_repair.sdc)
$(REPAIR_SDC): $(FUNC_SDC) $(REPAIR_ADDITIONS) $(wildcard flow/$(NAME).mk)
	mkdir -p $(dir $@)
	grep -v -e '^set_false_path -hold -from \[get_clocks' -e '^set_false_path -hold -from \[get_ports' $< \
		$(if $(REPAIR_REG_CLK_PERIOD),| sed 's/^create_clock -name reg_clk -period [0-9.]* /create_clock -name reg_clk -period $(REPAIR_REG_CLK_PERIOD) /') \
		| cat - $(REPAIR_ADDITIONS) > $@

$(eval $(call stage,5_cts,$(PNR_DIR)/4_place.hash,$(PNR_DIR)/4_place.odb,cts.tcl,$(CTS_SETTINGS),$(STAGE_SCRIPTS) clock_taps.tcl report.tcl,$(REPAIR_SDC)))
$(eval $(call stage,6_groute,$(PNR_DIR)/5_cts.hash,$(PNR_DIR)/5_cts.odb,global_route.tcl,$(ROUTE_SETTINGS),$(STAGE_SCRIPTS) report.tcl,$(REPAIR_SDC)))
$(eval $(call stage,7_droute,$(PNR_DIR)/6_groute.hash,$(PNR_DIR)/6_groute.odb,detail_route.tcl,$(ROUTE_SETTINGS),$(STAGE_SCRIPTS),$(REPAIR_SDC)))
# A level that lists ECO_HOLD_CELLS mends the last hold misses by script on the routed database
# (flow/eco_timing.tcl) between the route and the final stage.
ECO_SETTINGS_TIMING := ECO_HOLD_CELLS ECO_HOLD_MARGIN ECO_HOLD_FLOOR ECO_SETUP_MARGIN ECO_ROUNDS ECO_SMALLEST_DELAY ECO_SETUP_PASS ECO_SETUP_REPAIR
7_eco_ENV := $(REPAIR_ENV) CORNERS="slow typical fast" SDC_ON_EXTRACTION=1
ifneq ($(ECO_HOLD_CELLS),)
$(eval $(call stage,7_eco,$(PNR_DIR)/7_droute.hash,$(PNR_DIR)/7_droute.odb,eco_timing.tcl,$(ROUTE_SETTINGS) $(ECO_SETTINGS_TIMING),$(STAGE_SCRIPTS) report.tcl,$(REPAIR_SDC)))
FINAL_FROM := 7_eco
else
FINAL_FROM := 7_droute
endif
$(eval $(call stage,8_final,$(PNR_DIR)/$(FINAL_FROM).hash,$(PNR_DIR)/$(FINAL_FROM).odb,final.tcl,$(FINAL_SETTINGS),$(STAGE_SCRIPTS) scan_chains.tcl report.tcl,$(REPAIR_SDC)))

place: $(PNR_DIR)/4_place.odb
cts: $(PNR_DIR)/5_cts.odb
route: $(PNR_DIR)/8_final.odb

# GDS
# The memories have no layout of their own, and the slice's GDS goes into the top's.
gds: $(PNR_DIR)/final.gds

$(PNR_DIR)/final.gds: $(PNR_DIR)/8_final.odb $(GDS_BLOCKS)
	$(call gds,$(PNR_DIR)/8_final.odb,$@,$(GDS_BLOCKS),$(PNR_DIR)/gds.log)

# SLICE ABSTRACT
# The views are written from the routed slice with its extracted parasitics. Each timing view is written in a session of its own corner, from constraints without the
# driving cell, which would otherwise be counted into every arc.
ABSTRACT_CORNERS := slow typical fast
abstract: $(foreach corner,$(ABSTRACT_CORNERS),$(PNR_DIR)/$(LEVEL)_$(corner).lib) $(PNR_DIR)/$(LEVEL).lef

$(PNR_DIR)/abstract.sdc: $(FUNC_SDC)
	grep -v '^set_driving_cell' $< > $@

$(PNR_DIR)/$(LEVEL)_%.lib: $(PNR_DIR)/8_final.odb $(PNR_DIR)/abstract.sdc flow/abstract.tcl
	CORNER=$* STAGE=abstract PREVIOUS_STAGE=8_final $(call layout,flow/abstract.tcl,$(PNR_DIR)/abstract_$*.log)

$(PNR_DIR)/$(LEVEL).lef: $(PNR_DIR)/$(LEVEL)_slow.lib

# EQUIVALENCE
# The checker works in the real build folder, with its inputs one level below.
EQUIVALENCE_DIR = $(shell mkdir -p build/equivalence && realpath build/equivalence)/$(NAME)/$1
EQUIVALENCE_WALL_SECONDS := 600

equivalence-synth: $(NETLIST)
	rm -rf $(call EQUIVALENCE_DIR,synth) && mkdir -p $(call EQUIVALENCE_DIR,synth)/inputs
	cp $(NETLIST) $(call EQUIVALENCE_DIR,synth)/inputs/netlist.v
	cp -r $(SYNTH_DIR)/stages $(call EQUIVALENCE_DIR,synth)/inputs/stages
	$(call reference,$(LEVEL),$(call EQUIVALENCE_DIR,synth)/inputs/reference.v,,$(RTL)) \
		> $(call EQUIVALENCE_DIR,synth)/reference.log 2>&1
	$(call equivalence_job,$(call EQUIVALENCE_DIR,synth)/job.yaml,$(LEVEL),inputs/reference.v,inputs/netlist.v,inputs/stages,)
	$(call equivalence,$(call EQUIVALENCE_DIR,synth),job.yaml) > $(call EQUIVALENCE_DIR,synth)/equivalence.log 2>&1 \
		|| { tail -20 $(call EQUIVALENCE_DIR,synth)/equivalence.log; exit 1; }
	tail -3 $(call EQUIVALENCE_DIR,synth)/equivalence.log

# The placed netlist holds the scan flops, so scan_en is held low and the scan outputs are
# taken off both sides.
equivalence-place: $(PNR_DIR)/4_place.odb
	rm -rf $(call EQUIVALENCE_DIR,place) && mkdir -p $(call EQUIVALENCE_DIR,place)/inputs
	STAGE=4_place EQUIVALENCE_NETLIST=$(call EQUIVALENCE_DIR,place)/inputs/netlist.v \
		$(call layout,flow/equivalence_netlist.tcl,$(call EQUIVALENCE_DIR,place)/netlist.log)
	cp -r $(SYNTH_DIR)/stages $(call EQUIVALENCE_DIR,place)/inputs/stages
	$(call reference,$(LEVEL),$(call EQUIVALENCE_DIR,place)/inputs/reference.v,$(SCAN_OUTPUTS),$(RTL)) \
		> $(call EQUIVALENCE_DIR,place)/reference.log 2>&1
	$(call equivalence_job,$(call EQUIVALENCE_DIR,place)/job.yaml,$(LEVEL),inputs/reference.v,inputs/netlist.v,inputs/stages,scan_en: 0)
	$(call equivalence,$(call EQUIVALENCE_DIR,place),job.yaml) > $(call EQUIVALENCE_DIR,place)/equivalence.log 2>&1 \
		|| { tail -20 $(call EQUIVALENCE_DIR,place)/equivalence.log; exit 1; }
	tail -3 $(call EQUIVALENCE_DIR,place)/equivalence.log

# PICTURES
picture: doc/images/$(NAME)_placed.png
picture-routed: doc/images/$(NAME)_routed.png

doc/images/$(NAME)_placed.png: $(PNR_DIR)/4_place.odb flow/picture.tcl flow/$(LEVEL).mk
	mkdir -p doc/images
	STAGE=4_place IMAGE=$(CURDIR)/$@ IMAGE_WIDTH=$(IMAGE_WIDTH) IMAGE_DENSITY=$(IMAGE_DENSITY) IMAGE_WIRES=0 \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
		|| { tail -5 $(PNR_DIR)/picture.log; exit 1; }

doc/images/$(NAME)_routed.png: $(PNR_DIR)/8_final.odb flow/picture.tcl flow/$(LEVEL).mk
	mkdir -p doc/images
	STAGE=8_final IMAGE=$(CURDIR)/$@ IMAGE_WIDTH=$(IMAGE_WIDTH) IMAGE_DENSITY=0 IMAGE_WIRES=1 \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(PNR_DIR)/picture_routed.log 2>&1 \
		|| { tail -5 $(PNR_DIR)/picture_routed.log; exit 1; }

# SIGN-OFF
# Every level of both grades is rebuilt to GDS, 1.x's first, since the grade takes its pins from
# 1.x's floorplans. The layouts are made one make at a time, because two makes that fingerprint
# the same stage at once collide. The sign-off runs invoke no make, so they go side by side: both
# slices first, because a top's run reads its slice's, then the tops two at a time at
# SIGNOFF_TOP_JOBS jobs each, 1.x's pair and then the grade's. With all four tops side by side
# the kernel ended one run for want of memory (run r13). The project's own checks read the runs'
# folders and follow them, one make at a time. Each step prints one line, and the target fails
# when any of them does.
SIGNOFF_LEVELS := fmc_slice atsugi_fmc atsugi_fmc_revb
SIGNOFF_LEVELS_1200 := fmc_slice_1200 atsugi_fmc_1200 atsugi_fmc_revb_1200
SIGNOFF_SLICE_JOBS := 7
SIGNOFF_TOP_JOBS := 7
# The run renews runs/signoff.csv, whose figures the record check compares.
SIGNOFF_RECORD := --record
SIGNOFF_CHECKS := check-scan-shift check-four-state check-reset-start check-flat-timing check-floorplan-final \
	check-slvt-final check-rate-loop compare-pins check-slice-tests check-flat-timing-revb

# $(call signoff_level,LEVEL,JOBS): the level's line goes to signoff_levels.txt
signoff_level = signoff run signoff/$1.toml -j $2 $(SIGNOFF_RECORD) --out build/signoff/$1_full \
	> build/signoff/$1_full.log 2>&1; \
	verdict=$$(grep -o "SIGNOFF [A-Z]*" build/signoff/$1_full.log | tail -1); \
	echo "$1: $${verdict:-no verdict}" >> $(CHECKS_DIR)/signoff_levels.txt; \
	test "$$verdict" = "SIGNOFF PASS"

# $(call own_checks,CHECKS): one line a check
own_checks = for check in $1; do \
		if $(MAKE) --no-print-directory $$check > $(CHECKS_DIR)/$$check.log 2>&1; then \
			echo "$$check: pass"; \
		else \
			echo "$$check: FAIL ($(CHECKS_DIR)/$$check.log)"; \
		fi; \
	done

signoff: signoff-layouts
	@mkdir -p build/signoff $(CHECKS_DIR); \
	rm -f $(CHECKS_DIR)/signoff_levels.txt $(CHECKS_DIR)/signoff_checks.txt; \
	status=0; \
	( $(call signoff_level,fmc_slice,$(SIGNOFF_SLICE_JOBS)) ) & slice=$$!; \
	( $(call signoff_level,fmc_slice_1200,$(SIGNOFF_SLICE_JOBS)) ) & slice_1200=$$!; \
	wait $$slice || status=1; \
	wait $$slice_1200 || status=1; \
	for pair in "atsugi_fmc atsugi_fmc_revb" "atsugi_fmc_1200 atsugi_fmc_revb_1200"; do \
		tops=""; \
		for level in $$pair; do \
			( $(call signoff_level,$${level},$(SIGNOFF_TOP_JOBS)) ) & tops="$$tops $$!"; \
		done; \
		for top in $$tops; do wait $$top || status=1; done; \
	done; \
	$(call own_checks,$(SIGNOFF_CHECKS)) > $(CHECKS_DIR)/signoff_checks.txt; \
	cat $(CHECKS_DIR)/signoff_levels.txt $(CHECKS_DIR)/signoff_checks.txt; \
	test $$(grep -c ": pass$$" $(CHECKS_DIR)/signoff_checks.txt) -eq $(words $(SIGNOFF_CHECKS)) \
		|| status=1; \
	$(MAKE) grade-checks || status=1; \
	exit $$status

signoff-layouts:
	$(MAKE) gds-slice abstract-slice gds-top
	$(MAKE) revb
	$(MAKE) gds-slice-1200 abstract-slice-1200 gds-top-1200
	$(MAKE) revb-1200

# SIGN-OFF OF THE 1.2 GHZ GRADE ALONE
# The grade's slice is signed off first, because the tops' runs read it, then both revisions
# side by side, and the grade's own checks follow.
signoff-1200:
	$(MAKE) gds-slice-1200 abstract-slice-1200 gds-top-1200
	$(MAKE) revb-1200
	@mkdir -p build/signoff $(CHECKS_DIR); \
	rm -f $(CHECKS_DIR)/signoff_levels.txt; \
	status=0; \
	$(call signoff_level,fmc_slice_1200,$(SIGNOFF_SLICE_JOBS)) || status=1; \
	( $(call signoff_level,atsugi_fmc_1200,$(SIGNOFF_TOP_JOBS)) ) & top_a=$$!; \
	( $(call signoff_level,atsugi_fmc_revb_1200,$(SIGNOFF_TOP_JOBS)) ) & top_b=$$!; \
	wait $$top_a || status=1; \
	wait $$top_b || status=1; \
	$(MAKE) grade-checks || status=1; \
	cat $(CHECKS_DIR)/signoff_levels.txt; \
	exit $$status

# Floorplan and threshold-voltage rules on the final layouts. Revision A's outline is judged with
# revision B's, and revision B's own floorplan without the room that revision A keeps for it.
# Revision B keeps the spares of revision A's plan.
check-floorplan-final:
	scripts/check_floorplan slice build/pnr/fmc_slice/8_final.def --spares build/pnr/fmc_slice/spares.txt
	scripts/check_floorplan top build/pnr/atsugi_fmc/8_final.def --revision-b build/pnr/atsugi_fmc_revb/8_final.def \
		--spares build/pnr/atsugi_fmc/spares.txt
	scripts/check_floorplan top build/pnr/atsugi_fmc_revb/8_final.def --is-revision-b --spares build/pnr/atsugi_fmc/spares.txt

check-slvt-final:
	scripts/check_slvt build/pnr/fmc_slice/8_final.def
	scripts/check_slvt build/pnr/atsugi_fmc/8_final.def
	scripts/check_slvt build/pnr/atsugi_fmc_revb/8_final.def

# COST
# Cells, spares, hold cells, areas and leakage at TT of each final layout, revision B's with
# revision A's settings.
COST_LEVELS := fmc_slice atsugi_fmc atsugi_fmc_revb

cost:
	$(MAKE) LEVEL=fmc_slice build/pnr/fmc_slice/cost.rpt
	$(MAKE) LEVEL=atsugi_fmc build/pnr/atsugi_fmc/cost.rpt build/pnr/atsugi_fmc_revb/cost.rpt
	@for level in $(COST_LEVELS); do echo "$$level: $$(tr '\n' ' ' < build/pnr/$$level/cost.rpt)"; done

build/pnr/%/cost.rpt: build/pnr/%/8_final.odb flow/cost.tcl
	STAGE=cost CORNER=typical DATABASE=$(CURDIR)/$< REPORT=$(CURDIR)/$@ RESULTS=$(CURDIR)/$(dir $@) \
		$(call layout,flow/cost.tcl,$(dir $@)cost.log) || { tail -5 $(dir $@)cost.log; exit 1; }

clean:
	rm -rf build/synth build/pnr build/equivalence $(SIGNOFF_OUT)

include mk/revision_b.mk mk/handoff.mk
include mk/eco.mk
include flow/path_classes.mk
include mk/grade_checks.mk
-include mk/slice_tests.mk
include mk/ci.mk
