# SHORT CORE RESET PULSE ECO
# The released rtl/, tb/ and model/ stay as they are, so that make rebuilds the
# released design. The ECO's copies are made from them and the patches here.

ECO_RTL := build/eco_rtl
ECO_TB := build/eco_tb
ECO_MODEL := build/eco_model
ECO_DESIGN := build/eco_design_released.json
ECO_DESIGN_PULSE := build/eco_design_pulse.json
ECO_STAMP := build/eco_sources/inputs.sha
ECO_PATCHES := eco/rtl.diff eco/tb.diff eco/model.diff

ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_RTL)/%,$(wildcard rtl/*.sv))
ECO_TB_FILES := $(patsubst tb/%,$(ECO_TB)/%,$(wildcard tb/*.sv))
ECO_PULSE_TESTS := reset_pulse_packet reset_pulse_report reset_pulse_band reset_pulse_queue \
                   reset_pulse_lengths

.PHONY: eco-sources eco-vectors eco-model-test eco-bench eco-bench-frozen eco-xsim eco-signoff-function eco-synth

$(ECO_STAMP): FORCE
	$(call stamp,,$(wildcard rtl/*.sv tb/*.sv model/*.py) design.json $(ECO_PATCHES) eco/eco.mk)

# The design file of the pulse runs is the released one with the five pulse
# runs as its bench list. Sign-off reads it as the variant runs=pulse of the
# ECO configuration, whose gatesim then runs the pulse runs on the patched
# synthesis and on the ECO netlist; the released file keeps the twelve runs.
$(ECO_DESIGN) $(ECO_DESIGN_PULSE) &: $(ECO_STAMP)
	rm -rf $(ECO_RTL) $(ECO_TB) $(ECO_MODEL)
	mkdir -p $(ECO_RTL) $(ECO_TB) $(ECO_MODEL)/model
	cp rtl/*.sv $(ECO_RTL)/
	cp tb/*.sv $(ECO_TB)/
	cp model/*.py $(ECO_MODEL)/model/
	patch -s -p2 -d $(ECO_RTL) < eco/rtl.diff
	patch -s -p2 -d $(ECO_TB) < eco/tb.diff
	patch -s -p1 -d $(ECO_MODEL) < eco/model.diff
	ln -s $(CURDIR)/tests $(ECO_MODEL)/tests
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = ["$(ECO_RTL)/*.sv"]; d["bench"]["files"] = ["$(ECO_TB)/*.sv"]; \
	  d["model"] = "$(ECO_MODEL)/model/marimba_model.py"; json.dump(d, open("$(ECO_DESIGN)", "w"), indent=2); \
	  d["bench"]["plusargs"] = ["+test=" + t for t in "$(ECO_PULSE_TESTS)".split()]; \
	  json.dump(d, open("$(ECO_DESIGN_PULSE)", "w"), indent=2)'

eco-sources: $(ECO_DESIGN)

# The patched RTL's synthesis, by the released synthesis script. The layout
# ECO copies its changed cones, and equiv compares the ECO netlist with it.
ECO_SYNTH := build/eco_synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH)/$(DESIGN).v

$(ECO_SYNTH)/inputs.sha: FORCE $(ECO_DESIGN) $(KIT_LIBS)
	$(call stamp,LANES=$(LANES),$(ECO_RTL_FILES) flow/synth.tcl flow/settings.tcl $(KIT_LIBS))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH)/inputs.sha
	SYNTH_DIR=$(ECO_SYNTH) LANES=$(LANES) RTL_FILES="$(ECO_RTL_FILES)" $(YOSYS) -l $(ECO_SYNTH)/synth.log -c flow/synth.tcl
	@cat $(ECO_SYNTH)/cells.txt

eco-synth: $(ECO_SYNTH_NETLIST)

# The pulse runs' vectors are committed in tests/cases, written by the patched
# generator. The patched model test checks that every case file is current.
eco-vectors: $(ECO_DESIGN)
	python3 $(ECO_MODEL)/model/make_vectors.py --output tests/cases $(ECO_PULSE_TESTS)

eco-model-test: $(ECO_DESIGN)
	python3 -m pytest -q -p no:cacheprovider $(ECO_MODEL)/model

eco-bench: $(ECO_DESIGN)
	$(MAKE) bench BENCH_BUILD=build/eco_bench BENCH_RTL="$(ECO_RTL_FILES)" BENCH_FILES="$(ECO_TB_FILES)" \
	  BENCH_TESTS="$(BENCH_TESTS) $(ECO_PULSE_TESTS)"

# The patched testbench on the released RTL must fail every pulse run.
eco-bench-frozen: $(ECO_DESIGN)
	$(MAKE) bench BENCH_BUILD=build/eco_bench_frozen BENCH_FILES="$(ECO_TB_FILES)" \
	  BENCH_TESTS="$(ECO_PULSE_TESTS)" | tee build/eco_bench_frozen.txt || true
	@for test in $(ECO_PULSE_TESTS); do \
	  grep -q '^BENCH FAIL' build/eco_bench_frozen/$$test.log \
	    || { echo "$$test does not fail on the released RTL"; exit 1; }; \
	done; echo "every pulse run fails on the released RTL"

eco-xsim: $(ECO_DESIGN)
	$(MAKE) xsim XSIM_BUILD=build/eco_xsim XSIM_RTL="$(ECO_RTL_FILES)"

# The function checks of the patched copies alone, before the layout exists.
eco-signoff-function: $(ECO_DESIGN)
	signoff run signoff/marimba_rlm_reset_eco.toml --only design,bench,coverage,mutants -j 4 \
	  --out build/signoff/reset_eco_function

# THE ROUTED ECO
# eco/reset.tcl patches release 1.1's routed database (the ECO stage's) and
# writes its own database, netlist, DEF, parasitics and GDS. When the router
# stops on a pin without access point (DRT-1231), the pins that it names
# have their nets routed again in a second and a third attempt.
ECO_RESET := $(BUILD_DIR)/eco_reset
ECO_RESET_LOG = $(ECO_RESET)/eco_reset.log
ECO_RESET_PINS = $(ECO_RESET)/reroute_pins.txt
ECO_RESET_ENV = $(FLOW_ENV) FLOW_SDC=$(FLOW_SDC) ECO_START=$(BUILD_DIR)/eco ECO_OUT=$(ECO_RESET) \
  ECO_START_CHAINS=$(BUILD_DIR)/global_place/scan_chains.txt ECO_REROUTE_PINS=$(ECO_RESET_PINS)

$(ECO_RESET)/marimba_rlm.odb: $(BUILD_DIR)/eco/marimba_rlm.odb $(KIT_LIBS) \
    $(call stage_stamp,eco_reset,eco/reset.tcl flow/finish_route.tcl flow/clock_report.tcl flow/settings.tcl $(FUNC_SDC) $(FLOW_SDC))
	@rm -f $(ECO_RESET_PINS); \
	for attempt in 1 2 3; do \
	  echo "openroad eco/reset.tcl > $(ECO_RESET_LOG) (attempt $$attempt)"; \
	  $(ECO_RESET_ENV) $(FLOW_OPENROAD) -no_init eco/reset.tcl > $(ECO_RESET_LOG) 2>&1 && exit 0; \
	  cp $(ECO_RESET_LOG) $(ECO_RESET)/eco_reset_attempt$$attempt.log; \
	  pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO_RESET_LOG)); \
	  test -n "$$pins" || break; \
	  echo "eco_reset: the router found no access point on $$pins"; \
	  echo "$$pins" >> $(ECO_RESET_PINS); \
	done; \
	rm -f $@; tail -n 40 $(ECO_RESET_LOG); exit 1

$(ECO_RESET)/marimba_rlm.gds: $(ECO_RESET)/marimba_rlm.odb flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py --def $(ECO_RESET)/marimba_rlm.def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(STREAM_LEFS) --gds $(STREAM_GDS) \
	  --allow-empty 'fake(ram|regfile).*' --out $@ > $(ECO_RESET)/stream.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(ECO_RESET)/stream.log; exit 1; }

.PHONY: eco-reset
eco-reset: $(ECO_RESET)/marimba_rlm.gds $(ECO_SYNTH_NETLIST)

# THE PROJECT'S OWN CHECKS ON THE ECO DATABASE
# The pin map, the clock report with its gated and SLVT shares, the scan
# shift simulation of the ECO netlist against its chain list, and the proofs
# on core_open's next state. The four-state
# simulation runs on the patched RTL (eco-xsim), as release 1.1's runs on its
# RTL.
.PHONY: eco-checks
eco-checks: $(ECO_RESET)/marimba_rlm.odb
	$(MAKE) check-floorplan check-floorplan-selftest CHECK_DB=$(ECO_RESET)/marimba_rlm.odb
	@mkdir -p $(ECO_RESET)/check
	$(FLOW_ENV) CHECK_DB=$(ECO_RESET)/marimba_rlm.odb CHECK_SPEF=$(ECO_RESET)/marimba_rlm.spef \
	  CHECK_OUT=$(ECO_RESET)/check $(OPENROAD) -no_init scripts/check_final.tcl
	$(MAKE) scan-sim SCAN_NETLIST=$(ECO_RESET)/marimba_rlm.v SCAN_CHAINS=$(ECO_RESET)/scan_chains.txt \
	  SCAN_BUILD=$(ECO_RESET)/scansim
	$(MAKE) eco-core-open eco-core-open-selftest
	$(MAKE) eco-xsim

# core_open_reg's D input, proved on the ECO netlist whatever the flops hold:
# 1 whenever scan_en is 1, since in shift rst carries chain data that must
# not reach the port synchronizers' sets (design review C10); 0 whenever
# scan_en is 0 and the core's reset synchronizer holds the reset, which the
# configuration's crossing from core_rst_n into core_open_reg gives as its
# reason. The self test spoils one input of the patch's AO21 in a copy of
# the netlist for each property (B, scan_en, tied low; A2, the synchronizer's
# inverted output, tied high), and that property alone must then fail.
CORE_OPEN_CHECK := $(ECO_RESET)/core_open_check
CORE_OPEN_PIN_shift := B
CORE_OPEN_TIE_shift := 1'b0
CORE_OPEN_PIN_release := A2
CORE_OPEN_TIE_release := 1'b1
.PHONY: eco-core-open eco-core-open-selftest
eco-core-open: $(ECO_RESET)/marimba_rlm.odb
	$(PYTHON_EXE) scripts/core_open_check.py --netlist $(ECO_RESET)/marimba_rlm.v --out $(CORE_OPEN_CHECK)/eco \
	  --liberty $(SCAN_LIBERTY)

eco-core-open-selftest: eco-core-open-selftest-shift eco-core-open-selftest-release

eco-core-open-selftest-%: $(ECO_RESET)/marimba_rlm.odb
	@test -n "$(CORE_OPEN_PIN_$*)" || { echo "eco-core-open-selftest: no case $*"; exit 1; }
	@mkdir -p $(CORE_OPEN_CHECK)/spoiled_$*
	sed -E "/^ *AO21x1_ASAP7_75t_R eco_reset_open_next /,/\);/ s/\.$(CORE_OPEN_PIN_$*)\([^)]*\)/.$(CORE_OPEN_PIN_$*)($(CORE_OPEN_TIE_$*))/" \
	  $(ECO_RESET)/marimba_rlm.v > $(CORE_OPEN_CHECK)/spoiled_$*/marimba_rlm.v
	@! cmp -s $(ECO_RESET)/marimba_rlm.v $(CORE_OPEN_CHECK)/spoiled_$*/marimba_rlm.v \
	  || { echo "eco-core-open-selftest-$*: the spoiling changed nothing"; exit 1; }
	@$(PYTHON_EXE) scripts/core_open_check.py --netlist $(CORE_OPEN_CHECK)/spoiled_$*/marimba_rlm.v \
	  --out $(CORE_OPEN_CHECK)/spoiled_$* --liberty $(SCAN_LIBERTY) > $(CORE_OPEN_CHECK)/spoiled_$*/verdict.txt || true
	@cat $(CORE_OPEN_CHECK)/spoiled_$*/verdict.txt
	@if [ "$$(grep -c '^FAIL ' $(CORE_OPEN_CHECK)/spoiled_$*/verdict.txt)" = 1 ] \
	    && grep -q '^FAIL  $*: D (net .*) can differ' $(CORE_OPEN_CHECK)/spoiled_$*/verdict.txt; then \
	  echo "eco-core-open-selftest-$*: the spoiled netlist fails $* alone, as it must"; \
	else echo "eco-core-open-selftest-$*: the spoiled netlist does not fail $* alone"; exit 1; fi

# HAND-OFF OF THE ECO DATABASE
# The release's hand-off rules, pointed at the ECO database and folders of
# its own. The committed views are in views/reset_eco.
ECO_HANDOFF_VARS = HANDOFF_FROM=$(ECO_RESET)/marimba_rlm HANDOFF_DIR=$(ECO_RESET)/handoff \
  CHECK_DIR=$(ECO_RESET)/handoff_check
.PHONY: eco-handoff eco-handoff-check eco-handoff-views

eco-handoff: $(ECO_RESET)/marimba_rlm.gds
	$(MAKE) handoff $(ECO_HANDOFF_VARS)

eco-handoff-check: $(ECO_RESET)/marimba_rlm.gds
	$(MAKE) handoff-check handoff-check-selftest $(ECO_HANDOFF_VARS)

eco-handoff-views: eco-handoff
	mkdir -p views/reset_eco
	cp $(ECO_RESET)/handoff/marimba_rlm.lef $(ECO_RESET)/handoff/marimba_rlm_*.lib views/reset_eco/

# THE ECO'S SIGN-OFF
# The ECO database, its hand-off views and the patched sources and
# synthesis, then the command, its symbol-window power and IR pass, and the
# project's own checks and the patch's endpoint slack on the ECO database.
eco-signoff: eco-reset eco-sources
	$(MAKE) eco-handoff
	signoff run signoff/marimba_rlm_reset_eco.toml -j $(SIGNOFF_JOBS) --out build/signoff/reset_eco --record
	signoff run signoff/marimba_rlm_reset_eco.toml --only power,ir -D window=symbols -j $(SIGNOFF_JOBS) \
	  --out build/signoff/reset_eco_symbols
	$(MAKE) eco-checks eco-gatesim-pulse eco-paths

# The pulse runs on the netlists: sign-off's design, bench and gatesim checks
# of the variant runs=pulse, whose bench list is the five pulse runs. The
# verdict is SIGNOFF PARTIAL, since --only leaves the other checks out; a
# failed check gives SIGNOFF FAIL and stops make.
.PHONY: eco-gatesim-pulse
eco-gatesim-pulse: $(ECO_DESIGN_PULSE) $(ECO_RESET)/marimba_rlm.odb $(ECO_SYNTH_NETLIST)
	signoff run signoff/marimba_rlm_reset_eco.toml -D runs=pulse --only design,bench,gatesim -j $(SIGNOFF_JOBS) \
	  --out build/signoff/reset_eco_pulse

# Slack at the patch's endpoints, before (release 1.1's database) and after.
.PHONY: eco-paths
eco-paths: $(ECO_RESET)/marimba_rlm.odb
	$(FLOW_ENV) PATHS_DB=$(BUILD_DIR)/eco/marimba_rlm PATHS_SIDE=release PATHS_OUT=$(ECO_RESET)/paths_before.rpt \
	  $(OPENROAD) -no_init eco/paths.tcl > $(ECO_RESET)/paths_before.log 2>&1 || { tail -n 20 $(ECO_RESET)/paths_before.log; exit 1; }
	$(FLOW_ENV) PATHS_DB=$(ECO_RESET)/marimba_rlm PATHS_SIDE=eco PATHS_OUT=$(ECO_RESET)/paths_after.rpt \
	  $(OPENROAD) -no_init eco/paths.tcl > $(ECO_RESET)/paths_after.log 2>&1 || { tail -n 20 $(ECO_RESET)/paths_after.log; exit 1; }
	@cat $(ECO_RESET)/paths_before.rpt $(ECO_RESET)/paths_after.rpt
