# ============================================================================
# tall.mk: the tall derivative and the wide releases' manifests
# ============================================================================

# ----------------------------------------------------------------------------
# Derivative
# ----------------------------------------------------------------------------
# The tall derivative is release 2.2's function laid out again in a column
# outline (flow/layout_tall.tcl). It is built by this Makefile with
# LAYOUT=tall in its own folder, and released as tall 1.0.
TALL          := build/tall
TALL_MAKE      = $(MAKE) --no-print-directory LAYOUT=tall
TALL_RELEASE  := tall-1.0
TALL_MANIFEST := handoff/$(TALL_RELEASE)/MANIFEST

.PHONY: tall-views wide-views
tall-views:
	$(TALL_MAKE) gds picture handoff

# Release 2.1's base rebuilt, then release 2.2's ECO on it
wide-views:
	$(MAKE) --no-print-directory LAYOUT=wide gds handoff
	$(MAKE) --no-print-directory LAYOUT=wide eco-base eco-compare eco-gds eco-picture eco-handoff

# ----------------------------------------------------------------------------
# Checks on the derivative's layout
# ----------------------------------------------------------------------------
# Each runs with the derivative's settings. The bench and the reset run
# are release 2.2's, from the patched copy of the sources.
TALL_CHECKS     := check-clock check-clock-1066 check-fanout check-slvt check-utilization check-floorplan \
                   check-chains check-spares gds-repeat check-lef check-handoff check-hold-buffers
TALL_SIM_CHECKS := tall-scan-shift tall-sim-reset-x

TALL_SIM = $(MAKE) --no-print-directory -f tools/sim.mk SIM_DESIGN=$(ECO_DESIGN) SIM_DIR=$(TALL)/verif \
           SIM_PROBES=$(ECO_SRC)/tb/indore_vfe_probes.sv SCAN_NETLIST=$(TALL)/final/$(TOP).final.v \
           SCAN_CHAINS=$(TALL)/scan_order/$(TOP).chains.tsv

# The routed netlist, spares dropped, against release 2.2's RTL. When the
# proof fails, the points that differ are listed. The job's folder follows
# TALL, so that a copy of the build keeps its own.
TALL_EQUIV_DIR = $(or $(realpath $(TALL)),$(error tall-equiv: $(TALL) is missing))/equiv_final

.PHONY: tall-equiv tall-equiv-proof
tall-equiv:
	$(MAKE) --no-print-directory tall-equiv-proof || { \
	    echo "tall-equiv: the routed netlist of $(TALL) is not proved equal to release 2.2's RTL"; \
	    $(PYTHON) tools/eco_points.py $(TALL_EQUIV_DIR)/report.json | sed 's/^/tall-equiv: differs at /'; exit 1; }

tall-equiv-proof: EQUIV_DIR     = $(TALL_EQUIV_DIR)
tall-equiv-proof: EQUIV_NETLIST = $(TALL)/final/$(TOP).equiv.v
tall-equiv-proof: EQUIV_RTL     = $(ECO_RTL)
tall-equiv-proof: EQUIV_STAGES  = $(TALL)/synth/stages
tall-equiv-proof: $(ECO_SRC)/applied
	FLOW_LAYOUT=tall FLOW_BUILD_DIR=$(TALL) EQUIV_STAGE=final $(LAYOUT_RUN) flow/equiv_netlist.tcl \
	    > $(TALL)/final/equiv_netlist.log 2>&1 || { tail -20 $(TALL)/final/equiv_netlist.log; exit 1; }
	$(equiv_commands)

.PHONY: $(TALL_SIM_CHECKS) tall-checks
tall-scan-shift:
	$(TALL_SIM) scan-shift

tall-sim-reset-x: $(ECO_SRC)/applied
	$(TALL_SIM) sim-reset-x-netlist

tall-checks:
	@failed=""; for check in $(TALL_CHECKS); do $(TALL_MAKE) $$check || failed="$$failed $$check"; done; \
	for check in tall-equiv $(TALL_SIM_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "tall-checks: failed:$$failed"; exit 1; fi; echo "tall-checks: every check passed"

# ----------------------------------------------------------------------------
# Wide releases held
# ----------------------------------------------------------------------------
# Every rebuilt view of release 2.1's base and of release 2.2 must equal
# its release's manifest.
.PHONY: check-manifests check-manifest-2.1 check-manifest-2.2
check-manifest-2.1:
	$(PYTHON) scripts/check_manifest.py --manifest handoff/2.1/MANIFEST --views build/flow/handoff

check-manifest-2.2:
	$(PYTHON) scripts/check_manifest.py --manifest handoff/2.2/MANIFEST --views build/eco/flow/handoff

check-manifests: check-manifest-2.1 check-manifest-2.2
