# ============================================================================
# eco.mk: metal-only ECO on release 2.1's routed database
# ============================================================================

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------
# The RTL, bench and model changes are eco/NAME.patch on a copy of the
# sources, eco/NAME.json and eco/NAME_1200.json the design files of that
# copy, eco/NAME.tsv the gate patch on spare cells and eco/NAME.points the
# registers and ports whose function the change alters.
ECO_NAME      ?= release_reg
ECO           := build/eco
ECO_SRC       := $(ECO)/src
ECO_FLOW      := $(ECO)/flow
ECO_PATCH     := eco/$(ECO_NAME).patch
ECO_TABLE     := eco/$(ECO_NAME).tsv
ECO_DESIGN    := eco/$(ECO_NAME).json
ECO_DESIGN_1200 := eco/$(ECO_NAME)_1200.json
ECO_POINTS    := $(shell grep -v '^\#' eco/$(ECO_NAME).points)
ECO_RTL       := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_SOURCES   := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py))
ECO_CHAINS    := $(SCAN_CHAINS)
BASE_RELEASE  := 2.1
BASE_MANIFEST := handoff/$(BASE_RELEASE)/MANIFEST
ECO_MANIFEST  := handoff/2.2/MANIFEST

# The mend of a configuration write whose data phase ends in hresetn, which
# every layout after release 2.2 carries.
WRITE_RESET_PATCH := eco/write_reset.patch

# ----------------------------------------------------------------------------
# Patched sources and their synthesis
# ----------------------------------------------------------------------------
# A patch that no longer applies exactly stops here.
$(ECO)/hash/src.sha: FORCE
	@mkdir -p $(ECO)/hash
	@$(PYTHON) scripts/stamp.py $@ $(ECO_PATCH) $(ECO_SOURCES)

$(ECO_SRC)/applied: $(ECO)/hash/src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH) \
	    || { echo "eco: $(ECO_PATCH) does not apply to the sources"; exit 1; }
	touch $@

# The base's script and settings on the patched RTL
$(ECO)/hash/synth.sha: FORCE $(ECO_SRC)/applied
	@$(PYTHON) scripts/stamp.py $@ --config flow/config.tcl --sections "Design and kit,Synthesis" \
	    tools/synth.tcl $(ECO_RTL) constraints/$(TOP)_func.sdc constraints/$(TOP)_grade.tcl

$(ECO)/synth/$(TOP).synth.v: $(ECO)/hash/synth.sha
	mkdir -p $(ECO)/synth
	$(SYNTH_RUN) $(ECO)/synth $(ECO_RTL) > $(ECO)/synth/synth.log 2>&1 || { tail -30 $(ECO)/synth/synth.log; exit 1; }

# The registers and ports whose function changed, found by comparing the two
# syntheses, must be the ones that the change names. A second comparison
# with those points cut proves every other point unchanged.
$(ECO)/compare/points.txt: $(FLOW)/synth/$(TOP).synth.v $(ECO)/synth/$(TOP).synth.v eco/$(ECO_NAME).points \
                           scripts/eco_placeholders.py scripts/eco_cut_points.py
	$(call eco_compare_commands,$(FLOW)/synth/$(TOP).synth.v,$(ECO)/synth/$(TOP).synth.v,$(ECO)/compare,eco/$(ECO_NAME).points)
	@echo "eco: changed points: $$(tr '\n' ' ' < $@)"
	@printf '%s\n' $(ECO_POINTS) | sort | diff - <(sort $@) > $(ECO)/compare/points.diff \
	    || { echo "eco: the syntheses differ at other points than eco/$(ECO_NAME).points names:"; cat $(ECO)/compare/points.diff; rm $@; exit 1; }

# ----------------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------------
# The rebuilt base must be release 2.1's layout, byte for byte, before the
# patch touches it.
$(ECO)/base.sha256: $(FLOW)/final/$(TOP).gds $(BASE_MANIFEST)
	@mkdir -p $(ECO)
	@expected=$$(awk '$$3 == "$(TOP).gds" { print $$1 }' $(BASE_MANIFEST)); \
	built=$$(sha256sum < $(FLOW)/final/$(TOP).gds | cut -c1-64); \
	echo "eco-base: release $(BASE_RELEASE) GDS $$expected"; echo "eco-base: rebuilt GDS     $$built"; \
	test -n "$$expected" && test "$$expected" = "$$built" \
	    || { echo "eco-base: the rebuilt base is not release $(BASE_RELEASE)'s layout"; exit 1; }; \
	echo $$built > $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# The gate patch on the base's final database, routing of the new branches
# with every other wire held, then the base's final script. The routing
# stage saves its database as fill, which final.tcl reads.
ECO_ENV = FLOW_BUILD_DIR=$(ECO_FLOW) ECO_BASE=$(FLOW) ECO_TABLE=$(ECO_TABLE) \
          ECO_BASE_DEF=$(FLOW)/final/$(TOP).final.def ECO_PATCHED_DEF=$(ECO_FLOW)/eco_patch/$(TOP).def

eco_db_eco_patch     := $(ECO_FLOW)/eco_patch/$(TOP).odb
eco_db_eco_route     := $(ECO_FLOW)/fill/$(TOP).odb
eco_db_final         := $(ECO_FLOW)/final/$(TOP).odb
eco_script_eco_patch := flow/eco_spares.tcl
eco_script_eco_route := flow/eco_route.tcl
eco_script_final     := flow/final.tcl
eco_inputs_eco_patch := $(ECO)/base.sha256 $(call stage_db,final) $(ECO_TABLE)
eco_inputs_eco_route := $(eco_db_eco_patch) $(FLOW)/final/$(TOP).final.def scripts/eco_route_def.py tools/route_checks.tcl
eco_inputs_final     := $(eco_db_eco_route)

define eco_stage
$(ECO)/hash/$(1).sha: FORCE $(eco_inputs_$(1))
	@mkdir -p $(ECO)/hash
	@$(PYTHON) scripts/stamp.py $$@ --config flow/config.tcl --sections "Design and kit,Routing and fill" \
	    $(eco_script_$(1)) flow/common.tcl $(SDC_FILES) $(eco_inputs_$(1))

$(eco_db_$(1)): $(ECO)/hash/$(1).sha
	mkdir -p $(ECO_FLOW)/$(1)
	$(ECO_ENV) $(LAYOUT_RUN) $(eco_script_$(1)) > $(ECO_FLOW)/$(1)/$(1).log 2>&1 || { tail -30 $(ECO_FLOW)/$(1)/$(1).log; exit 1; }
endef

$(foreach stage,eco_patch eco_route final,$(eval $(call eco_stage,$(stage))))

$(ECO_FLOW)/final/$(TOP).gds: $(eco_db_final) scripts/klayout_tech.py
	$(PYTHON) scripts/klayout_tech.py $(KIT_DIR)/KLayout/asap7.lyt $(ECO_FLOW)/final/klayout.lyt $(GDS_LEFS)
	$(call gds_merge,$(ECO_FLOW)/final/$(TOP).final.def,$@,$(ECO_FLOW)/final/klayout.lyt)

.PHONY: eco-src eco-synth eco-compare eco-base eco eco-gds eco-picture eco-handoff
eco-src:     $(ECO_SRC)/applied
eco-synth:   $(ECO)/synth/$(TOP).synth.v
eco-compare: $(ECO)/compare/points.txt
eco-base:    $(ECO)/base.sha256
eco:         $(eco_db_final)
eco-gds:     $(ECO_FLOW)/final/$(TOP).gds

# The whole block beside the changed area: the shapes that the ECO adds or
# removes, its spare cells and the base gates left dead. The README's copy
# is reduced to 256 colours.
eco-picture: $(ECO_FLOW)/final/$(TOP).gds
	$(HANDOFF_PYTHON) scripts/eco_picture.py --base $(FLOW)/final/$(TOP).gds --eco $(ECO_FLOW)/final/$(TOP).gds \
	    --def $(ECO_FLOW)/final/$(TOP).final.def --table $(ECO_TABLE) --out $(ECO_FLOW)/final/$(TOP).eco.png

.PHONY: eco-doc-picture
eco-doc-picture: eco-picture
	convert $(ECO_FLOW)/final/$(TOP).eco.png -colors 256 PNG8:doc/layout_eco.png

# The ECO's hand-off views, in a folder of their own
eco-handoff: $(eco_db_final) $(ECO_FLOW)/final/$(TOP).gds
	$(MAKE) --no-print-directory HANDOFF_FLOW=$(ECO_FLOW) HANDOFF_MANIFEST=$(ECO_MANIFEST) handoff

# ----------------------------------------------------------------------------
# Checks on the ECO's layout
# ----------------------------------------------------------------------------
# Like check-handoff, each reads the layout as it stands and builds nothing,
# so that a planted fault runs in a copy of the build.
ECO_CHECKS     := eco-check-spares eco-check-masks eco-check-clock eco-check-clock-1066 eco-check-fanout \
                  eco-check-slvt eco-check-chains eco-check-lef eco-gds-repeat eco-equiv
ECO_SIM_CHECKS := eco-sim-bench eco-sim-bench-833 eco-scan-shift eco-sim-reset-x
.PHONY: $(ECO_CHECKS) $(ECO_SIM_CHECKS) eco-check-handoff eco-drc-windows

eco-check-spares:
	$(PYTHON) scripts/check_spares.py --def $(ECO_FLOW)/final/$(TOP).final.def --config flow/config.tcl \
	    --eco-table $(ECO_TABLE) --base-def $(FLOW)/final/$(TOP).final.def

eco-check-masks:
	$(HANDOFF_PYTHON) scripts/check_masks.py $(FLOW)/final/$(TOP).gds $(ECO_FLOW)/final/$(TOP).gds \
	    --list $(ECO_FLOW)/final/masks.tsv

eco-check-clock:
	FLOW_BUILD_DIR=$(ECO_FLOW) $(LAYOUT_RUN) scripts/check_clock.tcl > $(ECO_FLOW)/final/check_clock.log 2>&1; status=$$?; \
	grep '^check\|^clock check\|^check_clock' $(ECO_FLOW)/final/check_clock.log || tail -20 $(ECO_FLOW)/final/check_clock.log; \
	exit $$status

eco-check-clock-1066:
	SPEED_GRADE=1066 FLOW_BUILD_DIR=$(ECO_FLOW) $(LAYOUT_RUN) scripts/check_clock.tcl > $(ECO_FLOW)/final/check_clock_1066.log 2>&1; \
	status=$$?; grep '^check\|^clock check\|^check_clock' $(ECO_FLOW)/final/check_clock_1066.log || tail -20 $(ECO_FLOW)/final/check_clock_1066.log; \
	exit $$status

eco-check-fanout:
	$(PYTHON) scripts/check_fanout.py --netlist $(ECO_FLOW)/final/$(TOP).final.v --config flow/config.tcl

eco-check-slvt:
	$(PYTHON) scripts/count_cells.py $(ECO_FLOW)/final/$(TOP).final.v --slvt-limit $(call config_value,$$synth_slvt_share)

eco-check-chains:
	$(PYTHON) scripts/check_floorplan.py --chains-only --def $(ECO_FLOW)/final/$(TOP).final.def \
	    --chains $(ECO_CHAINS) --config flow/config.tcl

# The abstract of a metal-only change is the base's, byte for byte.
eco-check-lef:
	$(PYTHON) scripts/check_lef.py --reference handoff/reference/$(TOP)_1.2.lef --lef $(ECO_FLOW)/handoff/$(TOP).lef
	cmp handoff/$(BASE_RELEASE)/$(TOP).lef $(ECO_FLOW)/handoff/$(TOP).lef && echo "eco-check-lef: equal to release $(BASE_RELEASE)'s"

eco-gds-repeat:
	$(call gds_repeat,$(ECO_FLOW)/final/$(TOP).final.def,$(ECO_FLOW)/final/repeat/$(TOP).gds,$(ECO_FLOW)/final/$(TOP).gds)

eco-check-handoff:
	$(MAKE) --no-print-directory HANDOFF_FLOW=$(ECO_FLOW) check-handoff

# The equivalence copy of the ECO's netlist keeps the used spares and drops
# the others, which must drive nothing.
eco-equiv: EQUIV_DIR     = $(realpath build)/eco/equiv
eco-equiv: EQUIV_NETLIST = $(ECO_FLOW)/final/$(TOP).equiv.v
eco-equiv: EQUIV_RTL     = $(ECO_RTL)
eco-equiv: EQUIV_STAGES  = $(ECO)/synth/stages
eco-equiv:
	FLOW_BUILD_DIR=$(ECO_FLOW) EQUIV_STAGE=final ECO_TABLE=$(ECO_TABLE) $(LAYOUT_RUN) flow/equiv_netlist.tcl \
	    > $(ECO_FLOW)/final/equiv_netlist.log 2>&1 || { tail -20 $(ECO_FLOW)/final/equiv_netlist.log; exit 1; }
	$(equiv_commands)

# Windows of sign-off's DRC that hold a changed shape, against the windows
# that the sign-off runs drew. Each run is SEED=FOLDER. The draw favours
# windows with many wires, and the sign-off runs (seed 0) miss three of the
# eight changed windows of release 2.2, which seeds 2 and 3 draw.
ECO_DRC_SEEDS := 2 3
ECO_DRC_RUNS ?= 0=$(SIGNOFF_OUT_ECO) 0=$(SIGNOFF_OUT_ECO_1200) $(foreach seed,$(ECO_DRC_SEEDS),$(seed)=$(SIGNOFF_OUT_ECO)_drc$(seed))
eco-drc-windows:
	$(HANDOFF_PYTHON) scripts/drc_windows.py $(FLOW)/final/$(TOP).gds $(ECO_FLOW)/final/$(TOP).gds $(ECO_DRC_RUNS)

ECO_SIM = $(MAKE) --no-print-directory -f tools/sim.mk SIM_DESIGN=$(ECO_DESIGN) SIM_DIR=$(ECO)/verif \
          SIM_PROBES=$(ECO_SRC)/tb/indore_vfe_probes.sv SCAN_NETLIST=$(ECO_FLOW)/final/$(TOP).final.v SCAN_CHAINS=$(ECO_CHAINS)

eco-sim-bench: $(ECO_SRC)/applied
	$(ECO_SIM) sim-bench

eco-sim-bench-833: $(ECO_SRC)/applied
	$(ECO_SIM) sim-bench-833

eco-scan-shift:
	$(ECO_SIM) scan-shift

eco-sim-reset-x:
	$(ECO_SIM) sim-reset-x-netlist

# Hand-made mutants of the patch's new lines, each through every bench run.
# Any survivor fails the target, and the broken list must fail the runner.
.PHONY: eco-mutants eco-mutants-broken
eco-mutants: $(ECO_SRC)/applied
	$(ECO_SIM) SIM_MUTANT_SOURCES=$(ECO_SRC) sim-mutants

eco-mutants-broken: $(ECO_SRC)/applied
	$(ECO_SIM) SIM_MUTANT_SOURCES=$(ECO_SRC) sim-mutants-broken

# ----------------------------------------------------------------------------
# clk_core against the base
# ----------------------------------------------------------------------------
# The patch lies in hclk logic, so clk_core keeps the base's slack within
# 3 ps at every mode and corner of both grades (against the base's runs in
# runs/clock_slack_2.1.tsv), and its tree the base's figures within 1 ps.
ECO_SLACK_REFERENCE := runs/clock_slack_$(BASE_RELEASE).tsv
.PHONY: eco-clock-band eco-slack-band
eco-clock-band:
	$(PYTHON) scripts/clock_band.py clock --base $(FLOW)/final/check_clock.log --eco $(ECO_FLOW)/final/check_clock.log --band 1
	$(PYTHON) scripts/clock_band.py clock --base $(FLOW)/final/check_clock_1066.log --eco $(ECO_FLOW)/final/check_clock_1066.log --band 1

eco-slack-band:
	$(PYTHON) scripts/clock_band.py slack --run 1066=$(SIGNOFF_OUT_ECO) 1200=$(SIGNOFF_OUT_ECO_1200) \
	    --reference $(ECO_SLACK_REFERENCE) --band 3

# The hrdata bits that the patch drives keep +50 ps of setup at SS.
.PHONY: eco-read-path
eco-read-path:
	$(PYTHON) scripts/clock_band.py floor --run 1066=$(SIGNOFF_OUT_ECO) 1200=$(SIGNOFF_OUT_ECO_1200) \
	    --endpoints 'hrdata[1]' 'hrdata[9]' --floor 50
