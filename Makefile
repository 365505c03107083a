# ============================================================================
# Makefile   build, test and implementation targets
# ============================================================================

BUILD   ?= build
L       ?= 26
GRADE   ?= 8
SEED    ?= 1
SEEDS   ?= 1 2 3 4
PYTHON  ?= python3
HALF_RATE ?= 0
TOP     := javelina_top
DEVICE  := --85k --package CABGA554
CELLS   := $(shell yosys-config --datdir)/ecp5/cells_bb.v
RTL     := $(shell grep -v '^//' flow/rtl_files.f)
CASES   := $(basename $(notdir $(wildcard tests/cases/*.json)))

# HALF_RATE=1 builds the grade-7 form with the distributor on clk_half.
DEFINES := $(if $(filter 1,$(HALF_RATE)),-DHALF_RATE)
VARIANT := L$(L)$(if $(filter 1,$(HALF_RATE)),_half)
SYNTH   := $(BUILD)/synth/$(VARIANT)

.PHONY: help lint model-test cases unit tb resets equiv icarus gate synth pack pins pnr release model mutants ci clean

help:
	@echo "targets: lint model-test cases unit tb resets equiv icarus gate synth pack pins pnr release model mutants ci"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	    -Wno-PINCONNECTEMPTY -Wno-MULTITOP --top-module $(TOP) -GL=$(L) $(DEFINES) \
	    tb/models/*.sv $(RTL)
	yosys -q -p "read_slang -D SYNTHESIS $(DEFINES) -v $(CELLS) -G L=$(L) --top $(TOP) $(RTL)"

model-test:
	$(PYTHON) -m pytest -q tests/model

cases:
	@mkdir -p $(BUILD)/cases
	@for c in $(CASES); do \
	    $(PYTHON) -m model.cases tests/cases/$$c.json $(BUILD)/cases/$$c || exit 1; \
	done

unit:
	@for t in tb/unit/*/run.sh; do echo "== $$t"; bash $$t || exit 1; done

tb: cases
	HALF_RATE=$(HALF_RATE) bash tools/run_cases.sh

resets:
	L=$(L) bash tb/resets/run.sh

equiv:
	bash tb/equiv/run.sh ci

icarus: cases
	bash tb/top/run_icarus.sh $(BUILD)/cases/smoke --four-state

gate: cases
	bash tb/gate/run.sh $(BUILD)/cases/smoke

pins:
	$(PYTHON) tools/pin_plan.py --check
	$(PYTHON) tools/check_lpf.py flow/javelina.lpf doc/interface.rst

# ----------------------------------------------------------------------------
# Synthesis and implementation
# ----------------------------------------------------------------------------
$(SYNTH)/$(TOP).json: $(RTL) $(wildcard rtl/gen/*.mem)
	@mkdir -p $(dir $@)
	yosys -q -l $(dir $@)yosys.log -p "read_slang -D SYNTHESIS $(DEFINES) -v $(CELLS) -G L=$(L) --top $(TOP) $(RTL); \
	    synth_ecp5 -nowidelut -top $(TOP) -json $@; tee -o $(dir $@)stat.txt stat"
	bash tools/check_synth_log.sh $(dir $@)yosys.log || { rm -f $@; exit 1; }

synth: $(SYNTH)/$(TOP).json

pack: synth pins
	nextpnr-ecp5 $(DEVICE) --speed $(GRADE) --json $(SYNTH)/$(TOP).json \
	    --lpf flow/javelina.lpf --pack-only -l $(SYNTH)/pack.log

pnr: synth pins
	bash flow/pnr.sh $(SYNTH)/$(TOP).json $(BUILD)/pnr/$(VARIANT)_g$(GRADE)_s$(SEED) $(GRADE) $(SEED)

release:
	bash flow/release.sh

model:
	bash formal/murphi/run.sh

mutants:
	$(PYTHON) tools/mutants.py run tests/mutants.tsv

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*
