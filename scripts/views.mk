# HAND-OFF VIEWS
# Each level is timed from its views alone, in a fresh timer session for each mode whose views' SDC the
# hand-off writes (VIEW_MODES), at SS and FF, and the
# worst slacks are held to those of the sign-off runs.
VIEWS_SIGNOFF_DIR ?= $(BUILD)/signoff
VIEWS_TOLERANCE_PS := 1
SIGNOFF_SCRIPTS += check-views-timing

.PHONY: check-views-timing

check-views-timing:
	@mkdir -p $(CHECK_DIR); python3 scripts/check_views_timing.py --views $(VIEWS_DIR) --signoff $(VIEWS_SIGNOFF_DIR) \
	  --libs SS $(call check_libraries,SS) --libs FF $(call check_libraries,FF) \
	  $(addprefix --macro-lib ,$(SRAM_LIBS)) --modes $(VIEW_MODES) --tolerance $(VIEWS_TOLERANCE_PS) \
	  --work $(CHECK_DIR)/views_timing --jobs $(CHECK_THREADS) > $(CHECK_DIR)/views_timing.txt; \
	  status=$$?; cat $(CHECK_DIR)/views_timing.txt; \
	  if [ $$status -eq 0 ]; then { echo; cat $(CHECK_DIR)/views_timing.txt; } >> $(VIEWS_DIR)/README.txt; fi; \
	  exit $$status
