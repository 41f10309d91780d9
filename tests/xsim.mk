# FOUR-STATE SIMULATION

XSIM_BUILD ?= build/xsim
XSIM_TIMEOUT ?= 180
XSIM_RTL := $(wildcard $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
XSIM_KIT := $(FLOW_HOME)/platforms/asap7/verilog

.PHONY: xsim xsim-selftest

# The RAM copies write plainly, as in the bench, and lose their specify block, whose
# four-argument $width Icarus cannot parse.
$(XSIM_BUILD)/models/%.v: $(XSIM_KIT)/%.v
	@mkdir -p $(@D)
	sed -E -e 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' -e '/^ *specify/,/^ *endspecify/d' $< > $@

# Icarus runs carry_save_tree about forty times slower than the rest of the design, because
# every slice assigned to its packed level array wakes every reader of the whole array. Each
# size used in the RTL is converted by yosys into separate nets instead. The tree holds only
# bitwise logic, so its four-state behaviour is the same in both forms.
XSIM_TREES := $(patsubst %,$(XSIM_BUILD)/trees/%.v,$(sort $(shell grep -oE 'carry_save_tree_[0-9]+x[0-9]+' tests/xsim/carry_save_tree.sv)))

$(XSIM_BUILD)/trees/carry_save_tree_%.v: rtl/carry_save_tree.sv
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p 'read_slang --top carry_save_tree -G WIDTH=$(word 1,$(subst x, ,$*)) -G ROWS=$(word 2,$(subst x, ,$*)) $<; proc; opt_clean; rename carry_save_tree carry_save_tree_$*; write_verilog -noattr $@'

XSIM_MODELS := $(XSIM_BUILD)/models/fakeram_256x128.v $(XSIM_BUILD)/models/fakeram7_256x32.v \
               tb/models/ICGx2_ASAP7_75t_R.sv tb/models/fakeregfile_64x64.sv \
               tests/xsim/carry_save_tree.sv $(XSIM_TREES)

# Assertions are left out because Icarus 13 miscounts $countones of a concatenation, which
# trips the ring buffer's access check. The bench runs every assertion.
# $(1) is the run folder and $(2) the RTL files.
define xsim_compile
	@mkdir -p $(1)
	@test -n "$(2)" || { echo "XSIM FAIL: design.json lists no RTL"; exit 1; }
	@iverilog -g2012 -gno-assertions -o $(1)/xsim.vvp -s xsim_tb $(XSIM_MODELS) \
	  $(filter-out %/carry_save_tree.sv,$(2)) tests/xsim/xsim_tb.sv > $(1)/compile.log 2>&1 \
	  || { grep -m5 -iE 'error' $(1)/compile.log; echo "XSIM FAIL: compile error, see $(1)/compile.log"; exit 1; }
endef

define xsim_simulate
	@status=0; \
	timeout $(XSIM_TIMEOUT) vvp -n $(1)/xsim.vvp > $(1)/run.log 2>&1 || status=$$?; \
	grep -E '^XSIM ' $(1)/run.log || true; \
	if [ $$status -eq 124 ]; then echo "XSIM FAIL: time-out after $(XSIM_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -qE '^XSIM (PASS|FAIL)' $(1)/run.log; then \
	  tail -3 $(1)/run.log; echo "XSIM FAIL: no verdict, vvp exit $$status"; exit 1; fi
endef

xsim: $(XSIM_MODELS)
	$(call xsim_compile,$(XSIM_BUILD)/main,$(XSIM_RTL))
	$(call xsim_simulate,$(XSIM_BUILD)/main)
	@grep -E '^XSIM (PASS|FAIL)' $(XSIM_BUILD)/main/run.log | tail -1 | grep -q '^XSIM PASS'

# SELF-TEST
# Each case takes the reset away from one register in a copy of the RTL. The run must then
# end on an unknown value, not on a compile error or a time-out. The pulse case instead has the
# fab side flush on the pin again, as before the short pulse fix, and the run must then fail in
# the pulse phase.
XSIM_BAD_CASES := fifo_pointer rejected_count pulse_flush

# The packet FIFO write pointer feeds fab_in_ready through the FIFO level
XSIM_BAD_fifo_pointer_FILE := async_fifo.sv
XSIM_BAD_fifo_pointer_SED := /g_direct/,/endgenerate/ s/write_pointer <= '0;/write_pointer <= write_pointer;/

# The rejected-packet count is a report field
XSIM_BAD_rejected_count_FILE := packet_decoder.sv
XSIM_BAD_rejected_count_SED := s/rejected <= '0;/rejected <= rejected;/

XSIM_BAD_pulse_flush_FILE := clock_control.sv
XSIM_BAD_pulse_flush_SED := /core_reset_fab_sync \(/,/\);/ s/\.d *\(rst\)/.d  (~core_rst_n)/
XSIM_BAD_pulse_flush_ERROR := in phase pulse

xsim-selftest: $(addprefix xsim-selftest-,$(XSIM_BAD_CASES))

xsim-selftest-%: $(XSIM_MODELS)
	@test -n "$(XSIM_BAD_$*_FILE)" || { echo "XSIM SELFTEST $*: no such case"; exit 1; }
	@rm -rf $(XSIM_BUILD)/selftest/$*
	@mkdir -p $(XSIM_BUILD)/selftest/$*/rtl
	@cp $(XSIM_RTL) $(XSIM_BUILD)/selftest/$*/rtl/
	sed -E -i "$(XSIM_BAD_$*_SED)" $(XSIM_BUILD)/selftest/$*/rtl/$(XSIM_BAD_$*_FILE)
	@! cmp -s rtl/$(XSIM_BAD_$*_FILE) $(XSIM_BUILD)/selftest/$*/rtl/$(XSIM_BAD_$*_FILE) \
	  || { echo "XSIM SELFTEST $*: the patch no longer changes $(XSIM_BAD_$*_FILE)"; exit 1; }
	$(call xsim_compile,$(XSIM_BUILD)/selftest/$*,$(addprefix $(XSIM_BUILD)/selftest/$*/rtl/,$(notdir $(XSIM_RTL))))
	$(call xsim_simulate,$(XSIM_BUILD)/selftest/$*)
	@grep -qE '^XSIM ERROR .*$(or $(XSIM_BAD_$*_ERROR),unknown)' $(XSIM_BUILD)/selftest/$*/run.log \
	  && grep -E '^XSIM (PASS|FAIL)' $(XSIM_BUILD)/selftest/$*/run.log | tail -1 | grep -q '^XSIM FAIL' \
	  || { echo "XSIM SELFTEST $*: the check did not fail $(or $(XSIM_BAD_$*_ERROR),on the unknown value)"; exit 1; }
	@echo "XSIM SELFTEST $*: failed as expected"
