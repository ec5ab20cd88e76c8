# ============================================================================
# sim.mk: simulator and Verilator runs of the testbenches
# ============================================================================
# Used as 'make -f tools/sim.mk TARGET' or included by a Makefile.

SIM_DIR         ?= build/verif
SIM_THREADS     ?= 3
SIM_PERIOD      ?= 0.938
SIM_PERIOD_1200 ?= 0.833
SIM_SEEDS       ?= 1 2 3
SIM_PYTHON      ?= python3
SIM_DESIGN      ?= design.json
SIM_PROBES      ?= tb/indore_vfe_probes.sv
SIM_MACRO_TOML  ?= signoff/indore_vfe_common.toml

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
sim_design = $(shell $(SIM_PYTHON) -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))$(1)))')
sim_macros = $(shell $(SIM_PYTHON) -c 'import tomllib; print(" ".join(m for x in tomllib.load(open("$(SIM_MACRO_TOML)", "rb"))["macro"] for m in x["model"]))')

SIM_RTL     ?= $(call sim_design,["files"])
SIM_BENCH   := $(call sim_design,["bench"]["files"]) $(SIM_PROBES)
SIM_MODELS  := tests/kit_cells.sv $(call sim_macros)
SIM_SOURCES  = $(SIM_MODELS) $(SIM_RTL)

# These runs bind the bench's probes into the design and require them. The
# sign-off bench leaves them out, because a bind reaches inside the design.
SIM_DEFINES  = +define+VFE_PROBES

# One bench run per line, as design.json lists them.
SIM_RUNS = $(SIM_PYTHON) -c 'import json; print("\n".join(json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]))'
SIM_C2_RUNS = printf '%s\n' '+test=workload' '+test=random +seed=1' '+test=random +seed=3 +source_stall=40 +sink_stall=40' \
              '+test=features' '+test=errors'

# A run passes when it prints BENCH PASS and no failure.
define sim_check
	grep -q '^BENCH PASS' $(1) && ! grep -q 'BENCH FAIL\|%Error\|^ERROR' $(1)
endef

# Runs every line of $(2) through command $(1), with logs in folder $(3), at
# clk_core period $(4), or SIM_PERIOD without it.
define sim_runs
	@mkdir -p $(3); $(2) | { failed=0; \
	while read -r args; do \
	    log=$(3)/$$(echo "$$args" | tr -d '+' | tr ' ' ',').log; \
	    $(1) $$args +period_ns=$(or $(4),$(SIM_PERIOD)) > $$log 2>&1; rc=$$?; \
	    if [ $$rc -eq 0 ] && $(call sim_check,$$log); then \
	        echo "pass  $$args   $$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	    else \
	        echo "FAIL  $$args   (exit $$rc, $$log)"; grep -m5 '^FAIL' $$log; failed=1; \
	    fi; \
	done; exit $$failed; }
endef

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------
VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  -j $(SIM_THREADS) --output-split-cfuncs 1000 -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1'

$(SIM_DIR)/bench/sim: $(SIM_SOURCES) $(SIM_BENCH) $(wildcard tests/cases/*.hex)
	@mkdir -p $(SIM_DIR)
	verilator $(VERILATOR_FLAGS) --top-module indore_vfe_tb -Mdir $(SIM_DIR)/bench -o sim $(SIM_DEFINES) \
	    $(SIM_SOURCES) $(SIM_BENCH) > $(SIM_DIR)/bench.build.log 2>&1 || { tail -20 $(SIM_DIR)/bench.build.log; exit 1; }

# The COLUMNS = 2 build swaps the bench's instance for a wrapper.
$(SIM_DIR)/c2/sim: $(SIM_SOURCES) $(SIM_BENCH) tests/indore_vfe_c2.sv
	@mkdir -p $(SIM_DIR)
	verilator $(VERILATOR_FLAGS) --top-module indore_vfe_tb -Mdir $(SIM_DIR)/c2 -o sim \
	    +define+VFE_DUT=indore_vfe_c2 -GCOLUMNS=2 $(SIM_DEFINES) \
	    $(SIM_SOURCES) tests/indore_vfe_c2.sv $(SIM_BENCH) > $(SIM_DIR)/c2.build.log 2>&1 || { tail -20 $(SIM_DIR)/c2.build.log; exit 1; }

.PHONY: sim-bench sim-bench-833 sim-c2
sim-bench: $(SIM_DIR)/bench/sim
	$(call sim_runs,$<,$(SIM_RUNS),$(SIM_DIR)/bench/runs)

# The same runs at the clk_core period of the 1.2 GHz grade
sim-bench-833: $(SIM_DIR)/bench/sim
	$(call sim_runs,$<,$(SIM_RUNS),$(SIM_DIR)/bench/runs_833,$(SIM_PERIOD_1200))

sim-c2: $(SIM_DIR)/c2/sim
	$(call sim_runs,$<,$(SIM_C2_RUNS),$(SIM_DIR)/c2/runs)

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# Each row of SIM_MUTANTS changes one text in a copy of SIM_MUTANT_SOURCES.
# The copy is built once, with the bench rule above, and runs the bench
# entries of SIM_DESIGN until one fails. A mutant that passes them all, or
# cannot be applied, built or run, fails the target.
SIM_MUTANTS        ?= tests/mutants/release_reg.tsv
SIM_MUTANTS_BROKEN ?= tests/mutants/release_reg_broken.tsv
SIM_MUTANT_SOURCES ?= build/eco/src
SIM_MUTANT_JOBS    ?= 4

# List $(1) with scratch folder $(2)
sim_mutants = $(SIM_PYTHON) tests/mutants/run_mutants.py --list $(1) --out $(2) --design $(SIM_DESIGN) \
              --sources $(SIM_MUTANT_SOURCES) --probes $(SIM_PROBES) --jobs $(SIM_MUTANT_JOBS) \
              --build '$(MAKE) --no-print-directory -f tools/sim.mk SIM_PYTHON=$(SIM_PYTHON) SIM_THREADS={threads} \
                       SIM_DIR={dir} SIM_DESIGN={design} SIM_PROBES={probes} {dir}/bench/sim' \
              --run '{dir}/bench/sim {args} +period_ns=$(SIM_PERIOD)'

.PHONY: sim-mutants sim-mutants-broken
sim-mutants:
	$(call sim_mutants,$(SIM_MUTANTS),$(SIM_DIR)/mutants/$(basename $(notdir $(SIM_MUTANTS))))

# The runner must report a survivor for a mutant that changes nothing, and
# refuse texts that match no line or more than one.
SIM_BROKEN_CASES = 'operands_swapped SURVIVED' 'value_not_found ERROR' 'compare_twice ERROR'
sim-mutants-broken:
	@mkdir -p $(SIM_DIR)/mutants
	@set -e; for case in $(SIM_BROKEN_CASES); do \
	    set -- $$case; log=$(SIM_DIR)/mutants/broken_$$1.log; \
	    if $(call sim_mutants,$(SIM_MUTANTS_BROKEN),$(SIM_DIR)/mutants/broken) --only $$1 > $$log 2>&1; then \
	        cat $$log; echo "mutants: the broken mutant $$1 passed"; exit 1; \
	    fi; \
	    grep "^$$2 *$$1 " $$log || { tail -20 $$log; echo "mutants: $$1 not reported as $$2"; exit 1; }; \
	done
	@echo "mutants: the runner failed on each broken mutant"

# ----------------------------------------------------------------------------
# Poppy
# ----------------------------------------------------------------------------
POPPY_FLAGS = --timescale 1ns/1ps --threads 1 --build-threads $(SIM_THREADS)

# Four-state runs of every bench entry.
.PHONY: sim-poppy sim-random sim-reset-x
sim-poppy:
	$(call sim_runs,poppy sim $(POPPY_FLAGS) --top indore_vfe_tb --cache $(SIM_DIR)/poppy/cache $(SIM_DEFINES) $(SIM_SOURCES) $(SIM_BENCH),$(SIM_RUNS),$(SIM_DIR)/poppy)

# The design starts from random two-state values, once per seed.
SIM_RANDOM_RUNS = printf '%s\n' '+test=resets' '+test=sweep_core' '+test=sweep_ahb' '+test=workload'
sim-random:
	@set -e; for seed in $(SIM_SEEDS); do \
	    echo "start state random:$$seed"; \
	    $(MAKE) -f tools/sim.mk --no-print-directory sim-random-one SIM_SEED=$$seed; \
	done

.PHONY: sim-random-one
sim-random-one:
	$(call sim_runs,poppy sim $(POPPY_FLAGS) --top indore_vfe_tb --cache $(SIM_DIR)/random/cache \
	    --two-state=random:$(SIM_SEED) --two-state-module indore_vfe $(SIM_DEFINES) $(SIM_SOURCES) $(SIM_BENCH),$(SIM_RANDOM_RUNS),$(SIM_DIR)/random/$(SIM_SEED))

# From an all-X start, both resets must leave every control output known.
SIM_RESET_X = tests/reset_x_check/indore_vfe_reset_x_tb.sv
sim-reset-x:
	@mkdir -p $(SIM_DIR)/reset_x
	poppy sim $(POPPY_FLAGS) --top indore_vfe_reset_x_tb $(SIM_SOURCES) $(SIM_RESET_X) \
	    > $(SIM_DIR)/reset_x/run.log 2>&1 || true
	@grep -q '^RESET X CHECK PASS' $(SIM_DIR)/reset_x/run.log \
	    || { grep -m12 'unknown\|RESET X\|rror' $(SIM_DIR)/reset_x/run.log; echo "reset X check failed"; exit 1; }
	@echo "reset X check passed"

# The same check on a routed netlist, with the kit's cell models as the scan
# shift run prepares them.
.PHONY: sim-reset-x-netlist
sim-reset-x-netlist:
	@mkdir -p $(SIM_DIR)/reset_x_netlist
	$(call scan_prepare,$(SCAN_NETLIST),$(SIM_DIR)/reset_x_netlist)
	poppy sim $(POPPY_FLAGS) -nospecify --top indore_vfe_reset_x_tb $(SIM_DIR)/reset_x_netlist/cells/*.v \
	    $(call sim_macros) $(SCAN_NETLIST) $(SIM_RESET_X) > $(SIM_DIR)/reset_x_netlist/run.log 2>&1 || true
	@grep -q '^RESET X CHECK PASS' $(SIM_DIR)/reset_x_netlist/run.log \
	    || { grep -m12 'unknown\|RESET X\|rror' $(SIM_DIR)/reset_x_netlist/run.log; echo "reset X check failed on $(SCAN_NETLIST)"; exit 1; }
	@echo "reset X check passed on $(SCAN_NETLIST)"

# ----------------------------------------------------------------------------
# Model and cases
# ----------------------------------------------------------------------------
# The model's exponent table must equal Appendix A, and the committed cases
# must equal what their generator writes now.
.PHONY: sim-model sim-cases
sim-model:
	@mkdir -p $(SIM_DIR)
	$(SIM_PYTHON) model/vfe_model.py --table > $(SIM_DIR)/exponent_table.txt
	sed -n '/^.. table:: Exponent table/,$$p' doc/specification.rst | diff - $(SIM_DIR)/exponent_table.txt
	@echo "exponent table equals Appendix A"

sim-cases:
	$(SIM_PYTHON) tests/cases/make_cases.py
	git diff --exit-code --stat -- tests/cases
	@echo "cases equal their generator's output"

# ----------------------------------------------------------------------------
# Scan shift on the routed netlist
# ----------------------------------------------------------------------------
SCAN_NETLIST ?= build/flow/final/indore_vfe.final.v
SCAN_CHAINS  ?= build/flow/scan_order/indore_vfe.chains.tsv
SCAN_KIT     ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_DIR      = $(SIM_DIR)/scan_shift
SCAN_SCRIPT   = tests/scan_shift/scan_shift.py
SCAN_TB       = tests/scan_shift/scan_shift_tb.sv

# Netlist $(1) with its inputs and log in folder $(2). The kit's models and
# the memories' own models run with paths and timing checks off.
scan_prepare = $(SIM_PYTHON) $(SCAN_SCRIPT) prepare --netlist $(1) --chains $(SCAN_CHAINS) --kit $(SCAN_KIT) --out $(2)
scan_sim     = timeout 300 poppy sim $(POPPY_FLAGS) -nospecify --top indore_vfe_scan_tb +incdir+$(2) \
               $(2)/cells/*.v $(call sim_macros) $(1) $(SCAN_TB) > $(2)/run.log 2>&1

.PHONY: scan-shift scan-shift-broken
scan-shift:
	@mkdir -p $(SCAN_DIR)/run
	$(call scan_prepare,$(SCAN_NETLIST),$(SCAN_DIR)/run)
	$(call scan_sim,$(SCAN_NETLIST),$(SCAN_DIR)/run) || true
	@grep -h '^chain\|^FAIL\|^SCAN SHIFT' $(SCAN_DIR)/run/run.log || tail -20 $(SCAN_DIR)/run/run.log
	@grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/run/run.log || { echo "scan shift failed ($(SCAN_DIR)/run/run.log)"; exit 1; }
	@echo "scan shift passed"

# The check must fail on a copy with one link left open and on one with the
# links of two chains swapped.
scan-shift-broken:
	@set -e; for damage in 'cut --cut 3' 'swap --swap 2 5'; do \
	    set -- $$damage; name=$$1; shift; folder=$(SCAN_DIR)/$$name; netlist=$$folder/indore_vfe.$$name.v; \
	    mkdir -p $$folder; \
	    $(SIM_PYTHON) $(SCAN_SCRIPT) break --netlist $(SCAN_NETLIST) --out $$netlist "$$@"; \
	    $(call scan_prepare,$$netlist,$$folder); \
	    if $(call scan_sim,$$netlist,$$folder); then echo "scan shift passed the $$name netlist"; exit 1; fi; \
	    grep -q '^SCAN SHIFT FAIL' $$folder/run.log || { tail -5 $$folder/run.log; echo "scan shift did not run on the $$name netlist"; exit 1; }; \
	    grep -h '^chain .*: scan_out shows' $$folder/run.log; \
	done
	@echo "scan shift failed on both broken netlists"

# ============================================================================
# Half-width sum bank model
# ============================================================================
# The model's own test runs in Verilator and in the simulator. A run passes
# when it prints its pass line and exactly the expected model messages.
MEM64_MODEL          = models/fakeram_256x64.sv
MEM64_MODEL_TB       = tests/mem64_model/mem64_model_tb.sv
MEM64_MODEL_MESSAGES = tests/mem64_model/expected_messages.txt
MEM64_MODEL_DIR      = $(SIM_DIR)/mem64_model

# Model $(1) with its builds and logs in folder $(2). Writes one verdict per
# run to $(2)/verdicts: pass, FAIL (the test ran and failed) or NONE (it did
# not run to its end).
define mem64_model_runs
	mkdir -p $(2); rm -f $(2)/verdicts; \
	verilator $(VERILATOR_FLAGS) --top-module mem64_model_tb -Mdir $(2)/verilator -o sim $(1) $(MEM64_MODEL_TB) \
	    > $(2)/verilator.build.log 2>&1 || { tail -20 $(2)/verilator.build.log; exit 1; }; \
	$(2)/verilator/sim > $(2)/verilator.log 2>&1 || true; \
	timeout 300 poppy sim $(POPPY_FLAGS) --top mem64_model_tb --cache $(2)/poppy_cache $(1) $(MEM64_MODEL_TB) \
	    > $(2)/poppy.log 2>&1 || true; \
	for log in $(2)/verilator.log $(2)/poppy.log; do \
	    grep '^fakeram_256x64:' $$log > $$log.messages || true; \
	    if grep -q '^MEM64 MODEL PASS' $$log && diff -q $(MEM64_MODEL_MESSAGES) $$log.messages > /dev/null; then \
	        echo "pass  $$log" | tee -a $(2)/verdicts; \
	    elif grep -q '^MEM64 MODEL \(PASS\|FAIL\)' $$log; then \
	        echo "FAIL  $$log" | tee -a $(2)/verdicts; grep -m5 '^FAIL' $$log || true; \
	        diff $(MEM64_MODEL_MESSAGES) $$log.messages || true; \
	    else \
	        echo "NONE  $$log" | tee -a $(2)/verdicts; tail -5 $$log; \
	    fi; \
	done
endef

.PHONY: sim-mem64-model sim-mem64-model-broken
sim-mem64-model:
	@set -e; $(call mem64_model_runs,$(MEM64_MODEL),$(MEM64_MODEL_DIR)/good)
	@test "$$(grep -c '^pass ' $(MEM64_MODEL_DIR)/good/verdicts)" = 2 || { echo "half-width model test failed"; exit 1; }
	@echo "half-width model test passed"

# The test must fail on a copy of the model that logs halves at two rows as
# an ordinary write.
MEM64_MODEL_BROKEN = $(MEM64_MODEL_DIR)/broken/fakeram_256x64.sv
sim-mem64-model-broken:
	@mkdir -p $(dir $(MEM64_MODEL_BROKEN))
	sed 's/mine\.row != other\.row/1'"'"'b0/' $(MEM64_MODEL) > $(MEM64_MODEL_BROKEN)
	@test "$$(diff $(MEM64_MODEL) $(MEM64_MODEL_BROKEN) | grep -c '^>')" = 1 \
	    || { echo "half-width model: the row check is not found exactly once"; exit 1; }
	@set -e; $(call mem64_model_runs,$(MEM64_MODEL_BROKEN),$(MEM64_MODEL_DIR)/broken)
	@test "$$(grep -c '^FAIL ' $(MEM64_MODEL_DIR)/broken/verdicts)" = 2 \
	    || { echo "half-width model test did not fail in both runs of the broken model"; exit 1; }
	@echo "half-width model test failed on the broken model"
