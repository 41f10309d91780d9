DESIGN := marimba_rlm
LANES ?= 12
THREADS ?= 8

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth scan check-synth check-global-place check-final check-final-selftest mode-slack signoff-design signoff-early signoff clean FORCE ci model-test unit

export TMPDIR := /tmp
YOSYS := yosys -q
OPENROAD := openroad -exit -no_splash -threads $(THREADS)
PLATFORM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

RTL_FILES := $(shell python3 -c 'import glob, json; print(*(name for pattern in json.load(open("design.json"))["files"] for name in sorted(glob.glob(pattern)) or [pattern]))')
SDC_FILES := constraints/func.sdc constraints/shift.sdc
KIT_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF TT,build/kit/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

SYNTH_NETLIST := build/synth/$(DESIGN).v
SCAN_ODB := build/scan/$(DESIGN).odb
FLOORPLAN_INPUT := $(SCAN_ODB)
FLOORPLAN_ODB := build/floorplan/$(DESIGN).odb
PDN_ODB := build/pdn/$(DESIGN).odb
GLOBAL_PLACE_ODB := build/global_place/$(DESIGN).odb
SPARES_ODB := build/spares/$(DESIGN).odb
PLACE_ODB := build/place/$(DESIGN).odb

all: place

# A stage reruns when the content of its inputs changes. Its stamp lists the
# inputs' hashes and is rewritten only when that list differs.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# KIT
build/kit/%.lib: $(PLATFORM_LIBS)/%.lib
	@mkdir -p $(@D)
	perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@

# SYNTHESIS
build/synth/inputs.sha: FORCE $(KIT_LIBS)
	$(call stamp,LANES=$(LANES),$(RTL_FILES) flow/synth.tcl flow/settings.tcl $(KIT_LIBS))

$(SYNTH_NETLIST): build/synth/inputs.sha
	SYNTH_DIR=build/synth LANES=$(LANES) RTL_FILES="$(RTL_FILES)" $(YOSYS) -l build/synth/synth.log -c flow/synth.tcl
	@cat build/synth/cells.txt

synth: $(SYNTH_NETLIST)

lanes-%: $(KIT_LIBS)
	@mkdir -p build/lanes/$*
	SYNTH_DIR=build/lanes/$* LANES=$* RTL_FILES="$(RTL_FILES)" $(YOSYS) -l build/lanes/$*/synth.log -c flow/synth.tcl
	@cat build/lanes/$*/cells.txt

# SCAN
build/scan/inputs.sha: FORCE $(KIT_LIBS) $(SYNTH_NETLIST)
	$(call stamp,,$(SYNTH_NETLIST) flow/scan.tcl flow/settings.tcl $(KIT_LIBS))

$(SCAN_ODB): build/scan/inputs.sha
	SCAN_DIR=build/scan SYNTH_NETLIST=$(SYNTH_NETLIST) $(FLOW_OPENROAD) -log build/scan/scan.log flow/scan.tcl

scan: $(SCAN_ODB)

# FLOORPLAN TO LAYOUT
include flow/stages.mk
include flow/reports.mk
include flow/handoff.mk

# CHECKS
check-synth: $(SYNTH_NETLIST)
	CHECK_INPUT=$(SYNTH_NETLIST) CHECK_DIR=build/synth CHECK_MODE=func $(OPENROAD) -log build/synth/check_func.log flow/check_setup.tcl

check-global-place: $(GLOBAL_PLACE_ODB)
	CHECK_INPUT=$(GLOBAL_PLACE_ODB) CHECK_DIR=build/global_place CHECK_MODE=func $(OPENROAD) -log build/global_place/check_func.log flow/check_setup.tcl
	CHECK_INPUT=$(GLOBAL_PLACE_ODB) CHECK_DIR=build/global_place CHECK_MODE=shift $(OPENROAD) -log build/global_place/check_shift.log flow/check_setup.tcl

# SIGN-OFF
EARLY_INPUT ?= $(GLOBAL_PLACE_ODB)

signoff-design:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench

signoff-early: $(EARLY_INPUT)
	signoff run signoff/$(DESIGN).toml --early $(EARLY_INPUT)

# The whole sign-off: the rebuild to GDS and the hand-off views that the
# command compares, the command, then the project's own checks of what the
# command does not measure.
SIGNOFF_JOBS ?= 8

signoff: gds
	$(MAKE) handoff
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --out build/signoff/full --record
	signoff run signoff/$(DESIGN).toml --only power,ir -D window=symbols -j $(SIGNOFF_JOBS) \
	  --out build/signoff/symbols
	$(MAKE) check-floorplan check-floorplan-selftest check-final scan-sim xsim
	$(MAKE) core-open core-open-selftest gatesim-pulse check-lef-pins check-lef-pins-selftest
	$(MAKE) mode-slack spare-cost pictures clock-report

# Clock report, gated share and SLVT share of the routed database. The self
# test asks for an insertion no tree can give and must see the check fail.
check-final: $(BUILD_DIR)/eco/marimba_rlm.odb
	$(FLOW_ENV) $(OPENROAD) -no_init scripts/check_final.tcl

check-final-selftest: $(BUILD_DIR)/eco/marimba_rlm.odb
	@if $(FLOW_ENV) MAX_INSERTION_PS=100 CHECK_OUT=$(BUILD_DIR)/signoff $(OPENROAD) -no_init \
	  scripts/check_final.tcl > $(BUILD_DIR)/signoff/check_final_selftest.log 2>&1; then \
	  echo "check_final passed a 100 ps insertion target"; exit 1; \
	else grep FAIL $(BUILD_DIR)/signoff/check_final_selftest.log; fi

# EXTRA RUNS ON THE NETLISTS
# gatesim runs only the design file's bench, so each variant runs=NAME of the
# configuration reads a copy of design.json whose bench list is the
# [[extra_bench]] table at NAME's place in EXTRA_VARIANTS. --only leaves the
# other checks out, so the verdict is SIGNOFF PARTIAL; a failed check gives
# SIGNOFF FAIL and stops make.
EXTRA_VARIANTS := pulse aborts pairs
EXTRA_DESIGNS := $(patsubst %,build/design_%.json,$(EXTRA_VARIANTS))

build/design_%.json: design.json signoff/$(DESIGN).toml
	@mkdir -p $(@D)
	python3 -c 'import json, tomllib; design = json.load(open("design.json")); \
	  extra = tomllib.load(open("signoff/$(DESIGN).toml", "rb"))["extra_bench"]; \
	  design["bench"]["plusargs"] = extra["$(EXTRA_VARIANTS)".split().index("$*")]["plusargs"]; \
	  json.dump(design, open("$@", "w"), indent=2)'

.PHONY: gatesim-pulse
gatesim-pulse: $(EXTRA_DESIGNS) $(SYNTH_NETLIST) $(BUILD_DIR)/eco/marimba_rlm.odb
	for variant in $(EXTRA_VARIANTS); do \
	  signoff run signoff/$(DESIGN).toml -D runs=$$variant --only design,bench,gatesim -j $(SIGNOFF_JOBS) \
	    --out build/signoff/$$variant; \
	done

# CORE_OPEN PROOFS
# Two proofs on core_open_reg's D input of the final netlist: 1 whenever
# scan_en is 1 (rst carries chain data in shift), and 0 whenever scan_en is 0
# and the core's reset synchronizer holds the reset (the reason of the
# core_rst_n crossing into the flop). The self test ties each input of D's
# driver low and high in turn and must see each property fail alone.
CORE_OPEN_NETLIST ?= $(BUILD_DIR)/eco/$(DESIGN).v
CORE_OPEN_OUT ?= $(BUILD_DIR)/signoff/core_open
.PHONY: core-open core-open-selftest

$(BUILD_DIR)/eco/$(DESIGN).v: $(BUILD_DIR)/eco/$(DESIGN).odb ;

core-open: $(CORE_OPEN_NETLIST)
	$(PYTHON_EXE) scripts/core_open_check.py --netlist $(CORE_OPEN_NETLIST) --out $(CORE_OPEN_OUT)/proof \
	  --liberty $(SCAN_LIBERTY)

core-open-selftest: $(CORE_OPEN_NETLIST)
	$(PYTHON_EXE) scripts/core_open_check.py --netlist $(CORE_OPEN_NETLIST) --out $(CORE_OPEN_OUT)/selftest \
	  --liberty $(SCAN_LIBERTY) --selftest

# Setup and hold near each spare group after the clock tree, at SS and FF.
.PHONY: spare-cost
spare-cost: $(BUILD_DIR)/cts/marimba_rlm.odb
	@mkdir -p $(BUILD_DIR)/signoff/spare_cost
	@for corner in slow fast; do \
	  $(FLOW_ENV) COST_CORNER=$$corner COST_SPARES_DB=$(BUILD_DIR)/spares/marimba_rlm.odb COST_DB=$< \
	    openroad -exit -no_splash -threads 1 -no_init scripts/spare_cost.tcl \
	    > $(BUILD_DIR)/signoff/spare_cost/$$corner.log 2>&1 & \
	done; wait; \
	grep -h '^spare_cost ' $(BUILD_DIR)/signoff/spare_cost/*.log | tee $(BUILD_DIR)/signoff/spare_cost.txt; \
	test $$(grep -c '^spare_cost ' $(BUILD_DIR)/signoff/spare_cost.txt) -eq 2

# Setup and hold of the final database by mode and corner, with the flow's
# own constraints beside sign-off's two modes.
SLACK_CASES := flow.slow flow.fast func.slow func.fast shift.slow shift.fast

mode-slack:
	@mkdir -p $(BUILD_DIR)/signoff/slack
	@for case in $(SLACK_CASES); do \
	  $(FLOW_ENV) SLACK_MODE=$${case%.*} SLACK_CORNER=$${case#*.} openroad -exit -no_splash -threads 1 \
	    -no_init scripts/mode_slack.tcl > $(BUILD_DIR)/signoff/slack/$$case.log 2>&1 & \
	done; wait; \
	cat $(BUILD_DIR)/signoff/slack/*.log | grep '^slack ' | tee $(BUILD_DIR)/signoff/mode_slack.txt; \
	test $$(grep -c '^slack ' $(BUILD_DIR)/signoff/mode_slack.txt) -eq 6

# TESTS
include tests/bench.mk
include tests/xsim.mk
include tests/scan.mk
include tests/hazard.mk
include tests/unit/Makefile.search
include tests/unit/Makefile.symbol

model-test:
	python3 -m pytest -q model

unit: unit-search unit-symbol

# CONTINUOUS INTEGRATION
# The function checks and the flow through global placement and the spare
# cells run side by side. The flow is held to its endpoint, constraint,
# macro and supply checks on the globally placed database, and to the
# floorplan check, the early sign-off and the scan flush on the spare
# stage's. The flow's serial chain is the longer part, so the function part
# starts with its parallel sign-off run, beside the single-threaded
# synthesis, scan and power grid, and leaves its light steps for the time of
# global placement. The checks of the placed database are independent and
# run side by side.
.PHONY: ci-function ci-flow ci-early

ci:
	$(MAKE) -j2 --output-sync=recurse ci-function ci-flow

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci
	$(MAKE) -j1 $(EXTRA_DESIGNS)
	for variant in $(EXTRA_VARIANTS); do \
	  signoff run signoff/$(DESIGN).toml -D runs=$$variant --only design,bench -j 8 --out build/signoff/ci-$$variant; \
	done
	$(MAKE) -j1 model-test unit xsim xsim-selftest hazard

ci-flow:
	$(MAKE) -j1 global-place spares build/global_place/$(DESIGN).v
	$(MAKE) -j4 --output-sync=target check-global-place check-floorplan check-floorplan-selftest ci-early scan-sim \
	  CHECK_DB=$(SPARES_ODB) CHECK_LEGALIZED=0 SCAN_NETLIST=build/global_place/$(DESIGN).v THREADS=4

ci-early:
	signoff run signoff/$(DESIGN).toml --early $(SPARES_ODB) -j 6 --out build/signoff/ci-early

# Chains are stitched in global placement, so CI flushes them there.
build/global_place/$(DESIGN).v: $(GLOBAL_PLACE_ODB)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > build/global_place/write_netlist.tcl
	$(OPENROAD) -no_init build/global_place/write_netlist.tcl > build/global_place/write_netlist.log 2>&1

clean:
	rm -rf build/xsim build/kit build/synth build/lanes build/scan build/floorplan build/pdn build/global_place \
	  build/spares build/place build/cts build/route build/eco build/scansim build/handoff build/handoff_check build/selftest

FORCE:
