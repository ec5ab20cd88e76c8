# ============================================================================
# Makefile: synthesis, layout and checks of indore_vfe
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := ci-flow
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TOP      := indore_vfe

# A layout other than the wide macro reads flow/layout_NAME.tcl, or a
# trial's flow/trials/layout_NAME.tcl, and the settings files that it
# sources, over the settings of flow/config.tcl and builds in build/NAME.
LAYOUT   ?= wide
ifeq ($(LAYOUT),wide)
FLOW     ?= build/flow
LAYOUT_SETTINGS :=
else
FLOW     ?= build/$(LAYOUT)
LAYOUT_FILE := $(firstword $(wildcard flow/layout_$(LAYOUT).tcl flow/trials/layout_$(LAYOUT).tcl))
$(if $(LAYOUT_FILE),,$(error LAYOUT=$(LAYOUT): neither flow/layout_$(LAYOUT).tcl nor flow/trials/layout_$(LAYOUT).tcl exists))

# Sourced files are followed down, each read once.
layout_sources = $(foreach settings,$(filter-out $(2),$(1)),$(settings) \
                 $(call layout_sources,$(shell grep -ho 'flow/\(trials/\)\?layout_[a-z0-9_]*\.tcl' $(settings)),$(2) $(1)))
LAYOUT_SETTINGS := $(sort $(call layout_sources,$(LAYOUT_FILE)))
endif
export FLOW_LAYOUT := $(LAYOUT)
PYTHON   ?= python3
OPENROAD ?= openroad

include tools/tools.mk

# The simulator's runs, with the scan shift check on this flow's netlist.
SCAN_NETLIST := $(FLOW)/final/$(TOP).final.v
SCAN_CHAINS  := $(FLOW)/scan_order/$(TOP).chains.tsv
include tools/sim.mk

export FLOW_BUILD_DIR := $(FLOW)
export FLOW_THREADS   := $(THREADS)

# Settings that make needs from the flow's configuration.
config_value = $(shell echo 'source flow/config.tcl; puts [concat $(1)]' | tclsh)
RTL_FILES  ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
EQUIV_LIBS := $(call config_value,$$cell_libs(SS) $$memory_libs)

# The derivative layouts take release 2.2's function: the sources with the
# release's patch applied to a copy (flow/eco.mk). The memory derivative
# has a copy of its own with its bank file (flow/mem64.mk).
ifneq ($(filter mem64%,$(LAYOUT)),)
RTL_FILES     = $(MEM64_RTL)
SYNTH_SOURCES := build/mem64/src/applied
else ifneq ($(LAYOUT),wide)
RTL_FILES     = $(ECO_RTL)
SYNTH_SOURCES := build/eco/src/applied
endif

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each stage reads the database of the one before and writes its own. It is
# redone when the hash of its inputs changes (scripts/stamp.py).
LAYOUT_STAGES := floorplan scan_swap taps pdn spares place_seed scan_stitch \
                 global_place repair detail_place cts scan_order global_route detail_route fill final

previous_floorplan    := synth
previous_scan_swap    := floorplan
previous_taps         := scan_swap
previous_pdn          := taps
previous_spares       := pdn
previous_place_seed   := spares
previous_scan_stitch  := place_seed
previous_global_place := scan_stitch
previous_repair       := global_place
previous_detail_place := repair
previous_cts          := detail_place
previous_scan_order   := cts
previous_global_route := scan_order
previous_detail_route := global_route
previous_fill         := detail_route
previous_final        := fill

sections_floorplan    := Floorplan,Power grid
sections_scan_swap    := Scan
sections_taps         := Taps
sections_pdn          := Floorplan,Power grid
sections_spares       := Spare cells
sections_place_seed   := Placement and repair
sections_scan_stitch  := Scan
sections_global_place := Placement and repair
sections_repair       := Placement and repair
sections_detail_place := Placement and repair
sections_cts          := Clock tree
sections_scan_order   := Clock tree,Scan
sections_global_route := Routing and fill
sections_detail_route := Routing and fill
sections_fill         := Routing and fill
sections_final        := Routing and fill

stage_db = $(FLOW)/$(1)/$(TOP).odb
input_of = $(if $(filter synth,$(1)),$(FLOW)/synth/$(TOP).synth.v,$(call stage_db,$(1)))

.PHONY: FORCE
FORCE:

# Synthesis
$(FLOW)/hash/synth.sha: FORCE $(SYNTH_SOURCES)
	@$(PYTHON) scripts/stamp.py $@ --config flow/config.tcl --sections "Design and kit,Synthesis" \
	    tools/synth.tcl $(RTL_FILES) $(FUNC_SDC) constraints/$(TOP)_grade.tcl

$(FLOW)/synth/$(TOP).synth.v: $(FLOW)/hash/synth.sha
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	mkdir -p $(FLOW)/synth
	$(SYNTH_RUN) $(FLOW)/synth $(RTL_FILES) > $(FLOW)/synth/synth.log 2>&1 || { tail -30 $(FLOW)/synth/synth.log; exit 1; }
	$(PYTHON) scripts/count_cells.py $@ --slvt-limit $(call config_value,$$synth_slvt_share) \
	    --record $(FLOW)/synth/cell_count.txt

# Layout stages
define layout_stage
$(FLOW)/hash/$(1).sha: FORCE $(call input_of,$(previous_$(1)))
	@$(PYTHON) scripts/stamp.py $$@ --config flow/config.tcl --sections "Design and kit,$(sections_$(1))" \
	    flow/$(1).tcl flow/common.tcl $(SDC_FILES) $(call input_of,$(previous_$(1))) $(stage_inputs_$(1)) $(LAYOUT_SETTINGS)

$(call stage_db,$(1)): $(FLOW)/hash/$(1).sha
	mkdir -p $(FLOW)/$(1)
	$(LAYOUT_RUN) flow/$(1).tcl > $(FLOW)/$(1)/$(1).log 2>&1 || { tail -30 $(FLOW)/$(1)/$(1).log; exit 1; }
endef

FUNC_SDC  := $(call config_value,$$func_sdc)
SHIFT_SDC := $(call config_value,$$shift_sdc)
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/$(TOP)_grade.tcl
PIN_ORDER_FILE := $(call config_value,$$pin_order_file)
stage_inputs_floorplan := $(PIN_ORDER_FILE)

$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: synth floorplan place cts route final gds picture ci-flow equiv early check-floorplan clean-flow

synth:     $(FLOW)/synth/$(TOP).synth.v
floorplan: $(call stage_db,pdn)
place:     $(call stage_db,detail_place)
cts:       $(call stage_db,cts)
route:     $(call stage_db,detail_route)
final:     $(call stage_db,final)
gds:       $(FLOW)/final/$(TOP).gds

# ci-flow runs synthesis through global placement and fails on an
# unconstrained endpoint, a constraint that matches nothing, an illegal
# macro or an unconnected supply.
ci-flow: $(call stage_db,global_place)
	$(LAYOUT_RUN) flow/check_place.tcl > $(FLOW)/global_place/check.log 2>&1 || { cat $(FLOW)/global_place/check.log | tail -40; exit 1; }
	@grep -E '^check:' $(FLOW)/global_place/check.log

# The equivalence checker proves the last netlist of ci-flow equal to the RTL.
EQUIV_NETLIST = $(FLOW)/global_place/$(TOP).equiv.v
equiv: ci-flow
	$(LAYOUT_RUN) flow/equiv_netlist.tcl > $(FLOW)/global_place/equiv_netlist.log 2>&1 \
	    || { tail -20 $(FLOW)/global_place/equiv_netlist.log; exit 1; }
	$(equiv_commands)

# Constraints and taps of the legal placement, before routing, with the
# layout's own sign-off configuration.
LAYOUT_SUFFIX := $(if $(filter wide,$(LAYOUT)),,_$(LAYOUT))
early: $(call stage_db,detail_place)
	signoff run signoff/$(TOP)$(LAYOUT_SUFFIX).toml -j $(THREADS) --early $(FLOW)/detail_place/$(TOP).def \
	    --out build/signoff/early$(LAYOUT_SUFFIX)

# The same with the faster grade's configuration.
.PHONY: early-1200
early-1200: $(call stage_db,detail_place)
	signoff run signoff/$(TOP)_1200$(LAYOUT_SUFFIX).toml -j $(THREADS) --early $(FLOW)/detail_place/$(TOP).def \
	    --out build/signoff/early_1200$(LAYOUT_SUFFIX)

check-floorplan: $(call stage_db,detail_place)
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW)/detail_place/$(TOP).def \
	    --chains $(FLOW)/scan_stitch/$(TOP).chains.tsv --config flow/config.tcl

# The chains as ordered once the tree is built, traced through the final DEF.
.PHONY: check-chains
check-chains: $(call stage_db,final)
	$(PYTHON) scripts/check_floorplan.py --chains-only --def $(FLOW)/final/$(TOP).final.def \
	    --chains $(SCAN_CHAINS) --config flow/config.tcl

# Spare cell groups of the final layout: makeup, tie nets, open outputs and
# the reach of every other cell.
.PHONY: check-spares check-spares-placed
check-spares: $(call stage_db,final)
	$(PYTHON) scripts/check_spares.py --def $(FLOW)/final/$(TOP).final.def --config flow/config.tcl

# The same on the legal placement, before the tree, repair buffers and fill.
check-spares-placed: $(call stage_db,detail_place)
	$(PYTHON) scripts/check_spares.py --def $(FLOW)/detail_place/$(TOP).def --config flow/config.tcl

# The final DEF and the cells' layouts merged by KLayout. The memories have
# no layout in the kit and stay empty cells.
KIT_DIR  := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(call config_value,$$tech_lef $$cell_lefs $$memory_lefs)
GDS_CELLS = $(foreach tag,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# gds_merge writes GDS $(2) from DEF $(1), with the technology file $(3).
define gds_merge
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) \
	    -rd in_def=$(1) -rd in_files="$(GDS_CELLS)" \
	    -rd seal_file="" -rd out_file=$(2) -rd tech_file=$(3) -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(dir $(2))gds.log 2>&1 || { tail -20 $(dir $(2))gds.log; exit 1; }
	$(PYTHON) scripts/gds_clear_dates.py $(2)
endef

$(FLOW)/final/$(TOP).gds: $(call stage_db,final) scripts/klayout_tech.py
	$(PYTHON) scripts/klayout_tech.py $(KIT_DIR)/KLayout/asap7.lyt $(FLOW)/final/klayout.lyt $(GDS_LEFS)
	$(call gds_merge,$(FLOW)/final/$(TOP).final.def,$@,$(FLOW)/final/klayout.lyt)

# A second merge of the same layout, which must give the same file.
# gds_repeat merges DEF $(1) again into $(2) and compares it with GDS $(3).
define gds_repeat
	mkdir -p $(dir $(2))
	$(call gds_merge,$(1),$(2),$(dir $(3))klayout.lyt)
	@first=$$(sha256sum < $(3) | cut -c1-64); second=$$(sha256sum < $(2) | cut -c1-64); \
	echo "gds-repeat: first merge $$first"; echo "gds-repeat: second merge $$second"; \
	test "$$first" = "$$second" || { echo "gds-repeat: the two merges differ"; exit 1; }; \
	echo "gds-repeat: two merges of one layout give one file"
endef

GDS_REPEAT := $(FLOW)/final/repeat/$(TOP).gds
.PHONY: gds-repeat
gds-repeat: $(FLOW)/final/$(TOP).gds
	$(call gds_repeat,$(FLOW)/final/$(TOP).final.def,$(GDS_REPEAT),$(FLOW)/final/$(TOP).gds)

picture: $(call stage_db,final)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(FLOW)/final/picture.log 2>&1

# The README's picture: the final picture reduced to 640 pixels and 256
# colours.
.PHONY: doc-picture
doc-picture: picture
	convert $(FLOW)/final/$(TOP).final.png -resize 640x -colors 256 PNG8:doc/layout$(LAYOUT_SUFFIX).png

# The legal placement, before the tree and routing
.PHONY: picture-place doc-picture-place
picture-place: $(call stage_db,detail_place)
	PICTURE_DEF=$(FLOW)/detail_place/$(TOP).def QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl \
	    > $(FLOW)/detail_place/picture.log 2>&1

doc-picture-place: picture-place
	convert $(FLOW)/detail_place/$(TOP).png -resize 640x -colors 256 PNG8:doc/layout$(LAYOUT_SUFFIX)_place.png

# ----------------------------------------------------------------------------
# Targets that sign-off does not measure
# ----------------------------------------------------------------------------
.PHONY: check-clock check-fanout check-slvt check-utilization check-hold-buffers

# The clock and hold buffer checks fail on any item, but an own target that
# three attempts missed may stand in flow/targets_open.tsv with its best
# figure and cause.
OPEN_TARGETS := flow/targets_open.tsv

check-clock: $(call stage_db,final)
	$(LAYOUT_RUN) scripts/check_clock.tcl > $(FLOW)/final/check_clock.log 2>&1; status=$$?; \
	grep '^check\|^clock check\|^check_clock' $(FLOW)/final/check_clock.log || tail -20 $(FLOW)/final/check_clock.log; \
	$(PYTHON) scripts/open_targets.py --log $(FLOW)/final/check_clock.log --layout $(LAYOUT) --check check-clock --list $(OPEN_TARGETS)

# The same check with the constraints of the slower grade.
.PHONY: check-clock-1066
check-clock-1066: $(call stage_db,final)
	SPEED_GRADE=1066 $(LAYOUT_RUN) scripts/check_clock.tcl > $(FLOW)/final/check_clock_1066.log 2>&1; status=$$?; \
	grep '^check\|^clock check\|^check_clock' $(FLOW)/final/check_clock_1066.log || tail -20 $(FLOW)/final/check_clock_1066.log; \
	$(PYTHON) scripts/open_targets.py --log $(FLOW)/final/check_clock_1066.log --layout $(LAYOUT) --check check-clock-1066 --list $(OPEN_TARGETS)

check-fanout: $(call stage_db,final)
	$(PYTHON) scripts/check_fanout.py --netlist $(FLOW)/final/$(TOP).final.v --config flow/config.tcl

check-slvt: $(call stage_db,final)
	$(PYTHON) scripts/count_cells.py $(FLOW)/final/$(TOP).final.v --slvt-limit $(call config_value,$$slvt_limit)

check-utilization: $(call stage_db,global_place)
	$(PYTHON) scripts/check_utilization.py --def $(FLOW)/global_place/$(TOP).def --config flow/config.tcl \
	    $(if $(filter tall%,$(LAYOUT)),--die-width-max 128)

# Planted fault of check-clock, for sign-off's faults check. It rewrites the
# final database in place, so it is run only in a copy of the build.
.PHONY: fault-clock-sink
fault-clock-sink:
	$(LAYOUT_RUN) tests/faults/clock_sink.tcl > $(FLOW)/final/fault_clock_sink.log 2>&1 \
	    || { tail -20 $(FLOW)/final/fault_clock_sink.log; exit 1; }
	@grep '^clock_sink:' $(FLOW)/final/fault_clock_sink.log

# Hold buffers of the final layout by class, each against its own target
# (record N7). The counts and the check's log go to REPORT_DIR.
HOLD_BUFFER_TARGETS := memory_input=96 scan_link=101 functional=200

check-hold-buffers: $(call stage_db,final)
	mkdir -p $(REPORT_DIR)
	$(call report_session,HOLD_BUFFERS_OUT=$(REPORT_DIR)/check_hold_buffers.tsv,count_hold_buffers,check_hold_buffers_count)
	$(PYTHON) scripts/check_hold_buffers.py --counts $(REPORT_DIR)/check_hold_buffers.tsv $(HOLD_BUFFER_TARGETS) \
	    > $(REPORT_DIR)/check_hold_buffers.log 2>&1; cat $(REPORT_DIR)/check_hold_buffers.log; \
	$(PYTHON) scripts/open_targets.py --log $(REPORT_DIR)/check_hold_buffers.log --layout $(LAYOUT) \
	    --check check-hold-buffers --list $(OPEN_TARGETS)

# Planted faults of check-hold-buffers and of the routed netlist's
# equivalence. Each rewrites the final database in place.
.PHONY: fault-hold-buffers fault-port-swap
fault-hold-buffers:
	$(LAYOUT_RUN) tests/faults/hold_buffers_added.tcl > $(FLOW)/final/fault_hold_buffers.log 2>&1 \
	    || { tail -20 $(FLOW)/final/fault_hold_buffers.log; exit 1; }
	@grep '^hold_buffers_added:' $(FLOW)/final/fault_hold_buffers.log

fault-port-swap:
	$(LAYOUT_RUN) tests/faults/port_swap.tcl > $(FLOW)/final/fault_port_swap.log 2>&1 \
	    || { tail -20 $(FLOW)/final/fault_port_swap.log; exit 1; }
	@grep '^port_swap:' $(FLOW)/final/fault_port_swap.log

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Excerpts of the final layout: worst paths by group at the 1.2 GHz grade and
# the hold buffers (runs/N5_paths_833.rst), flops behind clock gates, and a
# picture by unit.
REPORT_DIR    ?= $(FLOW)/reports
PATH_SESSIONS := func_SS func_FF shift_SS shift_FF
UNIT_RULE     := Registers, clock gates, clock buffers and spare cells by name and net.|Every other cell takes the unit that most of its neighbours one net|nearer the registers hold.

report_session = $(1) $(LAYOUT_RUN) scripts/$(2).tcl > $(REPORT_DIR)/$(3).log 2>&1 || { tail -20 $(REPORT_DIR)/$(3).log; exit 1; }

.PHONY: paths gated-flops picture-units power-idle hold-diagnosis hold-correlation endpoint-count memory-hold \
        memory-hold-cones hold-paths hold-buffer-stages

# Hold before repair (record H1): the clock-tree stage, chains in their
# placement order, wires estimated, the fast corner alone.
HOLD_MARGIN := $(call config_value,$$hold_repair_margin)
hold-diagnosis: $(call stage_db,cts)
	mkdir -p $(REPORT_DIR)
	$(call report_session,HOLD_DB=$(call stage_db,cts) HOLD_CORNER=FF HOLD_SLACK_MAX=60 HOLD_OUT=$(REPORT_DIR)/hold_cts.tsv,hold_endpoints,hold_cts)
	$(PYTHON) scripts/hold_record.py diagnose --table $(REPORT_DIR)/hold_cts.tsv --margin $(HOLD_MARGIN) \
	    --commit $$(git rev-parse --short HEAD) --out runs/H1_hold_diagnosis.rst

# The flow's hold slack on the final layout against sign-off's (record H2),
# at FF and SS, each corner in a session of its own. HOLD_SIGNOFF names the
# sign-off run's folder and HOLD_RUN the run.
HOLD_SIGNOFF ?= $(BASE_OUT)
HOLD_RUN     ?= $(error name the sign-off run with HOLD_RUN=)
HOLD_RECORD  ?= runs/H2_hold_margin.rst
hold-correlation: $(call stage_db,final)
	mkdir -p $(REPORT_DIR)
	@for corner in FF SS; do \
	    echo "hold_endpoints $$corner"; \
	    $(call report_session,HOLD_DB=$(call stage_db,final) HOLD_SPEF=$(FLOW)/final/$(TOP).spef HOLD_CORNER=$$corner HOLD_SLACK_MAX=100000 HOLD_OUT=$(REPORT_DIR)/hold_final_$$corner.tsv,hold_endpoints,hold_final_$$corner); \
	done
	$(PYTHON) scripts/hold_record.py correlate --flow FF=$(REPORT_DIR)/hold_final_FF.tsv SS=$(REPORT_DIR)/hold_final_SS.tsv \
	    --signoff FF=$(HOLD_SIGNOFF)/timing/func/FF SS=$(HOLD_SIGNOFF)/timing/func/SS --worst 200 --bound 40 \
	    --commit $$(git rev-parse --short HEAD) --run $(HOLD_RUN) --out $(HOLD_RECORD)

# Hold buffers at the memory inputs by endpoint and cause, each set against
# the slack of its input without it (record N7), at FF and SS, each corner
# in a session of its own. It reads the final layout of MEMORY_HOLD_FLOW as
# it stands, and sign-off's slacks from HOLD_SIGNOFF.
MEMORY_HOLD_FLOW ?= $(FLOW)
memory-hold:
	mkdir -p $(REPORT_DIR)
	@for corner in FF SS; do \
	    echo "memory_hold $$corner"; \
	    $(call report_session,MEMORY_HOLD_DB=$(MEMORY_HOLD_FLOW)/final/$(TOP).odb MEMORY_HOLD_SPEF=$(MEMORY_HOLD_FLOW)/final/$(TOP).spef MEMORY_HOLD_CORNER=$$corner MEMORY_HOLD_PINS=$(REPORT_DIR)/memory_hold_$${corner}_pins.tsv MEMORY_HOLD_BUFFERS=$(REPORT_DIR)/memory_hold_$${corner}_buffers.tsv,memory_hold,memory_hold_$$corner); \
	done
	$(PYTHON) scripts/memory_hold.py --reports $(REPORT_DIR) --signoff $(HOLD_SIGNOFF) --target $(HOLD_MARGIN) \
	    --layout "the final database of $(MEMORY_HOLD_FLOW)" --out $(REPORT_DIR)/memory_hold.rst

# The memory pins in the cone of each memory-input hold buffer, and the
# clock of the registers that write each bank against the bank's clock, at
# FF (record A2, section 10.6). It reads the final layout of FLOW as it
# stands, and names the column by the layout.
MEMORY_CONES_CORNER ?= FF
MEMORY_CONES_NAME   ?= $(LAYOUT)
memory-hold-cones:
	mkdir -p $(REPORT_DIR)
	$(call report_session,MEMORY_CONES_DB=$(FLOW)/final/$(TOP).odb MEMORY_CONES_SPEF=$(FLOW)/final/$(TOP).spef \
	    MEMORY_CONES_CORNER=$(MEMORY_CONES_CORNER) MEMORY_CONES_BUFFERS=$(REPORT_DIR)/memory_hold_cones_buffers.tsv \
	    MEMORY_CONES_LAUNCH=$(REPORT_DIR)/memory_hold_cones_launch.tsv,memory_hold_cones,memory_hold_cones)
	@grep '^memory_hold_cones:' $(REPORT_DIR)/memory_hold_cones.log
	$(PYTHON) scripts/memory_hold_cones.py --buffers $(REPORT_DIR)/memory_hold_cones_buffers.tsv \
	    --launch $(REPORT_DIR)/memory_hold_cones_launch.tsv --name $(MEMORY_CONES_NAME) --corner $(MEMORY_CONES_CORNER) \
	    --out $(REPORT_DIR)/memory_hold_cones.rst

# The stage that added each memory-input hold buffer of the final layout of
# FLOW (record M2 section 4). It reads the buffers that memory-hold-cones
# wrote to REPORT_DIR.
HOLD_STAGES := cts scan_order global_route detail_route
hold-buffer-stages:
	@test -f $(REPORT_DIR)/memory_hold_cones_buffers.tsv || { echo "hold-buffer-stages: run memory-hold-cones first"; exit 1; }
	@for stage in $(HOLD_STAGES); do \
	    $(call report_session,STAGE_DB=$(FLOW)/$$stage/$(TOP).odb STAGE_PATTERN='hold*' STAGE_OUT=$(REPORT_DIR)/hold_stage_$$stage.txt,stage_instances,hold_stage_$$stage); \
	done
	$(PYTHON) scripts/hold_buffer_stages.py --buffers $(REPORT_DIR)/memory_hold_cones_buffers.tsv \
	    $(foreach stage,$(HOLD_STAGES),--stage $(stage)=$(REPORT_DIR)/hold_stage_$(stage).txt)

# The worst hold path into each pin of HOLD_PATHS_PINS on the final layout
# of FLOW, at one corner, with a summary line each (record M2 section 4).
HOLD_PATHS_CORNER ?= FF
HOLD_PATHS_PINS   ?= $(error name the pins with HOLD_PATHS_PINS=)
hold-paths:
	mkdir -p $(REPORT_DIR)
	$(call report_session,HOLD_PATHS_DB=$(FLOW)/final/$(TOP).odb HOLD_PATHS_SPEF=$(FLOW)/final/$(TOP).spef \
	    HOLD_PATHS_CORNER=$(HOLD_PATHS_CORNER) HOLD_PATHS_PINS='$(HOLD_PATHS_PINS)' \
	    HOLD_PATHS_OUT=$(REPORT_DIR)/hold_paths.rpt,hold_paths,hold_paths)
	@grep '^hold_paths:' $(REPORT_DIR)/hold_paths.log

paths: $(call stage_db,final)
	mkdir -p $(REPORT_DIR)
	@for session in $(PATH_SESSIONS); do \
	    echo "report_paths $$session"; \
	    $(call report_session,PATHS_MODE=$${session%_*} PATHS_CORNER=$${session#*_} PATHS_OUT=$(REPORT_DIR)/paths_$$session.tsv,report_paths,paths_$$session); \
	done
	$(call report_session,HOLD_BUFFERS_OUT=$(REPORT_DIR)/hold_buffers.tsv,count_hold_buffers,hold_buffers)
	$(PYTHON) scripts/paths_record.py --reports $(REPORT_DIR) --signoff runs/signoff.csv --config $(TOP)_1200 \
	    --name N5 --grade " of the 1.2 GHz grade" --commit $$(git rev-parse --short HEAD) --out runs/N5_paths_833.rst

# Failing endpoints of a final layout at the 1.2 GHz grade (record N1). It
# was run on release 1.2's layout, built at its own commit.
ENDPOINT_FLOW   ?= $(FLOW)
ENDPOINT_LAYOUT ?= the final database of $(ENDPOINT_FLOW)
endpoint-count:
	mkdir -p $(REPORT_DIR)
	SPEED_GRADE=1200 ENDPOINT_DB=$(ENDPOINT_FLOW)/final/$(TOP).odb ENDPOINT_SPEF=$(ENDPOINT_FLOW)/final/$(TOP).spef \
	    ENDPOINT_OUT=$(REPORT_DIR)/endpoints_1200.tsv ENDPOINT_SLACK_MAX=20 \
	    $(LAYOUT_RUN) scripts/endpoint_slacks.tcl > $(REPORT_DIR)/endpoints_1200.log 2>&1 || { tail -20 $(REPORT_DIR)/endpoints_1200.log; exit 1; }
	$(PYTHON) scripts/endpoint_record.py $(REPORT_DIR)/endpoints_1200.tsv --layout "$(ENDPOINT_LAYOUT)" \
	    --out runs/N1_endpoints_833.rst

gated-flops: $(call stage_db,final)
	mkdir -p $(REPORT_DIR)
	$(call report_session,GATED_FLOPS_OUT=$(REPORT_DIR)/gated_flops.txt,count_gated_flops,gated_flops)
	@cat $(REPORT_DIR)/gated_flops.txt

# Sign-off's power check on a window of the workload run before its tile,
# with the core idle (record L2).
power-idle: $(call stage_db,final)
	signoff run signoff/$(TOP)_idle.toml -j $(THREADS) --only power --out build/signoff/idle

picture-units: $(call stage_db,final)
	mkdir -p $(REPORT_DIR)
	$(call report_session,UNIT_CELLS_OUT=$(REPORT_DIR)/unit_cells.tsv,unit_cells,unit_cells)
	@grep '^unit_cells:' $(REPORT_DIR)/unit_cells.log
	$(PYTHON) scripts/unit_picture.py $(REPORT_DIR)/unit_cells.tsv doc/layout_units$(LAYOUT_SUFFIX).png --rule "$(UNIT_RULE)"

# The same on the legal placement
.PHONY: picture-units-place
picture-units-place: $(call stage_db,detail_place)
	mkdir -p $(REPORT_DIR)
	$(call report_session,UNIT_CELLS_DB=$(call stage_db,detail_place) UNIT_CELLS_OUT=$(REPORT_DIR)/unit_cells_place.tsv,unit_cells,unit_cells_place)
	@grep '^unit_cells:' $(REPORT_DIR)/unit_cells_place.log
	$(PYTHON) scripts/unit_picture.py $(REPORT_DIR)/unit_cells_place.tsv doc/layout_units$(LAYOUT_SUFFIX)_place.png --rule "$(UNIT_RULE)"

# ----------------------------------------------------------------------------
# ECO stages
# ----------------------------------------------------------------------------
include flow/eco.mk

# ----------------------------------------------------------------------------
# Tall derivative
# ----------------------------------------------------------------------------
include flow/tall.mk

# ----------------------------------------------------------------------------
# Memory derivative
# ----------------------------------------------------------------------------
include flow/mem64.mk

# ----------------------------------------------------------------------------
# Release 2.3
# ----------------------------------------------------------------------------
include flow/irq_test.mk

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Every corner's Liberty and SPEF are written in a session of their own.
# The slow corner's session also writes the abstract and the netlist. The
# text views get a header of their own, and the abstract keeps the
# obstructions of routing layers only. The text views are also committed
# under handoff/, and sign-off proves them equal to the ones built here.
HANDOFF_FLOW     := $(FLOW)
HANDOFF_DIR      := $(HANDOFF_FLOW)/handoff
HANDOFF_RAW      := $(HANDOFF_DIR)/raw
HANDOFF_CORNERS  := SS TT FF
HANDOFF_INPUTS   := $(HANDOFF_FLOW)/final/$(TOP).odb flow/handoff.tcl $(SDC_FILES)
HANDOFF_SDCS     := $(TOP)_func.sdc $(TOP)_shift.sdc $(TOP)_1200_func.sdc $(TOP)_1200_shift.sdc
HANDOFF_TECH     := $(call config_value,$$tech_lef)
HANDOFF_TEXT     := $(HANDOFF_DIR)/$(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib) \
                    $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SDCS)) $(HANDOFF_DIR)/$(TOP).pins
HANDOFF_LARGE    := $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).gds \
                    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP).$(corner).spef)
HANDOFF_VIEWS    := $(HANDOFF_TEXT) $(HANDOFF_LARGE)
HANDOFF_FINISH   := $(PYTHON) scripts/handoff_views.py
HANDOFF_PYTHON   ?= $(or $(PYTHON_EXE),$(PYTHON))
HANDOFF_RELEASE  := $(if $(filter wide,$(LAYOUT)),2.1,$(if $(filter mem64%,$(LAYOUT)),$(MEM64_RELEASE),$(TALL_RELEASE)))
HANDOFF_MANIFEST := handoff/$(HANDOFF_RELEASE)/MANIFEST

handoff_session = mkdir -p $(HANDOFF_DIR) && FLOW_BUILD_DIR=$(HANDOFF_FLOW) HANDOFF_CORNER=$(1) $(LAYOUT_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/handoff_$(1).log 2>&1 \
                  || { tail -20 $(HANDOFF_DIR)/handoff_$(1).log; exit 1; }

# Sessions
$(HANDOFF_RAW)/$(TOP)_SS.lib $(HANDOFF_DIR)/$(TOP).SS.spef $(HANDOFF_RAW)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v \
$(addprefix $(HANDOFF_RAW)/,$(HANDOFF_SDCS)) &: $(HANDOFF_INPUTS)
	$(call handoff_session,SS)

$(HANDOFF_RAW)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP).%.spef: $(HANDOFF_INPUTS)
	$(call handoff_session,$*)

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RAW)/$(TOP)_$(corner).lib) $(HANDOFF_RAW)/$(TOP).lef \
            $(addprefix $(HANDOFF_RAW)/,$(HANDOFF_SDCS))

# Delivered views
$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_RAW)/$(TOP).lef scripts/handoff_views.py
	$(HANDOFF_FINISH) lef $< $@ --tech $(HANDOFF_TECH)

$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_RAW)/$(TOP)_%.lib scripts/handoff_views.py
	$(HANDOFF_FINISH) lib $< $@

# The constraints of each grade and mode come with the grade's values and
# the reference pins of the final layout written out.
$(HANDOFF_DIR)/$(TOP)_%.sdc: $(HANDOFF_RAW)/$(TOP)_%.sdc scripts/handoff_views.py
	$(HANDOFF_FINISH) copy $< $@ --origin "$(if $(findstring shift,$*),$(SHIFT_SDC),$(FUNC_SDC)), grade $(if $(findstring 1200,$*),1200,1066)"

$(HANDOFF_DIR)/$(TOP).pins: $(PIN_ORDER_FILE) scripts/handoff_views.py
	mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_FINISH) copy $< $@

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_FLOW)/final/$(TOP).gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# The abstract must keep release 1.2's pins, pin order and layers, and the
# wide macro its outline too. A derivative's abstract is checked against its
# own outline and pin places. Like check-handoff it reads the view as it
# stands.
CHECK_LEF ?= $(HANDOFF_DIR)/$(TOP).lef
.PHONY: check-lef
check-lef:
	$(PYTHON) scripts/check_lef.py --reference handoff/reference/$(TOP)_1.2.lef --lef $(CHECK_LEF) \
	    $(if $(filter tall%,$(LAYOUT)),--config flow/config.tcl)

# check-handoff reads the views as they stand and builds nothing, so that it
# also runs in a copy of the build that holds the views but not the layout.
check_handoff = $(HANDOFF_PYTHON) scripts/check_handoff.py --views $(HANDOFF_DIR) \
                --def $(HANDOFF_FLOW)/final/$(TOP).final.def --config flow/config.tcl --floorplan doc/floorplan.rst \
                --integration doc/integration.rst

.PHONY: handoff check-handoff handoff-update handoff-manifest pin-table
handoff: $(HANDOFF_VIEWS)
	$(check_handoff)

check-handoff:
	$(check_handoff)

# The committed text views are renewed only by hand, after a layout change.
handoff-update: handoff
	mkdir -p $(dir $(HANDOFF_MANIFEST))
	cp $(HANDOFF_TEXT) $(dir $(HANDOFF_MANIFEST))

handoff-manifest:
	$(PYTHON) scripts/handoff_manifest.py --out $(HANDOFF_MANIFEST) $(HANDOFF_LARGE)

# The pin table of the integration notes, written from the final DEF.
pin-table:
	$(PYTHON) scripts/pin_table.py --def $(HANDOFF_FLOW)/final/$(TOP).final.def --pins $(PIN_ORDER_FILE) --doc doc/integration.rst \
	    --table $(LAYOUT)

# The spare cell tables of the integration notes, written from the final DEF.
.PHONY: spare-table
spare-table:
	$(PYTHON) scripts/spare_table.py --def $(HANDOFF_FLOW)/final/$(TOP).final.def \
	    --lef $(call config_value,$$cell_lefs $$memory_lefs) --doc doc/integration.rst --table $(LAYOUT)

# ----------------------------------------------------------------------------
# Write-in-reset mend of the derivatives
# ----------------------------------------------------------------------------
include flow/mend.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Release 2.2 is release 2.1's layout, rebuilt from the committed sources
# and proved equal to it by its GDS, with the RELEASE register written into
# it as a metal-only ECO. Release 2.3 writes the IRQ_TEST register and the
# write-in-reset mend into release 2.2's layout, once its views equal
# release 2.2's manifest. The tall and memory derivatives are release 2.2's
# function with the mend, in layouts of their own. The wide releases and
# the two derivatives are built side by side, every rebuilt view of a
# layout whose release has a manifest is compared with it, and 2.2, 2.3
# and each derivative are signed
# off at both speed grades, each grade with its own configuration, before
# the project's own checks run on each layout. The command exits 0 on SIGNOFF OPEN, so its verdict line is
# read: only SIGNOFF PASS passes. The command stands on a line of its own
# without $(MAKE), because make -n runs every line that names $(MAKE). Its
# figures are compared with the committed record, which only make record
# rewrites.
SIGNOFF_SOURCES := Makefile design.json design_1200.json rtl tb tests models model constraints flow scripts tools signoff doc \
                   eco mem64 handoff/reference handoff/$(BASE_RELEASE) handoff/2.2 handoff/$(TALL_RELEASE) handoff/$(MEM64_RELEASE) \
                   handoff/$(IRQ_TEST_RELEASE) handoff/tall-1.1 handoff/mem64-1.1
SIGNOFF_RECORD  := runs/signoff.csv
SIGNOFF_CLEAN   := $(SIGNOFF_SOURCES) $(SIGNOFF_RECORD)
SIGNOFF_FLAGS   :=
SIGNOFF_OUT_ECO        := build/signoff/full_eco
SIGNOFF_OUT_ECO_1200   := build/signoff/full_1200_eco
SIGNOFF_OUT_TALL       := build/signoff/full_tall
SIGNOFF_OUT_TALL_1200  := build/signoff/full_1200_tall
SIGNOFF_OUT_MEM64      := build/signoff/full_mem64
SIGNOFF_OUT_MEM64_1200 := build/signoff/full_1200_mem64
SIGNOFF_OUT_IRQ_TEST      := build/signoff/full_irq_test
SIGNOFF_OUT_IRQ_TEST_1200 := build/signoff/full_1200_irq_test
SIGNOFF_FAILED  := $(SIGNOFF_OUT_ECO).failed
BASE_CHECKS     := check-manifests check-handoff check-clock check-clock-1066 check-hold-buffers
PROJECT_CHECKS  := $(ECO_CHECKS) eco-check-handoff eco-drc-windows eco-clock-band eco-slack-band eco-read-path check-bank-copy \
                   check-constraints-mem64 $(IRQ_TEST_CHECKS) irq-test-drc-windows irq-test-clock-band irq-test-hclk-band \
                   irq-test-slack-band irq-test-paths irq-test-arcs
SIM_CHECKS      := $(ECO_SIM_CHECKS) eco-mutants $(TALL_SIM_CHECKS) $(MEM64_SIM_CHECKS) $(IRQ_TEST_SIM_CHECKS) tall-mend-mutants
SIGNOFF_OUTS     = SIGNOFF_OUT_ECO=$(SIGNOFF_OUT_ECO) SIGNOFF_OUT_ECO_1200=$(SIGNOFF_OUT_ECO_1200) \
                   SIGNOFF_OUT_TALL=$(SIGNOFF_OUT_TALL) SIGNOFF_OUT_TALL_1200=$(SIGNOFF_OUT_TALL_1200) \
                   SIGNOFF_OUT_MEM64=$(SIGNOFF_OUT_MEM64) SIGNOFF_OUT_MEM64_1200=$(SIGNOFF_OUT_MEM64_1200) \
                   SIGNOFF_OUT_IRQ_TEST=$(SIGNOFF_OUT_IRQ_TEST) SIGNOFF_OUT_IRQ_TEST_1200=$(SIGNOFF_OUT_IRQ_TEST_1200)

# held_manifests holds each rebuilt layout to its release's manifest, for
# every MANIFEST:CHECK of $(1). A release that make release has not yet made
# has none, which is said.
define held_manifests
	for pair in $(1); do \
	    manifest=$${pair%%:*}; check=$${pair#*:}; \
	    if [ -f "$$manifest" ]; then \
	        $(MAKE) --no-print-directory $$check || echo $$check >> $(SIGNOFF_FAILED); \
	    else echo "signoff: $$manifest is not written yet (make release writes it); its layout is held by its [[rebuilt]] views alone"; fi; \
	done
endef

NEW_MANIFESTS := $(IRQ_TEST_MANIFEST):check-manifest-2.3 handoff/tall-1.1/MANIFEST:tall-mend-check-manifest \
                 handoff/mem64-1.1/MANIFEST:mem64-mend-check-manifest

# sign_off runs configuration $(1) into folder $(2), and notes a verdict
# other than SIGNOFF PASS as $(3).
define sign_off
	mkdir -p $(dir $(2))
	signoff run signoff/$(1).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(2) 2>&1 | tee $(2).log; \
	grep -q '^SIGNOFF PASS' $(2).log || echo $(3) >> $(SIGNOFF_FAILED)
endef

.PHONY: signoff signoff-wide signoff-tall signoff-mem64 signoff-clean
signoff-clean:
	@git diff --quiet HEAD -- $(SIGNOFF_CLEAN) && test -z "$$(git ls-files --others --exclude-standard -- $(SIGNOFF_CLEAN))" \
	    || { echo "signoff: uncommitted changes under $(SIGNOFF_CLEAN)"; exit 1; }

signoff: tools-present signoff-clean
	rm -rf build/flow/hash $(ECO) build/flow/handoff $(TALL)/hash $(TALL)/handoff $(MEM64)/hash $(MEM64)/handoff \
	    $(IRQ_TEST) build/tall_mend build/mem64_mend $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory eco-src irq-test-src mem64-src
	$(MAKE) --no-print-directory -j3 wide-releases-views tall-releases-views mem64-releases-views
	$(MAKE) --no-print-directory -j2 signoff-runs signoff-sims SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" SIGNOFF_FAILED=$(SIGNOFF_FAILED) $(SIGNOFF_OUTS)
	@for check in $(BASE_CHECKS) $(PROJECT_CHECKS); do \
	    $(MAKE) --no-print-directory LAYOUT=wide $$check $(SIGNOFF_OUTS) || echo $$check >> $(SIGNOFF_FAILED); done
	@for check in $(TALL_CHECKS); do $(TALL_MAKE) $$check || echo tall-$$check >> $(SIGNOFF_FAILED); done
	@for check in $(MEM64_CHECKS); do $(MEM64_MAKE) $$check || echo mem64-$$check >> $(SIGNOFF_FAILED); done
	@for check in tall-equiv mem64-equiv check-manifest-tall check-manifest-mem64 tall-mend-checks mem64-mend-checks \
	    tall-mend-drc-windows mem64-mend-drc-windows; do \
	    $(MAKE) --no-print-directory $$check $(SIGNOFF_OUTS) || echo $$check >> $(SIGNOFF_FAILED); done
	@$(call held_manifests,$(NEW_MANIFESTS))
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "signoff: SIGNOFF PASS of releases 2.2 and 2.3, tall 1.1 and mem64 1.1 at both speed grades, and every project check passed"

# The eight sign-off runs, one at a time, then the extra DRC seeds of the
# two ECOs. The simulator's checks run beside them.
.PHONY: signoff-runs signoff-sims
signoff-runs:
	$(call sign_off,$(TOP)_eco,$(SIGNOFF_OUT_ECO),sign-off-1066)
	$(call sign_off,$(TOP)_1200_eco,$(SIGNOFF_OUT_ECO_1200),sign-off-1200)
	$(call sign_off,$(TOP)_tall,$(SIGNOFF_OUT_TALL),sign-off-tall-1066)
	$(call sign_off,$(TOP)_1200_tall,$(SIGNOFF_OUT_TALL_1200),sign-off-tall-1200)
	$(call sign_off,$(TOP)_mem64,$(SIGNOFF_OUT_MEM64),sign-off-mem64-1066)
	$(call sign_off,$(TOP)_1200_mem64,$(SIGNOFF_OUT_MEM64_1200),sign-off-mem64-1200)
	$(call sign_off,$(TOP)_irq_test,$(SIGNOFF_OUT_IRQ_TEST),sign-off-irq-test-1066)
	$(call sign_off,$(TOP)_1200_irq_test,$(SIGNOFF_OUT_IRQ_TEST_1200),sign-off-irq-test-1200)
	for seed in $(ECO_DRC_SEEDS); do \
	    signoff run signoff/$(TOP)_eco.toml -j 4 --only drc --seed $$seed --out $(SIGNOFF_OUT_ECO)_drc$$seed > $(SIGNOFF_OUT_ECO)_drc$$seed.log 2>&1 & \
	done; \
	for seed in $(IRQ_TEST_DRC_SEEDS); do \
	    signoff run signoff/$(TOP)_irq_test.toml -j 4 --only drc --seed $$seed --out $(SIGNOFF_OUT_IRQ_TEST)_drc$$seed > $(SIGNOFF_OUT_IRQ_TEST)_drc$$seed.log 2>&1 & \
	done; wait
	for seed in $(TALL_DRC_SEEDS); do \
	    signoff run signoff/$(TOP)_tall.toml -j 2 --only drc --seed $$seed --out $(SIGNOFF_OUT_TALL)_drc$$seed > $(SIGNOFF_OUT_TALL)_drc$$seed.log 2>&1 & \
	done; \
	for seed in $(MEM64_DRC_SEEDS); do \
	    signoff run signoff/$(TOP)_mem64.toml -j 2 --only drc --seed $$seed --out $(SIGNOFF_OUT_MEM64)_drc$$seed > $(SIGNOFF_OUT_MEM64)_drc$$seed.log 2>&1 & \
	done; wait
	@for seed in $(ECO_DRC_SEEDS); do grep '^PASS  drc' $(SIGNOFF_OUT_ECO)_drc$$seed.log || echo drc-seed-$$seed >> $(SIGNOFF_FAILED); done
	@for seed in $(IRQ_TEST_DRC_SEEDS); do grep '^PASS  drc' $(SIGNOFF_OUT_IRQ_TEST)_drc$$seed.log || echo irq-test-drc-seed-$$seed >> $(SIGNOFF_FAILED); done
	@for seed in $(TALL_DRC_SEEDS); do grep '^PASS  drc' $(SIGNOFF_OUT_TALL)_drc$$seed.log || echo tall-drc-seed-$$seed >> $(SIGNOFF_FAILED); done
	@for seed in $(MEM64_DRC_SEEDS); do grep '^PASS  drc' $(SIGNOFF_OUT_MEM64)_drc$$seed.log || echo mem64-drc-seed-$$seed >> $(SIGNOFF_FAILED); done

signoff-sims:
	@for check in $(SIM_CHECKS); do $(MAKE) --no-print-directory LAYOUT=wide $$check || echo $$check >> $(SIGNOFF_FAILED); done

# A derivative alone: its layout, both configurations and its checks.
signoff-tall: SIGNOFF_FAILED := $(SIGNOFF_OUT_TALL).failed
signoff-tall: tools-present
	rm -rf $(TALL)/hash $(TALL)/handoff build/tall_mend $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory eco-src tall-releases-views
	$(call sign_off,$(TOP)_tall,$(SIGNOFF_OUT_TALL),sign-off-tall-1066)
	$(call sign_off,$(TOP)_1200_tall,$(SIGNOFF_OUT_TALL_1200),sign-off-tall-1200)
	$(MAKE) --no-print-directory tall-checks check-manifest-tall tall-mend-checks tall-mend-drc-windows $(SIGNOFF_OUTS) \
	    || echo tall-checks >> $(SIGNOFF_FAILED)
	@$(call held_manifests,handoff/tall-1.1/MANIFEST:tall-mend-check-manifest)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff-tall: failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "signoff-tall: SIGNOFF PASS of tall 1.1 at both speed grades, and every check on its layout and its base passed"

signoff-mem64: SIGNOFF_FAILED := $(SIGNOFF_OUT_MEM64).failed
signoff-mem64: tools-present
	rm -rf $(MEM64)/hash $(MEM64)/handoff build/mem64_mend $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory mem64-src mem64-releases-views
	$(call sign_off,$(TOP)_mem64,$(SIGNOFF_OUT_MEM64),sign-off-mem64-1066)
	$(call sign_off,$(TOP)_1200_mem64,$(SIGNOFF_OUT_MEM64_1200),sign-off-mem64-1200)
	$(MAKE) --no-print-directory mem64-checks check-manifest-mem64 mem64-mend-checks mem64-mend-drc-windows $(SIGNOFF_OUTS) \
	    || echo mem64-checks >> $(SIGNOFF_FAILED)
	@$(call held_manifests,handoff/mem64-1.1/MANIFEST:mem64-mend-check-manifest)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff-mem64: failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "signoff-mem64: SIGNOFF PASS of mem64 1.1 at both speed grades, and every check on its layout and its base passed"

# make record takes the same steps with --record, from a work tree whose
# record may differ from the committed one. A failed run can leave the
# record rewritten, and make signoff then refuses it until it is restored.
.PHONY: record
record: SIGNOFF_FLAGS := --record
record: SIGNOFF_CLEAN := $(SIGNOFF_SOURCES)
record: signoff
	@echo "record: $(SIGNOFF_RECORD) rewritten from the eight sign-off runs; commit it"

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------
# The sign-off steps from a work tree equal to HEAD, with the release bars:
# figures against the committed record and no open item. The manifests of
# release 2.3, tall 1.1 and mem64 1.1 are written only once all have
# passed, and are the files that a release changes. The manifests of
# releases 2.1, 2.2, tall 1.0 and mem64 1.0 stay.
RELEASE_OUT      := build/signoff/release_eco
RELEASE_OUT_1200 := build/signoff/release_1200_eco

.PHONY: release
release: SIGNOFF_FLAGS         := --release
release: SIGNOFF_CLEAN         := .
release: SIGNOFF_OUT_ECO       := $(RELEASE_OUT)
release: SIGNOFF_OUT_ECO_1200  := $(RELEASE_OUT_1200)
release: SIGNOFF_OUT_TALL      := build/signoff/release_tall
release: SIGNOFF_OUT_TALL_1200 := build/signoff/release_1200_tall
release: SIGNOFF_OUT_MEM64      := build/signoff/release_mem64
release: SIGNOFF_OUT_MEM64_1200 := build/signoff/release_1200_mem64
release: SIGNOFF_OUT_IRQ_TEST      := build/signoff/release_irq_test
release: SIGNOFF_OUT_IRQ_TEST_1200 := build/signoff/release_1200_irq_test
release: SIGNOFF_FAILED        := $(RELEASE_OUT).failed
release: signoff
	$(PYTHON) scripts/handoff_manifest.py --out $(IRQ_TEST_MANIFEST) $(addprefix $(IRQ_TEST_FLOW)/handoff/,$(notdir $(HANDOFF_LARGE)))
	$(PYTHON) scripts/handoff_manifest.py --out handoff/tall-1.1/MANIFEST $(addprefix build/tall_mend/flow/handoff/,$(notdir $(HANDOFF_LARGE)))
	$(PYTHON) scripts/handoff_manifest.py --out handoff/mem64-1.1/MANIFEST $(addprefix build/mem64_mend/flow/handoff/,$(notdir $(HANDOFF_LARGE)))
	@echo "release: passed; commit $(IRQ_TEST_MANIFEST), handoff/tall-1.1/MANIFEST and handoff/mem64-1.1/MANIFEST"

# ----------------------------------------------------------------------------
# Sign-off of the base
# ----------------------------------------------------------------------------
# Release 2.1 alone, as its own release signed it off: both base
# configurations and the project's checks on the base layout.
BASE_OUT        := build/signoff/full
BASE_OUT_1200   := build/signoff/full_1200
BASE_PROJECT_CHECKS := check-clock check-clock-1066 check-fanout check-slvt check-utilization check-floorplan check-chains \
                       check-spares gds-repeat check-lef check-handoff
BASE_SIM_CHECKS := scan-shift sim-reset-x-netlist sim-bench sim-bench-833 sim-c2 sim-reset-x

.PHONY: signoff-base
signoff-base: SIGNOFF_FAILED := $(BASE_OUT).failed
signoff-base: tools-present
	rm -rf $(FLOW)/hash $(HANDOFF_DIR) $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory gds picture handoff
	$(call sign_off,$(TOP),$(BASE_OUT),sign-off-1066)
	$(call sign_off,$(TOP)_1200,$(BASE_OUT_1200),sign-off-1200)
	@for check in $(BASE_PROJECT_CHECKS) $(BASE_SIM_CHECKS); do $(MAKE) --no-print-directory $$check || echo $$check >> $(SIGNOFF_FAILED); done
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff-base: failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "signoff-base: SIGNOFF PASS of release $(BASE_RELEASE) at both speed grades, and every project check passed"

clean-flow:
	rm -rf $(FLOW)/*
