# SCAN SHIFT SIMULATION

SCAN_NETLIST ?= build/eco/marimba_rlm.v
SCAN_CHAINS ?= build/global_place/scan_chains.txt
SCAN_BUILD ?= build/scansim
SCAN_LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY := $(foreach vt,LVT RVT SLVT,$(addprefix $(SCAN_LIBERTY_DIR)/asap7sc7p5t_, \
  SIMPLE_$(vt)_TT_nldm_211120.lib.gz AO_$(vt)_TT_nldm_211120.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
  INVBUF_$(vt)_TT_nldm_220122.lib.gz SEQ_$(vt)_TT_nldm_220123.lib))

.PHONY: scan-sim scan-sim-selftest

scan-sim:
	@echo "scan shift simulation of $(SCAN_NETLIST) against $(SCAN_CHAINS)"
	@tests/scan/run_scan.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BUILD)/run $(SCAN_LIBERTY)

# The same check on spoiled copies of the inputs must fail on exactly the
# spoiled chains, and pass on the others.
SCAN_SELFTEST := $(SCAN_BUILD)/selftest

scan-sim-selftest:
	@mkdir -p $(SCAN_SELFTEST)
	@python3 tests/scan/spoil_inputs.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --out $(SCAN_SELFTEST)/inputs | tee $(SCAN_SELFTEST)/spoiled.txt
	@tests/scan/run_scan.sh $(SCAN_SELFTEST)/inputs/marimba_rlm.v $(SCAN_SELFTEST)/inputs/scan_chains.txt \
	  $(SCAN_SELFTEST)/run $(SCAN_LIBERTY) | tee $(SCAN_SELFTEST)/verdict.txt || true
	@spoiled=$$(sed -n 's/^spoiled //p' $(SCAN_SELFTEST)/spoiled.txt); \
	failed=$$(awk '$$1 == "chain" && / FAIL / {printf "%s%s", sep, $$2; sep = " "}' $(SCAN_SELFTEST)/verdict.txt); \
	judged=$$(grep -c '^chain ' $(SCAN_SELFTEST)/verdict.txt || true); \
	if [ -n "$$spoiled" ] && [ "$$failed" = "$$spoiled" ] && [ "$$judged" -eq 10 ] \
	    && grep -qx 'SCAN FAIL' $(SCAN_SELFTEST)/verdict.txt; then \
	  echo "SCAN SELFTEST PASS: chains $$failed failed as spoiled"; \
	else \
	  echo "SCAN SELFTEST FAIL: chains '$$spoiled' spoiled, '$$failed' failed"; exit 1; \
	fi
