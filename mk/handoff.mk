.PHONY: handoff handoff-views handoff-fmc_slice handoff-atsugi_fmc handoff-atsugi_fmc_revb handoff-check \
	handoff-check-fmc_slice handoff-check-atsugi_fmc handoff-check-atsugi_fmc_revb handoff-check-bad-inputs

# HAND-OFF
# Both revisions of the top and the slice that they instantiate get their views in
# build/handoff/NAME/. GDS and the slice's abstract are those of the layout flow. Netlist and
# parasitics are those of the level's whole sign-off run, so make signoff comes first. Nothing
# here starts a layout stage: a missing input stops the target.
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_RUN_fmc_slice ?= build/signoff/fmc_slice_full
HANDOFF_RUN_atsugi_fmc ?= build/signoff/atsugi_fmc_full
HANDOFF_RUN_atsugi_fmc_revb ?= build/signoff/atsugi_fmc_revb_full

handoff:
	rm -f $(HANDOFF_DIR)/SHA256SUMS
	$(MAKE) LEVEL=atsugi_fmc handoff-views
	$(MAKE) LEVEL=atsugi_fmc handoff-check
	cd $(HANDOFF_DIR) && find . \( -path ./work -o -name SHA256SUMS \) -prune -o -type f -print | sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off views in $(HANDOFF_DIR): $$(grep -c . $(HANDOFF_DIR)/SHA256SUMS) files"

ifeq ($(LEVEL),atsugi_fmc)
handoff-views: handoff-fmc_slice handoff-atsugi_fmc handoff-atsugi_fmc_revb

handoff_require = for file in $1; do test -f $$file || { echo "missing $$file"; exit 1; }; done

# $(call handoff_common,NAME,CELL,LAYOUT FOLDER,SIGN-OFF RUN,MACROS)
define handoff_common
	cp $3/final.gds $(HANDOFF_DIR)/$1/$2.gds
	cp $4/layout/final.v $(HANDOFF_DIR)/$1/$2.v
	$(foreach corner,$(HANDOFF_CORNERS),cp $4/parasitics/$(call handoff_spef,$(corner)).spef $(HANDOFF_DIR)/$1/$2_$(corner).spef;)
	$(call handoff_spares,$3/8_final.def,$(HANDOFF_DIR)/$1/$2_spares.txt)
	$(call handoff_constraints,$1,$2,$3,$4,$5)
endef

# SPARES
# $(call handoff_spares,DEF,LIST)
define handoff_spares
	{ echo "# spare cell, type, lower left corner in um"; \
	  awk '$$1 == "-" && $$2 ~ /^spare_g/ { for (i = 3; i < NF; i++) if ($$i == "PLACED" || $$i == "FIXED") \
	      printf "%s %s %.3f %.3f\n", $$2, $$3, $$(i + 2) / 1000, $$(i + 3) / 1000 }' $1; } > $2
	test $$(grep -c '^spare_g' $2) -gt 0 || { echo "no spare cell in $1"; exit 1; }
endef
# The sign-off run names its corners SS, TT and FF.
handoff_spef = $(if $(filter slow,$1),SS,$(if $(filter typical,$1),TT,FF))

# CONSTRAINTS
# The flow's constraints take the reference register of each clock from the sign-off port
# helper, which chip integration does not have. The delivered SDC of each mode is written in a
# session of the routed database with the run's parasitics at SS, TT and FF, in which the helper
# names that register, and every port delay then counts from its clock pin.
HANDOFF_PORT_HELPER := /opt/signoff/sdc.tcl

# $(call handoff_constraints,NAME,CELL,LAYOUT FOLDER,SIGN-OFF RUN,MACROS)
define handoff_constraints
	mkdir -p $(HANDOFF_DIR)/work/$1 && ln -sfn $(CURDIR)/$3/8_final.odb $(HANDOFF_DIR)/work/$1/8_final.odb
	for mode in $(HANDOFF_MODES); do \
		STAGE=handoff_sdc MODE=$$mode DESIGN=$2 CORNERS="$(HANDOFF_CORNERS)" MACRO_CELLS="$5" \
			SDC=$(CURDIR)/constraints/$2_$$mode.sdc PORT_HELPER=$(HANDOFF_PORT_HELPER) \
			PARASITICS=$(CURDIR)/$4/parasitics RESULTS=$(CURDIR)/$(HANDOFF_DIR)/work/$1 SLICE_VIEWS=$(CURDIR)/$(SLICE_DIR) \
			HANDOFF_SDC=$(CURDIR)/$(HANDOFF_DIR)/$1/$2_$$mode.sdc ARRIVAL_REPORT=$(CURDIR)/$(HANDOFF_DIR)/work/$1/arrival_$$mode.rpt \
			$(call layout,flow/handoff_sdc.tcl,$(HANDOFF_DIR)/work/$1/sdc_$$mode.log) \
			|| { tail -5 $(HANDOFF_DIR)/work/$1/sdc_$$mode.log; exit 1; }; \
	done
	{ printf '%-6s %-8s %-8s %9s %9s %7s  %s\n' mode clock corner mean_ps pin_ps gap_ps reference_pin; \
		cat $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/work/$1/arrival_$(mode).rpt); } > $(HANDOFF_DIR)/$1/$2_clock_arrival.rpt
endef

# SLICE
SLICE_MACRO_CELLS := $(shell sed -n 's/^export MACRO_CELLS := //p' flow/fmc_slice.mk)

# The slice's abstract is the one that the top was built and signed off with.
handoff-fmc_slice:
	@$(call handoff_require,$(SLICE_DIR)/final.gds $(SLICE_DIR)/8_final.odb $(SLICE_DIR)/fmc_slice.lef \
		$(foreach corner,$(HANDOFF_CORNERS),$(SLICE_DIR)/fmc_slice_$(corner).lib $(HANDOFF_RUN_fmc_slice)/parasitics/$(call handoff_spef,$(corner)).spef) \
		$(HANDOFF_RUN_fmc_slice)/layout/final.v)
	rm -rf $(HANDOFF_DIR)/fmc_slice $(HANDOFF_DIR)/work/fmc_slice && mkdir -p $(HANDOFF_DIR)/fmc_slice
	cp $(SLICE_DIR)/fmc_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_DIR)/fmc_slice_$(corner).lib) $(HANDOFF_DIR)/fmc_slice/
	$(call handoff_common,fmc_slice,fmc_slice,$(SLICE_DIR),$(HANDOFF_RUN_fmc_slice),$(SLICE_MACRO_CELLS))

# TOP
# The views of each revision are written as the slice's are: from its routed database and
# parasitics, from constraints without the driving cell, and each Liberty view in a session
# with its corner alone loaded.
# $(call handoff_top,NAME,LAYOUT FOLDER,SIGN-OFF RUN)
define handoff_top
handoff-$1:
	@$$(call handoff_require,$2/final.gds $2/8_final.odb $2/8_final.spef $$(SLICE_DIR)/fmc_slice.lef \
		$$(foreach corner,$(HANDOFF_CORNERS),$$(SLICE_DIR)/fmc_slice_$$(corner).lib $3/parasitics/$$(call handoff_spef,$$(corner)).spef) \
		$3/layout/final.v)
	rm -rf $(HANDOFF_DIR)/$1 $(HANDOFF_DIR)/work/$1 && mkdir -p $(HANDOFF_DIR)/$1 $(HANDOFF_DIR)/work/$1
	ln -s $(CURDIR)/$2/8_final.odb $(CURDIR)/$2/8_final.spef $(HANDOFF_DIR)/work/$1/
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(HANDOFF_DIR)/work/$1/abstract.sdc
	for corner in $(HANDOFF_CORNERS); do \
		CORNER=$$$$corner STAGE=handoff PREVIOUS_STAGE=8_final RESULTS=$(CURDIR)/$(HANDOFF_DIR)/work/$1 \
			SLICE_VIEWS=$(CURDIR)/$(SLICE_DIR) $$(call layout,flow/abstract.tcl,$(HANDOFF_DIR)/work/$1/abstract_$$$$corner.log) \
			|| { tail -5 $(HANDOFF_DIR)/work/$1/abstract_$$$$corner.log; exit 1; }; \
	done
	cp $(HANDOFF_DIR)/work/$1/atsugi_fmc.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/work/$1/atsugi_fmc_$(corner).lib) \
		$(HANDOFF_DIR)/$1/
	$$(call handoff_common,$1,atsugi_fmc,$2,$3,$(MACRO_CELLS))
endef

$(eval $(call handoff_top,atsugi_fmc,$(REVA_DIR),$(HANDOFF_RUN_atsugi_fmc)))
$(eval $(call handoff_top,atsugi_fmc_revb,$(REVB_DIR),$(HANDOFF_RUN_atsugi_fmc_revb)))

# READ-BACK
# Each delivered SDC is read in a fresh session at every corner, which loads only the kit's
# cells, the memories and the delivered views. An error, an unknown command, an object that a
# constraint does not match, an endpoint left untimed or a line that is no plain SDC command
# stops the target.
HANDOFF_NAMES := fmc_slice atsugi_fmc atsugi_fmc_revb
handoff-check-fmc_slice: HANDOFF_CELL := fmc_slice
handoff-check-fmc_slice: HANDOFF_MACROS := $(SLICE_MACRO_CELLS)
HANDOFF_TOPS := atsugi_fmc atsugi_fmc_revb
$(addprefix handoff-check-,$(HANDOFF_TOPS)): HANDOFF_CELL := atsugi_fmc
$(addprefix handoff-check-,$(HANDOFF_TOPS)): HANDOFF_MACROS := $(MACRO_CELLS)

# $(call handoff_read,VIEWS,CELL,MODE,CORNER,MACROS,LOG)
handoff_read = STAGE=handoff_check VIEWS=$(CURDIR)/$1 DESIGN=$2 MODE=$3 CORNER=$4 \
	MEMORIES="$(filter-out fmc_slice,$5)" BLOCKS="$(filter fmc_slice,$5)" $(call layout,flow/handoff_check.tcl,$6)

handoff-check: $(addprefix handoff-check-,$(HANDOFF_NAMES))

$(addprefix handoff-check-,$(HANDOFF_NAMES)): handoff-check-%:
	@mkdir -p $(HANDOFF_DIR)/work/$*
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		log=$(HANDOFF_DIR)/work/$*/check_$${mode}_$$corner.log; \
		$(call handoff_read,$(HANDOFF_DIR)/$*,$(HANDOFF_CELL),$$mode,$$corner,$(HANDOFF_MACROS),$$log) \
			|| { echo "$* $$mode $$corner: the read-back failed, see $$log"; tail -5 $$log; exit 1; }; \
		echo "$* $$mode $$corner: $$(grep -h '^hand-off constraints read back' $$log)"; \
	done; done

# BAD INPUTS
# The read-back must stop on a spoiled copy of the slice's delivered func SDC at SS: one with a
# port that does not exist, one with an unknown command, and the flow's own file, which takes
# its reference register from the sign-off helper. Each copy sits in a folder of its own with
# links to the slice's delivered netlist and parasitics.
HANDOFF_SPOILED := $(HANDOFF_DIR)/work/spoiled
HANDOFF_SPOILED_PORT := set_input_delay -clock clk -max 560 [get_ports {pix_valid_late}]
HANDOFF_SPOILED_COMMAND := set_input_latency -clock clk 560 [get_ports {pix_valid}]

handoff-check-bad-inputs:
	@$(call handoff_require,$(HANDOFF_DIR)/fmc_slice/fmc_slice_func.sdc $(HANDOFF_DIR)/fmc_slice/fmc_slice.v \
		$(HANDOFF_DIR)/fmc_slice/fmc_slice_slow.spef)
	@for case in port command helper; do \
		folder=$(HANDOFF_SPOILED)/$$case; \
		rm -rf $$folder && mkdir -p $$folder; \
		ln -s $(CURDIR)/$(HANDOFF_DIR)/fmc_slice/fmc_slice.v $(CURDIR)/$(HANDOFF_DIR)/fmc_slice/fmc_slice_slow.spef $$folder/; \
		case $$case in \
			port) { cat $(HANDOFF_DIR)/fmc_slice/fmc_slice_func.sdc; echo '$(HANDOFF_SPOILED_PORT)'; }; expected=pix_valid_late ;; \
			command) { cat $(HANDOFF_DIR)/fmc_slice/fmc_slice_func.sdc; echo '$(HANDOFF_SPOILED_COMMAND)'; }; expected=set_input_latency ;; \
			helper) cat constraints/fmc_slice_func.sdc; expected="source is no SDC command" ;; \
		esac > $$folder/fmc_slice_func.sdc; \
		if $(call handoff_read,$$folder,fmc_slice,func,slow,$(SLICE_MACRO_CELLS),$$folder/check.log); then \
			echo "$$case: FAIL, the read-back passed ($$folder/check.log)"; exit 1; \
		fi; \
		grep -q "$$expected" $$folder/check.log || { echo "$$case: FAIL, the read-back stopped elsewhere"; tail -5 $$folder/check.log; exit 1; }; \
		echo "$$case: the read-back stops: $$(grep -m1 "$$expected" $$folder/check.log)"; \
	done
endif
