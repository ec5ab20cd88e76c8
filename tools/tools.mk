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

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# gatesyn runs tools/synth_eco.tcl with the netlist, the top and the RTL.
SYNTH_ECO_RUN = gatesyn tools/synth_eco.tcl

# The base synthesis against the patched one, register by register. Each
# register that only the patched netlist has joins the base netlist at its
# reset value, so that the registers pair; eqcheck then exits 1 and lists
# the outputs and register inputs that differ. It may stop once it has found
# differences and leave other points undecided, so both netlists are then
# cut at the listed points and must compare equal (exit 0): no other point
# differs.
define ECO_COMPARE_JOB
input_paths: ['in/base.v', 'in/patched.v']
verilog_design1_top: 'indore_vfe'
verilog_design2_top: 'indore_vfe'
liberty_files: [$(EQUIV_LIB_LIST)]
registers: paired
clock: ['clk_core', 'hclk']
control_rule: off
threads: $(THREADS)
budget_wall_s: 900
report_json: 'report.json'
log_file: 'compare.log'
endef
export ECO_COMPARE_JOB

# eco_compare_commands compares netlist $(1) with $(2) in folder $(3) and
# writes every differing point to $(3)/points.txt.
define eco_compare_commands
	rm -rf $(3) && mkdir -p $(3)/in $(3)/rest/in
	$(PYTHON) scripts/eco_placeholders.py --base $(1) --patched $(2) --out $(3)/in/base.v
	cp $(2) $(3)/in/patched.v
	printf '%s\n' "$$ECO_COMPARE_JOB" > $(3)/job.yaml
	cd "$$(realpath $(3))" && { eqcheck --config job.yaml > compare.out 2>&1; test $$? -eq 1; } \
	    || { tail -5 $(3)/compare.out; echo "eco: the comparison of the syntheses did not end in differences"; exit 1; }
	$(PYTHON) tools/eco_points.py $(3)/report.json > $(3)/found.txt
	$(PYTHON) scripts/eco_cut_points.py --netlist $(3)/in/base.v --points $$(cat $(3)/found.txt) --out $(3)/rest/in/base.v
	$(PYTHON) scripts/eco_cut_points.py --netlist $(3)/in/patched.v --points $$(cat $(3)/found.txt) --out $(3)/rest/in/patched.v
	cp $(3)/job.yaml $(3)/rest/job.yaml
	cd "$$(realpath $(3)/rest)" && eqcheck --config job.yaml > compare.out 2>&1 \
	    || { tail -5 $(3)/rest/compare.out; echo "eco: the syntheses also differ at points that the comparison left undecided"; exit 1; }
	mv $(3)/found.txt $(3)/points.txt
endef
