include tools/tools.mk

BUILD := build
SYNTH_DIR := $(BUILD)/synth
SIM_DIR := $(BUILD)/sim
RUNS_DIR := $(BUILD)/signoff-runs
VIEWS_DIR := $(BUILD)/views

# LAYOUT
# The layout's own make fragment gives the stage targets; these name what the rest of this file uses.
LANE_SDC := constraints/ice_lane.func.sdc
TOP_SDC := constraints/caraway_ice.func.sdc
LANE_PLACE_TARGET := lane-place
LANE_PLACED_DEF := $(BUILD)/ice_lane/3_place.def
LANE_PLACED_NETLIST := $(BUILD)/ice_lane/3_place.v
FLOORPLAN_CHECK_TARGET := check-floorplan
LAYOUT_TARGETS := lane-place top-place
VIEW_TARGETS :=
SIGNOFF_SCRIPTS :=
-include flow/layout.mk

# The project's own sign-off checks and the hand-off reports add their targets to SIGNOFF_SCRIPTS.
-include scripts/checks.mk
-include scripts/reports.mk
-include scripts/worst_paths.mk
-include scripts/views.mk

.DELETE_ON_ERROR:
.SECONDEXPANSION:
.SECONDARY:
.PHONY: all sim model synth synth-lane synth-top equiv-lane equiv-top layout views signoff lock ci FORCE

all: synth sim

# DESIGN FILES
design_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))$(2); print(" ".join(value) if isinstance(value, list) else value)' designs/$(1).json)

RTL_ice_lane := $(call design_field,ice_lane,["files"])
RTL_caraway_ice := $(call design_field,caraway_ice,["files"])
BENCH_TOP := $(call design_field,caraway_ice,["bench"]["top"])
BENCH_FILES := $(call design_field,caraway_ice,["bench"]["files"])
SIM_MODELS := $(wildcard sim/*.v)

# CONTENT STAMPS
# A stamp holds the checksums of a stage's inputs and the versions of its tools. It is rewritten only when
# these change, so a stage is redone on a change of content and not of date.
define write_stamp
@mkdir -p $(@D)
@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# SIMULATION
# The bench runs in Verilator as in sign-off, with the SRAM and clock-gate models of sim/. A run passes when
# its last line, the simulator's own report aside, is BENCH PASS and nothing failed before it.
VERILATOR_VERSION := $(shell verilator --version 2>/dev/null)

$(SIM_DIR)/inputs.sha: $(RTL_caraway_ice) $(SIM_MODELS) $(BENCH_FILES) FORCE
	$(call write_stamp,$(VERILATOR_VERSION))

$(SIM_DIR)/obj/bench: $(SIM_DIR)/inputs.sha
	verilator --cc --main --exe --timing --timescale 1ns/1ps --prefix Vbench -o bench \
	  --output-groups $(THREADS) --output-split-cfuncs 1000 -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module $(BENCH_TOP) -Mdir $(SIM_DIR)/obj \
	  $(RTL_caraway_ice) $(SIM_MODELS) $(BENCH_FILES) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(SIM_DIR)/build.log; exit 1; }
	$(MAKE) -s -C $(SIM_DIR)/obj -f Vbench.mk -j $(THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(SIM_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(SIM_DIR)/build.log; exit 1; }

sim: $(SIM_DIR)/obj/bench
	@python3 -c 'import json; print("\n".join(json.load(open("designs/caraway_ice.json"))["bench"]["plusargs"]))' \
	  > $(SIM_DIR)/runs.txt
	@passed=0; failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  $(SIM_DIR)/obj/bench +verilator+seed+1 $$args +period_ns=1 > $(SIM_DIR)/$$name.log 2>&1 < /dev/null; \
	  if [ "$$(grep -v '^- ' $(SIM_DIR)/$$name.log | tail -n 1)" = "BENCH PASS" ] \
	    && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $(SIM_DIR)/$$name.log; then \
	    passed=$$((passed + 1)); echo "pass  $$name"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$name ($(SIM_DIR)/$$name.log)"; \
	  fi; \
	done < $(SIM_DIR)/runs.txt; \
	echo "bench: $$passed passed, $$failed failed"; test $$failed -eq 0

# MODEL
model:
	python3 -m pytest -q model

# SYNTHESIS
$(SYNTH_DIR)/%/inputs.sha: $$(RTL_$$*) constraints/$$*.func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(call write_stamp,$(SYNTH_VERSION))

$(SYNTH_DIR)/%/synth.v: $(SYNTH_DIR)/%/inputs.sha
	rm -rf $(@D)/stages $(@D)/hints
	$(SYNTH) $* $(@D) $(THREADS) $(RTL_$*) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(@D)/synth.log

synth-lane: $(SYNTH_DIR)/ice_lane/synth.v
synth-top: $(SYNTH_DIR)/caraway_ice/synth.v
synth: synth-lane synth-top

# EQUIVALENCE
# equiv-LEVEL proves a netlist of the level equal to its RTL: the synthesized one unless NETLIST names another.
$(SYNTH_DIR)/%/ref.v: $(SYNTH_DIR)/%/inputs.sha
	$(SYNTH_REF) --top $* $(if $(filter caraway_ice,$*),--blackbox ice_lane) -o $@ $(RTL_$*) \
	  > $(@D)/ref.log 2>&1 || { tail -n 30 $(@D)/ref.log; exit 1; }

equiv-lane: NETLIST ?= $(SYNTH_DIR)/ice_lane/synth.v
equiv-lane: $(SYNTH_DIR)/ice_lane/ref.v $(SYNTH_DIR)/ice_lane/synth.v
	$(call equiv_check,ice_lane,$(NETLIST),'clk',on,rst_n: 0)

equiv-top: NETLIST ?= $(SYNTH_DIR)/caraway_ice/synth.v
equiv-top: $(SYNTH_DIR)/caraway_ice/ref.v $(SYNTH_DIR)/caraway_ice/synth.v
	$(call equiv_check,caraway_ice,$(NETLIST),'clk'$(comma) 'ring_clk',off,rst_n: 0$(comma) ring_rst_n: 0)

# LAYOUT AND HAND-OFF VIEWS
# Each level is handed over as GDS, abstract, timing views at the three corners, netlist, parasitics at each
# corner and constraints of both modes. The abstract is checked for its supply pins and pin edges first.
layout: $(LAYOUT_TARGETS)

VIEW_CORNERS := SS TT FF
VIEW_MODES ?= func shift entry
ABSTRACT_ice_lane := --side '*=south' --supply VDD=POWER=M6 --supply VSS=GROUND=M6
ABSTRACT_caraway_ice := --side 's_axis_*=west' --side 'm_axis_*=east' --side '*=south' \
  --supply VDD=POWER=M9 --supply VSS=GROUND=M9

define VIEWS_README
Caraway-ICE hand-off views, written by make views at commit $(shell git rev-parse --short HEAD).

Each level has its merged GDS, LEF abstract, timing models at SS, TT and FF,
final netlist with scan inserted, parasitics at each corner, and the
constraints of each mode at each corner: functional, scan shift and, from
release 1.2, test entry at the functional clocks. The top's netlist holds
ice_lane as four instances, and its GDS holds the lane's.

The timing models leave out:
- power, both internal and leakage (the power report gives each level's power);
- the scan shift and entry modes, since they are timed from the functional constraints
  with scan_en at 0;
- the driving cell of the clock and the inputs, which the parent supplies;
- paths between the level's own registers, which its own sign-off covers;
- on-chip variation tables, noise and crosstalk.
Each model's arcs through an SRAM rest on the SRAMs' typical-only views,
derated by 10%, and are estimates at every corner.

The PDK has one extraction rule set, with a single process corner, so the
SPEF of each corner holds the same parasitics. They are extracted from the
final layout with that set, as the sign-off run extracts them. The SRAMs are
empty cells in the GDS, since the PDK ships only their abstracts.

The constraints (LEVEL.MODE.CORNER.sdc, in ps and fF) hold the clocks, case
analysis, derates, drivers, loads, design rules and exceptions as the timer
resolved them on the final layout, in plain SDC. Sign-off counts the port
delays from the clock arrival at the register nearest the registers' mean
arrival, the late arrival for -max and the early one for -min. That arrival
differs by corner, so each file holds the sums for its own corner, and its
header names the register. Where case analysis holds a clock gate's ENA or SE
pin at 1 (every gate in shift mode), the file sets that pin to don't care.
Otherwise OpenSTA drops the gate's rising arc and leaves the registers behind
it untimed, while sign-off times them.

A fresh OpenSTA session that reads only these files, the PDK's cell libraries
of the corner, the SRAM views and, at the top, the lane's timing views must
give each level's worst setup and hold slack in each mode at SS and FF within
1 ps of the sign-off run of the same layout. make check-views-timing, which
make signoff runs after the sign-off runs, appends its table below.
endef
export VIEWS_README

views: layout $(VIEW_TARGETS)
	rm -rf $(VIEWS_DIR)
	$(foreach level,ice_lane caraway_ice, \
	  python3 scripts/check_abstract.py --lef $(BUILD)/$(level)/$(level).lef --macro $(level) $(ABSTRACT_$(level)) && \
	  python3 scripts/check_gds_outline.py --gds $(BUILD)/$(level)/final.gds --lef $(BUILD)/$(level)/$(level).lef \
	    --macro $(level) --layer-names $(PLATFORM_DIR)/KLayout/asap7.lyp && \
	  mkdir -p $(VIEWS_DIR)/$(level) && \
	  cp $(BUILD)/$(level)/final.gds $(VIEWS_DIR)/$(level)/$(level).gds && \
	  cp $(BUILD)/$(level)/final.v $(VIEWS_DIR)/$(level)/$(level).v && \
	  cp $(BUILD)/$(level)/$(level).lef $(addprefix $(BUILD)/$(level)/$(level)_,$(addsuffix .lib,$(VIEW_CORNERS))) \
	    $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(level)/views/$(level).$(mode).$(corner).sdc)) \
	    $(VIEWS_DIR)/$(level)/ && \
	  $(foreach corner,$(VIEW_CORNERS),cp $(BUILD)/$(level)/views/$(level).spef $(VIEWS_DIR)/$(level)/$(level)_$(corner).spef &&) \
	  true &&) true
	printf '%s\n' "$$VIEWS_README" > $(VIEWS_DIR)/README.txt

# SIGN-OFF
lock:
	signoff lock

# The top is read flat with its four lanes, and its whole run has fitted in memory at six cores.
SIGNOFF_JOBS_LANE := 8
SIGNOFF_JOBS_TOP := 6
SIGNOFF_FLAGS ?=

# Every step runs, so that one failure does not hide the next.
signoff: views
	@failed=0; \
	signoff run signoff/ice_lane.toml -j $(SIGNOFF_JOBS_LANE) $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	signoff run signoff/caraway_ice.toml -j $(SIGNOFF_JOBS_TOP) $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	$(foreach script,$(SIGNOFF_SCRIPTS),$(MAKE) --no-print-directory $(script) || failed=$$((failed + 1));) \
	echo "signoff: $$failed steps failed"; test $$failed -eq 0

# CI
# The steps run in three chains side by side, each with its own share of the cores, and each step
# writes its own log. Every step runs, and the closing lines give each step's time and verdict.
CI_STEPS := lock bench-lane bench-top model place-lane equiv-lane early-lane early-top floorplan
CI_CHAINS := bench-top,lock:bench-lane:model,place-lane:equiv-lane:early-lane:early-top:floorplan
CI_THREADS := 5
CI_DIR := $(BUILD)/ci
.PHONY: $(addprefix ci-,$(CI_STEPS))

ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR); \
	for chain in $(subst $(comma), ,$(CI_CHAINS)); do \
	  ( for step in $$(echo $$chain | tr : ' '); do \
	      start=$$(date +%s); \
	      if $(MAKE) --no-print-directory ci-$$step THREADS=$(CI_THREADS) > $(CI_DIR)/$$step.log 2>&1; then \
	        verdict=passed; else verdict=failed; fi; \
	      echo "$$verdict $$(( $$(date +%s) - start ))" > $(CI_DIR)/$$step.result; \
	    done ) & \
	done; \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  tail -n 25 $(CI_DIR)/$$step.log 2>/dev/null; \
	  if [ "$$(cut -d' ' -f1 $(CI_DIR)/$$step.result 2>/dev/null)" = passed ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "CI STEP FAILED: $$step"; \
	  fi; \
	done; \
	for step in $(CI_STEPS); do \
	  printf 'ci step %-12s %s\n' $$step "$$(cat $(CI_DIR)/$$step.result 2>/dev/null || echo 'no result')"; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

ci-lock:
	signoff lock

ci-bench-lane:
	signoff run signoff/ice_lane.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(RUNS_DIR)/ci-ice_lane-bench

ci-bench-top:
	signoff run signoff/caraway_ice.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(RUNS_DIR)/ci-caraway_ice-bench

ci-model: model

ci-place-lane: $(LANE_PLACE_TARGET)

# The steps on the placed lane place it first, so that they never judge an older layout.
ci-equiv-lane: $(LANE_PLACE_TARGET)
	$(MAKE) --no-print-directory equiv-lane NETLIST=$(LANE_PLACED_NETLIST)

ci-early-lane: $(LANE_PLACE_TARGET)
	signoff run signoff/ice_lane.toml --early $(LANE_PLACED_DEF) -j $(THREADS) --out $(RUNS_DIR)/ci-ice_lane-early

# The top's early run takes the lane as a block without views. CI lays out no lane, and views that an
# earlier whole run left in a reused build folder may come from another commit, so the run points the
# layout folder at one that CI keeps empty, and its verdict is the same in a fresh and in a reused build.
# With the lane's views the run also judges whether each exception matches a path, and the ring guard's
# two shift-enable lines in the entry constraints then match none, since the top's chains are stitched
# only at placement; the whole run judges them on the stitched netlist.
CI_NO_LAYOUT := $(CI_DIR)/no-layout
ci-early-top: $(SYNTH_DIR)/caraway_ice/synth.v
	@rm -rf $(CI_NO_LAYOUT); mkdir -p $(CI_NO_LAYOUT)
	signoff run signoff/caraway_ice.toml --early $(SYNTH_DIR)/caraway_ice/synth.v -j $(THREADS) \
	  -D layout=$(CI_NO_LAYOUT) --out $(RUNS_DIR)/ci-caraway_ice-early

ci-floorplan: $(FLOORPLAN_CHECK_TARGET)

