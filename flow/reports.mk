# INPUTS
# The final database is read as it stands and is no prerequisite here, so a
# picture or a report never starts a rebuild. The scripts stop when it is
# missing.
REPORT_DB ?= $(BUILD_DIR)/eco/marimba_rlm.odb
REPORT_SPEF ?= $(BUILD_DIR)/eco/marimba_rlm.spef
REPORT_DIR ?= $(BUILD_DIR)/reports
REPORT_THREADS ?= 1
REPORT_OPENROAD ?= openroad -exit -no_splash -no_init -threads $(REPORT_THREADS)

.PHONY: pictures clock-report clock-report-slow clock-report-fast

# PICTURES
pictures:
	@mkdir -p $(REPORT_DIR)
	PICTURE_DB=$(REPORT_DB) PICTURE_UNITS_SHAPES=$(REPORT_DIR)/units.shapes \
	  PICTURE_CLOCK_SHAPES=$(REPORT_DIR)/clock.shapes \
	  openroad -python -no_splash -exit flow/picture_shapes.py > $(REPORT_DIR)/picture_shapes.log 2>&1 \
	  || { tail -n 20 $(REPORT_DIR)/picture_shapes.log; exit 1; }
	@grep '^picture_shapes:' $(REPORT_DIR)/picture_shapes.log
	$(PYTHON_EXE) flow/picture_draw.py $(REPORT_DIR)/units.shapes runs/layout.png --width 1000
	$(PYTHON_EXE) flow/picture_draw.py $(REPORT_DIR)/clock.shapes runs/clock_trunk.png --width 700

# CLOCK REPORT
# One OpenROAD session a corner, at one thread each, so make -j2 runs both.
CLOCK_REPORT_ENV = THREADS=$(REPORT_THREADS) FLOW_DIR=flow FUNC_SDC=$(FUNC_SDC) FLOW_SDC=$(FLOW_SDC) \
  REPORT_DB=$(REPORT_DB) REPORT_SPEF=$(REPORT_SPEF)

clock-report-slow clock-report-fast: clock-report-%:
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/clock_$*.txt
	$(CLOCK_REPORT_ENV) REPORT_CORNER=$* REPORT_OUT=$(REPORT_DIR)/clock_$*.txt \
	  $(REPORT_OPENROAD) flow/clock_corners.tcl > $(REPORT_DIR)/clock_$*.log 2>&1 \
	  || { tail -n 20 $(REPORT_DIR)/clock_$*.log; exit 1; }

clock-report: clock-report-slow clock-report-fast
	{ echo "Written by make clock-report (flow/clock_corners.tcl) from $(REPORT_DB) and $(REPORT_SPEF)"; \
	  for corner in slow fast; do echo; cat $(REPORT_DIR)/clock_$$corner.txt; done; } > $(REPORT_DIR)/clock_report.txt
	mv $(REPORT_DIR)/clock_report.txt runs/clock_report.txt
	@cat runs/clock_report.txt
