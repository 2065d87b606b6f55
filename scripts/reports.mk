# HAND-OFF REPORTS
# The power report takes the figures of check-power and check-targets, and the IR report takes the power of
# every instance from the same runs. Both are written under build/reports, and runs/ keeps a copy of each.
REPORT_DIR := $(BUILD)/reports
REPORT_RUN ?= reports-$(shell git rev-parse --short HEAD)
REPORT_SOURCES ?= $(BUILD)/caraway_ice/power_sources.toml
CHECK_LANE_LAYOUT ?= $(CHECK_LANE).odb
CHECK_TOP_LAYOUT ?= $(CHECK_TOP).odb
POWER_FIGURES := $(CHECK_DIR)/power/caraway_ice/figures.json
SIGNOFF_SCRIPTS += reports

# The specification's 3% at 1.25 times full load, and the plan's share of each level at full load
TARGET_IR_COMBINED_PCT := 3
TARGET_IR_TOP_PCT := 2.1
TARGET_IR_LANE_PCT := 0.3

.PHONY: reports report-figures power-report ir-report area-report

# The checks' own verdicts are theirs, so a missed target there does not stop a report.
report-figures:
	@mkdir -p $(REPORT_DIR)
	@$(call power_runs,caraway_ice) > $(REPORT_DIR)/power_check.log 2>&1 || true
	@$(MAKE) --no-print-directory check-targets > $(REPORT_DIR)/targets.log 2>&1 || true
	@tail -n 1 $(REPORT_DIR)/power_check.log $(REPORT_DIR)/targets.log

power-report:
	@python3 scripts/power_report.py --figures $(POWER_FIGURES) --targets $(REPORT_DIR)/targets.log \
	  --run $(REPORT_RUN) --out $(REPORT_DIR)/power_report.rst

ir-report: $(REPORT_SOURCES)
	@python3 scripts/ir_report.py --figures $(POWER_FIGURES) --top-layout $(CHECK_TOP_LAYOUT) \
	  --lane-layout $(CHECK_LANE_LAYOUT) --sources $(REPORT_SOURCES) --runner "$(PNR_RUN)" \
	  --build $(REPORT_DIR)/ir --run $(REPORT_RUN) --out $(REPORT_DIR)/ir_report.rst \
	  --combined-pct $(TARGET_IR_COMBINED_PCT) --top-pct $(TARGET_IR_TOP_PCT) --lane-pct $(TARGET_IR_LANE_PCT)

# AREA BY CLASS
AREA_LEFS = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

area-report:
	@python3 scripts/area_classes.py --def $(CHECK_LANE_DEF) --netlist $(CHECK_LANE_NETLIST) \
	  $(addprefix --lef ,$(AREA_LEFS) $(CHECK_PLATFORM)/lef/fakeram7_64x256.lef) \
	  --title "Lane standard-cell area by class ($(REPORT_RUN))" --out $(REPORT_DIR)/area_lane.rst \
	  --json $(REPORT_DIR)/area_lane.json
	@python3 scripts/area_classes.py --def $(CHECK_TOP_DEF) --netlist $(CHECK_TOP_NETLIST) \
	  $(addprefix --lef ,$(AREA_LEFS) $(addprefix $(CHECK_PLATFORM)/lef/,fakeram_256x128.lef fakeram7_256x32.lef) \
	    $(CHECK_LANE_LEF)) \
	  --title "Top standard-cell area by class ($(REPORT_RUN))" --out $(REPORT_DIR)/area_top.rst \
	  --json $(REPORT_DIR)/area_top.json

# The reports are written from one run of the checks, and the closing line counts them.
reports:
	@$(MAKE) --no-print-directory report-figures
	@failed=0; \
	for report in power-report ir-report area-report; do \
	  $(MAKE) --no-print-directory $$report || { failed=$$((failed + 1)); echo "REPORT FAILED: $$report"; }; \
	done; \
	echo "reports: $$failed failed"; test $$failed -eq 0
