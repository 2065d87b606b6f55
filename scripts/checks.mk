# OWN SIGN-OFF CHECKS
include tools/checks.mk

CHECK_DIR := $(BUILD)/checks
CHECK_THREADS := 2
SIGNOFF_SCRIPTS += own-checks

# FINAL FILES
# Each level's final netlist, layout and parasitics share a stem. A development run names an earlier
# stage or another file, e.g. CHECK_LANE=build/ice_lane/6_eco or CHECK_TOP_NETLIST=...
CHECK_LANE ?= $(BUILD)/ice_lane/final
CHECK_TOP ?= $(BUILD)/caraway_ice/final
CHECK_LANE_NETLIST ?= $(CHECK_LANE).v
CHECK_LANE_DEF ?= $(CHECK_LANE).def
CHECK_LANE_SPEF ?= $(CHECK_LANE).spef
CHECK_TOP_NETLIST ?= $(CHECK_TOP).v
CHECK_TOP_DEF ?= $(CHECK_TOP).def
CHECK_TOP_SPEF ?= $(CHECK_TOP).spef
CHECK_LANE_LEF ?= $(BUILD)/ice_lane/ice_lane.lef

# KIT
CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
check_libraries = $(foreach vt,RVT LVT SLVT,$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib))
CHECK_TT_LIBS := $(call check_libraries,TT)
CHECK_SRAM_MODELS := sim/fakeram7_64x256.v sim/fakeram_256x128.v sim/fakeram7_256x32.v
CHECK_LEFS := $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach master,fakeram7_64x256 fakeram_256x128 fakeram7_256x32,$(CHECK_PLATFORM)/lef/$(master).lef)

# TARGETS OF THE PLAN
# The lane's outline is frozen, and its cells, spares included, take at most 56% of it.
TARGET_UTILISATION := 56
# Margins that the release holds in flat timing, in every mode
TARGET_SETUP_MARGIN_PS := 20
TARGET_HOLD_MARGIN_PS := 5
TARGET_CHANNEL_UM := 10
TARGET_SLVT_PCT := 35
TARGET_GATED_PCT := 92
TARGET_IDLE_PCT := 15
TARGET_QUARTER_PCT := 40

# A metal-only fix at this scale reaches a spare about 25 um away.
SPARE_MAX_DISTANCE_UM := 25
# Spares are aimed at about 1% of each level's cell area. The floor lies lower, since the cells that later
# steps of the flow add dilute the share.
SPARE_MIN_PCT := 0.8

OWN_CHECKS := check-scan-lane check-scan-top check-scan-keys-lane check-scan-keys-top check-xcheck-rtl \
  check-xcheck-netlists check-flat-timing check-targets check-power check-spares
.PHONY: own-checks $(OWN_CHECKS) check-flat-timing-lane check-power-lane

# Every check runs, and the closing line counts them.
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "OWN CHECK FAILED: $$check"; \
	  fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; test $$failed -eq 0

# KIT CELL MODELS
# The kit's models name the RVT cells only, so copies are made for LVT and SLVT, without their shared UDPs.
# The RVT files come first in a file list, since they declare the UDPs.
KIT_CELL_DIR := $(CHECK_DIR)/cells
KIT_MODEL_DIR := $(CHECK_PLATFORM)/verilog/stdcell
KIT_MODELS := $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*.v) $(KIT_MODEL_DIR)/empty.v
KIT_CELLS = $(foreach vt,R L SL,$(wildcard $(KIT_CELL_DIR)/$(vt)_*.v))

$(KIT_CELL_DIR)/stamp: $(KIT_MODELS)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for file in $(KIT_MODELS); do \
	  cp $$file $(@D)/R_$$(basename $$file); \
	  for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file \
	      | awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' > $(@D)/$${vt}_$$(basename $$file); \
	  done; \
	done
	@touch $@

# FOUR-STATE SIMULATION
XCHECK_DIR := $(CHECK_DIR)/xcheck

# xcheck_run: name, files, bench top, extra options
define xcheck_run
@mkdir -p $(XCHECK_DIR)
@printf '%s\n' $(2) > $(XCHECK_DIR)/$(1).f
@$(call CHECK_SIM,$(XCHECK_DIR)/$(1).f,$(3),$(4),$(XCHECK_DIR)/$(1).log) \
  && grep -q '^XCHECK PASS' $(XCHECK_DIR)/$(1).log \
  && echo "xcheck $(1): $$(grep 'edges checked' $(XCHECK_DIR)/$(1).log) PASS" \
  || { grep -e '^X at' -e 'edges checked' $(XCHECK_DIR)/$(1).log | head -n 12; echo "xcheck $(1) FAIL"; exit 1; }
endef

XCHECK_LANE_RTL = $(RTL_ice_lane) sim/fakeram7_64x256.v sim/ICGx2_ASAP7_75t_L.v $(wildcard sim/*_ASAP7_75t_R.v) tb/ice_lane_xcheck_tb.sv
XCHECK_TOP_RTL = $(RTL_caraway_ice) $(CHECK_SRAM_MODELS) sim/ICGx2_ASAP7_75t_L.v $(wildcard sim/*_ASAP7_75t_R.v) tb/ice_xcheck_tb.sv
XCHECK_LANE_NETLIST = rtl/ice_pkg.sv $(CHECK_LANE_NETLIST) $(KIT_CELLS) sim/fakeram7_64x256.v tb/ice_lane_xcheck_tb.sv
XCHECK_TOP_NETLIST = $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST) $(KIT_CELLS) $(CHECK_SRAM_MODELS) tb/ice_xcheck_tb.sv

check-xcheck-rtl:
	$(call xcheck_run,lane_rtl,$(XCHECK_LANE_RTL),ice_lane_xcheck_tb,)
	$(call xcheck_run,top_rtl,$(XCHECK_TOP_RTL),ice_xcheck_tb,)

check-xcheck-netlists: $(KIT_CELL_DIR)/stamp
	@test -r $(CHECK_LANE_NETLIST) || { echo "xcheck cannot read $(CHECK_LANE_NETLIST) FAIL"; exit 1; }
	$(call xcheck_run,lane_netlist,$(XCHECK_LANE_NETLIST),ice_lane_xcheck_tb,$(CHECK_NETLIST_OPTIONS))
	@test -r $(CHECK_TOP_NETLIST) || { echo "xcheck cannot read $(CHECK_TOP_NETLIST) FAIL"; exit 1; }
	$(call xcheck_run,top_netlist,$(XCHECK_TOP_NETLIST),ice_xcheck_tb,$(CHECK_NETLIST_OPTIONS))

# SCAN FLUSH
# The chains are traced in the netlist first, which gives each chain's length and polarity to the bench.
# scan_flush: level, chains, netlists, bench, bench top, macro models, options of the trace
define scan_flush
@mkdir -p $(CHECK_DIR)/scan/$(1)
@python3 scripts/scan_flush.py --level $(1) --chains $(2) $(addprefix --netlist ,$(3)) $(7) \
  --chains-out $(CHECK_DIR)/scan/$(1)/chains.txt $(CHECK_TT_LIBS)
@printf '%s\n' $(3) $(KIT_CELLS) $(6) tb/ice_scan_flush.sv $(4) > $(CHECK_DIR)/scan/$(1)/files.f
@$(call CHECK_SIM,$(CHECK_DIR)/scan/$(1)/files.f,$(5),$(CHECK_NETLIST_OPTIONS) \
  +scan_chains=$$(cat $(CHECK_DIR)/scan/$(1)/chains.txt),$(CHECK_DIR)/scan/$(1)/run.log); \
  status=$$?; grep -h -e '^chain' -e '^SCAN' $(CHECK_DIR)/scan/$(1)/run.log; \
  if [ $$status -eq 0 ] && [ "$$(grep '^SCAN' $(CHECK_DIR)/scan/$(1)/run.log)" = "SCAN PASS" ]; then \
    echo "scan_flush $(1) $(2) chains shifted PASS"; \
  else \
    echo "scan_flush $(1) FAIL"; exit 1; \
  fi
endef

# The guard's flops stay off the chains by their names alone, 6 in a lane and 16 in the top's own
# logic, and so do the spare flops. A chain may hold no more flops of its level than the flush covers
# before the scrub starts, which is 2,048 less the words of the level's SRAMs less 2, since the shift
# enables take two cycles. The top's spare flops, one a cluster, follow its placement.
SPARE_FLOPS_LANE := 42
SPARE_FLOPS_TOP := 67
SCAN_LANE_TRACE := --longest 1982 --guard-flops 6 --spare-flops $(SPARE_FLOPS_LANE)
SCAN_TOP_TRACE := --block ice_lane=4:1982:6:$(SPARE_FLOPS_LANE) --clock 19=ring_clk --longest 1790 --guard-flops 16 \
  --spare-flops $(SPARE_FLOPS_TOP)
KEYS_TOP_TRACE := --block ice_lane=4 --clock 19=ring_clk

check-scan-lane: $(KIT_CELL_DIR)/stamp
	$(call scan_flush,ice_lane,4,$(CHECK_LANE_NETLIST),tb/ice_lane_scan_tb.sv,ice_lane_scan_tb,sim/fakeram7_64x256.v,$(SCAN_LANE_TRACE))

SCAN_TOP_NETLISTS = $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)

check-scan-top: $(KIT_CELL_DIR)/stamp
	$(call scan_flush,caraway_ice,20,$(SCAN_TOP_NETLISTS),tb/caraway_ice_scan_tb.sv,caraway_ice_scan_tb,$(CHECK_SRAM_MODELS),$(SCAN_TOP_TRACE))

# SCAN KEYS
# Two runs load other keys and data, run traffic and then a test session. Every output port and
# scan_out are recorded from the rise of scan_mode on, and the two records must be equal and known.
# Every step runs, and a failed one marks the check failed. Registers start at 0, since the four-state
# start is the four-state check's concern.
# scan_keys: level, chains, netlists, bench, bench top, macro models, options of the trace, key SRAM
# instance, plusargs of a second session or nothing
KEYS_FIELDS_ice_lane := busy:1,req_ready:1,rsp_valid:1,rsp_rob:9,rsp_data:128,scan_out:4
KEYS_FIELDS_caraway_ice := s_axis_tready:1,m_axis_tvalid:1,m_axis_tdata:128,m_axis_tid:8,m_axis_tlast:1
KEYS_FIELDS_caraway_ice := $(KEYS_FIELDS_caraway_ice),m_axis_tuser:2,ring_out_valid:1,ring_out_data:32,scan_out:20

# scan_keys_run: level, bench top, plusargs, name
define scan_keys_run
@$(call CHECK_SIM,$(CHECK_DIR)/keys/$(1)/files.f,$(2),$(CHECK_NETLIST_OPTIONS) $(CHECK_ZERO_START) $(3),$(CHECK_DIR)/keys/$(1)/$(4).log); \
  status=$$?; grep -h -e '^SCAN KEYS' -e 'cycles recorded' $(CHECK_DIR)/keys/$(1)/$(4).log; \
  [ $$status -eq 0 ] && grep -q '^SCAN KEYS DONE' $(CHECK_DIR)/keys/$(1)/$(4).log \
  || { echo "scan_keys $(1) run $(4) FAIL"; touch $(CHECK_DIR)/keys/$(1)/failed; }
endef

# scan_keys_compare: level, first record, second record
define scan_keys_compare
@python3 scripts/scan_keys.py compare --level $(1) --fields $(KEYS_FIELDS_$(1)) $(CHECK_DIR)/keys/$(1)/$(2).txt \
  $(CHECK_DIR)/keys/$(1)/$(3).txt || touch $(CHECK_DIR)/keys/$(1)/failed
endef

define scan_keys
@rm -rf $(CHECK_DIR)/keys/$(1)
@mkdir -p $(CHECK_DIR)/keys/$(1)
@python3 scripts/scan_keys.py netlist --level $(1) --chains $(2) $(addprefix --netlist ,$(3)) $(7) \
  --read-sram '$(8)' --include-out $(CHECK_DIR)/keys/$(1)/netlist.svh $(CHECK_TT_LIBS)
@printf '%s\n' +incdir+$(CHECK_DIR)/keys/$(1) +incdir+tb rtl/ice_pkg.sv tb/ice_ref_pkg.sv $(3) $(KIT_CELLS) $(6) $(4) \
  > $(CHECK_DIR)/keys/$(1)/files.f
$(call scan_keys_run,$(1),$(5),+keys=1 +stream=$(CHECK_DIR)/keys/$(1)/keys1.txt \
  +snapshot_out=$(CHECK_DIR)/keys/$(1)/snapshot.txt,keys1)
$(call scan_keys_run,$(1),$(5),+keys=2 +stream=$(CHECK_DIR)/keys/$(1)/keys2.txt \
  +snapshot_in=$(CHECK_DIR)/keys/$(1)/snapshot.txt,keys2)
$(call scan_keys_compare,$(1),keys1,keys2)
$(if $(9),$(call scan_keys_run,$(1),$(5),+keys=1 $(9) +stream=$(CHECK_DIR)/keys/$(1)/second1.txt \
  +snapshot_in=$(CHECK_DIR)/keys/$(1)/snapshot.txt,second1))
$(if $(9),$(call scan_keys_run,$(1),$(5),+keys=2 $(9) +stream=$(CHECK_DIR)/keys/$(1)/second2.txt \
  +snapshot_in=$(CHECK_DIR)/keys/$(1)/snapshot.txt,second2))
$(if $(9),$(call scan_keys_compare,$(1),second1,second2))
@if [ -e $(CHECK_DIR)/keys/$(1)/failed ]; then echo "scan_keys $(1) FAIL"; exit 1; fi; \
  echo "scan_keys $(1) every record equal and known PASS"
endef

check-scan-keys-lane: $(KIT_CELL_DIR)/stamp
	$(call scan_keys,ice_lane,4,$(CHECK_LANE_NETLIST),tb/ice_lane_scan_keys_tb.sv,ice_lane_scan_keys_tb,\
	  sim/fakeram7_64x256.v,,u_key_store.u_sram.u_macro,)

check-scan-keys-top: $(KIT_CELL_DIR)/stamp
	$(call scan_keys,caraway_ice,20,$(SCAN_TOP_NETLISTS),tb/caraway_ice_scan_keys_tb.sv,caraway_ice_scan_keys_tb,\
	  $(CHECK_SRAM_MODELS),$(KEYS_TOP_TRACE),u_key_store.u_sram.u_macro,+ring_stop)

# FLAT TIMING
# check-flat-timing-lane times the lane alone.
flat_timing = FLAT_LEVEL=$(1) FLAT_REPORTS=$(CHECK_DIR)/flat/$(1) CHECK_THREADS=$(CHECK_THREADS) \
  FLAT_SETUP_MARGIN_PS=$(TARGET_SETUP_MARGIN_PS) FLAT_HOLD_MARGIN_PS=$(TARGET_HOLD_MARGIN_PS) \
  FLAT_LANE_NETLIST=$(CHECK_LANE_NETLIST) FLAT_LANE_SPEF=$(CHECK_LANE_SPEF) \
  FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) \
  FLAT_FUNC_SDC=constraints/$(1).func.sdc FLAT_SHIFT_SDC=constraints/$(1).shift.sdc \
  FLAT_LANE_FUNC_SDC=constraints/ice_lane.func.sdc FLAT_LANE_SHIFT_SDC=constraints/ice_lane.shift.sdc \
  FLAT_ENTRY_SDC=constraints/$(1).entry.sdc FLAT_LANE_ENTRY_SDC=constraints/ice_lane.entry.sdc \
  $(PNR_RUN) -log $(CHECK_DIR)/flat/$(1).log scripts/flat_timing.tcl > /dev/null 2>&1; \
  status=$$?; grep -h -e '^flat_timing' -e '^insertion' $(CHECK_DIR)/flat/$(1).log; exit $$status

check-flat-timing:
	@mkdir -p $(CHECK_DIR)/flat
	@$(call flat_timing,caraway_ice)

check-flat-timing-lane:
	@mkdir -p $(CHECK_DIR)/flat
	@$(call flat_timing,ice_lane)

# TARGETS
check-targets:
	@python3 scripts/check_targets.py --lane-def $(CHECK_LANE_DEF) --lane-netlist $(CHECK_LANE_NETLIST) \
	  --top-def $(CHECK_TOP_DEF) --top-netlist $(CHECK_TOP_NETLIST) \
	  $(addprefix --lef ,$(CHECK_LEFS) $(CHECK_LANE_LEF)) \
	  --utilisation $(TARGET_UTILISATION) \
	  --channel-um $(TARGET_CHANNEL_UM) --slvt-pct $(TARGET_SLVT_PCT) --gated-pct $(TARGET_GATED_PCT) $(CHECK_TT_LIBS)

# POWER
# check-power-lane measures u_lane0's netlist in the top's RTL, until the top has a final netlist.
power_runs = python3 scripts/power_runs.py --lane-netlist $(CHECK_LANE_NETLIST) --lane-spef $(CHECK_LANE_SPEF) \
  $(if $(filter caraway_ice,$(1)),--top-netlist $(CHECK_TOP_NETLIST) --top-spef $(CHECK_TOP_SPEF)) \
  --sdc constraints/$(1).func.sdc $(addprefix --model ,$(CHECK_SRAM_MODELS)) --harness tb/ice_power_main.cpp \
  --build $(CHECK_DIR)/power/$(1) --figures $(CHECK_DIR)/power/$(1)/figures.json --runner "$(PNR_RUN)" \
  --threads $(CHECK_THREADS) \
  --idle-pct $(TARGET_IDLE_PCT) --quarter-pct $(TARGET_QUARTER_PCT) $(CHECK_TT_LIBS)

check-power:
	@$(call power_runs,caraway_ice)

check-power-lane:
	@$(call power_runs,ice_lane)

# SPARE CELLS
# spare_report: level, layout, LEF of the level's blocks
spare_report = python3 scripts/spare_report.py --level $(1) --def $(2) $(addprefix --lef ,$(CHECK_LEFS) $(3)) \
  --max-distance-um $(SPARE_MAX_DISTANCE_UM) --min-area-pct $(SPARE_MIN_PCT) --build $(BUILD) \
  --out $(CHECK_DIR)/spares/$(1).rst

# Both levels run, and either failing fails the check.
check-spares:
	@mkdir -p $(CHECK_DIR)/spares
	@status=0; \
	$(call spare_report,ice_lane,$(CHECK_LANE_DEF),) || status=1; \
	$(call spare_report,caraway_ice,$(CHECK_TOP_DEF),$(CHECK_LANE_LEF)) || status=1; \
	exit $$status
