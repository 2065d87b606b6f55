# RELEASE 1.2 ECO
# Release 1.1's sources, constraints and layout scripts build its routed databases unchanged. The ECO
# patches a copy of the sources, synthesises that copy for the equivalence check, and changes each
# level's routed 1.1 database by script. The scripts of 1.1 that write the hand-off files then run in a
# work folder in which rtl/, tb/ and the build folders of both levels are the ECO's.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_WORK := $(ECO_DIR)/work
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREES := rtl tb tests sim designs
ECO_SOURCES := $(shell find $(ECO_TREES) -type f 2>/dev/null | LC_ALL=C sort)

.PHONY: eco-src eco-synth eco-lane eco-top eco-views eco-layout eco-signoff eco-hand-off eco-reports eco-views-timing \
  eco-checks eco-frozen eco-worst-paths

# PATCHED SOURCES
$(ECO_DIR)/src.sha: $(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk FORCE
	$(call write_stamp,patch $(shell patch --version | head -n 1))

$(ECO_SRC)/.patched: $(ECO_DIR)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	for file in $(ECO_PATCHES); do \
	  echo "eco: $$file"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$file || exit 1; \
	done
	@touch $@

eco-src: $(ECO_SRC)/.patched

# SYNTHESIS OF THE PATCHED SOURCES
# The ECO's netlist is the routed 1.1 netlist with the patch's cones copied in. This synthesis of the
# patched sources gives those cones and is the reference of the equivalence check.
ECO_RTL_ice_lane = $(addprefix $(ECO_SRC)/,$(RTL_ice_lane))
ECO_RTL_caraway_ice = $(addprefix $(ECO_SRC)/,$(RTL_caraway_ice))

$(ECO_DIR)/synth/%/inputs.sha: $(ECO_DIR)/src.sha constraints/ice_lane.func.sdc constraints/caraway_ice.func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(call write_stamp,$(SYNTH_VERSION))

$(ECO_DIR)/synth/%/synth.v: $(ECO_DIR)/synth/%/inputs.sha | $(ECO_SRC)/.patched
	rm -rf $(@D)/stages $(@D)/hints
	$(SYNTH) $* $(@D) $(THREADS) $(ECO_RTL_$*) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(@D)/synth.log

eco-synth: $(ECO_DIR)/synth/ice_lane/synth.v $(ECO_DIR)/synth/caraway_ice/synth.v

# WORK FOLDER
# 1.1's layout scripts name their inputs and outputs relative to the project's root, so they run here,
# where rtl/, tb/ and sim/ are the patched copies, build/ice_lane and build/caraway_ice the ECO's own
# folders, and build/release the build folder of 1.1. The work folder is outside the repository, so git
# is pointed at the checkout for the commit that the hand-off files name.
ECO_LINKS := Makefile flow constraints scripts tools eco
ECO_LANE := $(ECO_DIR)/ice_lane
ECO_TOP := $(ECO_DIR)/caraway_ice
ECO_IN_WORK = cd $(ECO_WORK) && GIT_DIR=$(CURDIR)/.git GIT_WORK_TREE=$(CURDIR)

# The layout steps repeat exactly only at one thread count, and the [frozen] tables list the cells
# that a run at this count moves, so it is pinned.
ECO_THREADS := 4
ECO_LAYOUT_RUN := $(PNR) -no_init -threads $(ECO_THREADS) -exit

$(ECO_WORK)/.linked: | $(ECO_SRC)/.patched
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_WORK)/build $(ECO_LANE) $(ECO_TOP) $(ECO_DIR)/synth
	for name in $(ECO_LINKS); do ln -s $(CURDIR)/$$name $(ECO_WORK)/$$name; done
	for name in rtl tb tests sim designs; do ln -s $(abspath $(ECO_SRC))/$$name $(ECO_WORK)/$$name; done
	ln -s $(abspath $(ECO_LANE)) $(ECO_WORK)/build/ice_lane
	ln -s $(abspath $(ECO_TOP)) $(ECO_WORK)/build/caraway_ice
	ln -s $(abspath $(ECO_DIR))/synth $(ECO_WORK)/build/synth
	ln -s $(abspath $(BUILD)) $(ECO_WORK)/build/release
	ln -s $(abspath $(ECO_DIR)) $(ECO_WORK)/build/eco
	mkdir -p $(ECO_WORK)/build/signoff
	for level in ice_lane caraway_ice; do ln -s $(abspath $(BUILD))/signoff/$$level-eco $(ECO_WORK)/build/signoff/$$level; done
	@touch $@

# PATCHED CONES
# eco_cones: level, pins of kept cells whose input cones change
define eco_cones
python3 flow/common/eco_cones.py --patched $(ECO_DIR)/synth/$(1)/synth.v --layout $(BUILD)/$(1)/final.v --top $(1) \
  $(addprefix --target ,$(2)) --out $@
endef

# The netlist of each 1.1 layout is written with its final database.
$(ECO_LANE)/cones.tcl: flow/common/eco_cones.py scripts/netlist.py $(ECO_DIR)/synth/ice_lane/synth.v $(LANE_BUILD)/final.odb | $(ECO_WORK)/.linked
	$(call eco_cones,ice_lane,u_guard.g_srams.u_scrub_enable/A u_guard.g_srams.u_scrub_write/A)

$(ECO_TOP)/cones.tcl: flow/common/eco_cones.py scripts/netlist.py $(ECO_DIR)/synth/caraway_ice/synth.v $(TOP_BUILD)/final.odb | $(ECO_WORK)/.linked
	$(call eco_cones,caraway_ice,u_core_guard.g_srams.u_scrub_enable/A u_core_guard.g_srams.u_scrub_write/A)

# LANE
ECO_LANE_INPUTS := flow/ice_lane/eco_1_2.tcl flow/ice_lane/eco_grid.tcl flow/common/eco_patch.tcl flow/common/eco.tcl $(LANE_COMMON) $(LANE_MODES) \
  constraints/ice_lane.entry.sdc $(ECO_LANE)/cones.tcl $(LANE_BUILD)/final.sha

$(ECO_LANE)/6_eco.sha: $(ECO_LANE_INPUTS) layout-force
	$(layout_stamp)

$(ECO_LANE)/6_eco.odb: $(ECO_LANE)/6_eco.sha | $(LANE_BUILD)/final.odb $(ECO_WORK)/.linked
	$(ECO_IN_WORK) ECO_RELEASE=build/release/ice_lane ECO_CONES=build/ice_lane/cones.tcl \
	  $(ECO_LAYOUT_RUN) -log build/ice_lane/6_eco.log flow/ice_lane/eco_1_2.tcl

$(ECO_LANE)/final.sha: flow/ice_lane/final.tcl $(LANE_COMMON) $(LANE_MODES) $(ECO_LANE)/6_eco.sha layout-force
	$(layout_stamp)

$(ECO_LANE)/final.odb: $(ECO_LANE)/final.sha | $(ECO_LANE)/6_eco.odb
	$(ECO_IN_WORK) $(ECO_LAYOUT_RUN) -log build/ice_lane/final.log flow/ice_lane/final.tcl

eco-lane: $(ECO_LANE)/final.odb

# eco_views: level; one session a corner, as for 1.1
define eco_views
for corner in SS TT FF; do \
  ( $(ECO_IN_WORK) VIEW_LEVEL=$(1) VIEW_CORNER=$$corner $(ECO_LAYOUT_RUN) -log build/$(1)/views_$$corner.log \
    flow/common/views.tcl ) || exit 1; \
done
endef

# eco_view_sdc: level; the entry mode's constraints are written by the same script with the entry SDC in
# the place of shift's, and renamed, ahead of shift's own
define eco_view_sdc
( $(ECO_IN_WORK) VIEW_LEVEL=$(1) $(OPENROAD) -log build/$(1)/view_spef.log flow/common/view_spef.tcl > /dev/null ) \
  || { tail -n 20 $(ECO_DIR)/$(1)/view_spef.log; exit 1; }
for corner in SS TT FF; do \
  for mode in func entry shift; do \
    sdc_mode=$$mode; entry=; \
    if [ $$mode = entry ]; then sdc_mode=shift; entry=LAYOUT_SHIFT_SDC=constraints/$(1).entry.sdc; fi; \
    log=build/$(1)/view_sdc_$${mode}_$$corner.log; \
    ( $(ECO_IN_WORK) env $$entry VIEW_LEVEL=$(1) VIEW_CORNER=$$corner VIEW_MODE=$$sdc_mode $(OPENROAD) -log $$log \
      flow/common/view_sdc.tcl > /dev/null ) || { tail -n 20 $(ECO_DIR)/$(1)/view_sdc_$${mode}_$$corner.log; exit 1; }; \
    if [ $$mode = entry ]; then \
      sed 's/ in mode shift / in mode entry /' $(ECO_DIR)/$(1)/views/$(1).shift.$$corner.sdc > $(ECO_DIR)/$(1)/views/$(1).entry.$$corner.sdc; \
      rm $(ECO_DIR)/$(1)/views/$(1).shift.$$corner.sdc; \
    fi; \
    grep -h '^view_sdc:' $(ECO_DIR)/$(1)/view_sdc_$${mode}_$$corner.log; \
  done; \
done
endef

$(ECO_LANE)/views.sha: flow/common/views.tcl $(LANE_COMMON) $(LANE_SDC) $(ECO_LANE)/final.sha layout-force
	$(layout_stamp)

$(ECO_LANE)/ice_lane_SS.lib: $(ECO_LANE)/views.sha | $(ECO_LANE)/final.odb
	$(call eco_views,ice_lane)

$(ECO_LANE)/view_sdc.sha: flow/common/view_spef.tcl flow/common/view_sdc.tcl $(LANE_COMMON) $(LANE_MODES) \
  constraints/ice_lane.entry.sdc $(ECO_LANE)/final.sha layout-force
	$(timer_stamp)

$(ECO_LANE)/views/ice_lane.func.SS.sdc: $(ECO_LANE)/view_sdc.sha | $(ECO_LANE)/final.odb
	@$(call eco_view_sdc,ice_lane)

$(ECO_LANE)/gds.sha: flow/common/merge_gds.py flow/layout.mk $(ECO_LANE)/final.sha layout-force
	$(layout_stamp)

$(ECO_LANE)/final.gds: $(ECO_LANE)/gds.sha | $(ECO_LANE)/final.odb
	$(call merge_gds,$(ECO_LANE)/final.def,$@,$(PLATFORM_DIR)/lef/fakeram7_64x256.lef,)

# TOP
ECO_LANE_VIEWS := $(ECO_LANE)/final.sha $(ECO_LANE)/views.sha
ECO_TOP_INPUTS := flow/caraway_ice/eco_1_2.tcl flow/common/eco_patch.tcl flow/common/eco.tcl $(TOP_COMMON) $(TOP_MODES) \
  constraints/caraway_ice.entry.sdc $(ECO_TOP)/cones.tcl $(TOP_BUILD)/final.sha $(ECO_LANE_VIEWS)

$(ECO_TOP)/6_eco.sha: $(ECO_TOP_INPUTS) layout-force
	$(layout_stamp)

$(ECO_TOP)/6_eco.odb: $(ECO_TOP)/6_eco.sha | $(TOP_BUILD)/final.odb $(ECO_LANE)/ice_lane_SS.lib $(ECO_WORK)/.linked
	$(ECO_IN_WORK) ECO_RELEASE=build/release/caraway_ice ECO_CONES=build/caraway_ice/cones.tcl \
	  $(ECO_LAYOUT_RUN) -log build/caraway_ice/6_eco.log flow/caraway_ice/eco_1_2.tcl

$(ECO_TOP)/final.sha: flow/caraway_ice/final.tcl $(TOP_COMMON) $(TOP_MODES) $(ECO_TOP)/6_eco.sha layout-force
	$(layout_stamp)

$(ECO_TOP)/final.odb: $(ECO_TOP)/final.sha | $(ECO_TOP)/6_eco.odb
	$(ECO_IN_WORK) $(ECO_LAYOUT_RUN) -log build/caraway_ice/final.log flow/caraway_ice/final.tcl

$(ECO_TOP)/views.sha: flow/common/views.tcl $(TOP_COMMON) $(TOP_SDC) $(ECO_TOP)/final.sha layout-force
	$(layout_stamp)

$(ECO_TOP)/caraway_ice_SS.lib: $(ECO_TOP)/views.sha | $(ECO_TOP)/final.odb
	$(call eco_views,caraway_ice)

$(ECO_TOP)/view_sdc.sha: flow/common/view_spef.tcl flow/common/view_sdc.tcl $(TOP_COMMON) $(TOP_MODES) \
  constraints/caraway_ice.entry.sdc $(ECO_LANE_VIEWS) $(ECO_TOP)/final.sha layout-force
	$(timer_stamp)

$(ECO_TOP)/views/caraway_ice.func.SS.sdc: $(ECO_TOP)/view_sdc.sha | $(ECO_TOP)/final.odb $(ECO_LANE)/ice_lane_SS.lib
	@$(call eco_view_sdc,caraway_ice)

$(ECO_TOP)/gds.sha: flow/common/merge_gds.py flow/layout.mk $(ECO_TOP)/final.sha $(ECO_LANE)/gds.sha layout-force
	$(layout_stamp)

$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.sha | $(ECO_TOP)/final.odb $(ECO_LANE)/final.gds
	$(call merge_gds,$(ECO_TOP)/final.def,$@,$(addprefix $(PLATFORM_DIR)/lef/,fakeram_256x128.lef \
	  fakeram7_256x32.lef) $(ECO_LANE)/ice_lane.lef,$(ECO_LANE)/final.gds)

eco-top: $(ECO_TOP)/final.odb
eco-layout: $(ECO_LANE)/final.gds $(ECO_TOP)/final.gds
eco-views: $(ECO_LANE)/ice_lane_SS.lib $(ECO_LANE)/views/ice_lane.func.SS.sdc $(ECO_TOP)/caraway_ice_SS.lib \
  $(ECO_TOP)/views/caraway_ice.func.SS.sdc

# OWN CHECKS
# The project's own checks run in the work folder on the ECO's netlists and patched benches. The guards
# have two more flops off the chains each where they scrub, and the shift enables' two cycles leave one
# cycle less of flush for the longest chain.
ECO_CHECK_OPTIONS := FLAT_ENTRY=1 CHECK_THREADS=$(CHECK_THREADS) \
  SCAN_LANE_TRACE="--longest 1982 --guard-flops 6" \
  SCAN_TOP_TRACE="--block ice_lane=4:1982:6 --clock 19=ring_clk --longest 1790 --guard-flops 16"

ECO_MAKE = GIT_DIR=$(CURDIR)/.git GIT_WORK_TREE=$(CURDIR) $(MAKE) --no-print-directory -C $(ECO_WORK)

eco-checks: $(ECO_WORK)/.linked
	$(ECO_MAKE) own-checks $(ECO_CHECK_OPTIONS)

eco-check-%: $(ECO_WORK)/.linked
	$(ECO_MAKE) check-$* $(ECO_CHECK_OPTIONS)

# FROZEN TABLES
# The [frozen] table of each ECO configuration is written from the 1.1 and ECO layouts and committed.
ECO_FROZEN_REASON_ice_lane := the ECO adds the scrub enable registers and their cones, a gate on each SRAM write data bit (in the place of the bit's last buffer or inverter where that drives only the pin) and repair of the trees of the guard's outputs
ECO_FROZEN_REASON_caraway_ice := the ECO adds the core guard's scrub enable registers and their cones, an AND gate on each SRAM write data bit and repair of the trees of the guards' outputs
ECO_FROZEN_REGISTERS_ice_lane := 'u_guard.g_srams.noscan_scrub_*'
ECO_FROZEN_REGISTERS_caraway_ice := 'u_core_guard.g_srams.noscan_scrub_*'
ECO_FROZEN_NEW_ice_lane := 'eco_*' $(ECO_FROZEN_REGISTERS_ice_lane)
ECO_FROZEN_NEW_caraway_ice := 'eco_*' $(ECO_FROZEN_REGISTERS_caraway_ice)

signoff/%_eco.frozen.toml: scripts/eco_frozen.py $(BUILD)/%/final.def $(ECO_DIR)/%/final.def
	python3 scripts/eco_frozen.py --start $(BUILD)/$*/final.def --final $(ECO_DIR)/$*/final.def \
	  $(addprefix --new ,$(ECO_FROZEN_NEW_$*)) $(addprefix --registers ,$(ECO_FROZEN_REGISTERS_$*)) \
	  --reason "$(ECO_FROZEN_REASON_$*)" --out $@

eco-frozen: signoff/ice_lane_eco.frozen.toml signoff/caraway_ice_eco.frozen.toml

# HAND-OFF AND SIGN-OFF
# The hand-off views, the reports and the checks of the views run in the work folder on the ECO's
# layouts. Its build/signoff holds the ECO configurations' runs under the levels' names.
ECO_HAND_OFF := LAYOUT_TARGETS= VIEW_TARGETS= VIEW_MODES="func shift entry" \
  REPORT_SOURCES=build/release/caraway_ice/power_sources.toml

eco-hand-off: eco-layout eco-views $(TOP_BUILD)/power_sources.toml
	$(ECO_MAKE) views $(ECO_HAND_OFF)

eco-reports: $(ECO_WORK)/.linked $(TOP_BUILD)/power_sources.toml
	$(ECO_MAKE) reports $(ECO_HAND_OFF) $(ECO_CHECK_OPTIONS)

eco-views-timing: $(ECO_WORK)/.linked
	$(ECO_MAKE) check-views-timing $(ECO_HAND_OFF) $(ECO_CHECK_OPTIONS)

ECO_SIGNOFF_SCRIPTS := eco-checks eco-worst-paths eco-reports eco-views-timing

eco-signoff: eco-hand-off
	@failed=0; \
	signoff run signoff/ice_lane_eco.toml -j $(SIGNOFF_JOBS_LANE) $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	signoff run signoff/caraway_ice_eco.toml -j $(SIGNOFF_JOBS_TOP) $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	$(foreach script,$(ECO_SIGNOFF_SCRIPTS),$(MAKE) --no-print-directory $(script) || failed=$$((failed + 1));) \
	echo "signoff: $$failed steps failed"; test $$failed -eq 0

# WORST PATHS
# The page of the ECO's runs, with the entry mode, written in the work folder from the ECO's sign-off
# runs and its flat timing check. The runs' recorded inputs are named from the project's build folder.
eco-worst-paths: $(ECO_WORK)/.linked
	$(ECO_MAKE) worst-paths WORST_MODES="func shift entry" WORST_PAGE=$(CURDIR)/runs/worst_paths.rst \
	  WORST_INPUTS_BUILD=build/release WORST_LANE_VIEW_INPUT=build/eco/ice_lane/ice_lane_SS.lib \
	  $(ECO_HAND_OFF)
