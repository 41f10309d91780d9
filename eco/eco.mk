# REJECTED-PACKET COUNT ECO
# rtl/, tb/ and model/ stay as release 1.3 has them, so that make rebuilds its
# database. The ECO's copies are made from them and the patches here.
ECO_CONFIG := signoff/$(DESIGN)_rejects_eco.toml
ECO_RTL := build/eco_rtl
ECO_TB := build/eco_tb
ECO_MODEL := build/eco_model
ECO_DESIGN := build/eco_design.json
ECO_RUNS_DESIGN := build/eco_design_runs.json
ECO_STAMP := build/eco_sources/inputs.sha
ECO_PATCHES := eco/rtl.diff eco/tb.diff eco/model.diff

ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_RTL)/%,$(wildcard rtl/*.sv))
ECO_TB_FILES := $(patsubst tb/%,$(ECO_TB)/%,$(wildcard tb/*.sv))

# The bench runs of the ECO configuration's second list: the pulse runs and
# the runs of the new count. The new ones must fail on release 1.3's RTL.
ECO_EXTRA_RUNS := $(shell python3 -c 'import tomllib; print(*(arg.removeprefix("+test=") for bench in \
  tomllib.load(open("$(ECO_CONFIG)", "rb")).get("extra_bench", []) for arg in bench["plusargs"]))')
ECO_NEW_RUNS := $(filter-out $(BENCH_PULSE_RUNS),$(ECO_EXTRA_RUNS))

.PHONY: eco-sources eco-vectors eco-model-test eco-bench eco-bench-frozen eco-xsim eco-function eco-synth

$(ECO_STAMP): FORCE
	$(call stamp,,$(wildcard rtl/*.sv tb/*.sv model/*.py) design.json $(ECO_PATCHES) eco/eco.mk $(ECO_CONFIG))

# The second design file lists the extra runs as its bench, so that gatesim
# runs them on both netlists (variant runs=extra).
$(ECO_DESIGN) $(ECO_RUNS_DESIGN) &: $(ECO_STAMP)
	rm -rf $(ECO_RTL) $(ECO_TB) $(ECO_MODEL)
	mkdir -p $(ECO_RTL) $(ECO_TB) $(ECO_MODEL)/model
	cp rtl/*.sv $(ECO_RTL)/
	cp -r tb/* $(ECO_TB)/
	cp model/*.py $(ECO_MODEL)/model/
	patch -s -p2 -d $(ECO_RTL) < eco/rtl.diff
	patch -s -p2 -d $(ECO_TB) < eco/tb.diff
	patch -s -p2 -d $(ECO_MODEL)/model < eco/model.diff
	ln -s $(CURDIR)/tests $(ECO_MODEL)/tests
	python3 -c 'import json; design = json.load(open("design.json")); \
	  design["files"] = ["$(ECO_RTL)/*.sv"]; design["bench"]["files"] = ["$(ECO_TB)/*.sv"]; \
	  design["model"] = "$(ECO_MODEL)/model/marimba_model.py"; json.dump(design, open("$(ECO_DESIGN)", "w"), indent=2); \
	  design["bench"]["plusargs"] = ["+test=" + run for run in "$(ECO_EXTRA_RUNS)".split()]; \
	  json.dump(design, open("$(ECO_RUNS_DESIGN)", "w"), indent=2)'

eco-sources: $(ECO_DESIGN)

# The patched RTL's synthesis, by the released synthesis script. equiv
# compares the ECO's netlist with it.
ECO_SYNTH := build/eco_synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH)/$(DESIGN).v

$(ECO_SYNTH)/inputs.sha: FORCE $(ECO_DESIGN) $(KIT_LIBS)
	$(call stamp,LANES=$(LANES),$(ECO_RTL_FILES) flow/synth.tcl flow/settings.tcl $(KIT_LIBS))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH)/inputs.sha
	SYNTH_DIR=$(ECO_SYNTH) LANES=$(LANES) RTL_FILES="$(ECO_RTL_FILES)" $(YOSYS) -l $(ECO_SYNTH)/synth.log -c flow/synth.tcl
	@cat $(ECO_SYNTH)/cells.txt

eco-synth: $(ECO_SYNTH_NETLIST)

# The new runs' case files are committed in tests/cases, written by the
# patched generator. The patched model test checks that every case file is
# current. The new count changes the reports of back_to_back, so the patched
# generator writes that run under the name back_to_back_rejects, which the
# patched bench reads for it.
ECO_RENAMED_RUNS := back_to_back

eco-vectors: $(ECO_DESIGN)
	python3 $(ECO_MODEL)/model/make_vectors.py --output tests/cases $(ECO_NEW_RUNS) $(ECO_RENAMED_RUNS)

eco-model-test: $(ECO_DESIGN)
	python3 -m pytest -q -p no:cacheprovider $(ECO_MODEL)/model

eco-bench: $(ECO_DESIGN)
	$(MAKE) bench BENCH_BUILD=build/eco_bench BENCH_RTL="$(ECO_RTL_FILES)" BENCH_FILES="$(ECO_TB_FILES)" \
	  BENCH_TESTS="$(BENCH_RUNS) $(ECO_EXTRA_RUNS)"

# The patched testbench on release 1.3's RTL must fail every new run.
eco-bench-frozen: $(ECO_DESIGN)
	@mkdir -p build/eco_bench_frozen
	$(MAKE) bench BENCH_BUILD=build/eco_bench_frozen BENCH_FILES="$(ECO_TB_FILES)" \
	  BENCH_TESTS="$(ECO_NEW_RUNS)" | tee build/eco_bench_frozen/summary.txt || true
	@test -n "$(ECO_NEW_RUNS)" || { echo "$(ECO_CONFIG) lists no new runs"; exit 1; }
	@for test in $(ECO_NEW_RUNS); do \
	  grep -q '^BENCH FAIL' build/eco_bench_frozen/$$test.log \
	    || { echo "$$test does not fail on release 1.3's RTL"; exit 1; }; \
	done; echo "every new run fails on release 1.3's RTL"

eco-xsim: $(ECO_DESIGN)
	$(MAKE) xsim XSIM_BUILD=build/eco_xsim XSIM_RTL="$(ECO_RTL_FILES)"

# The function checks of the patched copies, before the layout exists.
eco-function: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/rejects_eco_function

# THE METAL-ONLY ECO
# eco/rejects.tcl connects two spares on release 1.3's routed database;
# eco/trim_nets.py cuts the vias and M1 shapes on the pins that nets lost;
# eco/route_nets.py routes the new nets, and a leg from each gained pin to
# its net's nearest pin, in a scratch session with every other wire held;
# eco/copy_nets.py copies those wires into the trimmed database, which
# eco/check_nets.tcl checks; and eco/finish.tcl writes the database, netlist,
# DEF and parasitics. Each step keeps its own database and redoes itself when
# its inputs' content changes.
ECO_OUT := $(BUILD_DIR)/eco_rejects
ECO_LEFS := $(STREAM_LEFS)
ECO_ENV = $(FLOW_ENV) FLOW_SDC=$(FLOW_SDC) ECO_START=$(BUILD_DIR)/eco ECO_START_DEF=$(BUILD_DIR)/eco/marimba_rlm.def \
  ECO_OUT=$(ECO_OUT) ECO_LEFS="$(ECO_LEFS)"
eco_step = @echo "$(1) > $(ECO_OUT)/$(2).log"; \
  $(ECO_ENV) $(1) > $(ECO_OUT)/$(2).log 2>&1 || { rm -f $@; tail -n 30 $(ECO_OUT)/$(2).log; exit 1; }

$(ECO_OUT)/edit.odb: $(BUILD_DIR)/eco/marimba_rlm.odb $(KIT_LIBS) \
    $(call stage_stamp,eco_rejects/edit,eco/rejects.tcl flow/settings.tcl $(FUNC_SDC))
	$(call eco_step,$(FLOW_OPENROAD) -no_init eco/rejects.tcl,edit)
	@cat $(ECO_OUT)/patch.rpt

$(ECO_OUT)/trimmed.odb: $(ECO_OUT)/edit.odb $(call stage_stamp,eco_rejects/trim,eco/trim_nets.py eco/wires.py)
	$(call eco_step,openroad -python -exit eco/trim_nets.py,trim)
	@cat $(ECO_OUT)/trimmed.txt

# The router does not check every rule against the held special wires, so
# the copied database is checked around the changed nets, and a violation
# on them becomes a keep-out for another attempt, three in all.
$(ECO_OUT)/routed.odb: $(ECO_OUT)/trimmed.odb \
    $(call stage_stamp,eco_rejects/route,eco/route_nets.py eco/copy_nets.py eco/wires.py eco/check_nets.tcl)
	@rm -f $(ECO_OUT)/keepout.txt; \
	for attempt in 1 2 3; do \
	  echo "route, copy and check, attempt $$attempt"; \
	  $(ECO_ENV) openroad -python -exit eco/route_nets.py > $(ECO_OUT)/route.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(ECO_OUT)/route.log; exit 1; }; \
	  $(ECO_ENV) openroad -python -exit eco/copy_nets.py > $(ECO_OUT)/copy.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(ECO_OUT)/copy.log; exit 1; }; \
	  cat $(ECO_OUT)/routed_nets.txt; \
	  status=0; $(ECO_ENV) $(FLOW_OPENROAD) -no_init eco/check_nets.tcl > $(ECO_OUT)/check_attempt$$attempt.log 2>&1 || status=$$?; \
	  grep '^check_nets:' $(ECO_OUT)/check_attempt$$attempt.log; \
	  if [ $$status -eq 0 ]; then exit 0; fi; \
	  if [ $$status -ne 2 ]; then rm -f $@; tail -n 20 $(ECO_OUT)/check_attempt$$attempt.log; exit 1; fi; \
	done; \
	rm -f $@; echo "the changed nets still break rules after three attempts"; exit 1

$(ECO_OUT)/marimba_rlm.odb: $(ECO_OUT)/routed.odb $(KIT_LIBS) \
    $(call stage_stamp,eco_rejects/finish,eco/finish.tcl flow/clock_report.tcl flow/settings.tcl $(FUNC_SDC) $(FLOW_SDC))
	$(call eco_step,$(FLOW_OPENROAD) -no_init eco/finish.tcl,finish)

$(ECO_OUT)/marimba_rlm.v $(ECO_OUT)/marimba_rlm.def $(ECO_OUT)/marimba_rlm.spef: $(ECO_OUT)/marimba_rlm.odb ;

$(ECO_OUT)/marimba_rlm.gds: $(ECO_OUT)/marimba_rlm.odb flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py --def $(ECO_OUT)/marimba_rlm.def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(STREAM_LEFS) --gds $(STREAM_GDS) \
	  --allow-empty 'fake(ram|regfile).*' --out $@ > $(ECO_OUT)/stream.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(ECO_OUT)/stream.log; exit 1; }

.PHONY: eco-rejects
eco-rejects: $(ECO_OUT)/marimba_rlm.gds $(ECO_SYNTH_NETLIST)

# SLACK AT THE PATCH
# Before (release 1.3's database) and after, at every pin that the patch
# moved and from done_reg and rst_reg into the count.
.PHONY: eco-paths
eco-paths: $(ECO_OUT)/marimba_rlm.odb
	$(FLOW_ENV) PATHS_DB=$(BUILD_DIR)/eco/marimba_rlm PATHS_SIDE=release PATHS_OUT=$(ECO_OUT)/paths_before.rpt \
	  $(OPENROAD) -no_init eco/paths.tcl > $(ECO_OUT)/paths_before.log 2>&1 || { tail -n 20 $(ECO_OUT)/paths_before.log; exit 1; }
	$(FLOW_ENV) PATHS_DB=$(ECO_OUT)/marimba_rlm PATHS_SIDE=eco PATHS_OUT=$(ECO_OUT)/paths_after.rpt \
	  $(OPENROAD) -no_init eco/paths.tcl > $(ECO_OUT)/paths_after.log 2>&1 || { tail -n 20 $(ECO_OUT)/paths_after.log; exit 1; }

# HAND-OFF OF THE ECO DATABASE
# The release's hand-off rules, pointed at the ECO database and folders of
# its own.
ECO_HANDOFF_VARS = HANDOFF_FROM=$(ECO_OUT)/marimba_rlm HANDOFF_DIR=$(ECO_OUT)/handoff CHECK_DIR=$(ECO_OUT)/handoff_check
.PHONY: eco-handoff eco-handoff-check

eco-handoff: $(ECO_OUT)/marimba_rlm.gds
	$(MAKE) handoff $(ECO_HANDOFF_VARS)

eco-handoff-check: $(ECO_OUT)/marimba_rlm.gds
	$(MAKE) handoff-check handoff-check-selftest check-lef-pins check-lef-pins-selftest $(ECO_HANDOFF_VARS)

# THE PROJECT'S OWN CHECKS ON THE ECO DATABASE
# Floorplan, pin map and spares; the clock report with its gated and SLVT
# shares; scan shift through every chain of the ECO netlist; the four-state
# simulation of the patched RTL with its pulse phase; the core_open proofs
# on the ECO netlist; and the extra runs on both netlists.
.PHONY: eco-checks eco-gatesim-runs eco-spares-selftest
eco-checks: $(ECO_OUT)/marimba_rlm.odb
	$(MAKE) check-floorplan check-floorplan-selftest eco-spares-selftest CHECK_DB=$(ECO_OUT)/marimba_rlm.odb
	@mkdir -p $(ECO_OUT)/check
	$(FLOW_ENV) CHECK_DB=$(ECO_OUT)/marimba_rlm.odb CHECK_SPEF=$(ECO_OUT)/marimba_rlm.spef \
	  CHECK_OUT=$(ECO_OUT)/check $(OPENROAD) -no_init scripts/check_final.tcl
	$(MAKE) scan-sim SCAN_NETLIST=$(ECO_OUT)/marimba_rlm.v SCAN_BUILD=$(ECO_OUT)/scansim
	$(MAKE) eco-xsim
	$(MAKE) core-open core-open-selftest CORE_OPEN_NETLIST=$(ECO_OUT)/marimba_rlm.v \
	  CORE_OPEN_OUT=$(BUILD_DIR)/signoff/rejects_eco_core_open

# With spares in use the check holds every site within 40 um of an unused
# spare of each kind. A copy with nearly every XOR2x1 in use must fail it.
eco-spares-selftest: $(ECO_OUT)/marimba_rlm.odb
	@mkdir -p $(ECO_OUT)/selftest
	@CHECK_DB=$< SPOILED_DB=$(ECO_OUT)/selftest/spares_in_use.odb $(OPENROAD) -no_init eco/use_spares.tcl \
	  > $(ECO_OUT)/selftest/use_spares.log 2>&1 || { tail -n 20 $(ECO_OUT)/selftest/use_spares.log; exit 1; }
	@if $(FLOW_ENV) CHECK_DB=$(ECO_OUT)/selftest/spares_in_use.odb CHECK_LEGALIZED=1 $(OPENROAD) -no_init scripts/check_floorplan.tcl \
	  > $(ECO_OUT)/selftest/check_floorplan.log 2>&1; then \
	  echo "check-floorplan passed a database with nearly every XOR2x1 spare in use"; exit 1; fi
	@grep -q '^FAIL: a row site lies .* from the nearest unused spare serving as XOR2x1' $(ECO_OUT)/selftest/check_floorplan.log \
	  || { tail -n 20 $(ECO_OUT)/selftest/check_floorplan.log; echo "eco-spares-selftest: no failure on the XOR2 spares"; exit 1; }
	@echo "eco-spares-selftest: the spare kind rule fails on the spoiled copy, as it must"

eco-gatesim-runs: $(ECO_DESIGN) $(ECO_SYNTH_NETLIST) $(ECO_OUT)/marimba_rlm.odb
	signoff run $(ECO_CONFIG) -D runs=extra --only design,bench,gatesim -j $(SIGNOFF_JOBS) \
	  --out build/signoff/rejects_eco_runs

# THE ECO'S SIGN-OFF
# The ECO database, its hand-off views and the patched sources and
# synthesis, then the command, its symbol-window power and IR pass, and the
# project's own checks on the ECO database.
.PHONY: eco-signoff
eco-signoff: eco-rejects eco-sources
	$(MAKE) eco-handoff
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/rejects_eco --record
	signoff run $(ECO_CONFIG) --only power,ir -D window=symbols -j $(SIGNOFF_JOBS) \
	  --out build/signoff/rejects_eco_symbols
	$(MAKE) eco-checks eco-paths eco-gatesim-runs
