# ============================================================================
# Makefile   build, test and implementation targets
# ============================================================================

BUILD   ?= build
L       ?= 26
GRADE   ?= 8
COMB_MHZ ?= 90
SEED    ?= 1
SEEDS   ?= 1 2 3 4
PYTHON  ?= python3
TOP     := javelina_top
DEVICE  := --85k --package CABGA554
CELLS   := $(shell yosys-config --datdir)/ecp5/cells_bb.v
RTL     := $(shell grep -v '^//' flow/rtl_files.f)
CASES   := $(basename $(notdir $(wildcard tests/cases/*.json)))
CASES_P12 := $(basename $(notdir $(wildcard tests/cases/p12/*.json)))
CASES_ALIGN := $(basename $(notdir $(wildcard tests/cases/align/*.json)))
JOBS_ALIGN ?= $(shell nproc)
RELEASE_COMMIT ?= e57fe29
COMPARE ?= $(addprefix $(BUILD)/cases/,$(CASES))

.PHONY: help lint model-test cases unit tb resets equiv icarus gate synth pack pins pnr release compare-release \
        compare-images model mutants ci clean cases-p12 tb-p12 cases-align tb-align cdc

help:
	@echo "targets: lint model-test cases unit tb resets equiv icarus gate synth pack pins pnr release cdc"
	@echo "         compare-release compare-images model mutants ci cases-p12 tb-p12 cases-align tb-align"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	    -Wno-PINCONNECTEMPTY -Wno-MULTITOP --top-module $(TOP) -GL=$(L) \
	    tb/models/*.sv $(RTL)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	    -Wno-PINCONNECTEMPTY -Wno-MULTITOP --top-module $(TOP) -GL=$(L) -GCOMB_MHZ=80 \
	    tb/models/*.sv $(RTL)
	yosys -q -p "read_slang -D SYNTHESIS -v $(CELLS) -G L=$(L) --top $(TOP) $(RTL)"

model-test:
	$(PYTHON) -m pytest -q tests/model

# A case listed in tests/known_misses.txt that the model refuses is reported
# as a known miss and left unbuilt, so that tools/run_cases.sh reports it too.
cases:
	@mkdir -p $(BUILD)/cases
	@for c in $(CASES); do \
	    $(PYTHON) -m model.cases tests/cases/$$c.json $(BUILD)/cases/$$c && continue; \
	    awk -v n=$$c '$$1 == "case" && $$2 == n { found = 1 } END { exit !found }' tests/known_misses.txt || exit 1; \
	    echo "KNOWN MISS  $$c   refused by the model"; \
	    rm -rf $(BUILD)/cases/$$c; \
	done

unit:
	@for t in tb/unit/*/run.sh; do echo "== $$t"; bash $$t || exit 1; done

tb: cases
	bash tools/run_cases.sh

# Training cases moved to the comb period floor of release 3.0, outside CI
cases-p12:
	@mkdir -p $(BUILD)/cases/p12
	@for c in $(CASES_P12); do \
	    $(PYTHON) -m model.cases tests/cases/p12/$$c.json $(BUILD)/cases/p12/$$c || exit 1; \
	done

tb-p12: cases-p12
	bash tools/run_cases.sh tests/cases/p12

# Alignment strobe at every sample phase of a frame after a comb-period
# change, run on both images side by side and compared frame by frame
cases-align:
	@mkdir -p $(BUILD)/cases/align
	@printf '%s\n' $(CASES_ALIGN) | xargs -P $(JOBS_ALIGN) -I{} \
	    $(PYTHON) -m model.cases tests/cases/align/{}.json $(BUILD)/cases/align/{}

tb-align: cases-align
	@JOBS=$$(( ($(JOBS_ALIGN) + 1) / 2 )) bash tools/run_cases.sh tests/cases/align > $(BUILD)/tb_align_c90.log 2>&1 & \
	    JOBS=$$(( $(JOBS_ALIGN) / 2 )) COMB_MHZ=80 bash tools/run_cases.sh tests/cases/align > $(BUILD)/tb_align_c80.log 2>&1; \
	    second=$$?; wait $$!; first=$$?; \
	    cat $(BUILD)/tb_align_c90.log $(BUILD)/tb_align_c80.log; \
	    bash tools/compare_images.sh --dumps $(BUILD)/tb/run $(BUILD)/tb_c80/run $(addprefix $(BUILD)/cases/align/,$(CASES_ALIGN)); \
	    compare=$$?; [ $$first = 0 ] && [ $$second = 0 ] && [ $$compare = 0 ]

resets:
	L=$(L) bash tb/resets/run.sh

equiv:
	bash tb/equiv/run.sh ci

icarus: cases
	bash tb/top/run_icarus.sh $(BUILD)/cases/smoke --four-state

gate: cases
	bash tb/gate/run.sh $(BUILD)/cases/smoke

# Link frames of every case against the release RTL, run on the same inputs
compare-release: cases
	bash tools/compare_release.sh $(COMPARE_OPTIONS) $(RELEASE_COMMIT) $(COMPARE)

# Link frames of every case at COMB_MHZ = 80 against the 90 MHz run
compare-images: cases
	bash tools/compare_images.sh $(COMPARE_OPTIONS) $(COMPARE)

# Clock crossings of both comb clocks, on the netlist before mapping
cdc:
	@status=0; for mhz in 90 80; do \
	    dir=$(BUILD)/cdc/L$(L)_c$$mhz; mkdir -p $$dir; echo "== COMB_MHZ = $$mhz"; \
	    yosys -q -l $$dir/yosys.log -p "read_slang -D SYNTHESIS -v $(CELLS) -G L=$(L) -G COMB_MHZ=$$mhz \
	        --top $(TOP) $(RTL); hierarchy -top $(TOP); proc; flatten; opt_clean; write_json $$dir/$(TOP).json" \
	    && bash tools/check_synth_log.sh $$dir/yosys.log \
	    && $(PYTHON) tools/check_cdc.py $$dir/$(TOP).json --exceptions flow/cdc_exceptions.tsv \
	        --report $$dir/crossings.txt || status=1; \
	done; exit $$status

pins:
	$(PYTHON) tools/pin_plan.py --check
	$(PYTHON) tools/check_lpf.py flow/javelina.lpf doc/interface.rst

# ----------------------------------------------------------------------------
# Synthesis and implementation
# ----------------------------------------------------------------------------
# One netlist per comb clock. The grade-7 image is built with COMB_MHZ = 80
# in L$(L)_c80, the grade-8 image with 90 in L$(L).
synth_dir = $(BUILD)/synth/L$(L)$(if $(filter 90,$(1)),,_c$(1))
GRADE_MHZ := $(if $(filter 7,$(GRADE)),80,90)
NETLIST   := $(call synth_dir,$(COMB_MHZ))/$(TOP).json
GRADE_NETLIST := $(call synth_dir,$(GRADE_MHZ))/$(TOP).json

define synth_rule
$(call synth_dir,$(1))/$(TOP).json: $(RTL) $(wildcard rtl/gen/*.mem)
	@mkdir -p $$(dir $$@)
	yosys -q -l $$(dir $$@)yosys.log -p "read_slang -D SYNTHESIS -v $(CELLS) -G L=$(L) -G COMB_MHZ=$(1) --top $(TOP) $(RTL); \
	    synth_ecp5 -nowidelut -top $(TOP) -json $$@; tee -o $$(dir $$@)stat.txt stat"
	bash tools/check_synth_log.sh $$(dir $$@)yosys.log || { rm -f $$@; exit 1; }
endef

$(foreach mhz,$(sort 90 80 $(COMB_MHZ)),$(eval $(call synth_rule,$(mhz))))

synth: $(NETLIST)

pack: $(GRADE_NETLIST) pins
	nextpnr-ecp5 $(DEVICE) --speed $(GRADE) --json $(GRADE_NETLIST) \
	    --lpf flow/javelina.lpf --pack-only -l $(dir $(GRADE_NETLIST))pack.log

pnr: $(GRADE_NETLIST) pins
	bash flow/pnr.sh $(GRADE_NETLIST) $(BUILD)/pnr/L$(L)_g$(GRADE)_s$(SEED) $(GRADE) $(SEED)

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
