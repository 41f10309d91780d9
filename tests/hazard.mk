# CROSSING HAZARD RUNS

HAZARD_BUILD ?= build/hazard
HAZARD_OLD_COMMIT := 107dd6b
HAZARD_OLD_RTL := build/old/rtl

# The delays on rf_on_sync are controls, which pass on either RTL. The memory models and the
# RTL list come from bench.mk.
HAZARD_RUNS := fab_pulse fab_reset smp_pulse smp_reset pointer_delay_61m44 pointer_delay_7m68
HAZARD_CONTROLS := rf_on_delay_61m44 rf_on_delay_7m68
HAZARD_FILES := tests/hazard/hazard_tb.sv tb/report_monitor.sv

.PHONY: hazard hazard-old

# $(1) is the build folder and $(2) the RTL files.
define hazard_compile
	@mkdir -p $(1)
	@test -n "$(2)" -a -n "$(BENCH_MODELS)" || { echo "HAZARD FAIL: no RTL files or memory models"; exit 1; }
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	  --x-initial unique --x-assign unique -O1 -j 4 --top-module hazard_tb \
	  --Mdir $(1)/obj -o hazard $(BENCH_MODELS) $(2) $(HAZARD_FILES) \
	  > $(1)/build.log 2>&1 || { grep -m5 '%Error' $(1)/build.log; echo "HAZARD FAIL: build error, see $(1)/build.log"; exit 1; }
endef

# Each run's verdict is printed as it ends. $(1) is the build folder, and $(2) the verdict that
# each hazard run must give (PASS on the current RTL, FAIL on the old one).
define hazard_simulate
	@misses=0; \
	for test in $(HAZARD_RUNS) $(HAZARD_CONTROLS); do \
	  log=$(1)/$$test.log; \
	  $(1)/obj/hazard +verilator+seed+1 +run=$$test > $$log 2>&1 || true; \
	  verdict=$$(grep -E '^HAZARD (PASS|FAIL)' $$log | tail -1); \
	  seconds=$$(grep -oE 'cpu [0-9.]+ s' $$log | tail -1); \
	  forced=$$(grep -cE '^FORCED' $$log || true); \
	  want=$(2); \
	  case " $(HAZARD_CONTROLS) " in *" $$test "*) want=PASS ;; esac; \
	  printf '%-22s %-30s forced %-3s %-12s want %s\n' $$test "$${verdict:-no verdict}" $$forced "$$seconds" $$want; \
	  if ! grep -qE '^HAZARD (PASS|FAIL)' $$log || grep -qE '%(Error|Fatal)' $$log; then misses=$$((misses + 1)); \
	  elif [ "$${verdict%%:*}" != "HAZARD $$want" ]; then misses=$$((misses + 1)); fi; \
	done; \
	test $$misses -eq 0 || { echo "$$misses runs did not give the verdict wanted"; exit 1; }
endef

$(HAZARD_BUILD)/new/obj/hazard: $(BENCH_RTL) $(HAZARD_FILES) $(BENCH_MODELS)
	$(call hazard_compile,$(HAZARD_BUILD)/new,$(BENCH_RTL))

hazard: $(HAZARD_BUILD)/new/obj/hazard
	$(call hazard_simulate,$(HAZARD_BUILD)/new,PASS)

# The RTL before the crossing mends, on which every hazard run must fail
$(HAZARD_OLD_RTL)/marimba_rlm.sv:
	rm -rf $(HAZARD_OLD_RTL)
	mkdir -p $(dir $(HAZARD_OLD_RTL))
	git archive $(HAZARD_OLD_COMMIT) rtl | tar -x -C $(dir $(HAZARD_OLD_RTL))

$(HAZARD_BUILD)/old/obj/hazard: $(HAZARD_OLD_RTL)/marimba_rlm.sv $(HAZARD_FILES) $(BENCH_MODELS)
	$(call hazard_compile,$(HAZARD_BUILD)/old,$(sort $(wildcard $(HAZARD_OLD_RTL)/*.sv)))

hazard-old: $(HAZARD_BUILD)/old/obj/hazard
	$(call hazard_simulate,$(HAZARD_BUILD)/old,FAIL)
