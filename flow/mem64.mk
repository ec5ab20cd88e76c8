# ============================================================================
# mem64.mk: the memory derivative
# ============================================================================

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Release 2.2's function with each sum bank as two 256x64 halves: a copy of
# rtl/, tb/ and model/ of its own, release 2.2's patch, then the
# derivative's bank file. Release 2.2's own copy stays as the patch leaves
# it, since its comparison of the syntheses, its equivalence check and the
# tall derivative read it.
MEM64          := build/mem64
MEM64_SRC      := $(MEM64)/src
MEM64_BANK     := mem64/vfe_sum_bank.sv
MEM64_DESIGN   := mem64/indore_vfe_mem64.json
MEM64_DESIGN_1200 := mem64/indore_vfe_mem64_1200.json
MEM64_RTL      := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(MEM64_DESIGN)"))["files"]))')
MEM64_MAKE      = $(MAKE) --no-print-directory LAYOUT=mem64
MEM64_RELEASE  := mem64-1.0
MEM64_MANIFEST := handoff/$(MEM64_RELEASE)/MANIFEST

$(MEM64)/hash/src.sha: FORCE
	@mkdir -p $(MEM64)/hash
	@$(PYTHON) scripts/stamp.py $@ $(ECO_PATCH) $(ECO_SOURCES) $(MEM64_BANK)

$(MEM64_SRC)/applied: $(MEM64)/hash/src.sha
	rm -rf $(MEM64_SRC) && mkdir -p $(MEM64_SRC)
	cp -r rtl tb model $(MEM64_SRC)/
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(MEM64_SRC) < $(ECO_PATCH) \
	    || { echo "mem64: $(ECO_PATCH) does not apply to the sources"; exit 1; }
	cp $(MEM64_BANK) $(MEM64_SRC)/rtl/vfe_sum_bank.sv
	touch $@

.PHONY: mem64-src check-bank-copy
mem64-src: $(MEM64_SRC)/applied

# Release 2.2's copy must hold rtl/'s bank file. It reads the copy as it
# stands, so that a planted fault can change it.
check-bank-copy:
	@test -f $(ECO_SRC)/rtl/vfe_sum_bank.sv || { echo "check-bank-copy: $(ECO_SRC)/rtl/vfe_sum_bank.sv is missing"; exit 1; }
	@if cmp -s rtl/vfe_sum_bank.sv $(ECO_SRC)/rtl/vfe_sum_bank.sv; then \
	    echo "check-bank-copy: release 2.2's copy of vfe_sum_bank.sv equals rtl/"; \
	else echo "check-bank-copy: release 2.2's copy of vfe_sum_bank.sv differs from rtl/"; exit 1; fi

# ----------------------------------------------------------------------------
# Arrangements
# ----------------------------------------------------------------------------
# Setup, channels and the banks' address and control nets of a layout at
# detailed placement and global routing, at both grades, one line each.
ARRANGEMENT_FIGURES ?= $(REPORT_DIR)/arrangement.tsv
.PHONY: arrangement-figures
arrangement-figures: $(call stage_db,global_route)
	mkdir -p $(REPORT_DIR) && rm -f $(ARRANGEMENT_FIGURES)
	@for stage in detail_place global_route; do for grade in 1066 1200; do \
	    FIGURES_STAGE=$$stage FIGURES_OUT=$(ARRANGEMENT_FIGURES) SPEED_GRADE=$$grade $(LAYOUT_RUN) scripts/arrangement_figures.tcl \
	        > $(REPORT_DIR)/arrangement_$${stage}_$$grade.log 2>&1 || { tail -20 $(REPORT_DIR)/arrangement_$${stage}_$$grade.log; exit 1; }; \
	    grep '^figures:' $(REPORT_DIR)/arrangement_$${stage}_$$grade.log; \
	done; done

# Sign-off's IR check on a layout's first routed database at 1.2 GHz, and
# the drop map with the memories outlined.
ARRANGEMENT_IR ?= build/signoff/ir_$(LAYOUT)
.PHONY: arrangement-ir
arrangement-ir: $(call stage_db,final)
	signoff run signoff/$(TOP)_1200_mem64.toml -j $(THREADS) --only ir -D def=$(FLOW)/final/$(TOP).final.def \
	    --out $(ARRANGEMENT_IR) > $(ARRANGEMENT_IR).log 2>&1; grep -q '^PASS  ir' $(ARRANGEMENT_IR).log \
	    || { tail -5 $(ARRANGEMENT_IR).log; exit 1; }
	mkdir -p $(REPORT_DIR)
	$(PYTHON) scripts/ir_map.py --ir $(ARRANGEMENT_IR)/ir --def $(FLOW)/final/$(TOP).final.def --config flow/config.tcl \
	    --png $(REPORT_DIR)/ir_map.png --title "$(LAYOUT), 1.2 GHz" | tee $(REPORT_DIR)/ir_map.txt

# ----------------------------------------------------------------------------
# Views and checks
# ----------------------------------------------------------------------------
.PHONY: mem64-views
mem64-views: mem64-src
	$(MEM64_MAKE) gds picture handoff

# Each check runs with the derivative's settings. The bench and the reset
# run take the derivative's copy of the sources.
MEM64_CHECKS     := $(TALL_CHECKS)
MEM64_SIM_CHECKS := mem64-scan-shift mem64-sim-reset-x mem64-sim-bench mem64-sim-bench-833 sim-mem64-model \
                    sim-mem64-model-broken mem64-model-quiet-broken

MEM64_SIM = $(MAKE) --no-print-directory -f tools/sim.mk SIM_DESIGN=$(MEM64_DESIGN) SIM_DIR=$(MEM64)/verif \
            SIM_PROBES=$(MEM64_SRC)/tb/indore_vfe_probes.sv SIM_MACRO_TOML=signoff/indore_vfe_mem64_common.toml \
            SCAN_NETLIST=$(MEM64)/final/$(TOP).final.v SCAN_CHAINS=$(MEM64)/scan_order/$(TOP).chains.tsv

# The routed netlist, spares dropped, against the derivative's RTL
MEM64_EQUIV_DIR = $(or $(realpath $(MEM64)),$(error mem64-equiv: $(MEM64) is missing))/equiv_final

.PHONY: mem64-equiv mem64-equiv-proof
mem64-equiv:
	$(MAKE) --no-print-directory mem64-equiv-proof || { \
	    echo "mem64-equiv: the routed netlist of $(MEM64) is not proved equal to the derivative's RTL"; \
	    $(PYTHON) tools/eco_points.py $(MEM64_EQUIV_DIR)/report.json | sed 's/^/mem64-equiv: differs at /'; exit 1; }

mem64-equiv-proof: EQUIV_DIR     = $(MEM64_EQUIV_DIR)
mem64-equiv-proof: EQUIV_NETLIST = $(MEM64)/final/$(TOP).equiv.v
mem64-equiv-proof: EQUIV_RTL     = $(MEM64_RTL)
mem64-equiv-proof: EQUIV_STAGES  = $(MEM64)/synth/stages
mem64-equiv-proof: EQUIV_LIBS    = $(shell echo 'source flow/config.tcl; puts [concat $$cell_libs(SS) $$memory_libs]' | FLOW_LAYOUT=mem64 tclsh)
mem64-equiv-proof: $(MEM64_SRC)/applied
	FLOW_LAYOUT=mem64 FLOW_BUILD_DIR=$(MEM64) EQUIV_STAGE=final $(LAYOUT_RUN) flow/equiv_netlist.tcl \
	    > $(MEM64)/final/equiv_netlist.log 2>&1 || { tail -20 $(MEM64)/final/equiv_netlist.log; exit 1; }
	$(equiv_commands)

# The half-width model prints its own message for a write by one half alone
# or at two rows, and the run goes on. A run that passes its own rule still
# fails here when one of its logs, $(1), holds such a message; $(2) names
# the run.
mem64_model_quiet = if grep -H -m5 '^fakeram_256x64: ERROR' $(1); then \
	    echo "$(2): the half-width model reported a bad write"; exit 1; fi; \
	    echo "$(2): no message of the half-width model"

.PHONY: mem64-scan-shift mem64-sim-reset-x mem64-sim-bench mem64-sim-bench-833 mem64-checks mem64-model-quiet-broken
mem64-scan-shift:
	$(MEM64_SIM) scan-shift

mem64-sim-reset-x: $(MEM64_SRC)/applied
	$(MEM64_SIM) sim-reset-x-netlist
	@$(call mem64_model_quiet,$(MEM64)/verif/reset_x_netlist/run.log,mem64-sim-reset-x)

mem64-sim-bench: $(MEM64_SRC)/applied
	rm -rf $(MEM64)/verif/bench/runs
	$(MEM64_SIM) sim-bench
	@$(call mem64_model_quiet,$(MEM64)/verif/bench/runs/*.log,mem64-sim-bench)

mem64-sim-bench-833: $(MEM64_SRC)/applied
	rm -rf $(MEM64)/verif/bench/runs_833
	$(MEM64_SIM) sim-bench-833
	@$(call mem64_model_quiet,$(MEM64)/verif/bench/runs_833/*.log,mem64-sim-bench-833)

# The message rule on the model test's expected messages, which must fail it
mem64-model-quiet-broken:
	@if ( $(call mem64_model_quiet,tests/mem64_model/expected_messages.txt,mem64-model-quiet-broken) ) > /dev/null; then \
	    echo "mem64-model-quiet-broken: the message rule passed a log with the model's messages"; exit 1; fi
	@echo "mem64-model-quiet-broken: the message rule failed on a log with the model's messages"

mem64-checks:
	@failed=""; for check in $(MEM64_CHECKS); do $(MEM64_MAKE) $$check || failed="$$failed $$check"; done; \
	for check in mem64-equiv $(MEM64_SIM_CHECKS) check-bank-copy check-constraints-mem64; do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "mem64-checks: failed:$$failed"; exit 1; fi; echo "mem64-checks: every check passed"

# ----------------------------------------------------------------------------
# Tall derivative held
# ----------------------------------------------------------------------------
# Every rebuilt view of tall 1.0 must equal its release's manifest.
.PHONY: check-manifest-tall
check-manifest-tall:
	$(PYTHON) scripts/check_manifest.py --manifest $(TALL_MANIFEST) --views $(TALL)/handoff

# Every rebuilt view of mem64 1.0 must equal its release's manifest.
.PHONY: check-manifest-mem64
check-manifest-mem64:
	$(PYTHON) scripts/check_manifest.py --manifest $(MEM64_MANIFEST) --views $(MEM64)/handoff

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The derivative's constraints must equal the wide macro's but for their
# title and the memory cells that take the doubled derate.
.PHONY: check-constraints-mem64
check-constraints-mem64:
	@for mode in func shift; do \
	    base=constraints/$(TOP)_$$mode.sdc; own=constraints/$(TOP)_mem64_$$mode.sdc; \
	    test -f $$base && test -f $$own || { echo "check-constraints-mem64: $$base or $$own is missing"; exit 1; }; \
	    if diff <(sed -e 2d -e '/^set memory_cells /d' $$base) <(sed -e 2d -e '/^set memory_cells /d' $$own) > /dev/null \
	       && grep -qx 'set memory_cells \[get_lib_cells {\*/fakeram_256x64 \*/fakeregfile_128x64}\]' $$own; then \
	        echo "check-constraints-mem64: $$own equals $$base but for the memory cells"; \
	    else echo "check-constraints-mem64: $$own differs from $$base"; exit 1; fi; \
	done

# The bench's workload alone, on the derivative's copy of the sources as it
# stands, for the planted fault of a half's write enable.
.PHONY: mem64-sim-workload
mem64-sim-workload:
	@test -f $(MEM64_SRC)/applied || { echo "mem64-sim-workload: $(MEM64_SRC) is not built"; exit 1; }
	@status=0; $(MAKE) --no-print-directory -f tools/sim.mk SIM_DESIGN=$(MEM64_DESIGN) SIM_DIR=$(MEM64)/verif_workload \
	    SIM_PROBES=$(MEM64_SRC)/tb/indore_vfe_probes.sv SIM_MACRO_TOML=signoff/indore_vfe_mem64_common.toml \
	    SIM_RUNS="echo +test=workload" sim-bench || status=$$?; \
	( $(call mem64_model_quiet,$(MEM64)/verif_workload/bench/runs/*.log,mem64-sim-workload) ) || status=1; exit $$status

# ----------------------------------------------------------------------------
# AHB arcs against release 2.2
# ----------------------------------------------------------------------------
# The worst AHB arcs of a layout's SS view against release 2.2's, as the
# table of its record.
AHB_PORTS := hsel htrans hwrite hsize haddr hwdata hready hrdata hreadyout hresp irq
.PHONY: ahb-arcs
ahb-arcs:
	@test -f $(HANDOFF_DIR)/$(TOP)_SS.lib || { echo "ahb-arcs: $(HANDOFF_DIR)/$(TOP)_SS.lib is missing"; exit 1; }
	$(PYTHON) scripts/liberty_arcs.py handoff/2.2/$(TOP)_SS.lib $(HANDOFF_DIR)/$(TOP)_SS.lib --ports $(AHB_PORTS) \
	    --names 2.2 $(LAYOUT)

# ----------------------------------------------------------------------------
# Figures against release 2.2
# ----------------------------------------------------------------------------
# The derivative's sign-off figures beside release 2.2's, from the sign-off
# runs in the folders that SIGNOFF_OUT_* name, as the table of its record.
.PHONY: layout-table
layout-table:
	$(PYTHON) scripts/layout_table.py \
	    --run "2.2, 938 ps=$(SIGNOFF_OUT_ECO)/report.json" --run "2.2, 833 ps=$(SIGNOFF_OUT_ECO_1200)/report.json" \
	    --run "mem64, 938 ps=$(SIGNOFF_OUT_MEM64)/report.json" --run "mem64, 833 ps=$(SIGNOFF_OUT_MEM64_1200)/report.json" \
	    --netlist "2.2, 938 ps=$(ECO_FLOW)/final/$(TOP).final.v" --netlist "2.2, 833 ps=$(ECO_FLOW)/final/$(TOP).final.v" \
	    --netlist "mem64, 938 ps=$(MEM64)/final/$(TOP).final.v" --netlist "mem64, 833 ps=$(MEM64)/final/$(TOP).final.v"
