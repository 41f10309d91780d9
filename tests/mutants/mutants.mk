# MUTANT SURVIVORS
# Each file carries the mutant's number in the draw it was written for (README.rst).

MUTANTS ?= 20 22 29 92 98 104
MUTANT_BUILD ?= build/mutants
MUTANT_JOBS ?= 3

.PHONY: mutants-bench mutants-lockstep mutants-lockstep-runs mutants-sweep mutants-prove mutants-no-hold

include tests/bench.mk

.DEFAULT_GOAL := mutants-bench

# MUTATED COPIES
$(MUTANT_BUILD)/%/rtl.stamp: tests/mutants/mutant_%.diff $(wildcard rtl/*.sv) tests/mutants/copy_rtl.py
	python3 tests/mutants/copy_rtl.py --patch $< --out $(MUTANT_BUILD)/$*
	touch $@

$(MUTANT_BUILD)/%/lockstep/rtl.stamp: tests/mutants/mutant_%.diff $(wildcard rtl/*.sv) tests/mutants/copy_rtl.py
	python3 tests/mutants/copy_rtl.py --patch $< --out $(MUTANT_BUILD)/$*/lockstep --suffix _mutant
	touch $@

# EXISTING RUNS ON EACH MUTANT
# The twelve runs and those of the extra bench lists, each verdict listed. The target fails
# only when a bench cannot be built.
mutants-bench: $(patsubst %,$(MUTANT_BUILD)/%/rtl.stamp,$(MUTANTS))
	@for mutant in $(MUTANTS); do \
	  echo "mutant $$mutant"; \
	  $(MAKE) -s -f tests/bench.mk bench BENCH_BUILD=$(MUTANT_BUILD)/$$mutant/bench \
	    BENCH_RTL="$$(ls $(MUTANT_BUILD)/$$mutant/rtl/*.sv | tr '\n' ' ')" \
	    || test -x $(MUTANT_BUILD)/$$mutant/bench/obj/bench || exit 1; \
	done

# LOCKSTEP
# The testbench drives a pair of the release block and the mutated one, and the pair compares
# their outputs. Both copies come from this checkout's rtl/.
$(MUTANT_BUILD)/%/lockstep/tb/marimba_rlm_tb.sv: tb/marimba_rlm_tb.sv
	@mkdir -p $(@D)
	sed 's/^  marimba_rlm dut (/  marimba_rlm_pair dut (/' $< > $@
	grep -q marimba_rlm_pair $@

mutants-lockstep: $(foreach m,$(MUTANTS),$(MUTANT_BUILD)/$(m)/lockstep/rtl.stamp $(MUTANT_BUILD)/$(m)/lockstep/tb/marimba_rlm_tb.sv)
	@for mutant in $(MUTANTS); do \
	  folder=$(MUTANT_BUILD)/$$mutant/lockstep; \
	  $(MAKE) -s -f tests/bench.mk bench-build BENCH_BUILD=$$folder \
	    BENCH_RTL="$$(ls rtl/*.sv $$folder/rtl/*.sv | tr '\n' ' ') tests/mutants/lockstep.sv" \
	    BENCH_FILES="$$folder/tb/marimba_rlm_tb.sv tb/dfe_driver.sv tb/fabric_driver.sv tb/report_monitor.sv" || exit 1; \
	done

# Every run once on the pair, with no extra reset.
mutants-lockstep-runs: mutants-lockstep
	@for mutant in $(MUTANTS); do \
	  folder=$(MUTANT_BUILD)/$$mutant/lockstep; \
	  for test in $(BENCH_RUNS) $(BENCH_PULSE_RUNS); do \
	    $$folder/obj/bench +verilator+seed+1 +test=$$test +period_ns=0.889 > $$folder/$$test.log 2>&1; \
	    printf '%-4s %-20s %-12s %s |%s\n' $$mutant $$test "$$(grep -E '^BENCH (PASS|FAIL)' $$folder/$$test.log | tail -1)" \
	      "$$(grep -m1 '^LOCKSTEP ports' $$folder/$$test.log | cut -d' ' -f3-)" \
	      "$$(grep -m1 '^LOCKSTEP differing' $$folder/$$test.log | cut -d: -f2)"; \
	  done; \
	done

# SWEEP
# One extra reset in each simulation, core or fab, its delay after the event stepped one core_clk
# cycle at a time. A line of the summary gives the delay, the port mismatches, the internal counts
# and the reports seen. A fabric reset must last 40 ns, which is 45 core_clk cycles.
SWEEP_RUN ?= miss
SWEEP_EVENT ?= symbol3
SWEEP_OCCURRENCE ?= 1
SWEEP_RESET ?= core
SWEEP_CYCLES ?= 20
SWEEP_FIRST ?= 0
SWEEP_LAST ?= 299
SWEEP_STOP_US ?= 150
SWEEP_NAME = $(SWEEP_RUN)_$(SWEEP_RESET)_$(SWEEP_EVENT)_$(SWEEP_OCCURRENCE)

mutants-sweep: mutants-lockstep
	@for mutant in $(MUTANTS); do \
	  folder=$(MUTANT_BUILD)/$$mutant/lockstep; \
	  mkdir -p $$folder/sweep_$(SWEEP_NAME); \
	  seq $(SWEEP_FIRST) $(SWEEP_LAST) | xargs -P $(MUTANT_JOBS) -I{} sh -c \
	    "$$folder/obj/bench +verilator+seed+1 +test=$(SWEEP_RUN) +period_ns=0.889 +sweep_event=$(SWEEP_EVENT) \
	     +sweep_occurrence=$(SWEEP_OCCURRENCE) +sweep_reset=$(SWEEP_RESET) +sweep_cycles=$(SWEEP_CYCLES) +sweep_delay={} +stop_us=$(SWEEP_STOP_US) \
	     > $$folder/sweep_$(SWEEP_NAME)/{}.log 2>&1"; \
	  for delay in $$(seq $(SWEEP_FIRST) $(SWEEP_LAST)); do \
	    log=$$folder/sweep_$(SWEEP_NAME)/$$delay.log; \
	    printf '%s %s | %s | %s | %s\n' $$delay "$$(grep -m1 '^LOCKSTEP ports' $$log || echo 'LOCKSTEP no result')" \
	      "$$(grep -m1 '^LOCKSTEP differing' $$log | cut -d: -f2)" "$$(grep -m1 '^LOCKSTEP after' $$log | cut -d: -f2)" \
	      "$$(grep -c '^report ' $$log) reports"; \
	  done > $$folder/sweep_$(SWEEP_NAME).txt; \
	  echo "mutant $$mutant, $(SWEEP_RUN), extra $(SWEEP_RESET) reset of $(SWEEP_CYCLES) cycles" \
	    "$(SWEEP_FIRST) to $(SWEEP_LAST) cycles after $(SWEEP_EVENT) $(SWEEP_OCCURRENCE):" \
	    "$$(grep -c ' 0 mismatching' $$folder/sweep_$(SWEEP_NAME).txt) of $$(($(SWEEP_LAST) - $(SWEEP_FIRST) + 1)) with equal ports"; \
	done

# PROOFS
# Each proof has a cover of the checked use and a self test that must fail.
PROOFS := 20 22 98 104
PROOF_VERDICTS := 20_prove:PASS 20_cover:PASS 20_late_tap:FAIL \
                  22_prove:PASS 22_cover:PASS 22_any_write:FAIL \
                  98_prove:PASS 98_cover:PASS 98_early_use:FAIL \
                  104_prove:PASS 104_cover:PASS 104_any_bin_time:FAIL

mutants-prove:
	@mkdir -p $(MUTANT_BUILD)
	@for proof in $(PROOFS); do \
	  sby -f tests/mutants/prove_$$proof.sby --prefix $(MUTANT_BUILD)/prove_$$proof > $(MUTANT_BUILD)/prove_$$proof.log 2>&1; \
	done; \
	wrong=0; \
	for verdict in $(PROOF_VERDICTS); do \
	  task=$${verdict%%:*}; \
	  got=$$(cut -d' ' -f1 $(MUTANT_BUILD)/prove_$$task/status 2>/dev/null); \
	  printf '%-20s %-6s expected %s\n' $$task "$${got:-none}" $${verdict##*:}; \
	  test "$$got" = "$${verdict##*:}" || wrong=$$((wrong + 1)); \
	done; \
	test $$wrong -eq 0

# READ DATA THAT DOES NOT HOLD
# The bench's register file keeps its read data until the next read, which the kit does not
# state. This copy returns random data after an edge without a read, to show what mutant 98
# depends on.
NO_HOLD := $(MUTANT_BUILD)/no_hold

$(NO_HOLD)/fakeregfile_64x64.sv: tb/models/fakeregfile_64x64.sv
	@mkdir -p $(@D)
	sed 's/^      rdata_out <= memory\[raddr_in\];/&\n    else\n      rdata_out <= {$$urandom, $$urandom};/' $< > $@
	grep -q urandom $@

mutants-no-hold: $(NO_HOLD)/fakeregfile_64x64.sv $(MUTANT_BUILD)/98/rtl.stamp
	@for copy in release 98; do \
	  folder=$(NO_HOLD)/$$copy; \
	  rtl="$$(ls rtl/*.sv | tr '\n' ' ')"; \
	  test $$copy = release || rtl="$$(ls $(MUTANT_BUILD)/$$copy/rtl/*.sv | tr '\n' ' ')"; \
	  echo "$$copy RTL"; \
	  $(MAKE) -s -f tests/bench.mk bench BENCH_BUILD=$$folder BENCH_RTL="$$rtl" \
	    BENCH_MODELS="$$folder/models/fakeram_256x128.v $$folder/models/fakeram7_256x32.v $$folder/models/icg.sv $<" \
	    || test -x $$folder/obj/bench || exit 1; \
	done
