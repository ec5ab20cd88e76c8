# ============================================================================
# tools.mk: commands of the synthesis, layout and equivalence tools
# ============================================================================

THREADS ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# gatesyn runs tools/synth.tcl with the output folder and the RTL files.
SYNTH_RUN = gatesyn tools/synth.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# laypnr takes OpenROAD's command line and Tcl.
LAYOUT_RUN = laypnr -threads $(THREADS) -no_splash -exit

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# eqcheck refuses paths through a link and inputs in its working folder, so
# it runs in the real build folder with its inputs one folder below.
EQUIV_DIR = $(realpath build)/flow/equiv
comma := ,
space := $(subst x, ,x)
EQUIV_LIB_LIST = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(EQUIV_LIBS))))

define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'indore_vfe'
verilog_design2_top: 'indore_vfe'
liberty_files: [$(EQUIV_LIB_LIST)]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'equiv.log'
endef
export EQUIV_JOB

# Reference from the RTL without the scan outputs, job file, then the check.
# Only exit 0 is a pass: 2 means no answer.
define equiv_commands
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top indore_vfe $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	    --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(FLOW)/synth/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' "$$EQUIV_JOB" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml
endef

# ----------------------------------------------------------------------------
# Tools present
# ----------------------------------------------------------------------------
FLOW_TOOLS := gatesyn laypnr eqcheck poppy

.PHONY: tools-present
tools-present:
	@missing=""; \
	for tool in $(FLOW_TOOLS); do command -v $$tool > /dev/null 2>&1 || missing="$$missing $$tool"; done; \
	if [ -n "$$missing" ]; then echo "tools-present: not found on PATH:$$missing (tools/README.rst lists the tools)"; exit 1; fi; \
	echo "tools present: $(FLOW_TOOLS)"
