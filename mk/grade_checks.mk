.PHONY: grade-checks grade-configuration check-configuration-1200 check-four-state-1200 check-reset-start-1200 \
	check-rate-loop-1200 check-floorplan-1200 check-slvt-1200 check-pins-1200 compare-pins-1200 check-scan-shift-1200 \
	check-scan-shift-routed-1200 check-flat-timing-1200 check-flat-timing-revb-1200 check-flat-timing-routed-1200 \
	check-flat-timing-revb-routed-1200

# CHECKS OF THE SPEED GRADE 1.2 GHZ
# Every check reads what the flow and the sign-off runs have left and fails with "missing input"
# where that is not there yet. The routed variants stand in for the sign-off netlists and
# parasitics.
GRADE_CHECKS_DIR := $(CHECKS_DIR)/grade_1200
GRADE_SLICE := build/pnr/fmc_slice_1200
GRADE_REVA := build/pnr/atsugi_fmc_1200
GRADE_REVB := build/pnr/atsugi_fmc_revb_1200
GRADE_DESIGN := designs/atsugi_fmc_1200.json
GRADE_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(GRADE_DESIGN)'))['files']))")
GRADE_BENCH = $(shell python3 -c "import json; print(' '.join(json.load(open('$(GRADE_DESIGN)'))['bench']['files']))")
GRADE_PERIOD_NS = $(shell python3 -c "import json; print(next(clock['period_ns'] for clock in \
	json.load(open('$(GRADE_DESIGN)'))['clocks'] if clock['port'] == 'clk'))")

# $(call grade_inputs,FILES)
grade_inputs = { missing=0; for file in $1; do test -f $$file || { echo "missing input $$file"; missing=1; }; done; \
	test $$missing = 0; }

# CONFIGURATIONS
# Each configuration of the grade is its 1.x counterpart with the listed differences, written
# FROM=TO, and every listed difference must be there. Revision B's parts shared with revision A
# must be equal as in 1.x, but for the limits, which each level of the grade locks on its own.
GRADE_DIFFERENCES_fmc_slice := signoff/fmc_slice.limits.toml=signoff/fmc_slice_1200.limits.toml \
	designs/fmc_slice.json=designs/fmc_slice_1200.json build/synth/fmc_slice/=build/synth/fmc_slice_1200/ \
	build/pnr/fmc_slice/=build/pnr/fmc_slice_1200/ constraints/fmc_slice_func.sdc=constraints/fmc_slice_1200_func.sdc
GRADE_DIFFERENCES_atsugi_fmc := signoff/atsugi_fmc.limits.toml=signoff/atsugi_fmc_1200.limits.toml \
	designs/atsugi_fmc.json=designs/atsugi_fmc_1200.json build/synth/atsugi_fmc/=build/synth/atsugi_fmc_1200/ \
	build/pnr/atsugi_fmc/=build/pnr/atsugi_fmc_1200/ build/pnr/fmc_slice/=build/pnr/fmc_slice_1200/ \
	constraints/atsugi_fmc_func.sdc=constraints/atsugi_fmc_1200_func.sdc
GRADE_DIFFERENCES_atsugi_fmc_revb := signoff/atsugi_fmc.limits.toml=signoff/atsugi_fmc_revb_1200.limits.toml \
	designs/atsugi_fmc.json=designs/atsugi_fmc_1200.json build/synth/atsugi_fmc/=build/synth/atsugi_fmc_1200/ \
	build/pnr/atsugi_fmc/=build/pnr/atsugi_fmc_1200/ build/pnr/atsugi_fmc_revb/=build/pnr/atsugi_fmc_revb_1200/ \
	build/pnr/fmc_slice/=build/pnr/fmc_slice_1200/ constraints/atsugi_fmc_func.sdc=constraints/atsugi_fmc_1200_func.sdc
GRADE_DIFFERENCES_revb := signoff/atsugi_fmc_1200.limits.toml=signoff/atsugi_fmc_revb_1200.limits.toml
GRADE_SIGNOFF := signoff
GRADE_CONFIGURATION := $(GRADE_CHECKS_DIR)/configuration

# $(call grade_configuration,REFERENCE,GRADE FILE,DIFFERENCES,NAME)
define grade_configuration
@for difference in $3; do \
	grep -q -F "$${difference%%=*}" $1 || { echo "$1 holds no $${difference%%=*}, a listed difference"; exit 1; }; \
	grep -q -F "$${difference#*=}" $2 || { echo "$2 holds no $${difference#*=}, a listed difference"; exit 1; }; \
done
@sed $(foreach difference,$3,-e 's|$(subst .,\.,$(firstword $(subst =, ,$(difference))))|$(lastword $(subst =, ,$(difference)))|g') \
	$1 > $(GRADE_CONFIGURATION)/$4.expected
@diff $(GRADE_CONFIGURATION)/$4.expected $2 > $(GRADE_CONFIGURATION)/$4.diff \
	|| { head -20 $(GRADE_CONFIGURATION)/$4.diff; echo "$2 differs from $1 in more than the listed differences"; exit 1; }
@echo "$4: $$(diff $1 $2 | grep -c '^>') of $$(grep -c '' $2) lines differ from $1, all by the $(words $3) listed" \
	>> $(GRADE_CONFIGURATION).txt.new
endef

# Revision B's shared parts are taken as mk/revision_b.mk takes them for 1.x, which needs the
# top's level, with the limits line among them.
check-configuration-1200:
	@$(MAKE) --no-print-directory LEVEL=atsugi_fmc GRADE= grade-configuration

ifeq ($(LEVEL),atsugi_fmc)
grade-configuration:
	@$(call grade_inputs,$(foreach level,fmc_slice atsugi_fmc atsugi_fmc_revb,$(GRADE_SIGNOFF)/$(level).toml $(GRADE_SIGNOFF)/$(level)_1200.toml))
	@mkdir -p $(GRADE_CONFIGURATION) && rm -f $(GRADE_CONFIGURATION).txt.new
	$(call grade_configuration,$(GRADE_SIGNOFF)/fmc_slice.toml,$(GRADE_SIGNOFF)/fmc_slice_1200.toml,$(GRADE_DIFFERENCES_fmc_slice),fmc_slice_1200)
	$(call grade_configuration,$(GRADE_SIGNOFF)/atsugi_fmc.toml,$(GRADE_SIGNOFF)/atsugi_fmc_1200.toml,$(GRADE_DIFFERENCES_atsugi_fmc),atsugi_fmc_1200)
	$(call grade_configuration,$(GRADE_SIGNOFF)/atsugi_fmc_revb.toml,$(GRADE_SIGNOFF)/atsugi_fmc_revb_1200.toml,$(GRADE_DIFFERENCES_atsugi_fmc_revb),atsugi_fmc_revb_1200)
	@$(call revb_shared,$(GRADE_SIGNOFF)/atsugi_fmc_1200.toml) > $(GRADE_CONFIGURATION)/atsugi_fmc_1200.shared
	@$(call revb_shared,$(GRADE_SIGNOFF)/atsugi_fmc_revb_1200.toml) > $(GRADE_CONFIGURATION)/atsugi_fmc_revb_1200.shared
	$(call grade_configuration,$(GRADE_CONFIGURATION)/atsugi_fmc_1200.shared,$(GRADE_CONFIGURATION)/atsugi_fmc_revb_1200.shared,$(GRADE_DIFFERENCES_revb),atsugi_fmc_revb_1200_shared)
	@mv $(GRADE_CONFIGURATION).txt.new $(GRADE_CONFIGURATION).txt
	@cat $(GRADE_CONFIGURATION).txt
endif

# RTL
# The grade's RTL is metal revision 1's, so these simulate the files of check-four-state-m1 and
# check-reset-start-m1, listed in the grade's design description. The rate loop runs the bench
# of that description at the grade's clk period.
check-four-state-1200:
	@$(call grade_inputs,$(GRADE_DESIGN) $(GRADE_RTL))
	scripts/check_four_state --design $(GRADE_DESIGN) --work $(GRADE_CHECKS_DIR)/four_state --simulator '$(CHECK_SIMULATOR)'

check-reset-start-1200:
	@$(call grade_inputs,$(GRADE_DESIGN) $(GRADE_RTL))
	scripts/check_reset_start --design $(GRADE_DESIGN) --work $(GRADE_CHECKS_DIR)/reset_start \
		--simulator '$(RESET_START_SIMULATOR)'

check-rate-loop-1200:
	@$(call grade_inputs,$(GRADE_DESIGN) $(GRADE_RTL) $(GRADE_BENCH))
	scripts/check_rate_loop --design $(GRADE_DESIGN) --period-ns $(GRADE_PERIOD_NS) --work $(GRADE_CHECKS_DIR)/rate_loop \
		--simulator '$(CHECK_SIMULATOR)'

# FLOORPLAN AND THRESHOLD VOLTAGES
# The rules read the grade's settings, which are 1.x's with the grade's flow file after them, and
# the top is read with the grade's slice abstract. As in 1.x, revision A's outline is judged with
# revision B's, and revision B keeps the spares of revision A's plan.
GRADE_TOP_LEFS := $(sort $(wildcard $(PLATFORM_DIR)/lef/*.lef)) $(GRADE_SLICE)/fmc_slice.lef
GRADE_TOP_FLOORPLAN := $(addprefix --lef ,$(GRADE_TOP_LEFS)) --settings $(GRADE_CHECKS_DIR)/atsugi_fmc_settings.mk

check-floorplan-1200:
	@$(call grade_inputs,$(GRADE_SLICE)/8_final.def $(GRADE_SLICE)/8_final.dont_touch $(GRADE_SLICE)/spares.txt)
	@mkdir -p $(GRADE_CHECKS_DIR)
	@cat flow/fmc_slice.mk flow/fmc_slice_1200.mk > $(GRADE_CHECKS_DIR)/fmc_slice_settings.mk
	@cat flow/atsugi_fmc.mk flow/atsugi_fmc_1200.mk > $(GRADE_CHECKS_DIR)/atsugi_fmc_settings.mk
	scripts/check_floorplan slice $(GRADE_SLICE)/8_final.def --spares $(GRADE_SLICE)/spares.txt \
		--settings $(GRADE_CHECKS_DIR)/fmc_slice_settings.mk
	@$(call grade_inputs,$(GRADE_TOP_LEFS) $(GRADE_REVA)/8_final.def $(GRADE_REVA)/8_final.dont_touch $(GRADE_REVA)/spares.txt \
		$(GRADE_REVB)/8_final.def)
	scripts/check_floorplan top $(GRADE_REVA)/8_final.def --revision-b $(GRADE_REVB)/8_final.def \
		--spares $(GRADE_REVA)/spares.txt $(GRADE_TOP_FLOORPLAN)
	@$(call grade_inputs,$(GRADE_REVB)/8_final.dont_touch)
	scripts/check_floorplan top $(GRADE_REVB)/8_final.def --is-revision-b --spares $(GRADE_REVA)/spares.txt \
		$(GRADE_TOP_FLOORPLAN)

check-slvt-1200:
	@$(call grade_inputs,$(GRADE_SLICE)/8_final.def)
	scripts/check_slvt $(GRADE_SLICE)/8_final.def
	@$(call grade_inputs,$(GRADE_REVA)/8_final.def)
	scripts/check_slvt $(GRADE_REVA)/8_final.def
	@$(call grade_inputs,$(GRADE_REVB)/8_final.def)
	scripts/check_slvt $(GRADE_REVB)/8_final.def

# PINS
# Each level of the grade keeps the outline and every pin of the same level of 1.x. All three
# are compared before the target fails on any.
check-pins-1200:
	@status=0; \
	for level in fmc_slice atsugi_fmc atsugi_fmc_revb; do \
		echo "scripts/compare_pins build/pnr/$$level/8_final.def build/pnr/$${level}_1200/8_final.def --same-outline"; \
		$(call grade_inputs,build/pnr/$$level/8_final.def build/pnr/$${level}_1200/8_final.def) \
			&& scripts/compare_pins build/pnr/$$level/8_final.def build/pnr/$${level}_1200/8_final.def --same-outline \
			|| status=1; \
	done; \
	exit $$status

# The table of both revisions' pins is kept as doc/pin_comparison_1200.rst, as 1.x keeps its own.
GRADE_PIN_TABLE := doc/pin_comparison_1200.rst

compare-pins-1200:
	@$(call grade_inputs,$(GRADE_REVA)/8_final.def $(GRADE_REVB)/8_final.def)
	scripts/compare_pins $(GRADE_REVA)/8_final.def $(GRADE_REVB)/8_final.def --table $(GRADE_PIN_TABLE) \
		--title "Pin coordinates of revisions A and B at 1.2 GHz" --target compare-pins-1200

# ROUTED NETLISTS
# Each routed variant reads its own copy of each level's final netlist and parasitics, so that
# a level laid out again during a check is seen in one state, which source.txt records. The
# flow extracts one set of parasitics and reads it at every corner, as sign-off does, so the
# copy stands for both corners.
# $(call grade_routed_dir,LEVEL,CHECK FOLDER)
grade_routed_dir = $(GRADE_CHECKS_DIR)/$2/$1
grade_routed_netlist = $(call grade_routed_dir,$1,$2)/final.v
grade_routed_sources = build/pnr/$1/8_final.v build/pnr/$1/8_final.spef

# $(call grade_routed_copy,LEVEL,CHECK FOLDER)
grade_routed_copy = $(call grade_inputs,$(grade_routed_sources)) && \
	mkdir -p $(call grade_routed_dir,$1,$2) && \
	before="$$(stat -c '%n %y %s' $(grade_routed_sources))" && \
	cp build/pnr/$1/8_final.v $(call grade_routed_netlist,$1,$2) && \
	cp build/pnr/$1/8_final.spef $(call grade_routed_dir,$1,$2)/SS.spef && \
	ln -sf SS.spef $(call grade_routed_dir,$1,$2)/FF.spef && \
	{ test "$$before" = "$$(stat -c '%n %y %s' $(grade_routed_sources))" \
		|| { echo "build/pnr/$1 changed while it was copied"; false; }; } && \
	echo "$$before" > $(call grade_routed_dir,$1,$2)/source.txt

# SCAN SHIFT
# The slice's shift took 523 s of the script's 600 s on the grade's sign-off netlist, and a run
# beside it ran out of that time, so the slice gets the top's 3600 s.
# $(call grade_scan_shift,NETLIST FUNCTION,WORK FOLDER,COPY FUNCTION)
define grade_scan_shift
@$(call $3,fmc_slice_1200,$2)
@$(call grade_inputs,$(call $1,fmc_slice_1200,$2))
scripts/check_scan_shift fmc_slice --netlist $(call $1,fmc_slice_1200,$2) \
	--work $(GRADE_CHECKS_DIR)/$2/fmc_slice_1200 --simulator '$(SCAN_SIMULATOR)' --seconds 3600
@$(call $3,atsugi_fmc_1200,$2)
@$(call grade_inputs,$(call $1,atsugi_fmc_1200,$2))
scripts/check_scan_shift atsugi_fmc --netlist $(call $1,atsugi_fmc_1200,$2) --slice-netlist $(call $1,fmc_slice_1200,$2) \
	--work $(GRADE_CHECKS_DIR)/$2/atsugi_fmc_1200 --simulator '$(SCAN_SIMULATOR)' --seconds 3600 --slice-stand-in
@$(call $3,atsugi_fmc_revb_1200,$2)
@$(call grade_inputs,$(call $1,atsugi_fmc_revb_1200,$2))
scripts/check_scan_shift atsugi_fmc --netlist $(call $1,atsugi_fmc_revb_1200,$2) --slice-netlist $(call $1,fmc_slice_1200,$2) \
	--work $(GRADE_CHECKS_DIR)/$2/atsugi_fmc_revb_1200 --simulator '$(SCAN_SIMULATOR)' --seconds 3600 --slice-stand-in
endef
grade_no_copy = true

check-scan-shift-1200:
	$(call grade_scan_shift,final_netlist,scan_final,grade_no_copy)

check-scan-shift-routed-1200:
	$(call grade_scan_shift,grade_routed_netlist,scan_routed,grade_routed_copy)

# FLAT TIMING
# Func mode is timed at the grade's constraints and shift mode at 1.x's, as the grade's sign-off
# configurations time them.
GRADE_FLAT_SDC := --sdc func=constraints/atsugi_fmc_1200_func.sdc --sdc shift=constraints/atsugi_fmc_shift.sdc
GRADE_SLICE_VIEWS := $(foreach corner,slow fast,$(GRADE_SLICE)/fmc_slice_$(corner).lib)

# $(call grade_flat_timing,TOP,NETLIST FUNCTION,PARASITICS FUNCTION,WORK FOLDER)
define grade_flat_timing
@$(call grade_inputs,$(call $2,$1,$4) $(call $2,fmc_slice_1200,$4) $(GRADE_SLICE_VIEWS) \
	$(foreach level,$1 fmc_slice_1200,$(foreach corner,SS FF,$(call $3,$(level),$4)/$(corner).spef)))
scripts/check_flat_timing --top-netlist $(call $2,$1,$4) --slice-netlist $(call $2,fmc_slice_1200,$4) \
	--parasitics $(call $3,$1,$4) $(call $3,fmc_slice_1200,$4) --slice-views $(GRADE_SLICE) $(GRADE_FLAT_SDC) \
	--work $(GRADE_CHECKS_DIR)/$4 --timer '$(CHECK_TIMER)' --reference-timer '$(CHECK_REFERENCE_TIMER)'
endef

check-flat-timing-1200:
	$(call grade_flat_timing,atsugi_fmc_1200,final_netlist,final_parasitics,flat_final)

check-flat-timing-revb-1200:
	$(call grade_flat_timing,atsugi_fmc_revb_1200,final_netlist,final_parasitics,flat_final_revb)

check-flat-timing-routed-1200:
	@$(call grade_routed_copy,fmc_slice_1200,flat_routed)
	@$(call grade_routed_copy,atsugi_fmc_1200,flat_routed)
	$(call grade_flat_timing,atsugi_fmc_1200,grade_routed_netlist,grade_routed_dir,flat_routed)

check-flat-timing-revb-routed-1200:
	@$(call grade_routed_copy,fmc_slice_1200,flat_routed_revb)
	@$(call grade_routed_copy,atsugi_fmc_revb_1200,flat_routed_revb)
	$(call grade_flat_timing,atsugi_fmc_revb_1200,grade_routed_netlist,grade_routed_dir,flat_routed_revb)

# ALL CHECKS
# The configurations and the RTL need no layout, floorplan, threshold voltages and pins need
# the final layouts of all three levels, and scan shift and flat timing need the sign-off runs.
# The logs go to the grade's folder.
GRADE_SIGNOFF_CHECKS := check-configuration-1200 check-four-state-1200 check-reset-start-1200 check-rate-loop-1200 \
	check-floorplan-1200 check-slvt-1200 check-pins-1200 compare-pins-1200 check-scan-shift-1200 check-flat-timing-1200 \
	check-flat-timing-revb-1200

grade-checks: CHECKS_DIR := $(GRADE_CHECKS_DIR)
grade-checks:
	@mkdir -p $(GRADE_CHECKS_DIR)
	@$(call own_checks,$(GRADE_SIGNOFF_CHECKS)) | tee $(GRADE_CHECKS_DIR)/grade_checks.txt
	@test $$(grep -c ": pass$$" $(GRADE_CHECKS_DIR)/grade_checks.txt) -eq $(words $(GRADE_SIGNOFF_CHECKS))
