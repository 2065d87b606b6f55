# WORST PATHS
# The page reads a sign-off run's timing reports and the flat timing check of the same layouts, and times
# the register paths of each level in a session of its own. WORST_BUILD names another run's build folder.
# The sessions read the hand-off SDC of func at SS, whose port delays are the numbers that sign-off resolves;
# the constraints' own reference pins gave the top's scan_out ports 27 ps less than sign-off at release 1.1.
WORST_BUILD ?= $(BUILD)
WORST_SIGNOFF_DIR ?= $(WORST_BUILD)/signoff
WORST_FLAT_DIR ?= $(WORST_BUILD)/checks/flat
WORST_RUN ?= signoff-$(shell git rev-parse --short HEAD)
WORST_FLAT_RUN ?= $(WORST_RUN)
WORST_COMMIT ?= HEAD
WORST_DIR := $(BUILD)/worst_paths
WORST_PAGE ?= runs/worst_paths.rst
WORST_MODES ?= func shift entry
WORST_INPUTS_BUILD ?= $(WORST_BUILD)
WORST_LANE_VIEW_INPUT ?= build/ice_lane/ice_lane_SS.lib
# The sessions run in OpenROAD, the timer that sign-off runs. On release 1.4's top the router's timer gave
# 70.23 ps where sign-off gave 68.5: it gives a net that case analysis holds constant no slew, where OpenROAD
# and sign-off carry its driver's slew on into the gates it feeds (68.46 ps from the same files).
WORST_STA_RUN ?= openroad -no_splash -no_init -threads $(THREADS) -exit

SIGNOFF_SCRIPTS += worst-paths

.PHONY: worst-paths

worst_session = WORST_LEVEL=$(1) WORST_OUT=$(WORST_DIR)/$(1) WORST_THREADS=$(THREADS) \
  WORST_NETLIST=$(WORST_BUILD)/$(1)/final.v WORST_SPEF=$(WORST_SIGNOFF_DIR)/$(1)/parasitics/SS.spef \
  WORST_SDC=$(WORST_BUILD)/$(1)/views/$(1).func.SS.sdc WORST_LANE_LEF=$(WORST_BUILD)/ice_lane/ice_lane.lef \
  WORST_LANE_LIB=$(WORST_BUILD)/ice_lane/ice_lane_SS.lib \
  $(WORST_STA_RUN) -log $(WORST_DIR)/$(1).log scripts/worst_paths.tcl > /dev/null 2>&1; \
  status=$$?; grep -h '^worst_paths' $(WORST_DIR)/$(1).log; exit $$status

worst-paths:
	@rm -rf $(WORST_DIR)
	@mkdir -p $(WORST_DIR)
	@$(call worst_session,ice_lane)
	@$(call worst_session,caraway_ice)
	@python3 scripts/worst_paths.py --signoff $(WORST_SIGNOFF_DIR) --build $(WORST_BUILD) --flat $(WORST_FLAT_DIR) \
	  --session $(WORST_DIR) --run $(WORST_RUN) --flat-run $(WORST_FLAT_RUN) --commit $(WORST_COMMIT) \
	  --modes $(WORST_MODES) --inputs-build $(WORST_INPUTS_BUILD) \
	  --lane-view-input $(WORST_LANE_VIEW_INPUT) --out $(WORST_PAGE)
