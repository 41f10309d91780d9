# SHORT CORE RESET PULSE ECO
# The released rtl/, tb/ and model/ stay as they are, so that make rebuilds the
# released design. The ECO's copies are made from them and the patches here.

ECO_RTL := build/eco_rtl
ECO_TB := build/eco_tb
ECO_MODEL := build/eco_model
ECO_DESIGN := build/eco_design.json
ECO_STAMP := build/eco_sources/inputs.sha
ECO_PATCHES := eco/rtl.diff eco/tb.diff eco/model.diff

ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_RTL)/%,$(wildcard rtl/*.sv))
ECO_TB_FILES := $(patsubst tb/%,$(ECO_TB)/%,$(wildcard tb/*.sv))
ECO_PULSE_TESTS := reset_pulse_packet reset_pulse_report reset_pulse_band reset_pulse_queue \
                   reset_pulse_lengths

.PHONY: eco-sources eco-vectors eco-model-test eco-bench eco-bench-frozen eco-xsim eco-signoff

$(ECO_STAMP): FORCE
	$(call stamp,,$(wildcard rtl/*.sv tb/*.sv model/*.py) design.json $(ECO_PATCHES) eco/eco.mk)

$(ECO_DESIGN): $(ECO_STAMP)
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
	  d["model"] = "$(ECO_MODEL)/model/marimba_model.py"; json.dump(d, open("$@", "w"), indent=2)'

eco-sources: $(ECO_DESIGN)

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

eco-signoff: $(ECO_DESIGN)
	signoff run signoff/marimba_rlm_reset_eco.toml --only design,bench,coverage,mutants -j 4 \
	  --out build/signoff/reset_eco
