# OWN CHECKS
# Each check reads what the flow has left and fails with "missing input" where that is not there
# yet. The placed variants stand in until the routed netlists and parasitics exist.
CHECKS_DIR := build/checks
CHECK_SIMULATOR := poppy sim --threads 2 --build-threads 2 -f {files} --top {top}
SLICE_TEST_SIMULATOR := $(CHECK_SIMULATOR)
# The slice bench also runs in Verilator, which builds each case before running it (about 20 s a case).
SLICE_TEST_VERILATOR := sh -c "d=$$(dirname {files}); verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
	-Werror-USERFATAL -j 2 -Mdir $$d/obj -f {files} --top-module {top} -o sim > $$d/verilator_build.log 2>&1 \
	|| (grep %Error $$d/verilator_build.log; exit 3) && $$d/obj/sim \"$$@\"" sh
RESET_START_SIMULATOR := $(CHECK_SIMULATOR) --two-state=random:{seed} --two-state-module {module}
SCAN_SIMULATOR := poppy sim -nospecify --threads 2 --build-threads 2 -f {files} --top {top}
# Flat timing runs in OpenSTA, the timer of sign-off, and names its reference registers in
# OpenROAD, as sign-off does. The layout tool's timer read hold at FF 3.4 ps short of sign-off's
# on an OA332x1 arc at act_ready (run g13 layouts, revision B of the grade), on the same SPEF.
CHECK_TIMER := sta -no_init -no_splash -exit -threads 2 {script}
CHECK_REFERENCE_TIMER := openroad -exit -no_splash -no_init -threads 2 {script}
final_netlist = build/signoff/$1_full/layout/final.v
final_parasitics = build/signoff/$1_full/parasitics
placed_netlist = $(CHECKS_DIR)/$1/placed.v

.PHONY: check-scan-shift check-scan-shift-placed check-four-state check-flat-timing check-flat-timing-revb check-flat-timing-placed \
	check-rate-loop check-reset-start check-outline checks-own placed-netlists

# The placed databases are read as they stand, so that no check starts a layout stage.
placed-netlists:
	for level in fmc_slice atsugi_fmc; do \
		test -f build/pnr/$$level/4_place.odb || { echo "missing input build/pnr/$$level/4_place.odb"; exit 1; }; \
		mkdir -p $(CHECKS_DIR)/$$level; \
		ODB=build/pnr/$$level/4_place.odb NETLIST_OUT=$(CHECKS_DIR)/$$level/placed.v \
			laypnr -exit -no_splash -threads 2 scripts/write_netlist.tcl > $(CHECKS_DIR)/$$level/placed.log 2>&1 \
			|| { tail -5 $(CHECKS_DIR)/$$level/placed.log; exit 1; }; \
	done

# SCAN SHIFT
check-scan-shift:
	scripts/check_scan_shift fmc_slice --netlist $(call final_netlist,fmc_slice) \
		--work $(CHECKS_DIR)/fmc_slice/scan_final --simulator '$(SCAN_SIMULATOR)'
	scripts/check_scan_shift atsugi_fmc --netlist $(call final_netlist,atsugi_fmc) --slice-netlist $(call final_netlist,fmc_slice) \
		--work $(CHECKS_DIR)/atsugi_fmc/scan_final --simulator '$(SCAN_SIMULATOR)' --seconds 3600 --slice-stand-in

check-scan-shift-placed: placed-netlists
	scripts/check_scan_shift fmc_slice --netlist $(call placed_netlist,fmc_slice) \
		--work $(CHECKS_DIR)/fmc_slice/scan --simulator '$(SCAN_SIMULATOR)'
	scripts/check_scan_shift atsugi_fmc --netlist $(call placed_netlist,atsugi_fmc) --slice-netlist $(call placed_netlist,fmc_slice) \
		--work $(CHECKS_DIR)/atsugi_fmc/scan --simulator '$(SCAN_SIMULATOR)' --seconds 3600 --slice-stand-in

# FOUR STATES AFTER RESET
check-four-state:
	scripts/check_four_state --work $(CHECKS_DIR)/four_state --simulator '$(CHECK_SIMULATOR)'

# RESET FROM A RANDOM START
check-reset-start:
	scripts/check_reset_start --work $(CHECKS_DIR)/reset_start --simulator '$(RESET_START_SIMULATOR)'

# RATE LOOP
check-rate-loop:
	scripts/check_rate_loop --work $(CHECKS_DIR)/rate_loop --simulator '$(CHECK_SIMULATOR)'

# FLAT TIMING
check-flat-timing:
	scripts/check_flat_timing --top-netlist $(call final_netlist,atsugi_fmc) --slice-netlist $(call final_netlist,fmc_slice) \
		--parasitics $(call final_parasitics,atsugi_fmc) $(call final_parasitics,fmc_slice) \
		--slice-views $(SLICE_DIR) --work $(CHECKS_DIR)/flat_final --timer '$(CHECK_TIMER)' --reference-timer '$(CHECK_REFERENCE_TIMER)'

# Revision B links the same slices to its own top netlist and parasitics, so it runs after that
# revision's sign-off has extracted them.
check-flat-timing-revb:
	scripts/check_flat_timing --top-netlist $(call final_netlist,atsugi_fmc_revb) --slice-netlist $(call final_netlist,fmc_slice) \
		--parasitics $(call final_parasitics,atsugi_fmc_revb) $(call final_parasitics,fmc_slice) \
		--slice-views $(SLICE_DIR) --work $(CHECKS_DIR)/flat_final_revb --timer '$(CHECK_TIMER)' --reference-timer '$(CHECK_REFERENCE_TIMER)'

check-flat-timing-placed: placed-netlists
	scripts/check_flat_timing --top-netlist $(call placed_netlist,atsugi_fmc) --slice-netlist $(call placed_netlist,fmc_slice) \
		--slice-views $(SLICE_DIR) --no-parasitics --work $(CHECKS_DIR)/flat_placed --timer '$(CHECK_TIMER)'

# OUTLINE OF BOTH REVISIONS
check-outline:
	scripts/check_floorplan top $(firstword $(wildcard build/pnr/atsugi_fmc/final.def) build/pnr/atsugi_fmc/4_place.def)

checks-own: check-outline check-four-state check-reset-start check-rate-loop check-flat-timing check-scan-shift
