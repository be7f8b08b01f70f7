.PHONY: handoff handoff-views handoff-fmc_slice handoff-atsugi_fmc handoff-atsugi_fmc_revb

# HAND-OFF
# Both revisions of the top and the slice that they instantiate get their views in
# build/handoff/NAME/. GDS and the slice's abstract are those of the layout flow. Netlist and
# parasitics are those of the level's whole sign-off run, so make signoff comes first. Nothing
# here starts a layout stage: a missing input stops the target.
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_RUN_fmc_slice ?= build/signoff/fmc_slice_full
HANDOFF_RUN_atsugi_fmc ?= build/signoff/atsugi_fmc_full
HANDOFF_RUN_atsugi_fmc_revb ?= build/signoff/atsugi_fmc_revb_full

handoff:
	$(MAKE) LEVEL=atsugi_fmc handoff-views
	cd $(HANDOFF_DIR) && find . \( -path ./work -o -name SHA256SUMS \) -prune -o -type f -print | sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off views in $(HANDOFF_DIR): $$(grep -c . $(HANDOFF_DIR)/SHA256SUMS) files"

ifeq ($(LEVEL),atsugi_fmc)
handoff-views: handoff-fmc_slice handoff-atsugi_fmc handoff-atsugi_fmc_revb

handoff_require = for file in $1; do test -f $$file || { echo "missing $$file"; exit 1; }; done

# $(call handoff_common,NAME,CELL,LAYOUT FOLDER,SIGN-OFF RUN)
define handoff_common
	cp $3/final.gds $(HANDOFF_DIR)/$1/$2.gds
	cp $4/layout/final.v $(HANDOFF_DIR)/$1/$2.v
	$(foreach corner,$(HANDOFF_CORNERS),cp $4/parasitics/$(call handoff_spef,$(corner)).spef $(HANDOFF_DIR)/$1/$2_$(corner).spef;)
	cp $(foreach mode,func shift,constraints/$2_$(mode).sdc) $(HANDOFF_DIR)/$1/
endef
# The sign-off run names its corners SS, TT and FF.
handoff_spef = $(if $(filter slow,$1),SS,$(if $(filter typical,$1),TT,FF))

# SLICE
# The slice's abstract is the one that the top was built and signed off with.
handoff-fmc_slice:
	@$(call handoff_require,$(SLICE_DIR)/final.gds $(SLICE_DIR)/fmc_slice.lef \
		$(foreach corner,$(HANDOFF_CORNERS),$(SLICE_DIR)/fmc_slice_$(corner).lib $(HANDOFF_RUN_fmc_slice)/parasitics/$(call handoff_spef,$(corner)).spef) \
		$(HANDOFF_RUN_fmc_slice)/layout/final.v)
	rm -rf $(HANDOFF_DIR)/fmc_slice && mkdir -p $(HANDOFF_DIR)/fmc_slice
	cp $(SLICE_DIR)/fmc_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_DIR)/fmc_slice_$(corner).lib) $(HANDOFF_DIR)/fmc_slice/
	$(call handoff_common,fmc_slice,fmc_slice,$(SLICE_DIR),$(HANDOFF_RUN_fmc_slice))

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
	$$(call handoff_common,$1,atsugi_fmc,$2,$3)
endef

$(eval $(call handoff_top,atsugi_fmc,$(REVA_DIR),$(HANDOFF_RUN_atsugi_fmc)))
$(eval $(call handoff_top,atsugi_fmc_revb,$(REVB_DIR),$(HANDOFF_RUN_atsugi_fmc_revb)))
endif
