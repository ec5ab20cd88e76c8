# ============================================================================
# irq_test.mk: release 2.3, IRQ_TEST on release 2.2's layout
# ============================================================================

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------
# Release 2.3 is a second metal-only change, made on release 2.2's routed
# database with its own gate patch. Its sources are the base's with
# release 2.2's patch, eco/irq_test.patch and the write-in-reset mend
# applied.
IRQ_TEST          := build/irq_test
IRQ_TEST_SRC      := $(IRQ_TEST)/src
IRQ_TEST_FLOW     := $(IRQ_TEST)/flow
IRQ_TEST_PATCH    := eco/irq_test.patch
IRQ_TEST_TABLE    := eco/irq_test.tsv
IRQ_TEST_TABLES   := $(ECO_TABLE) $(IRQ_TEST_TABLE)
IRQ_TEST_DESIGN   := eco/irq_test.json
IRQ_TEST_POINTS   := eco/irq_test.points
IRQ_TEST_RTL      := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(IRQ_TEST_DESIGN)"))["files"]))')
IRQ_TEST_RELEASE  := 2.3
IRQ_TEST_MANIFEST := handoff/$(IRQ_TEST_RELEASE)/MANIFEST
IRQ_TEST_CHAINS   := $(IRQ_TEST_FLOW)/final/$(TOP).chains.tsv
IRQ_TEST_FLOP     := spare_3_1_flop0

# ----------------------------------------------------------------------------
# Patched sources and their synthesis
# ----------------------------------------------------------------------------
$(IRQ_TEST)/hash/src.sha: FORCE
	@mkdir -p $(IRQ_TEST)/hash
	@$(PYTHON) scripts/stamp.py $@ $(ECO_PATCH) $(IRQ_TEST_PATCH) $(WRITE_RESET_PATCH) $(ECO_SOURCES)

$(IRQ_TEST_SRC)/applied: $(IRQ_TEST)/hash/src.sha
	rm -rf $(IRQ_TEST_SRC) && mkdir -p $(IRQ_TEST_SRC)
	cp -r rtl tb model $(IRQ_TEST_SRC)/
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(IRQ_TEST_SRC) < $(ECO_PATCH) \
	    || { echo "irq-test: $(ECO_PATCH) does not apply to the sources"; exit 1; }
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(IRQ_TEST_SRC) < $(IRQ_TEST_PATCH) \
	    || { echo "irq-test: $(IRQ_TEST_PATCH) does not apply after $(ECO_PATCH)"; exit 1; }
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(IRQ_TEST_SRC) < $(WRITE_RESET_PATCH) \
	    || { echo "irq-test: $(WRITE_RESET_PATCH) does not apply after $(IRQ_TEST_PATCH)"; exit 1; }
	touch $@

$(IRQ_TEST)/hash/synth.sha: FORCE $(IRQ_TEST_SRC)/applied
	@$(PYTHON) scripts/stamp.py $@ --config flow/config.tcl --sections "Design and kit,Synthesis" \
	    tools/synth.tcl $(IRQ_TEST_RTL) constraints/$(TOP)_func.sdc constraints/$(TOP)_grade.tcl

$(IRQ_TEST)/synth/$(TOP).synth.v: $(IRQ_TEST)/hash/synth.sha
	mkdir -p $(IRQ_TEST)/synth
	$(SYNTH_RUN) $(IRQ_TEST)/synth $(IRQ_TEST_RTL) > $(IRQ_TEST)/synth/synth.log 2>&1 || { tail -30 $(IRQ_TEST)/synth/synth.log; exit 1; }

# The points whose function changed, by comparing the 2.3 synthesis with
# release 2.2's, must be the ones that eco/irq_test.points names.
$(IRQ_TEST)/compare/points.txt: $(ECO)/synth/$(TOP).synth.v $(IRQ_TEST)/synth/$(TOP).synth.v $(IRQ_TEST_POINTS) \
                                scripts/eco_placeholders.py scripts/eco_cut_points.py
	$(call eco_compare_commands,$(ECO)/synth/$(TOP).synth.v,$(IRQ_TEST)/synth/$(TOP).synth.v,$(IRQ_TEST)/compare,$(IRQ_TEST_POINTS))
	@echo "irq-test: changed points: $$(tr '\n' ' ' < $@)"
	@grep -v '^#' $(IRQ_TEST_POINTS) | sort | diff - <(sort $@) > $(IRQ_TEST)/compare/points.diff \
	    || { echo "irq-test: the syntheses differ at other points than $(IRQ_TEST_POINTS) names:"; cat $(IRQ_TEST)/compare/points.diff; rm $@; exit 1; }

# ----------------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------------
# Release 2.2's layout, rebuilt from release 2.1's and 2.2's scripts, must
# give every view of handoff/2.2/MANIFEST before the patch touches it.
$(IRQ_TEST)/base.sha256: $(eco_db_final) $(ECO_FLOW)/final/$(TOP).gds $(ECO_MANIFEST)
	@mkdir -p $(IRQ_TEST)
	$(MAKE) --no-print-directory eco-handoff
	$(PYTHON) scripts/check_manifest.py --manifest $(ECO_MANIFEST) --views $(ECO_FLOW)/handoff \
	    || { echo "irq-test-base: the rebuilt base is not release 2.2's layout"; exit 1; }
	sha256sum < $(ECO_FLOW)/final/$(TOP).gds | cut -c1-64 > $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Release 2.2's stages with the 2.3 table, on release 2.2's final database.
IRQ_TEST_ENV = FLOW_BUILD_DIR=$(IRQ_TEST_FLOW) ECO_BASE=$(ECO_FLOW) ECO_TABLE=$(IRQ_TEST_TABLE) \
               ECO_BASE_DEF=$(ECO_FLOW)/final/$(TOP).final.def ECO_PATCHED_DEF=$(IRQ_TEST_FLOW)/eco_patch/$(TOP).def

irq_db_eco_patch     := $(IRQ_TEST_FLOW)/eco_patch/$(TOP).odb
irq_db_eco_route     := $(IRQ_TEST_FLOW)/fill/$(TOP).odb
irq_db_final         := $(IRQ_TEST_FLOW)/final/$(TOP).odb
irq_inputs_eco_patch := $(IRQ_TEST)/base.sha256 $(eco_db_final) $(IRQ_TEST_TABLE)
irq_inputs_eco_route := $(irq_db_eco_patch) $(ECO_FLOW)/final/$(TOP).final.def scripts/eco_route_def.py tools/route_checks.tcl
irq_inputs_final     := $(irq_db_eco_route)

define irq_stage
$(IRQ_TEST)/hash/$(1).sha: FORCE $(irq_inputs_$(1))
	@mkdir -p $(IRQ_TEST)/hash
	@$(PYTHON) scripts/stamp.py $$@ --config flow/config.tcl --sections "Design and kit,Routing and fill" \
	    $(eco_script_$(1)) flow/common.tcl $(SDC_FILES) $(irq_inputs_$(1))

$(irq_db_$(1)): $(IRQ_TEST)/hash/$(1).sha
	mkdir -p $(IRQ_TEST_FLOW)/$(1)
	$(IRQ_TEST_ENV) $(LAYOUT_RUN) $(eco_script_$(1)) > $(IRQ_TEST_FLOW)/$(1)/$(1).log 2>&1 || { tail -30 $(IRQ_TEST_FLOW)/$(1)/$(1).log; exit 1; }
endef

$(foreach stage,eco_patch eco_route final,$(eval $(call irq_stage,$(stage))))

$(IRQ_TEST_FLOW)/final/$(TOP).gds: $(irq_db_final) scripts/klayout_tech.py
	$(PYTHON) scripts/klayout_tech.py $(KIT_DIR)/KLayout/asap7.lyt $(IRQ_TEST_FLOW)/final/klayout.lyt $(GDS_LEFS)
	$(call gds_merge,$(IRQ_TEST_FLOW)/final/$(TOP).final.def,$@,$(IRQ_TEST_FLOW)/final/klayout.lyt)

# The chains of the 2.3 layout as its final DEF holds them, a used spare
# flop counted as a scan flop, for the chain check and the scan shift.
$(IRQ_TEST_CHAINS): $(irq_db_final) $(SCAN_CHAINS) $(ECO_TABLE) $(IRQ_TEST_TABLE) scripts/chain_list.py
	$(PYTHON) scripts/chain_list.py --def $(IRQ_TEST_FLOW)/final/$(TOP).final.def --base-chains $(SCAN_CHAINS) \
	    $(foreach table,$(IRQ_TEST_TABLES),--eco-table $(table)) --config flow/config.tcl --polarity --out $@

# The same written again from the DEF as it stands, without the rule's
# prerequisites, so that a planted fault in the DEF reaches it.
.PHONY: irq-test-chain-list
irq-test-chain-list:
	$(PYTHON) scripts/chain_list.py --def $(IRQ_TEST_FLOW)/final/$(TOP).final.def --base-chains $(SCAN_CHAINS) \
	    $(foreach table,$(IRQ_TEST_TABLES),--eco-table $(table)) --config flow/config.tcl --polarity --out $(IRQ_TEST_CHAINS)

.PHONY: irq-test-src irq-test-synth irq-test-compare irq-test-base irq-test irq-test-gds irq-test-chains \
        irq-test-picture irq-test-handoff irq-test-views
irq-test-src:     $(IRQ_TEST_SRC)/applied
irq-test-synth:   $(IRQ_TEST)/synth/$(TOP).synth.v
irq-test-compare: $(IRQ_TEST)/compare/points.txt
irq-test-base:    $(IRQ_TEST)/base.sha256
irq-test:         $(irq_db_final)
irq-test-gds:     $(IRQ_TEST_FLOW)/final/$(TOP).gds
irq-test-chains:  $(IRQ_TEST_CHAINS)

irq-test-picture: $(IRQ_TEST_FLOW)/final/$(TOP).gds
	$(HANDOFF_PYTHON) scripts/eco_picture.py --base $(ECO_FLOW)/final/$(TOP).gds --eco $(IRQ_TEST_FLOW)/final/$(TOP).gds \
	    --def $(IRQ_TEST_FLOW)/final/$(TOP).final.def --table $(IRQ_TEST_TABLE) --out $(IRQ_TEST_FLOW)/final/$(TOP).eco.png

.PHONY: irq-test-doc-picture
irq-test-doc-picture: irq-test-picture
	convert $(IRQ_TEST_FLOW)/final/$(TOP).eco.png -colors 256 PNG8:doc/layout_irq_test.png

irq-test-handoff: $(irq_db_final) $(IRQ_TEST_FLOW)/final/$(TOP).gds
	$(MAKE) --no-print-directory HANDOFF_FLOW=$(IRQ_TEST_FLOW) HANDOFF_MANIFEST=$(IRQ_TEST_MANIFEST) handoff

# Release 2.2 rebuilt and held to its manifest, then the 2.3 stages
irq-test-views:
	$(MAKE) --no-print-directory irq-test-base irq-test-compare irq-test-gds irq-test-chains irq-test-picture irq-test-handoff

# Releases 2.1, 2.2 and 2.3 in turn
.PHONY: wide-releases-views
wide-releases-views:
	$(MAKE) --no-print-directory wide-views
	$(MAKE) --no-print-directory irq-test-views

# ----------------------------------------------------------------------------
# Checks on the 2.3 layout
# ----------------------------------------------------------------------------
# Like the 2.2 checks, each reads the layout as it stands and builds nothing.
IRQ_TEST_CHECKS     := irq-test-check-spares irq-test-check-spares-2.1 irq-test-check-masks irq-test-check-clock \
                       irq-test-check-clock-1066 irq-test-check-fanout irq-test-check-slvt irq-test-check-chains \
                       irq-test-check-lef irq-test-gds-repeat irq-test-equiv irq-test-check-handoff
IRQ_TEST_SIM_CHECKS := irq-test-sim-bench irq-test-sim-bench-833 irq-test-scan-shift irq-test-sim-reset-x irq-test-mutants
.PHONY: $(IRQ_TEST_CHECKS) $(IRQ_TEST_SIM_CHECKS) irq-test-drc-windows

# Against release 2.2's layout with the 2.3 table, and against release
# 2.1's with both tables
irq-test-check-spares:
	$(PYTHON) scripts/check_spares.py --def $(IRQ_TEST_FLOW)/final/$(TOP).final.def --config flow/config.tcl \
	    --eco-table $(IRQ_TEST_TABLE) --base-def $(ECO_FLOW)/final/$(TOP).final.def

irq-test-check-spares-2.1:
	$(PYTHON) scripts/check_spares.py --def $(IRQ_TEST_FLOW)/final/$(TOP).final.def --config flow/config.tcl \
	    $(foreach table,$(IRQ_TEST_TABLES),--eco-table $(table)) --base-def $(FLOW)/final/$(TOP).final.def

irq-test-check-masks:
	$(HANDOFF_PYTHON) scripts/check_masks.py $(ECO_FLOW)/final/$(TOP).gds $(IRQ_TEST_FLOW)/final/$(TOP).gds \
	    --list $(IRQ_TEST_FLOW)/final/masks.tsv

irq-test-check-clock:
	FLOW_BUILD_DIR=$(IRQ_TEST_FLOW) $(LAYOUT_RUN) scripts/check_clock.tcl > $(IRQ_TEST_FLOW)/final/check_clock.log 2>&1; status=$$?; \
	grep '^check\|^clock check\|^check_clock' $(IRQ_TEST_FLOW)/final/check_clock.log || tail -20 $(IRQ_TEST_FLOW)/final/check_clock.log; \
	exit $$status

irq-test-check-clock-1066:
	SPEED_GRADE=1066 FLOW_BUILD_DIR=$(IRQ_TEST_FLOW) $(LAYOUT_RUN) scripts/check_clock.tcl > $(IRQ_TEST_FLOW)/final/check_clock_1066.log 2>&1; \
	status=$$?; grep '^check\|^clock check\|^check_clock' $(IRQ_TEST_FLOW)/final/check_clock_1066.log || tail -20 $(IRQ_TEST_FLOW)/final/check_clock_1066.log; \
	exit $$status

irq-test-check-fanout:
	$(PYTHON) scripts/check_fanout.py --netlist $(IRQ_TEST_FLOW)/final/$(TOP).final.v --config flow/config.tcl

irq-test-check-slvt:
	$(PYTHON) scripts/count_cells.py $(IRQ_TEST_FLOW)/final/$(TOP).final.v --slvt-limit $(call config_value,$$synth_slvt_share)

irq-test-check-chains:
	$(PYTHON) scripts/check_floorplan.py --chains-only --def $(IRQ_TEST_FLOW)/final/$(TOP).final.def \
	    --chains $(IRQ_TEST_CHAINS) $(foreach table,$(IRQ_TEST_TABLES),--eco-table $(table)) --config flow/config.tcl

irq-test-check-lef:
	$(PYTHON) scripts/check_lef.py --reference handoff/reference/$(TOP)_1.2.lef --lef $(IRQ_TEST_FLOW)/handoff/$(TOP).lef
	cmp handoff/2.2/$(TOP).lef $(IRQ_TEST_FLOW)/handoff/$(TOP).lef && echo "irq-test-check-lef: equal to release 2.2's"

irq-test-gds-repeat:
	$(call gds_repeat,$(IRQ_TEST_FLOW)/final/$(TOP).final.def,$(IRQ_TEST_FLOW)/final/repeat/$(TOP).gds,$(IRQ_TEST_FLOW)/final/$(TOP).gds)

irq-test-check-handoff:
	$(MAKE) --no-print-directory HANDOFF_FLOW=$(IRQ_TEST_FLOW) check-handoff

# The equivalence copy keeps the spares of both tables and drops the others.
# FORCE's flop takes its register's name from synthesis in the copy.
IRQ_TEST_REGISTERS := $(IRQ_TEST_FLOP)=u_register_file.irq_force_q$$_SDFF_PP0_
irq-test-equiv: EQUIV_DIR     = $(realpath build)/irq_test/equiv
irq-test-equiv: EQUIV_NETLIST = $(IRQ_TEST_FLOW)/final/$(TOP).equiv.v
irq-test-equiv: EQUIV_RTL     = $(IRQ_TEST_RTL)
irq-test-equiv: EQUIV_STAGES  = $(IRQ_TEST)/synth/stages
irq-test-equiv:
	FLOW_BUILD_DIR=$(IRQ_TEST_FLOW) EQUIV_STAGE=final ECO_TABLE="$(IRQ_TEST_TABLES)" ECO_REGISTERS='$(IRQ_TEST_REGISTERS)' \
	    $(LAYOUT_RUN) flow/equiv_netlist.tcl \
	    > $(IRQ_TEST_FLOW)/final/equiv_netlist.log 2>&1 || { tail -20 $(IRQ_TEST_FLOW)/final/equiv_netlist.log; exit 1; }
	$(equiv_commands)

# Windows of sign-off's DRC that hold a changed shape, against the windows
# that the sign-off runs and the extra seeds drew.
IRQ_TEST_DRC_SEEDS ?= 8 9
IRQ_TEST_DRC_RUNS  ?= 0=$(SIGNOFF_OUT_IRQ_TEST) 0=$(SIGNOFF_OUT_IRQ_TEST_1200) \
                      $(foreach seed,$(IRQ_TEST_DRC_SEEDS),$(seed)=$(SIGNOFF_OUT_IRQ_TEST)_drc$(seed))
irq-test-drc-windows:
	$(HANDOFF_PYTHON) scripts/drc_windows.py $(ECO_FLOW)/final/$(TOP).gds $(IRQ_TEST_FLOW)/final/$(TOP).gds $(IRQ_TEST_DRC_RUNS)

IRQ_TEST_SIM = $(MAKE) --no-print-directory -f tools/sim.mk SIM_DESIGN=$(IRQ_TEST_DESIGN) SIM_DIR=$(IRQ_TEST)/verif \
               SIM_PROBES=$(IRQ_TEST_SRC)/tb/indore_vfe_probes.sv SCAN_NETLIST=$(IRQ_TEST_FLOW)/final/$(TOP).final.v \
               SCAN_CHAINS=$(IRQ_TEST_CHAINS)

irq-test-sim-bench: $(IRQ_TEST_SRC)/applied
	$(IRQ_TEST_SIM) sim-bench

irq-test-sim-bench-833: $(IRQ_TEST_SRC)/applied
	$(IRQ_TEST_SIM) sim-bench-833

irq-test-scan-shift: $(IRQ_TEST_SRC)/applied
	$(IRQ_TEST_SIM) scan-shift

irq-test-sim-reset-x: $(IRQ_TEST_SRC)/applied
	$(IRQ_TEST_SIM) sim-reset-x-netlist

# Hand-made mutants of the 2.3 patch's new lines, each through the bench
irq-test-mutants: $(IRQ_TEST_SRC)/applied
	$(IRQ_TEST_SIM) SIM_MUTANT_SOURCES=$(IRQ_TEST_SRC) SIM_MUTANTS=tests/mutants/irq_test.tsv sim-mutants

# ----------------------------------------------------------------------------
# Clocks and slack against release 2.2
# ----------------------------------------------------------------------------
# clk_core keeps every figure of check-clock and its slack within 3 ps at
# every mode and corner of both grades, against release 2.2's sign-off runs
# of the same make signoff. hclk keeps its insertion and register spread
# within 2 ps at every corner.
.PHONY: irq-test-clock-band irq-test-hclk-band irq-test-slack-band irq-test-paths
irq-test-clock-band:
	@for log in check_clock check_clock_1066; do \
	    $(PYTHON) scripts/clock_band.py clock --base $(ECO_FLOW)/final/$$log.log --eco $(IRQ_TEST_FLOW)/final/$$log.log \
	        --band 0 --own; \
	done > $(IRQ_TEST_FLOW)/final/clock_band.log; cat $(IRQ_TEST_FLOW)/final/clock_band.log
	$(PYTHON) scripts/open_targets.py --log $(IRQ_TEST_FLOW)/final/clock_band.log --layout irq_test \
	    --check irq-test-clock-band --list $(OPEN_TARGETS)

leaf_session = LEAF_DB=$(1)/final/$(TOP).odb LEAF_SPEF=$(1)/final/$(TOP).spef LEAF_OUT=$(2) $(3) \
               $(LAYOUT_RUN) scripts/leaf_clock.tcl > $(basename $(2)).log 2>&1 || { tail -20 $(basename $(2)).log; exit 1; }

irq-test-hclk-band:
	$(call leaf_session,$(ECO_FLOW),$(IRQ_TEST_FLOW)/final/leaf_clock_2.2.tsv,)
	$(call leaf_session,$(IRQ_TEST_FLOW),$(IRQ_TEST_FLOW)/final/leaf_clock.tsv,LEAF_SINKS='$(IRQ_TEST_FLOP)')
	$(PYTHON) scripts/clock_band.py hclk --base $(IRQ_TEST_FLOW)/final/leaf_clock_2.2.tsv \
	    --eco $(IRQ_TEST_FLOW)/final/leaf_clock.tsv --band 2 --sink $(IRQ_TEST_FLOP) > $(IRQ_TEST_FLOW)/final/hclk_band.log; \
	cat $(IRQ_TEST_FLOW)/final/hclk_band.log
	$(PYTHON) scripts/open_targets.py --log $(IRQ_TEST_FLOW)/final/hclk_band.log --layout irq_test \
	    --check irq-test-hclk-band --list $(OPEN_TARGETS)

# The read of word 9 into hrdata[0], and irq's data path into the irq
# register and FORCE, keep +50 ps of setup at SS.
IRQ_TEST_ENDPOINTS := 'hrdata[0]' 'u_register_file.irq$$_SDFF_PP0_/D' 'spare_3_1_flop0/D'
irq-test-paths:
	$(PYTHON) scripts/clock_band.py floor --run 1066=$(SIGNOFF_OUT_IRQ_TEST) 1200=$(SIGNOFF_OUT_IRQ_TEST_1200) \
	    --endpoints $(IRQ_TEST_ENDPOINTS) --floor 50

# The AHB and irq arcs of the 2.3 views against release 2.2's, at every
# corner, as the table of the integration notes
.PHONY: irq-test-arcs
irq-test-arcs:
	@for corner in SS TT FF; do \
	    test -f $(IRQ_TEST_FLOW)/handoff/$(TOP)_$$corner.lib || { echo "irq-test-arcs: no $$corner view of 2.3"; exit 1; }; \
	    $(PYTHON) scripts/liberty_arcs.py handoff/2.2/$(TOP)_$$corner.lib $(IRQ_TEST_FLOW)/handoff/$(TOP)_$$corner.lib \
	        --ports $(AHB_PORTS) --names 2.2 2.3 || exit 1; \
	done

# ----------------------------------------------------------------------------
# Release 2.3 held
# ----------------------------------------------------------------------------
.PHONY: check-manifest-2.3
check-manifest-2.3:
	$(PYTHON) scripts/check_manifest.py --manifest $(IRQ_TEST_MANIFEST) --views $(IRQ_TEST_FLOW)/handoff
