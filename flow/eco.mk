# ============================================================================
# eco.mk: ECO stages on the final database
# ============================================================================
# Included by the Makefile when ECO_NAME is given.

# ----------------------------------------------------------------------------
# ECO stages
# ----------------------------------------------------------------------------
# A change to a signed-off layout is written into its final database as an
# ECO, named by ECO_NAME (make ECO_NAME=NAME eco). The RTL, bench and model
# changes are eco/NAME.patch on a copy of the sources, eco/NAME.json is the
# design file of that copy, and the patch logic is its own module
# (eco/NAME_logic.sv), synthesized alone and joined to the layout by
# flow/eco_patch.tcl as eco/NAME.tcl says. Release 1.2 was the last to run
# these stages. The next ECO's configuration keeps two rules: the lower edge
# of every slack band that its goals give is at least 0, and a planted fault
# leaves one changed point uncut, so that sign-off sees the second
# comparison of eco-compare fail.
ECO          := build/eco
ECO_SRC      := $(ECO)/src
ECO_FLOW     := $(ECO)/flow
ECO_PATCH    := eco/$(ECO_NAME).patch
ECO_CHANGE   := eco/$(ECO_NAME).tcl
ECO_LOGIC    := eco/$(ECO_NAME)_logic.sv
ECO_DESIGN   := eco/$(ECO_NAME).json
ECO_NETLIST  := $(ECO)/logic/$(ECO_NAME)_logic.v
ECO_CHAINS   := $(ECO_FLOW)/eco_patch/$(TOP).chains.tsv
ECO_RTL      := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_SOURCES  := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py))
ECO_POINTS   := $(shell echo 'source $(ECO_CHANGE); puts $$eco_points' | tclsh)
ECO_STAGES   := eco_patch detail_route fill final
ECO_ENV       = FLOW_BUILD_DIR=$(ECO_FLOW) ECO_BASE=$(FLOW) ECO_CHANGE=$(ECO_CHANGE) ECO_LOGIC=$(ECO_NETLIST) \
                ECO_CHAINS=$(SCAN_CHAINS)

# Patched copy of the sources. A patch that no longer applies exactly stops
# here.
$(ECO)/hash/src.sha: FORCE
	@mkdir -p $(ECO)/hash
	@$(PYTHON) scripts/stamp.py $@ $(ECO_PATCH) $(ECO_SOURCES)

$(ECO_SRC)/applied: $(ECO)/hash/src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH) \
	    || { echo "eco: $(ECO_PATCH) does not apply to the sources"; exit 1; }
	touch $@

# Synthesis of the patched RTL, with the base's script and settings
$(ECO)/hash/synth.sha: FORCE $(ECO_SRC)/applied
	@$(PYTHON) scripts/stamp.py $@ --config flow/config.tcl --sections "Design and kit,Synthesis" \
	    tools/synth.tcl $(ECO_RTL) constraints/$(TOP)_func.sdc

$(ECO)/synth/$(TOP).synth.v: $(ECO)/hash/synth.sha
	mkdir -p $(ECO)/synth
	$(SYNTH_RUN) $(ECO)/synth $(ECO_RTL) > $(ECO)/synth/synth.log 2>&1 || { tail -30 $(ECO)/synth/synth.log; exit 1; }

# The registers and ports whose function changed, found by comparing the two
# syntheses, must be the ones that the change names.
$(ECO)/compare/points.txt: $(FLOW)/synth/$(TOP).synth.v $(ECO)/synth/$(TOP).synth.v $(ECO_CHANGE) scripts/eco_placeholders.py \
                           scripts/eco_cut_points.py
	$(call eco_compare_commands,$(FLOW)/synth/$(TOP).synth.v,$(ECO)/synth/$(TOP).synth.v,$(ECO)/compare)
	@echo "eco: changed points: $$(tr '\n' ' ' < $@)"
	@printf '%s\n' $(ECO_POINTS) | sort | diff - <(sort $@) > $(ECO)/compare/points.diff \
	    || { echo "eco: the syntheses differ at other points than $(ECO_CHANGE) names:"; cat $(ECO)/compare/points.diff; rm $@; exit 1; }

# Synthesis of the patch logic alone
$(ECO)/hash/logic.sha: FORCE
	@mkdir -p $(ECO)/hash
	@$(PYTHON) scripts/stamp.py $@ --config flow/config.tcl --sections "Design and kit" tools/synth_eco.tcl $(ECO_LOGIC)

$(ECO_NETLIST): $(ECO)/hash/logic.sha
	mkdir -p $(dir $@)
	$(SYNTH_ECO_RUN) $@ $(ECO_NAME)_logic $(ECO_LOGIC) > $(dir $@)synth.log 2>&1 || { tail -20 $(dir $@)synth.log; exit 1; }

# Stages: the patch on the base's final database, routing of the changed
# nets, then the base's fill and final scripts in the ECO's folder.
eco_previous_eco_patch    := base
eco_previous_detail_route := eco_patch
eco_previous_fill         := detail_route
eco_previous_final        := fill
eco_script_eco_patch      := flow/eco_patch.tcl
eco_script_detail_route   := flow/eco_route.tcl
eco_script_fill           := flow/fill.tcl
eco_script_final          := flow/final.tcl
eco_inputs_eco_patch      := $(call stage_db,final) $(SCAN_CHAINS) $(ECO_CHANGE) $(ECO_NETLIST) $(ECO)/compare/points.txt
eco_input_of = $(if $(filter base,$(1)),,$(ECO_FLOW)/$(1)/$(TOP).odb)

define eco_stage
$(ECO)/hash/$(1).sha: FORCE $(call eco_input_of,$(eco_previous_$(1))) $(eco_inputs_$(1))
	@mkdir -p $(ECO)/hash
	@$(PYTHON) scripts/stamp.py $$@ --config flow/config.tcl --sections "Design and kit,Placement and repair,Routing and fill" \
	    $(eco_script_$(1)) flow/common.tcl $(SDC_FILES) $(call eco_input_of,$(eco_previous_$(1))) $(eco_inputs_$(1))

$(ECO_FLOW)/$(1)/$(TOP).odb: $(ECO)/hash/$(1).sha
	mkdir -p $(ECO_FLOW)/$(1)
	$(ECO_ENV) $(LAYOUT_RUN) $(eco_script_$(1)) > $(ECO_FLOW)/$(1)/$(1).log 2>&1 || { tail -30 $(ECO_FLOW)/$(1)/$(1).log; exit 1; }
endef

$(foreach stage,$(ECO_STAGES),$(eval $(call eco_stage,$(stage))))

$(ECO_FLOW)/final/$(TOP).gds: $(ECO_FLOW)/final/$(TOP).odb scripts/klayout_tech.py
	$(PYTHON) scripts/klayout_tech.py $(KIT_DIR)/KLayout/asap7.lyt $(ECO_FLOW)/final/klayout.lyt $(GDS_LEFS)
	$(call gds_merge,$(ECO_FLOW)/final/$(TOP).final.def,$@,$(ECO_FLOW)/final/klayout.lyt)

.PHONY: eco-src eco-synth eco-compare eco eco-gds eco-picture
eco-src:     $(ECO_SRC)/applied
eco-synth:   $(ECO)/synth/$(TOP).synth.v
eco-compare: $(ECO)/compare/points.txt
eco:         $(ECO_FLOW)/final/$(TOP).odb
eco-gds:     $(ECO_FLOW)/final/$(TOP).gds

eco-picture: $(ECO_FLOW)/final/$(TOP).odb
	QT_QPA_PLATFORM=offscreen FLOW_BUILD_DIR=$(ECO_FLOW) $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl \
	    > $(ECO_FLOW)/final/picture.log 2>&1

# Project checks on the ECO's layout
ECO_CHECKS := eco-record eco-check-clock eco-check-fanout eco-check-slvt eco-check-chains eco-gds-repeat
ECO_SIM_CHECKS := eco-sim-bench eco-scan-shift eco-sim-reset-x
.PHONY: $(ECO_CHECKS) $(ECO_SIM_CHECKS) eco-sim-c2

# Every cell that the layouts show changed is in the ECO's record.
eco-record: $(ECO_FLOW)/final/$(TOP).odb
	$(PYTHON) scripts/eco_record.py --start $(FLOW)/final/$(TOP).final.def --final $(ECO_FLOW)/final/$(TOP).final.def \
	    --record $(ECO_FLOW)/eco_patch/$(TOP).eco.tsv --config flow/config.tcl

eco-check-clock: $(ECO_FLOW)/final/$(TOP).odb
	FLOW_BUILD_DIR=$(ECO_FLOW) $(LAYOUT_RUN) scripts/check_clock.tcl > $(ECO_FLOW)/final/check_clock.log 2>&1; status=$$?; \
	grep '^check\|^clock check\|^check_clock' $(ECO_FLOW)/final/check_clock.log || tail -20 $(ECO_FLOW)/final/check_clock.log; \
	exit $$status

eco-check-fanout: $(ECO_FLOW)/final/$(TOP).odb
	$(PYTHON) scripts/check_fanout.py --netlist $(ECO_FLOW)/final/$(TOP).final.v --config flow/config.tcl

eco-check-slvt: $(ECO_FLOW)/final/$(TOP).odb
	$(PYTHON) scripts/count_cells.py $(ECO_FLOW)/final/$(TOP).final.v --slvt-limit $(call config_value,$$synth_slvt_share)

eco-check-chains: $(ECO_FLOW)/final/$(TOP).odb
	$(PYTHON) scripts/check_floorplan.py --chains-only --def $(ECO_FLOW)/final/$(TOP).final.def \
	    --chains $(ECO_CHAINS) --config flow/config.tcl

eco-gds-repeat: $(ECO_FLOW)/final/$(TOP).gds
	$(call gds_repeat,$(ECO_FLOW)/final/$(TOP).final.def,$(ECO_FLOW)/final/repeat/$(TOP).gds,$(ECO_FLOW)/final/$(TOP).gds)

ECO_SIM = $(MAKE) --no-print-directory -f tools/sim.mk SIM_DESIGN=$(ECO_DESIGN) SIM_DIR=$(ECO)/verif \
          SIM_PROBES=$(ECO_SRC)/tb/indore_vfe_probes.sv SCAN_NETLIST=$(ECO_FLOW)/final/$(TOP).final.v SCAN_CHAINS=$(ECO_CHAINS)

eco-sim-bench: $(ECO_SRC)/applied
	$(ECO_SIM) sim-bench

eco-scan-shift: $(ECO_FLOW)/final/$(TOP).odb
	$(ECO_SIM) scan-shift

eco-sim-reset-x: $(ECO_FLOW)/final/$(TOP).odb
	$(ECO_SIM) sim-reset-x-netlist

eco-sim-c2: $(ECO_SRC)/applied
	$(ECO_SIM) sim-c2
