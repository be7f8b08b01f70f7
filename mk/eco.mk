.PHONY: eco-m1-sources eco-m1-model-tests synth-m1

# METAL REVISION 1 SOURCES
# Release 1.1's files stay as they are. Metal revision 1 applies the patches in eco/m1/ to copies
# in build/eco/m1/. The register block and the model must have a patch, and a bench or test file
# without one is copied unchanged. A copy is replaced only when its content changes, so that the
# stages keyed on content do not run again. The patched text goes to standard output, because
# the patch program refuses to write through the link that build/ is.
ECO_M1_PATCHES ?= eco/m1
ECO_M1_DIR := build/eco/m1
ECO_M1_REQUIRED := rtl/fmc_reg_core.sv model/fmc_model.py
ECO_M1_OPTIONAL := model/test_fmc_model.py tb/atsugi_fmc_tb.sv tb/atsugi_fmc_model.sv
ECO_M1_SOURCES := $(addprefix $(ECO_M1_DIR)/,$(ECO_M1_REQUIRED) $(ECO_M1_OPTIONAL))

eco-m1-sources: $(ECO_M1_SOURCES)

$(ECO_M1_SOURCES): $(ECO_M1_DIR)/%: % FORCE
	@mkdir -p $(dir $@)
	@if test -f $(ECO_M1_PATCHES)/$*.patch; then \
		patch --batch --forward --fuzz=0 --silent --reject-file=- --output=- \
			$< $(ECO_M1_PATCHES)/$*.patch > $@.new \
			|| { rm -f $@.new; echo "$(ECO_M1_PATCHES)/$*.patch does not apply to $<"; exit 1; }; \
	elif test -n "$(filter $*,$(ECO_M1_REQUIRED))"; then \
		echo "$(ECO_M1_PATCHES)/$*.patch is missing"; exit 1; \
	else \
		cp $< $@.new; \
	fi
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ written"; fi

# The patched model is tested beside the committed case generator, which reads the committed
# cases.
eco-m1-model-tests: $(ECO_M1_DIR)/model/fmc_model.py $(ECO_M1_DIR)/model/test_fmc_model.py
	PYTHONPATH=$(CURDIR)/model python3 -m pytest -q -p no:cacheprovider $(ECO_M1_DIR)/model

# METAL REVISION 1 SYNTHESIS
# The patched top is synthesized with the top's settings, constraints and black boxes, from the
# file list of designs/atsugi_fmc_m1.json.
ECO_M1_SYNTH_DIR := build/synth/atsugi_fmc_m1
ECO_M1_NETLIST := $(ECO_M1_SYNTH_DIR)/netlist.v
ECO_M1_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/atsugi_fmc_m1.json'))['files']))")

synth-m1:
	$(MAKE) LEVEL=atsugi_fmc $(ECO_M1_NETLIST)

ifeq ($(LEVEL),atsugi_fmc)
$(ECO_M1_SYNTH_DIR)/netlist.hash: $(filter $(ECO_M1_DIR)/%,$(ECO_M1_RTL)) FORCE
	@test -n "$(ECO_M1_RTL)" && ls $(ECO_M1_RTL) > /dev/null
	@$(call fingerprint,$@,$(ECO_M1_RTL) tools/synth.tcl tools/tools.mk $(FUNC_SDC) /opt/signoff/sdc.tcl,$(TOOL_VERSIONS) $(LEVEL) $(BLACKBOXES))

$(ECO_M1_NETLIST): $(ECO_M1_SYNTH_DIR)/netlist.hash
	rm -rf $(ECO_M1_SYNTH_DIR)/stages
	$(call synthesize,$(LEVEL),$(ECO_M1_SYNTH_DIR),$(FUNC_SDC),$(BLACKBOXES),$(ECO_M1_RTL)) > $(ECO_M1_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(ECO_M1_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "^ +[0-9]+ +[0-9.]+ cells$$|^(wns|tns|area) " $(ECO_M1_SYNTH_DIR)/synth.log
endif
