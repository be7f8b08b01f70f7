# SYNTHESIS
# $(call synthesize,TOP,OUTPUT FOLDER,SDC,BLACK BOXES,SOURCES)
synthesize = gatesyn tools/synth.tcl $1 $2 $3 "$4" $5

# LAYOUT
# Every run stops at a message that drops or guesses something, such as a constraint that
# matches nothing, and ends on the checks that the stage's hook names.
export STAGE_HOOKS := $(CURDIR)/tools/hooks
# $(call layout,SCRIPT,LOG)
layout = laypnr --no-guess -exit -no_splash -threads $(THREADS) $1 > $2 2>&1

# Steps and options of the layout tool's own, which the flow's scripts take from here. Hold
# repair pads only the ends under its margin, which the tool otherwise does at ends that meet it
# narrowly, and limit repair also buffers the nets of ports under case analysis.
export LAYOUT_PROCS := $(CURDIR)/tools/layout.tcl
export HOLD_REPAIR_OPTIONS := -hold_missed_only
export DESIGN_REPAIR_OPTIONS := -case_ports

# EQUIVALENCE
EQUIVALENCE_LIBRARIES = $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
    $(foreach macro,$(filter-out fmc_slice,$(MACRO_CELLS)),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# $(call reference,TOP,OUTPUT,REMOVED PORTS,SOURCES)
reference = gatesyn ref --top $1 $(foreach lib,$(EQUIVALENCE_LIBRARIES),--lib $(lib)) \
    $(foreach port,$3,--remove-port $(port)) -o $2 --findings $2.findings $4

# The checker refuses paths through a link and inputs in its own folder, so it runs in the
# real folder with every input one level below.
# $(call equivalence_job,JOB,TOP,REFERENCE,NETLIST,HINTS,CONSTANTS)
define equivalence_job
{ echo "input_paths:"; \
  echo "  - ['$3', '$3.boxes']"; \
  echo "  - ['$4', '$3.boxes']"; \
  echo "verilog_design1_top: '$2'"; \
  echo "verilog_design2_top: '$2'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIVALENCE_LIBRARIES)))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [clk]"; \
  echo "constants: {$6}"; \
  echo "hints: ['$5']"; \
  echo "budget_wall_s: $(EQUIVALENCE_WALL_SECONDS)"; \
  echo "threads: $(THREADS)"; \
  echo "report_json: report.json"; \
} > $1
endef
equivalence = cd $1 && eqcheck --config $2

# VERSIONS
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr -version 2>&1 | head -1; eqcheck --version 2>&1 | head -1; \
    sha256sum tools/layout.tcl | cut -c1-16) $(HOLD_REPAIR_OPTIONS) $(DESIGN_REPAIR_OPTIONS)

# GDS
# The layout tool streams the routed database with the kit's cell layouts and those of the
# blocks below it.
# $(call gds,DATABASE,GDS,BLOCK LAYOUTS,LOG)
gds = DATABASE=$1 GDS=$2 BLOCK_GDS="$3" laypnr --no-guess -exit -no_splash -threads $(THREADS) tools/gds.tcl > $4 2>&1 \
    || { tail -5 $4; exit 1; }
