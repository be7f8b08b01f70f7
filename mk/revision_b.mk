include flow/atsugi_fmc_revb.mk

.PHONY: revb revb-layout compare-pins image-revb picture-revb

# REVISION B
# Revision B starts from revision A's final database as it stands, and make builds neither
# revision A nor the slice for it: make signoff builds them first.
revb:
	$(MAKE) LEVEL=atsugi_fmc revb-layout

revb-1200:
	$(MAKE) GRADE=1200 LEVEL=atsugi_fmc revb-layout

ifeq ($(LEVEL),atsugi_fmc)
revb-layout: $(REVB_DIR)/final.gds $(REVB_DIR)/ceded_strip.rpt $(REVB_DIR)/scan_order.txt $(REVB_DIR)/bump_map.txt \
	$(REVB_DIR)/configuration.txt

REVB_COPIED := $(REVA_DIR)/8_final.odb $(REVA_DIR)/8_final.def $(REVA_DIR)/scan_chains.txt
REVB_START := $(REVB_DIR)/start
REVB_SLICE_VIEWS := $(SLICE_DIR)/fmc_slice.lef $(foreach corner,$(REPAIR_CORNERS),$(SLICE_DIR)/fmc_slice_$(corner).lib)
REVB_ENV := RESULTS=$(CURDIR)/$(REVB_DIR) SLICE_VIEWS=$(CURDIR)/$(SLICE_DIR) REVISION_A=$(CURDIR)/$(REVB_START)
# The stages behind the clock tree read revision A's repair constraints and aim at revision B's
# hold margin.
REVB_REPAIR_ENV := CORNERS="$(REPAIR_CORNERS)" CLOCK_TREE_BUILT=1 SDC=$(CURDIR)/$(REPAIR_SDC) \
	HOLD_MARGIN=$(REVB_HOLD_MARGIN)
revb_2_grid_ENV := MEMORY_M7_PITCH=$(REVB_MEMORY_M7_PITCH) MEMORY_M7_OFFSET=$(REVB_MEMORY_M7_OFFSET)
revb_5_cts_ENV := CORNERS="$(REPAIR_CORNERS)" SDC=$(CURDIR)/$(REPAIR_SDC) HOLD_MARGIN=$(REVB_HOLD_MARGIN)
revb_6_groute_ENV := $(REVB_REPAIR_ENV)
revb_7_droute_ENV := $(REVB_REPAIR_ENV)
revb_8_final_ENV := $(REVB_REPAIR_ENV)

# Each stage is fingerprinted as the stages of revision A are, and takes the hook of the stage
# of revision A with its name.
# $(call revb_stage,STAGE,PREVIOUS FINGERPRINT,PREVIOUS OUTPUT,SCRIPT,SETTINGS,SOURCED SCRIPTS,OTHER INPUTS)
define revb_stage
$(REVB_DIR)/$1.hash: $2 $7 FORCE
	@$$(call fingerprint,$$@,$2 $(addprefix flow/,$4 $6) $(FUNC_SDC) $7 $(wildcard $(STAGE_HOOKS)/$1.tcl),$$(call settings,$5) $$(LAYOUT_VERSIONS))

$(REVB_DIR)/$1.odb: $(REVB_DIR)/$1.hash | $3
	@echo "atsugi_fmc_revb $1"
	@start=$$$$(date +%s); \
	STAGE=$1 PREVIOUS_STAGE=$(basename $(notdir $3)) $(REVB_ENV) $$(revb_$1_ENV) $$(call layout,flow/$4,$(REVB_DIR)/$1.log) \
		|| { grep -E "CHECK FAILED|Error" $(REVB_DIR)/$1.log; tail -5 $(REVB_DIR)/$1.log; exit 1; }; \
	echo "$1 $$$$(( $$$$(date +%s) - start )) s" >> $(REVB_DIR)/runtime.txt
endef

# START
# Revision A's final files are copied first, so that revision B and its checks see one state of
# revision A while its layout is rebuilt. Revision A's database has the rules of its own stages
# in this make, so these files are no prerequisites, and a change of revision A's scripts cannot
# start its layout from here.
$(REVB_DIR)/1_floorplan.hash: FORCE
	@for file in $(REVB_COPIED) $(REVB_SLICE_VIEWS); do \
		test -f $$file || { echo "missing $$file: revision B starts from revision A's final database"; exit 1; }; \
	done
	@mkdir -p $(REVB_START); \
	before="$$(stat -c '%Y %s' $(REVB_COPIED))"; \
	for file in $(REVB_COPIED); do cmp -s $$file $(REVB_START)/$$(basename $$file) || cp $$file $(REVB_START)/; done; \
	test "$$before" = "$$(stat -c '%Y %s' $(REVB_COPIED))" || { echo "revision A changed while it was copied"; exit 1; }
	@$(call fingerprint,$@,$(addprefix $(REVB_START)/,$(notdir $(REVB_COPIED))) $(REVB_SLICE_VIEWS) \
		$(addprefix flow/,revb_floorplan.tcl libraries.tcl layer_rc.tcl save_stage.tcl) $(FUNC_SDC),$(call settings,$(REVB_FLOORPLAN_SETTINGS)) $(TOOL_VERSIONS))

$(REVB_DIR)/1_floorplan.odb: $(REVB_DIR)/1_floorplan.hash
	@echo "atsugi_fmc_revb 1_floorplan"
	@rm -f $(REVB_DIR)/runtime.txt
	@start=$$(date +%s); \
	STAGE=1_floorplan $(REVB_ENV) $(call layout,flow/revb_floorplan.tcl,$(REVB_DIR)/1_floorplan.log) \
		|| { grep -E "CHECK FAILED|Error" $(REVB_DIR)/1_floorplan.log; tail -5 $(REVB_DIR)/1_floorplan.log; exit 1; }; \
	echo "1_floorplan $$(( $$(date +%s) - start )) s" >> $(REVB_DIR)/runtime.txt

$(eval $(call revb_stage,2_grid,$(REVB_DIR)/1_floorplan.hash,$(REVB_DIR)/1_floorplan.odb,grid_atsugi_fmc.tcl,$(GRID_SETTINGS) REVB_MEMORY_M7_PITCH REVB_MEMORY_M7_OFFSET,$(STAGE_SCRIPTS)))
$(eval $(call revb_stage,4_place,$(REVB_DIR)/2_grid.hash,$(REVB_DIR)/2_grid.odb,revb_place.tcl,$(REVB_PLACE_SETTINGS),$(STAGE_SCRIPTS) checks.tcl report.tcl))

$(eval $(call revb_stage,5_cts,$(REVB_DIR)/4_place.hash,$(REVB_DIR)/4_place.odb,cts.tcl,$(CTS_SETTINGS) REVB_HOLD_MARGIN,$(STAGE_SCRIPTS) clock_taps.tcl report.tcl,$(REPAIR_SDC)))
$(eval $(call revb_stage,6_groute,$(REVB_DIR)/5_cts.hash,$(REVB_DIR)/5_cts.odb,global_route.tcl,$(ROUTE_SETTINGS) REVB_HOLD_MARGIN,$(STAGE_SCRIPTS) report.tcl,$(REPAIR_SDC)))
$(eval $(call revb_stage,7_droute,$(REVB_DIR)/6_groute.hash,$(REVB_DIR)/6_groute.odb,detail_route.tcl,$(ROUTE_SETTINGS) REVB_HOLD_MARGIN,$(STAGE_SCRIPTS),$(REPAIR_SDC)))
revb_7_eco_ENV := $(REVB_REPAIR_ENV) CORNERS="slow typical fast" SDC_ON_EXTRACTION=1
ifneq ($(ECO_HOLD_CELLS),)
$(eval $(call revb_stage,7_eco,$(REVB_DIR)/7_droute.hash,$(REVB_DIR)/7_droute.odb,eco_timing.tcl,$(ROUTE_SETTINGS) $(ECO_SETTINGS_TIMING) REVB_HOLD_MARGIN,$(STAGE_SCRIPTS) report.tcl,$(REPAIR_SDC)))
endif
$(eval $(call revb_stage,8_final,$(REVB_DIR)/$(FINAL_FROM).hash,$(REVB_DIR)/$(FINAL_FROM).odb,final.tcl,$(FINAL_SETTINGS),$(STAGE_SCRIPTS) scan_chains.tcl report.tcl,$(REPAIR_SDC)))

$(REVB_DIR)/final.gds: $(REVB_DIR)/8_final.odb $(SLICE_DIR)/final.gds
	$(call gds,$(REVB_DIR)/8_final.odb,$@,$(SLICE_DIR)/final.gds,$(REVB_DIR)/gds.log)

# CHECKS
# No shape of the layout and no power source may reach into the ceded strip, which starts at
# revision A's height less the north reserve.
revb_ceiling = $$(awk '/^DIEAREA/ {printf "%.3f", $$8 / 1000 * (1 - $(NORTH_RESERVE)); exit}' $1)

$(REVB_DIR)/ceded_strip.rpt: $(REVB_DIR)/8_final.odb flow/revb_ceded_strip.tcl $(REVB_CONFIG)
	DATABASE=$(CURDIR)/$< CEILING=$(call revb_ceiling,$(REVB_START)/8_final.def) REPORT=$(CURDIR)/$@.new \
		SOURCES=$(CURDIR)/$(REVB_CONFIG) \
		$(call layout,flow/revb_ceded_strip.tcl,$(REVB_DIR)/ceded_strip.log) \
		|| { cat $@.new; tail -5 $(REVB_DIR)/ceded_strip.log; exit 1; }
	mv $@.new $@
	tail -1 $@

# The chains keep revision A's order, element by element.
$(REVB_DIR)/scan_order.txt: $(REVB_DIR)/8_final.odb
	diff $(REVB_START)/scan_chains.txt $(REVB_DIR)/scan_chains.txt > $@.new \
		|| { head -20 $@.new; echo "scan chains differ from revision A"; exit 1; }
	echo "scan chains equal to revision A: $$(grep -c '^chain' $(REVB_DIR)/scan_chains.txt) chains" > $@
	rm $@.new
	cat $@

# A change of the grid moves the straps, so the bump map in the configuration must be drawn again.
$(REVB_DIR)/bump_map.txt: $(REVB_DIR)/8_final.odb $(REVB_CONFIG) scripts/bump_map
	scripts/bump_map $(REVB_DIR)/8_final.def $(REVB_BUMP_OPTIONS) > $@.new
	awk '/^# Generated by scripts\/bump_map/ {on = 1} on {print} on && /^]$$/ && ++closed == 2 {exit}' \
		$(REVB_CONFIG) | cmp -s - $@.new \
		|| { echo "the bump map in $(REVB_CONFIG) is not that of this grid; $@.new has the new one"; exit 1; }
	mv $@.new $@
	head -2 $@

# Included files cannot override each other, so revision B's configuration repeats revision A's
# apart from files, outline, ECO and power, and the repeated parts must stay equal.
revb_shared = sed -n -e '$(REVB_SHARED_FROM),2p' -e '/^\[\[mode\]\]/,/^sdc/p' -e '/^\# MACROS/,/^\# POWER/p' -e '/^\# RESETS/,$$p' $1

$(REVB_DIR)/configuration.txt: $(REVA_CONFIG) $(REVB_CONFIG)
	mkdir -p $(dir $@)
	$(call revb_shared,$(REVA_CONFIG)) > $@.a
	$(call revb_shared,$(REVB_CONFIG)) > $@.b
	diff $@.a $@.b > $@.new || { head -20 $@.new; echo "$(REVB_CONFIG) differs from $(REVA_CONFIG)"; exit 1; }
	echo "configuration shares $$(grep -c . $@.a) lines with revision A's" > $@
	rm $@.a $@.b $@.new
	cat $@

# PICTURE
picture-revb: doc/images/atsugi_fmc_revb_routed.png

doc/images/atsugi_fmc_revb_routed.png: $(REVB_DIR)/8_final.odb flow/picture.tcl flow/atsugi_fmc.mk
	mkdir -p doc/images
	STAGE=8_final RESULTS=$(CURDIR)/$(REVB_DIR) IMAGE=$(CURDIR)/$@ IMAGE_WIDTH=$(IMAGE_WIDTH) IMAGE_DENSITY=0 IMAGE_WIRES=1 \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(REVB_DIR)/picture_routed.log 2>&1 \
		|| { tail -5 $(REVB_DIR)/picture_routed.log; exit 1; }
endif

image-revb: revb
	$(MAKE) LEVEL=atsugi_fmc picture-revb

# PIN COMPARISON
# The table of both revisions' pins is kept as doc/pin_comparison.rst.
compare-pins:
	scripts/compare_pins $(REVA_DIR)/8_final.def $(REVB_DIR)/8_final.def --table doc/pin_comparison.rst
