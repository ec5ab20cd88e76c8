# ============================================================================
# mend.mk: the write-in-reset mend on a derivative's routed layout
# ============================================================================

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------
# A configuration write whose data phase ends with hresetn low must not load
# its word. Release 2.3 carries the mend in its own gate patch. The tall and
# memory derivatives take it as a metal-only change on the routed layouts of
# tall 1.0 and mem64 1.0, with release 2.2's stages and a gate patch of their
# own, and are released as tall 1.1 and mem64 1.1. These rules run with
# LAYOUT=tall or LAYOUT=mem64, so that every setting is the derivative's;
# the wide Makefile reaches them as tall-mend-* and mem64-mend-*.
MEND_POINTS      := eco/write_reset.points
MEND             := build/$(LAYOUT)_mend
MEND_SRC         := $(MEND)/src
MEND_FLOW        := $(MEND)/flow
MEND_BASE_SRC    := $(patsubst %/applied,%,$(SYNTH_SOURCES))
MEND_BASE_STAMP  := $(patsubst %/src/applied,%/hash/src.sha,$(SYNTH_SOURCES))
MEND_DESIGN      := eco/write_reset_$(LAYOUT).json
MEND_TABLE       := eco/write_reset_$(LAYOUT).tsv
MEND_RELEASE     := $(patsubst %-1.0,%-1.1,$(HANDOFF_RELEASE))
MEND_MANIFEST    := handoff/$(MEND_RELEASE)/MANIFEST
MEND_BASE_MANIFEST := handoff/$(HANDOFF_RELEASE)/MANIFEST
MEND_RTL          = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(MEND_DESIGN)"))["files"]))')

# ----------------------------------------------------------------------------
# Mended sources and their synthesis
# ----------------------------------------------------------------------------
# The base layout's copy of the sources with eco/write_reset.patch applied.
$(MEND)/hash/src.sha: FORCE $(SYNTH_SOURCES)
	@mkdir -p $(MEND)/hash
	@$(PYTHON) scripts/stamp.py $@ $(WRITE_RESET_PATCH) $(MEND_BASE_STAMP)

$(MEND_SRC)/applied: $(MEND)/hash/src.sha
	rm -rf $(MEND_SRC) && mkdir -p $(MEND_SRC)
	cp -r $(MEND_BASE_SRC)/rtl $(MEND_BASE_SRC)/tb $(MEND_BASE_SRC)/model $(MEND_SRC)/
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(MEND_SRC) < $(WRITE_RESET_PATCH) \
	    || { echo "mend: $(WRITE_RESET_PATCH) does not apply to $(MEND_BASE_SRC)"; exit 1; }
	touch $@

$(MEND)/hash/synth.sha: FORCE $(MEND_SRC)/applied
	@$(PYTHON) scripts/stamp.py $@ --config flow/config.tcl --sections "Design and kit,Synthesis" \
	    tools/synth.tcl $(MEND_RTL) $(FUNC_SDC) constraints/$(TOP)_grade.tcl $(LAYOUT_SETTINGS)

$(MEND)/synth/$(TOP).synth.v: $(MEND)/hash/synth.sha
	mkdir -p $(MEND)/synth
	$(SYNTH_RUN) $(MEND)/synth $(MEND_RTL) > $(MEND)/synth/synth.log 2>&1 || { tail -30 $(MEND)/synth/synth.log; exit 1; }

# The points whose function changed, by comparing the mended synthesis with
# the base layout's, must be the ones that eco/write_reset.points names.
$(MEND)/compare/points.txt: $(FLOW)/synth/$(TOP).synth.v $(MEND)/synth/$(TOP).synth.v $(MEND_POINTS) \
                            scripts/eco_placeholders.py scripts/eco_cut_points.py
	$(call eco_compare_commands,$(FLOW)/synth/$(TOP).synth.v,$(MEND)/synth/$(TOP).synth.v,$(MEND)/compare,$(MEND_POINTS))
	@grep -v '^#' $(MEND_POINTS) | sort | diff - <(sort $@) > $(MEND)/compare/points.diff \
	    || { echo "mend: the syntheses differ at other points than $(MEND_POINTS) names:"; cat $(MEND)/compare/points.diff; rm $@; exit 1; }
	@echo "mend: the syntheses differ exactly at the $$(wc -l < $@) points of $(MEND_POINTS)"

# ----------------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------------
# The rebuilt base must give every view of its release's manifest before the
# patch touches it.
$(MEND)/base.sha256: $(call stage_db,final) $(FLOW)/final/$(TOP).gds $(MEND_BASE_MANIFEST)
	@mkdir -p $(MEND)
	$(MAKE) --no-print-directory handoff
	$(PYTHON) scripts/check_manifest.py --manifest $(MEND_BASE_MANIFEST) --views $(FLOW)/handoff \
	    || { echo "mend-base: the rebuilt base is not $(HANDOFF_RELEASE)'s layout"; exit 1; }
	sha256sum < $(FLOW)/final/$(TOP).gds | cut -c1-64 > $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Release 2.2's stages with the derivative's table, on its final database.
MEND_ENV = FLOW_BUILD_DIR=$(MEND_FLOW) ECO_BASE=$(FLOW) ECO_TABLE=$(MEND_TABLE) \
           ECO_BASE_DEF=$(FLOW)/final/$(TOP).final.def ECO_PATCHED_DEF=$(MEND_FLOW)/eco_patch/$(TOP).def

mend_db_eco_patch     := $(MEND_FLOW)/eco_patch/$(TOP).odb
mend_db_eco_route     := $(MEND_FLOW)/fill/$(TOP).odb
mend_db_final         := $(MEND_FLOW)/final/$(TOP).odb
mend_inputs_eco_patch := $(MEND)/base.sha256 $(call stage_db,final) $(MEND_TABLE)
mend_inputs_eco_route := $(mend_db_eco_patch) $(FLOW)/final/$(TOP).final.def scripts/eco_route_def.py tools/route_checks.tcl
mend_inputs_final     := $(mend_db_eco_route)

define mend_stage
$(MEND)/hash/$(1).sha: FORCE $(mend_inputs_$(1))
	@mkdir -p $(MEND)/hash
	@$(PYTHON) scripts/stamp.py $$@ --config flow/config.tcl --sections "Design and kit,Routing and fill" \
	    $(eco_script_$(1)) flow/common.tcl $(SDC_FILES) $(LAYOUT_SETTINGS) $(mend_inputs_$(1))

$(mend_db_$(1)): $(MEND)/hash/$(1).sha
	mkdir -p $(MEND_FLOW)/$(1)
	$(MEND_ENV) $(LAYOUT_RUN) $(eco_script_$(1)) > $(MEND_FLOW)/$(1)/$(1).log 2>&1 || { tail -30 $(MEND_FLOW)/$(1)/$(1).log; exit 1; }
endef

$(foreach stage,eco_patch eco_route final,$(eval $(call mend_stage,$(stage))))

$(MEND_FLOW)/final/$(TOP).gds: $(mend_db_final) scripts/klayout_tech.py
	$(PYTHON) scripts/klayout_tech.py $(KIT_DIR)/KLayout/asap7.lyt $(MEND_FLOW)/final/klayout.lyt $(GDS_LEFS)
	$(call gds_merge,$(MEND_FLOW)/final/$(TOP).final.def,$@,$(MEND_FLOW)/final/klayout.lyt)

.PHONY: mend-src mend-synth mend-compare mend-base mend mend-gds mend-picture mend-handoff mend-views
mend-src:     $(MEND_SRC)/applied
mend-synth:   $(MEND)/synth/$(TOP).synth.v
mend-compare: $(MEND)/compare/points.txt
mend-base:    $(MEND)/base.sha256
mend:         $(mend_db_final)
mend-gds:     $(MEND_FLOW)/final/$(TOP).gds

mend-picture: $(MEND_FLOW)/final/$(TOP).gds
	$(HANDOFF_PYTHON) scripts/eco_picture.py --base $(FLOW)/final/$(TOP).gds --eco $(MEND_FLOW)/final/$(TOP).gds \
	    --def $(MEND_FLOW)/final/$(TOP).final.def --table $(MEND_TABLE) --out $(MEND_FLOW)/final/$(TOP).eco.png

mend-handoff: $(mend_db_final) $(MEND_FLOW)/final/$(TOP).gds
	$(MAKE) --no-print-directory HANDOFF_FLOW=$(MEND_FLOW) HANDOFF_MANIFEST=$(MEND_MANIFEST) handoff

# The base rebuilt and held to its manifest, then the mend's stages
mend-views:
	$(MAKE) --no-print-directory mend-base mend-compare mend-gds mend-picture mend-handoff

# ----------------------------------------------------------------------------
# Checks on the mended layout
# ----------------------------------------------------------------------------
# Each reads the layout as it stands and builds nothing. The scan chains and
# the clock tree are the base's.
MEND_CHECKS     := mend-check-spares mend-check-masks mend-check-clock mend-check-clock-1066 mend-clock-band \
                   mend-check-fanout mend-check-slvt mend-check-chains mend-check-lef mend-gds-repeat mend-equiv \
                   mend-check-handoff
MEND_SIM_CHECKS := mend-scan-shift mend-sim-reset-x
.PHONY: $(MEND_CHECKS) $(MEND_SIM_CHECKS) mend-checks mend-drc-windows

mend-check-spares:
	$(PYTHON) scripts/check_spares.py --def $(MEND_FLOW)/final/$(TOP).final.def --config flow/config.tcl \
	    --eco-table $(MEND_TABLE) --base-def $(FLOW)/final/$(TOP).final.def

mend-check-masks:
	$(HANDOFF_PYTHON) scripts/check_masks.py $(FLOW)/final/$(TOP).gds $(MEND_FLOW)/final/$(TOP).gds \
	    --list $(MEND_FLOW)/final/masks.tsv

mend-check-clock:
	FLOW_BUILD_DIR=$(MEND_FLOW) $(LAYOUT_RUN) scripts/check_clock.tcl > $(MEND_FLOW)/final/check_clock.log 2>&1; status=$$?; \
	grep '^check\|^clock check\|^check_clock' $(MEND_FLOW)/final/check_clock.log || tail -20 $(MEND_FLOW)/final/check_clock.log; \
	exit $$status

mend-check-clock-1066:
	SPEED_GRADE=1066 FLOW_BUILD_DIR=$(MEND_FLOW) $(LAYOUT_RUN) scripts/check_clock.tcl > $(MEND_FLOW)/final/check_clock_1066.log 2>&1; \
	status=$$?; grep '^check\|^clock check\|^check_clock' $(MEND_FLOW)/final/check_clock_1066.log || tail -20 $(MEND_FLOW)/final/check_clock_1066.log; \
	exit $$status

# The mend lies in hclk logic, so every clk_core figure of check-clock stays
# within 1 ps of the base's, which the base's checks wrote.
mend-clock-band:
	$(PYTHON) scripts/clock_band.py clock --base $(FLOW)/final/check_clock.log --eco $(MEND_FLOW)/final/check_clock.log --band 1
	$(PYTHON) scripts/clock_band.py clock --base $(FLOW)/final/check_clock_1066.log --eco $(MEND_FLOW)/final/check_clock_1066.log --band 1

mend-check-fanout:
	$(PYTHON) scripts/check_fanout.py --netlist $(MEND_FLOW)/final/$(TOP).final.v --config flow/config.tcl

mend-check-slvt:
	$(PYTHON) scripts/count_cells.py $(MEND_FLOW)/final/$(TOP).final.v --slvt-limit $(call config_value,$$slvt_limit)

mend-check-chains:
	$(PYTHON) scripts/check_floorplan.py --chains-only --def $(MEND_FLOW)/final/$(TOP).final.def \
	    --chains $(SCAN_CHAINS) --config flow/config.tcl

# The abstract of a metal-only change is the base release's, byte for byte.
mend-check-lef:
	$(MAKE) --no-print-directory CHECK_LEF=$(MEND_FLOW)/handoff/$(TOP).lef check-lef
	cmp handoff/$(HANDOFF_RELEASE)/$(TOP).lef $(MEND_FLOW)/handoff/$(TOP).lef \
	    && echo "mend-check-lef: equal to $(HANDOFF_RELEASE)'s"

mend-gds-repeat:
	$(call gds_repeat,$(MEND_FLOW)/final/$(TOP).final.def,$(MEND_FLOW)/final/repeat/$(TOP).gds,$(MEND_FLOW)/final/$(TOP).gds)

mend-check-handoff:
	$(MAKE) --no-print-directory HANDOFF_FLOW=$(MEND_FLOW) check-handoff

# The equivalence copy keeps the used spares and drops the others, which
# must drive nothing.
mend-equiv: EQUIV_DIR     = $(realpath build)/$(LAYOUT)_mend/equiv
mend-equiv: EQUIV_NETLIST = $(MEND_FLOW)/final/$(TOP).equiv.v
mend-equiv: EQUIV_RTL     = $(MEND_RTL)
mend-equiv: EQUIV_STAGES  = $(MEND)/synth/stages
mend-equiv:
	FLOW_BUILD_DIR=$(MEND_FLOW) EQUIV_STAGE=final ECO_TABLE=$(MEND_TABLE) $(LAYOUT_RUN) flow/equiv_netlist.tcl \
	    > $(MEND_FLOW)/final/equiv_netlist.log 2>&1 || { tail -20 $(MEND_FLOW)/final/equiv_netlist.log; exit 1; }
	$(equiv_commands)

# Windows of sign-off's DRC that hold a changed shape, against the windows
# that the layout's two sign-off runs (seed 0) and its extra seeds drew. The
# seeds, which make signoff runs after the sign-off runs, were found by
# trial (record E4).
TALL_DRC_SEEDS  ?= 1
MEM64_DRC_SEEDS ?= 3 5
MEND_DRC_RUNS ?= $(if $(filter tall,$(LAYOUT)),0=$(SIGNOFF_OUT_TALL) 0=$(SIGNOFF_OUT_TALL_1200) \
                     $(foreach seed,$(TALL_DRC_SEEDS),$(seed)=$(SIGNOFF_OUT_TALL)_drc$(seed)),0=$(SIGNOFF_OUT_MEM64) \
                     0=$(SIGNOFF_OUT_MEM64_1200) $(foreach seed,$(MEM64_DRC_SEEDS),$(seed)=$(SIGNOFF_OUT_MEM64)_drc$(seed)))
mend-drc-windows:
	$(HANDOFF_PYTHON) scripts/drc_windows.py $(FLOW)/final/$(TOP).gds $(MEND_FLOW)/final/$(TOP).gds $(MEND_DRC_RUNS)

MEND_SIM = $(MAKE) --no-print-directory -f tools/sim.mk SIM_DESIGN=$(MEND_DESIGN) SIM_DIR=$(MEND)/verif \
           SIM_PROBES=$(MEND_SRC)/tb/indore_vfe_probes.sv SCAN_NETLIST=$(MEND_FLOW)/final/$(TOP).final.v \
           SCAN_CHAINS=$(SCAN_CHAINS) $(if $(filter mem64,$(LAYOUT)),SIM_MACRO_TOML=signoff/indore_vfe_mem64_common.toml)

mend-scan-shift: $(MEND_SRC)/applied
	$(MEND_SIM) scan-shift

mend-sim-reset-x: $(MEND_SRC)/applied
	$(MEND_SIM) sim-reset-x-netlist

# Hand-made mutants of the mend, each through the bench runs until one fails
.PHONY: mend-mutants
mend-mutants: $(MEND_SRC)/applied
	$(MEND_SIM) SIM_MUTANT_SOURCES=$(MEND_SRC) SIM_MUTANTS=tests/mutants/write_reset.tsv sim-mutants

mend-checks:
	@failed=""; for check in $(MEND_CHECKS) $(MEND_SIM_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "mend-checks: failed:$$failed"; exit 1; fi; echo "mend-checks: every check passed"

.PHONY: mend-check-manifest
mend-check-manifest:
	$(PYTHON) scripts/check_manifest.py --manifest $(MEND_MANIFEST) --views $(MEND_FLOW)/handoff

# ----------------------------------------------------------------------------
# Entry points of the wide Makefile
# ----------------------------------------------------------------------------
tall-mend-%:
	$(MAKE) --no-print-directory LAYOUT=tall mend-$*

mem64-mend-%:
	$(MAKE) --no-print-directory LAYOUT=mem64 mend-$*

# Each derivative's base rebuilt and held to its manifest, then its mend
.PHONY: tall-releases-views mem64-releases-views
tall-releases-views:
	$(MAKE) --no-print-directory tall-views
	$(MAKE) --no-print-directory tall-mend-views

mem64-releases-views:
	$(MAKE) --no-print-directory mem64-views
	$(MAKE) --no-print-directory mem64-mend-views
