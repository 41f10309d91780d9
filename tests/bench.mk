# TOP-LEVEL TESTBENCH

BENCH_BUILD ?= build/bench
BENCH_RUNS := clean odd_start small_window retrigger miss side_hyp config_during back_to_back \
              reset_core reset_smp reset_fab workload

# The bench holds twelve runs at most, so the core_rst_n pulse runs stand in
# the configuration's second bench list.
BENCH_PULSE_RUNS := $(shell python3 -c 'import tomllib; print(*(arg.removeprefix("+test=") for bench in \
  tomllib.load(open("signoff/marimba_rlm.toml", "rb")).get("extra_bench", []) for arg in bench["plusargs"]))')
BENCH_TESTS ?= $(BENCH_RUNS) $(BENCH_PULSE_RUNS)
BENCH_PERIOD_NS ?= 0.889
BENCH_RTL ?= $(wildcard $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
BENCH_FILES := $(wildcard $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))
BENCH_KIT := $(FLOW_HOME)/platforms/asap7/verilog

.PHONY: bench bench-build

bench-build: $(BENCH_BUILD)/obj/bench

# The kit's fakeram models OR each write into the old word, which breaks a ring that is written
# again in the next wake-up, so the copies here write plainly.
$(BENCH_BUILD)/models/%.v: $(BENCH_KIT)/%.v
	@mkdir -p $(@D)
	sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' $< > $@

# Sign-off takes the clock gate from Liberty. This model follows the same function.
$(BENCH_BUILD)/models/icg.sv:
	@mkdir -p $(@D)
	printf '%s\n' \
	  'module ICGx2_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
	  '  logic enable_latch;' \
	  '  always_latch if (!CLK) enable_latch = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' > $@

BENCH_MODELS := $(BENCH_BUILD)/models/fakeram_256x128.v $(BENCH_BUILD)/models/fakeram7_256x32.v \
                $(BENCH_BUILD)/models/icg.sv tb/models/fakeregfile_64x64.sv

$(BENCH_BUILD)/obj/bench: $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MODELS)
	@test -n "$(BENCH_RTL)" -a -n "$(BENCH_FILES)" || { echo "design.json lists no RTL or bench files"; exit 1; }
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	  --x-initial unique --x-assign unique -O1 -j 2 --top-module marimba_rlm_tb \
	  --Mdir $(BENCH_BUILD)/obj -o bench $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) \
	  > $(BENCH_BUILD)/build.log 2>&1 || { grep -m5 '%Error' $(BENCH_BUILD)/build.log; exit 1; }

# Every run goes ahead even when one fails, and the summary lists each verdict.
bench: $(BENCH_BUILD)/obj/bench
	@test -n "$(BENCH_PULSE_RUNS)" || { echo "signoff/marimba_rlm.toml lists no pulse runs"; exit 1; }
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_BUILD)/$$test.log; \
	  $(BENCH_BUILD)/obj/bench +verilator+seed+1 +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || true; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  seconds=$$(grep -oE 'cpu [0-9.]+ s' $$log | tail -1); \
	  printf '%-20s %-28s %s\n' $$test "$${verdict:-no verdict}" "$$seconds"; \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%(Error|Fatal)' $$log; then failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0 || { echo "$$failed runs failed"; exit 1; }
