# HAND-OFF
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_FROM := $(BUILD_DIR)/eco/marimba_rlm
HANDOFF_VIEWS := func_ss func_tt func_ff shift_ss shift_ff
HANDOFF_LIBS := $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/marimba_rlm_$(view).lib)
HANDOFF_SDCS := $(HANDOFF_LIBS:.lib=.sdc)
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/marimba_rlm,.gds .v _physical.v .def .spef .lef) \
  $(HANDOFF_LIBS) $(HANDOFF_SDCS)
HANDOFF_ENV = THREADS=$(THREADS) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_ODB=$(HANDOFF_FROM).odb \
  HANDOFF_SPEF=$(HANDOFF_DIR)/marimba_rlm.spef
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(if $(filter %_ss,$(1)),slow,$(if $(filter %_ff,$(1)),fast,typical))

# A failed session leaves no output behind and shows the end of its log.
handoff_run = $(OPENROAD) -no_init $(1) > $(2) 2>&1 || { rm -f $@; tail -n 20 $(2); exit 1; }

.PHONY: handoff handoff-views handoff-check handoff-check-selftest FORCE

handoff: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES)

# The hand-off reads the ECO stage's files as they stand and does not start
# the layout stages. Its stamps hold the hashes of those files and of each
# session's scripts, and are rewritten only when a hash changes, so a fresh
# checkout or a touched file reruns nothing. They are written under make -n
# too, so that a dry run shows only what is really stale.
$(HANDOFF_DIR)/source.txt: FORCE
	+@mkdir -p $(HANDOFF_DIR)/work
	+@for suffix in odb def v spef gds; do \
	  test -s $(HANDOFF_FROM).$$suffix || { echo "handoff: $(HANDOFF_FROM).$$suffix is missing (make gds)"; exit 1; }; \
	done
	+@sha256sum $(addprefix $(HANDOFF_FROM).,odb def v spef gds) > $@.new
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

HANDOFF_SCRIPTS.layout := flow/handoff/layout.tcl flow/settings.tcl
HANDOFF_SCRIPTS.sdc := flow/handoff/sdc.tcl flow/settings.tcl constraints/func.sdc constraints/shift.sdc
HANDOFF_SCRIPTS.output_nets := flow/handoff/output_nets.py
HANDOFF_SCRIPTS.view := flow/handoff/view.tcl
HANDOFF_SCRIPTS.flat := scripts/abstract_slack.tcl constraints/func.sdc constraints/shift.sdc
HANDOFF_SCRIPTS.top := scripts/abstract_slack.tcl scripts/abstract_check.py
HANDOFF_SCRIPTS.spoil := scripts/abstract_check.py

HANDOFF_STAMPS := $(foreach name,layout sdc output_nets view flat top spoil,$(HANDOFF_DIR)/work/$(name).sha)

$(HANDOFF_STAMPS): $(HANDOFF_DIR)/work/%.sha: FORCE
	+@mkdir -p $(@D)
	+@sha256sum $(HANDOFF_SCRIPTS.$*) > $@.new
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# LAYOUT
$(HANDOFF_DIR)/marimba_rlm.gds: $(HANDOFF_DIR)/source.txt
	cp $(HANDOFF_FROM).gds $@

# The kit's extraction rules hold one RC corner, so the flow's one
# extraction serves SS, TT and FF alike.
$(HANDOFF_DIR)/marimba_rlm.spef: $(HANDOFF_DIR)/source.txt
	cp $(HANDOFF_FROM).spef $@

$(addprefix $(HANDOFF_DIR)/marimba_rlm,.lef .v _physical.v .def) &: $(HANDOFF_DIR)/source.txt \
    $(HANDOFF_DIR)/work/layout.sha
	$(HANDOFF_ENV) $(call handoff_run,flow/handoff/layout.tcl,$(HANDOFF_DIR)/work/layout.log)
	@tail -n 1 $(HANDOFF_DIR)/work/layout.log

# CONSTRAINTS AND TIMING VIEWS
# Each mode and corner has its own session, because with several corners
# loaded the fast view gets the slow clock-to-output.
$(HANDOFF_DIR)/marimba_rlm_%.sdc: $(HANDOFF_DIR)/source.txt $(HANDOFF_DIR)/marimba_rlm.spef \
    $(HANDOFF_DIR)/work/sdc.sha
	$(HANDOFF_ENV) HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	  HANDOFF_SDC_OUT=$@ HANDOFF_VIEW_SDC_OUT=$(HANDOFF_DIR)/work/$*_view.sdc \
	  $(call handoff_run,flow/handoff/sdc.tcl,$(HANDOFF_DIR)/work/sdc_$*.log)

# A view's tables come from the block's own timing under sign-off's derates:
# setup and hold of each input over its slew, and late and early
# clock-to-output delays over the load. OpenSTA keeps a net's reduced
# parasitics when its load changes, so each load reads the output nets'
# SPEF again.
$(HANDOFF_DIR)/work/output_nets.spef: $(HANDOFF_DIR)/marimba_rlm.spef $(HANDOFF_DIR)/work/output_nets.sha
	$(PYTHON_EXE) flow/handoff/output_nets.py $< $@

$(HANDOFF_DIR)/marimba_rlm_%.lib: $(HANDOFF_DIR)/marimba_rlm_%.sdc $(HANDOFF_DIR)/work/output_nets.spef \
    $(HANDOFF_DIR)/work/view.sha
	$(HANDOFF_ENV) HANDOFF_CORNER=$(call handoff_corner,$*) HANDOFF_LIB_OUT=$@ \
	  HANDOFF_VIEW_SDC=$(HANDOFF_DIR)/work/$*_view.sdc HANDOFF_OUTPUT_SPEF=$(HANDOFF_DIR)/work/output_nets.spef \
	  $(call handoff_run,flow/handoff/view.tcl,$(HANDOFF_DIR)/work/view_$*.log)

# The committed copies, which sign-off holds equal to the built ones.
handoff-views: $(HANDOFF_DIR)/marimba_rlm.lef $(HANDOFF_LIBS)
	mkdir -p views
	cp $^ views/

# PIN SHAPES
# The abstract's signal pins must keep release 1.1's shapes, which the
# modem's routing is drawn against. The self test swaps two pins of a bus in
# a copy and must see both fail.
LEF_PINS_REFERENCE := tests/cases/release_1_1_lef_pins.txt
.PHONY: check-lef-pins check-lef-pins-selftest

check-lef-pins: $(HANDOFF_DIR)/marimba_rlm.lef
	python3 scripts/lef_pins.py --lef $< --reference $(LEF_PINS_REFERENCE)

check-lef-pins-selftest: $(HANDOFF_DIR)/marimba_rlm.lef
	@mkdir -p $(BUILD_DIR)/selftest
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  first, second = (re.search(r"PIN %s\n.*?RECT ([^;]*);" % re.escape(name), text, re.S).group(1) for name in sys.argv[2:4]); \
	  open(sys.argv[4], "w").write(text.replace(first, "@").replace(second, first).replace("@", second))' \
	  $< 'fab_in_data[3]' 'fab_in_data[4]' $(BUILD_DIR)/selftest/swapped_pins.lef
	@if python3 scripts/lef_pins.py --lef $(BUILD_DIR)/selftest/swapped_pins.lef --reference $(LEF_PINS_REFERENCE) \
	  > $(BUILD_DIR)/selftest/lef_pins.log; then echo "check-lef-pins passed swapped pins"; exit 1; fi
	@test "$$(grep -c '^FAIL: pin fab_in_data\[[34]\] is' $(BUILD_DIR)/selftest/lef_pins.log)" = 2 \
	  || { cat $(BUILD_DIR)/selftest/lef_pins.log; echo "check-lef-pins-selftest: no failure on the swapped pins"; exit 1; }
	@echo "check-lef-pins-selftest: the swapped pins fail, as they must"

# TIMING VIEW CHECK
# Port slack at the top of an empty wrapper around each view, under the
# hand-off constraints with the block's own drivers and loads, against the
# flat block's under sign-off's. The view's arcs carry the block's derates,
# so the top does not derate the block's instance again, as the modem must
# not. What remains is the top's lumped pin capacitance and the interpolation
# between grid points, a few ps. Views from write_timing_model, without
# derates and early arcs, fail 289 port checks of each SS view at 10 ps.
# The resets are compared too, because their arcs leave out clock latency
# as their bound does.
CHECK_DIR := $(BUILD_DIR)/handoff_check
CHECK_VIEWS := func_ss func_ff shift_ss shift_ff
ABSTRACT_TOLERANCE_PS := 10
CHECK_ENV = THREADS=$(THREADS) ABSTRACT_ODB=$(HANDOFF_FROM).odb ABSTRACT_SPEF=$(HANDOFF_DIR)/marimba_rlm.spef \
  ABSTRACT_LEF=$(HANDOFF_DIR)/marimba_rlm.lef

$(CHECK_DIR)/flat_%.txt: $(HANDOFF_DIR)/source.txt $(HANDOFF_DIR)/marimba_rlm.spef \
    $(HANDOFF_DIR)/work/flat.sha
	@mkdir -p $(CHECK_DIR)
	$(CHECK_ENV) ABSTRACT_SIDE=flat ABSTRACT_MODE=$(call handoff_mode,$*) ABSTRACT_CORNER=$(call handoff_corner,$*) \
	  ABSTRACT_OUT=$@ $(call handoff_run,scripts/abstract_slack.tcl,$(CHECK_DIR)/flat_$*.log)

$(CHECK_DIR)/top_%.txt: $(CHECK_DIR)/marimba_rlm_%.lib $(HANDOFF_DIR)/marimba_rlm.lef \
    $(HANDOFF_DIR)/work/top.sha
	$(PYTHON_EXE) scripts/abstract_check.py top $< $(CHECK_DIR)/top_$*.v
	$(CHECK_ENV) ABSTRACT_SIDE=top ABSTRACT_CORNER=$(call handoff_corner,$*) ABSTRACT_LIB=$< \
	  ABSTRACT_TOP=$(CHECK_DIR)/top_$*.v ABSTRACT_SDC=$(HANDOFF_DIR)/marimba_rlm_$(subst spoiled_,,$*).sdc \
	  ABSTRACT_OUT=$@ $(call handoff_run,scripts/abstract_slack.tcl,$(CHECK_DIR)/top_$*.log)

$(CHECK_DIR)/marimba_rlm_%.lib: $(HANDOFF_DIR)/marimba_rlm_%.lib
	@mkdir -p $(CHECK_DIR)
	cp $< $@

# The copies stay, so that a second run does not time the tops again.
.SECONDARY: $(foreach view,$(CHECK_VIEWS) spoiled_func_ss,$(CHECK_DIR)/marimba_rlm_$(view).lib)

handoff-check: $(foreach view,$(CHECK_VIEWS),$(CHECK_DIR)/flat_$(view).txt $(CHECK_DIR)/top_$(view).txt)
	$(PYTHON_EXE) scripts/abstract_check.py compare --tolerance $(ABSTRACT_TOLERANCE_PS) \
	  $(foreach view,$(CHECK_VIEWS),$(view)=$(CHECK_DIR)/flat_$(view).txt,$(CHECK_DIR)/top_$(view).txt)

# The self test moves the clock-to-output arcs of one port by 15 ps in a
# copy of the SS view, and the comparison must fail on that port.
SPOILED_PORT := fab_out_valid
$(CHECK_DIR)/marimba_rlm_spoiled_func_ss.lib: $(HANDOFF_DIR)/marimba_rlm_func_ss.lib $(HANDOFF_DIR)/work/spoil.sha
	@mkdir -p $(CHECK_DIR)
	$(PYTHON_EXE) scripts/abstract_check.py spoil $< $@ --port $(SPOILED_PORT) --shift 15

handoff-check-selftest: $(CHECK_DIR)/flat_func_ss.txt $(CHECK_DIR)/top_spoiled_func_ss.txt
	@if $(PYTHON_EXE) scripts/abstract_check.py compare --tolerance $(ABSTRACT_TOLERANCE_PS) \
	  spoiled=$(CHECK_DIR)/flat_func_ss.txt,$(CHECK_DIR)/top_spoiled_func_ss.txt > $(CHECK_DIR)/selftest.log; then \
	  cat $(CHECK_DIR)/selftest.log; echo "handoff-check passed a spoiled view"; exit 1; fi; \
	if grep -E '^FAIL spoiled: $(SPOILED_PORT) ' $(CHECK_DIR)/selftest.log; then \
	  echo "handoff-check-selftest: the spoiled $(SPOILED_PORT) fails, as it must"; \
	else cat $(CHECK_DIR)/selftest.log; echo "handoff-check passed a spoiled view at $(SPOILED_PORT)"; exit 1; fi
