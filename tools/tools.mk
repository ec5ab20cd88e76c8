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
EQUIV_DIR     = $(realpath build)/$(notdir $(FLOW))/equiv
EQUIV_RTL     = $(RTL_FILES)
EQUIV_STAGES  = $(FLOW)/synth/stages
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
	    --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v $(EQUIV_RTL)
	cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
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

# The base synthesis against the patched one, register by register. Each
# register that only the patched netlist has joins the base netlist at its
# reset value, so that the registers pair; eqcheck then exits 1 and lists
# the outputs and register inputs that differ. It stops at the first kind of
# point that differs (outputs before registers), so the comparison runs
# again with the points found so far cut, until it exits 0.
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
max_reported_differences: 256
report_json: 'report.json'
log_file: 'compare.log'
endef
export ECO_COMPARE_JOB

# eco_compare_round runs the comparison in folder $(1), whose in/ holds the
# cut netlists, and exits 0 (equal), 1 (differences in report.json) or 2.
define eco_compare_round
	printf '%s\n' "$$ECO_COMPARE_JOB" > $(1)/job.yaml; \
	( cd "$$(realpath $(1))" && eqcheck --config job.yaml > compare.out 2>&1 ); status=$$?; \
	if [ $$status -gt 1 ]; then tail -5 $(1)/compare.out; status=2; fi
endef

# eco_compare_commands compares netlist $(1) with $(2) in folder $(3), and
# writes every differing point to $(3)/points.txt. The second comparison
# then cuts exactly the points that file $(4) lists, and must find the two
# netlists equal: no other point changed.
define eco_compare_commands
	rm -rf $(3) && mkdir -p $(3)/in
	$(PYTHON) scripts/eco_placeholders.py --base $(1) --patched $(2) --out $(3)/in/base.v
	cp $(2) $(3)/in/patched.v
	: > $(3)/found.txt
	@for round in 1 2 3 4 5; do \
	    folder=$(3)/round_$$round; mkdir -p $$folder/in; \
	    for side in base patched; do \
	        $(PYTHON) scripts/eco_cut_points.py --netlist $(3)/in/$$side.v --points $$(cat $(3)/found.txt) \
	            --out $$folder/in/$$side.v > /dev/null || exit 1; \
	    done; \
	    $(call eco_compare_round,$$folder); \
	    if [ $$status -eq 0 ]; then echo "eco: comparison round $$round found no further difference"; break; fi; \
	    if [ $$status -eq 2 ]; then echo "eco: comparison round $$round ended without a verdict"; exit 1; fi; \
	    $(PYTHON) tools/eco_points.py $$folder/report.json > $$folder/points.txt || exit 1; \
	    echo "eco: comparison round $$round differs at $$(tr '\n' ' ' < $$folder/points.txt)"; \
	    cat $$folder/points.txt >> $(3)/found.txt; \
	    if [ $$round -eq 5 ]; then echo "eco: the syntheses still differ after 5 rounds"; exit 1; fi; \
	done
	@mkdir -p $(3)/second/in; \
	for side in base patched; do \
	    $(PYTHON) scripts/eco_cut_points.py --netlist $(3)/in/$$side.v --points $$(grep -v '^\#' $(4)) \
	        --out $(3)/second/in/$$side.v > /dev/null || exit 1; \
	done; \
	$(call eco_compare_round,$(3)/second); \
	if [ $$status -ne 0 ]; then \
	    echo "eco: the syntheses differ at points that $(4) does not list"; \
	    test $$status -eq 1 && $(PYTHON) tools/eco_points.py $(3)/second/report.json; exit 1; \
	fi; \
	echo "eco: second comparison with the points of $(4) cut: equal"
	sort -u $(3)/found.txt > $(3)/points.txt
endef
