# INPUTS
BUILD_DIR ?= build
FLOORPLAN_INPUT ?= $(BUILD_DIR)/scan/marimba_rlm.odb
FUNC_SDC ?= constraints/func.sdc
FLOW_SDC ?= constraints/flow.sdc
SCAN_STITCH_TCL ?= flow/scan_stitch.tcl
THREADS ?= 8
OPENROAD ?= openroad -exit -no_splash -threads $(THREADS)

# The flow runs at a fixed thread count, so that its results repeat. THREADS
# sets the checks, reports and hand-off sessions only.
FLOW_THREADS := 8
FLOW_OPENROAD := openroad -exit -no_splash -threads $(FLOW_THREADS)
PYTHON_EXE ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

STREAM_LEFS ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_GDS ?= $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

STAGE_ENV = BUILD_DIR=$(BUILD_DIR) FLOW_DIR=flow \
  FLOORPLAN_INPUT=$(FLOORPLAN_INPUT) FUNC_SDC=$(FUNC_SDC) TAP_CELL=TAPCELL_ASAP7_75t_R \
  SCAN_STITCH_TCL=$(SCAN_STITCH_TCL) SCAN_CHAINS=$(BUILD_DIR)/global_place/scan_chains.txt
FLOW_ENV = THREADS=$(FLOW_THREADS) $(STAGE_ENV)

# A stage's stamp is rewritten only when the content of its scripts or
# settings changes, so a fresh checkout does not redo a finished stage. It
# holds the flow's thread count, never the THREADS of the command line.
stage_stamp = $(shell mkdir -p $(BUILD_DIR)/$(1) && cd $(BUILD_DIR)/$(1) && \
  { cd $(CURDIR) && cat $(2) 2>/dev/null; echo 'FLOW_THREADS=$(FLOW_THREADS) $(STAGE_ENV)'; } | sha256sum > inputs.new && \
  { cmp -s inputs.new inputs.sha && rm inputs.new || mv inputs.new inputs.sha; } && \
  echo $(BUILD_DIR)/$(1)/inputs.sha)

# A failed stage leaves no database behind and shows the end of its log.
run_stage = @echo "openroad flow/$(1).tcl > $(BUILD_DIR)/$(1)/$(1).log"; \
  $(FLOW_ENV) FLOW_SDC=$(FLOW_SDC) $(FLOW_OPENROAD) -no_init flow/$(1).tcl > $(BUILD_DIR)/$(1)/$(1).log 2>&1 \
  || { rm -f $@; tail -n 40 $(BUILD_DIR)/$(1)/$(1).log; exit 1; }

# STAGES
$(BUILD_DIR)/floorplan/marimba_rlm.odb: $(FLOORPLAN_INPUT) \
    $(call stage_stamp,floorplan,flow/floorplan.tcl flow/pins.tcl flow/pin_map.tcl flow/settings.tcl)
	$(call run_stage,floorplan)

$(BUILD_DIR)/pdn/marimba_rlm.odb: $(BUILD_DIR)/floorplan/marimba_rlm.odb \
    $(call stage_stamp,pdn,flow/pdn.tcl flow/settings.tcl)
	$(call run_stage,pdn)

$(BUILD_DIR)/global_place/marimba_rlm.odb: $(BUILD_DIR)/pdn/marimba_rlm.odb $(KIT_LIBS) \
    $(call stage_stamp,global_place,flow/global_place.tcl flow/buffer_loads.tcl flow/settings.tcl $(FUNC_SDC) $(SCAN_STITCH_TCL))
	$(call run_stage,global_place)

$(BUILD_DIR)/spares/marimba_rlm.odb: $(BUILD_DIR)/global_place/marimba_rlm.odb $(KIT_LIBS) \
    $(call stage_stamp,spares,flow/spares.tcl flow/settings.tcl)
	$(call run_stage,spares)

$(BUILD_DIR)/place/marimba_rlm.odb: $(BUILD_DIR)/spares/marimba_rlm.odb $(KIT_LIBS) \
    $(call stage_stamp,place,flow/place.tcl flow/settings.tcl $(FUNC_SDC))
	$(call run_stage,place)

$(BUILD_DIR)/cts/marimba_rlm.odb: $(BUILD_DIR)/place/marimba_rlm.odb $(KIT_LIBS) \
    $(call stage_stamp,cts,flow/cts.tcl flow/buffer_loads.tcl flow/clock_report.tcl flow/settings.tcl $(FUNC_SDC) $(FLOW_SDC))
	$(call run_stage,cts)

$(BUILD_DIR)/route/marimba_rlm.odb: $(BUILD_DIR)/cts/marimba_rlm.odb $(KIT_LIBS) \
    $(call stage_stamp,route,flow/route.tcl flow/finish_route.tcl flow/clock_report.tcl flow/settings.tcl $(FUNC_SDC) $(FLOW_SDC))
	$(call run_stage,route)

# The last electrical repairs, on the routed database. When the router stops
# on a pin without access point (DRT-1231), the pins that it names have their
# nets routed again in a second and a third attempt.
ECO_LOG = $(BUILD_DIR)/eco/eco.log
ECO_PINS = $(BUILD_DIR)/eco/reroute_pins.txt
$(BUILD_DIR)/eco/marimba_rlm.odb: $(BUILD_DIR)/route/marimba_rlm.odb $(KIT_LIBS) \
    $(call stage_stamp,eco,flow/eco.tcl flow/buffer_loads.tcl flow/finish_route.tcl flow/clock_report.tcl flow/settings.tcl $(FUNC_SDC) $(FLOW_SDC))
	@rm -f $(ECO_PINS); \
	for attempt in 1 2 3; do \
	  echo "openroad flow/eco.tcl > $(ECO_LOG) (attempt $$attempt)"; \
	  $(FLOW_ENV) FLOW_SDC=$(FLOW_SDC) ECO_REROUTE_PINS=$(ECO_PINS) \
	    $(FLOW_OPENROAD) -no_init flow/eco.tcl > $(ECO_LOG) 2>&1 && exit 0; \
	  cp $(ECO_LOG) $(BUILD_DIR)/eco/eco_attempt$$attempt.log; \
	  pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO_LOG)); \
	  test -n "$$pins" || break; \
	  echo "eco: the router found no access point on $$pins"; \
	  echo "$$pins" >> $(ECO_PINS); \
	done; \
	rm -f $@; tail -n 40 $(ECO_LOG); exit 1

$(BUILD_DIR)/eco/marimba_rlm.gds: $(BUILD_DIR)/eco/marimba_rlm.odb flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py --def $(BUILD_DIR)/eco/marimba_rlm.def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(STREAM_LEFS) --gds $(STREAM_GDS) \
	  --allow-empty 'fake(ram|regfile).*' --out $@ > $(BUILD_DIR)/eco/stream.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(BUILD_DIR)/eco/stream.log; exit 1; }

.PHONY: floorplan pdn global-place spares place cts route eco gds check-floorplan check-floorplan-selftest
floorplan: $(BUILD_DIR)/floorplan/marimba_rlm.odb
pdn: $(BUILD_DIR)/pdn/marimba_rlm.odb
global-place: $(BUILD_DIR)/global_place/marimba_rlm.odb
spares: $(BUILD_DIR)/spares/marimba_rlm.odb
place: $(BUILD_DIR)/place/marimba_rlm.odb
cts: $(BUILD_DIR)/cts/marimba_rlm.odb
route: $(BUILD_DIR)/route/marimba_rlm.odb
eco: $(BUILD_DIR)/eco/marimba_rlm.odb
gds: $(BUILD_DIR)/eco/marimba_rlm.gds

# CHECKS
# The floorplan check reads the final database in make signoff and the
# spare stage's in CI. Its self test swaps two bits of a bus in one copy,
# and the check must fail on both, and removes the spare group of the
# quarter tile with the most control cells in another, which must fail too.
CHECK_DB ?= $(BUILD_DIR)/eco/marimba_rlm.odb
CHECK_LEGALIZED ?= 1
SWAP_PINS := fab_in_data[3] fab_in_data[4]

check-floorplan: $(CHECK_DB)
	@$(FLOW_ENV) CHECK_DB=$(CHECK_DB) CHECK_LEGALIZED=$(CHECK_LEGALIZED) $(OPENROAD) -no_init scripts/check_floorplan.tcl

check-floorplan-selftest: $(CHECK_DB)
	@mkdir -p $(BUILD_DIR)/selftest
	@CHECK_DB=$(CHECK_DB) SPOILED_DB=$(BUILD_DIR)/selftest/swapped_pins.odb SWAP_PINS="$(SWAP_PINS)" \
	  $(OPENROAD) -no_init scripts/swap_pins.tcl > $(BUILD_DIR)/selftest/swap_pins.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/selftest/swap_pins.log; exit 1; }
	@if $(FLOW_ENV) CHECK_DB=$(BUILD_DIR)/selftest/swapped_pins.odb CHECK_LEGALIZED=$(CHECK_LEGALIZED) $(OPENROAD) -no_init \
	  scripts/check_floorplan.tcl > $(BUILD_DIR)/selftest/check_floorplan.log 2>&1; then \
	  echo "check-floorplan passed a pin map with $(SWAP_PINS) swapped"; exit 1; fi
	@for pin in $(SWAP_PINS); do \
	  grep -F "FAIL: port $$pin stands" $(BUILD_DIR)/selftest/check_floorplan.log \
	  || { echo "check-floorplan-selftest: no failure on $$pin"; exit 1; }; \
	done
	@echo "check-floorplan-selftest: the swapped pins fail, as they must"
	@CHECK_DB=$(CHECK_DB) SPOILED_DB=$(BUILD_DIR)/selftest/removed_spares.odb \
	  $(OPENROAD) -no_init scripts/remove_spare_group.tcl > $(BUILD_DIR)/selftest/remove_spare_group.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/selftest/remove_spare_group.log; exit 1; }
	@grep '^remove_spare_group:' $(BUILD_DIR)/selftest/remove_spare_group.log
	@if $(FLOW_ENV) CHECK_DB=$(BUILD_DIR)/selftest/removed_spares.odb CHECK_LEGALIZED=$(CHECK_LEGALIZED) $(OPENROAD) -no_init \
	  scripts/check_floorplan.tcl > $(BUILD_DIR)/selftest/check_spares.log 2>&1; then \
	  echo "check-floorplan passed a database with a spare group removed"; exit 1; fi
	@grep -F "no spare group of its own" $(BUILD_DIR)/selftest/check_spares.log \
	  || { echo "check-floorplan-selftest: no failure on the removed spare group"; exit 1; }
	@echo "check-floorplan-selftest: the removed spare group fails, as it must"
