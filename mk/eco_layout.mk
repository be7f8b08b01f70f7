.PHONY: eco-m1 eco-paths-m1 eco-m1-layout check-eco-nets-m1 check-eco-tables-m1 check-eco-terms-m1 check-floorplan-m1 check-slvt-m1 \
	check-four-state-m1 check-reset-start-m1 compare-pins-m1 check-scan-shift-m1 check-flat-timing-m1 check-flat-timing-revb-m1

# METAL REVISION 1
# Each revision of the top takes the patch on its own routed 1.1 database. The base layouts are
# built by their own rules, and the patch starts only from a base whose GDS is the released one
# (eco/m1/base.sha256, the SHA-256 of the GDS files that release 1.1 signed off).
ECO_LEVELS := atsugi_fmc atsugi_fmc_revb
ECO_PATCH := eco/m1/patch.tcl
# A term's buffered copies count as equally good within this much setup slack (ps).
export ECO_SLACK_MARGIN := 30
ECO_SCRIPTS := $(addprefix flow/,eco.tcl libraries.tcl layer_rc.tcl report.tcl) $(wildcard $(STAGE_HOOKS)/eco.tcl)
ECO_SETTINGS := ECO_SLACK_MARGIN REPAIR_CORNERS SPARE_RADIUS PHYSICAL_CELLS CELL_VTS DONT_USE_CELLS MACRO_CELLS

eco-m1:
	$(MAKE) LEVEL=atsugi_fmc eco-m1-layout

ifeq ($(LEVEL),atsugi_fmc)
eco-m1-layout: $(foreach level,$(ECO_LEVELS),build/pnr/$(level)_m1/final.gds)

# $(call eco_level,BASE LEVEL)
define eco_level
build/pnr/$1_m1/8_final.hash: FORCE
	@grep " build/pnr/$1/final.gds$$$$" eco/m1/base.sha256 | sha256sum --check --quiet \
		|| { echo "the base of $1_m1 is not release 1.1's layout: build/pnr/$1/final.gds differs"; exit 1; }
	@$$(call fingerprint,$$@,build/pnr/$1/8_final.odb build/pnr/$1/8_final.def build/pnr/$1/8_final.spef $(ECO_PATCH) $(ECO_SCRIPTS) $(REPAIR_SDC) $(SLICE_VIEW_FILES),$$(call settings,$(ECO_SETTINGS)) $$(TOOL_VERSIONS))

build/pnr/$1_m1/8_final.odb: build/pnr/$1_m1/8_final.hash
	@echo "$1_m1 eco"
	@mkdir -p build/pnr/$1_m1
	@start=$$$$(date +%s); \
	STAGE=eco START=$(CURDIR)/build/pnr/$1/8_final.odb START_SPEF=$(CURDIR)/build/pnr/$1/8_final.spef PATCH=$(CURDIR)/$(ECO_PATCH) PATCH_NAME=$(ECO_PATCH) LEVEL_NAME=$1 \
		RESULTS=$(CURDIR)/build/pnr/$1_m1 CORNERS="$(REPAIR_CORNERS)" SDC=$(CURDIR)/$(REPAIR_SDC) \
		$$(call layout,flow/eco.tcl,build/pnr/$1_m1/eco.log) \
		|| { grep -E "CHECK FAILED|Error" build/pnr/$1_m1/eco.log; tail -5 build/pnr/$1_m1/eco.log; exit 1; }; \
	echo "eco $$$$(( $$$$(date +%s) - start )) s" > build/pnr/$1_m1/runtime.txt
	cp build/pnr/$1/scan_chains.txt build/pnr/$1_m1/scan_chains.txt

build/pnr/$1_m1/final.gds: build/pnr/$1_m1/8_final.odb $(SLICE_DIR)/final.gds
	$$(call gds,build/pnr/$1_m1/8_final.odb,$$@,$(SLICE_DIR)/final.gds,build/pnr/$1_m1/gds.log)
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_level,$(level))))
endif

# CHECKS
# Only the nets that the patch connects or releases may differ from the base, and the committed
# spare-use tables and goals must be those that the last patch wrote.
check-eco-nets-m1:
	$(foreach level,$(ECO_LEVELS),scripts/check_eco_nets build/pnr/$(level)/8_final.def build/pnr/$(level)_m1/8_final.def \
		build/pnr/$(level)_m1/eco_nets.txt &&) true

check-eco-tables-m1:
	$(foreach level,$(ECO_LEVELS),cmp build/pnr/$(level)_m1/spare_use.txt eco/m1/$(level)_spare_use.txt && \
		cmp build/pnr/$(level)_m1/rerouted.toml signoff/$(level)_m1.rerouted.toml &&) true

# The patch's terms must carry the functions that it names, in the netlist of each base.
check-eco-terms-m1:
	$(foreach level,$(ECO_LEVELS),eco/m1/find_terms.py build/pnr/$(level)/8_final.v --check $(ECO_PATCH) &&) true

# The spares that the patch uses are listed and accepted, and every other spare must still be
# tied and open. The ECO stage writes no dont_touch list, so each one is read from the ECO
# database as it stands, and no layout is built for the check.
check-floorplan-m1:
	$(foreach level,$(ECO_LEVELS),test -f build/pnr/$(level)_m1/8_final.odb || { echo "missing input build/pnr/$(level)_m1/8_final.odb"; exit 1; }; \
		mkdir -p $(CHECKS_DIR)/$(level)_m1; \
		DATABASE=$(CURDIR)/build/pnr/$(level)_m1/8_final.odb DONT_TOUCH=$(CURDIR)/$(CHECKS_DIR)/$(level)_m1/8_final.dont_touch \
			$(call layout,scripts/write_dont_touch.tcl,$(CHECKS_DIR)/$(level)_m1/dont_touch.log) \
			|| { tail -5 $(CHECKS_DIR)/$(level)_m1/dont_touch.log; exit 1; };)
	scripts/check_floorplan top build/pnr/atsugi_fmc_m1/8_final.def --spares build/pnr/atsugi_fmc/spares.txt \
		--spare-use eco/m1/atsugi_fmc_spare_use.txt --dont-touch $(CHECKS_DIR)/atsugi_fmc_m1/8_final.dont_touch
	scripts/check_floorplan top build/pnr/atsugi_fmc_revb_m1/8_final.def --is-revision-b --spares build/pnr/atsugi_fmc/spares.txt \
		--spare-use eco/m1/atsugi_fmc_revb_spare_use.txt --dont-touch $(CHECKS_DIR)/atsugi_fmc_revb_m1/8_final.dont_touch

check-slvt-m1:
	$(foreach level,$(ECO_LEVELS),scripts/check_slvt build/pnr/$(level)_m1/8_final.def &&) true

# Both revisions carry the same patched RTL, which these simulations read.
ECO_M1_REPLACE := --replace rtl/fmc_reg_core.sv=build/eco/m1/rtl/fmc_reg_core.sv

check-four-state-m1: build/eco/m1/rtl/fmc_reg_core.sv
	scripts/check_four_state --work $(CHECKS_DIR)/four_state_m1 --simulator '$(CHECK_SIMULATOR)' $(ECO_M1_REPLACE)

check-reset-start-m1: build/eco/m1/rtl/fmc_reg_core.sv
	scripts/check_reset_start --work $(CHECKS_DIR)/reset_start_m1 --simulator '$(RESET_START_SIMULATOR)' $(ECO_M1_REPLACE)

compare-pins-m1:
	scripts/compare_pins build/pnr/atsugi_fmc_m1/8_final.def build/pnr/atsugi_fmc_revb_m1/8_final.def

# These read the netlists and parasitics of the levels' whole sign-off runs.
check-scan-shift-m1:
	$(foreach level,$(ECO_LEVELS),scripts/check_scan_shift atsugi_fmc --netlist $(call final_netlist,$(level)_m1) \
		--slice-netlist $(call final_netlist,fmc_slice) --work $(CHECKS_DIR)/$(level)_m1/scan_final \
		--simulator '$(SCAN_SIMULATOR)' --seconds 3600 --slice-stand-in &&) true

check-flat-timing-m1:
	scripts/check_flat_timing --top-netlist $(call final_netlist,atsugi_fmc_m1) --slice-netlist $(call final_netlist,fmc_slice) \
		--parasitics $(call final_parasitics,atsugi_fmc_m1) $(call final_parasitics,fmc_slice) \
		--slice-views $(SLICE_DIR) --work $(CHECKS_DIR)/flat_final_m1 --timer '$(CHECK_TIMER)'

check-flat-timing-revb-m1:
	scripts/check_flat_timing --top-netlist $(call final_netlist,atsugi_fmc_revb_m1) --slice-netlist $(call final_netlist,fmc_slice) \
		--parasitics $(call final_parasitics,atsugi_fmc_revb_m1) $(call final_parasitics,fmc_slice) \
		--slice-views $(SLICE_DIR) --work $(CHECKS_DIR)/flat_final_revb_m1 --timer '$(CHECK_TIMER)'

# PATHS THROUGH THE PATCH
# Worst setup and hold slack into the endpoints that the patch reaches, and into revision A's
# worst path of 1.1, at every corner of the func mode, in 1.1's whole sign-off run and the ECO's,
# so make signoff comes first.
eco-paths-m1:
	@for level in atsugi_fmc atsugi_fmc_revb; do \
		scripts/eco_path_table build/signoff/$${level}_full build/signoff/$${level}_m1_full || exit 1; \
	done
