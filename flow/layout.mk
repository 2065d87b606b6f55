# LAYOUT TOOLS
OPENROAD ?= openroad -threads 4 -no_init -exit
LAYOUT_RUN = $(PNR_RUN)
KLAYOUT ?= klayout
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# Names the main Makefile asks of this fragment.
FLOORPLAN_CHECK_TARGET := check-floorplan
LAYOUT_TARGETS := lane-final top-final
VIEW_TARGETS := lane-views lane-gds lane-sdc top-views top-gds top-sdc

# CONTENT STAMPS
# A stage's stamp holds the checksums of its inputs, the stamp of the stage before it among them,
# and the version of the router. It is rewritten only when that changes, and the stage's database
# depends on it alone, so a stage is redone on a change of content and not of date.
define layout_stamp
@mkdir -p $(@D)
@{ echo 'router $(PNR_VERSION)'; sha256sum $(filter-out layout-force,$^); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# layout_stage: build folder, stage, script, inputs, database of the stage before, environment.
# That database is an order-only input, so that it exists, while its stamp decides whether to redo.
define layout_stage
$(1)/$(2).sha: $(3) $(4) layout-force
	$$(layout_stamp)

$(1)/$(2).odb: $(1)/$(2).sha | $(5)
	$(6) $$(LAYOUT_RUN) -log $(1)/$(2).log $(3)
endef

.PHONY: layout-force

# LANE
LANE_BUILD := build/ice_lane
LANE_NETLIST ?= build/synth/ice_lane/synth.v
LANE_SDC ?= constraints/ice_lane.func.sdc
LANE_SHIFT_SDC ?= constraints/ice_lane.shift.sdc
LANE_COMMON := flow/ice_lane/setup.tcl flow/common/timing.tcl
LANE_MODES := $(LANE_SDC) $(LANE_SHIFT_SDC) constraints/ice_lane.entry.sdc
LANE_ENV := LAYOUT_NETLIST=$(LANE_NETLIST) LAYOUT_SDC=$(LANE_SDC) LAYOUT_SHIFT_SDC=$(LANE_SHIFT_SDC)

$(eval $(call layout_stage,$(LANE_BUILD),1_floorplan,flow/ice_lane/floorplan.tcl,\
  $(LANE_COMMON) flow/common/floorplan.tcl flow/common/scan.tcl $(LANE_NETLIST),,$(LANE_ENV)))
$(eval $(call layout_stage,$(LANE_BUILD),2_pdn,flow/ice_lane/pdn.tcl,\
  $(LANE_COMMON) flow/common/floorplan.tcl $(LANE_BUILD)/1_floorplan.sha,$(LANE_BUILD)/1_floorplan.odb,$(LANE_ENV)))
$(eval $(call layout_stage,$(LANE_BUILD),3_place,flow/ice_lane/place.tcl,\
  $(LANE_COMMON) flow/common/floorplan.tcl flow/common/scan.tcl flow/common/spares.tcl $(LANE_MODES) $(LANE_BUILD)/2_pdn.sha,\
  $(LANE_BUILD)/2_pdn.odb,$(LANE_ENV)))
$(eval $(call layout_stage,$(LANE_BUILD),4_clock,flow/ice_lane/clock.tcl,\
  $(LANE_COMMON) flow/common/scan.tcl flow/common/spares.tcl $(LANE_MODES) $(LANE_BUILD)/3_place.sha,$(LANE_BUILD)/3_place.odb,$(LANE_ENV)))
$(eval $(call layout_stage,$(LANE_BUILD),5_route,flow/ice_lane/route.tcl,\
  $(LANE_COMMON) $(LANE_MODES) $(LANE_BUILD)/4_clock.sha,$(LANE_BUILD)/4_clock.odb,$(LANE_ENV)))
$(eval $(call layout_stage,$(LANE_BUILD),6_eco,flow/ice_lane/eco.tcl,\
  $(LANE_COMMON) flow/common/eco.tcl $(LANE_MODES) $(LANE_BUILD)/5_route.sha,$(LANE_BUILD)/5_route.odb,$(LANE_ENV)))
$(eval $(call layout_stage,$(LANE_BUILD),final,flow/ice_lane/final.tcl,\
  $(LANE_COMMON) $(LANE_MODES) $(LANE_BUILD)/6_eco.sha,$(LANE_BUILD)/6_eco.odb,$(LANE_ENV)))

# Timing views, one session for each corner: level, environment.
define write_views
for corner in SS TT FF; do \
  VIEW_LEVEL=$(1) VIEW_CORNER=$$corner $(2) $(LAYOUT_RUN) -log build/$(1)/views_$$corner.log flow/common/views.tcl || exit 1; \
done
endef

$(LANE_BUILD)/views.sha: flow/common/views.tcl $(LANE_COMMON) $(LANE_SDC) $(LANE_BUILD)/final.sha layout-force
	$(layout_stamp)

$(LANE_BUILD)/ice_lane_SS.lib: $(LANE_BUILD)/views.sha | $(LANE_BUILD)/final.odb
	$(call write_views,ice_lane,$(LANE_ENV))

# HAND-OFF PARASITICS AND CONSTRAINTS
# OpenROAD extracts and times the final layout from its DEF, as sign-off does. With the router's own
# extraction the lane's setup slack at SS read 3.8 ps below sign-off's. The parasitics serve every
# corner, and the constraints take one session a mode and corner: level, environment.
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)

define timer_stamp
@mkdir -p $(@D)
@{ echo 'timer $(OPENROAD_VERSION)'; sha256sum $(filter-out layout-force,$^); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

define write_view_sdc
VIEW_LEVEL=$(1) $(2) $(OPENROAD) -log build/$(1)/view_spef.log flow/common/view_spef.tcl > /dev/null \
  || { tail -n 20 build/$(1)/view_spef.log; exit 1; }; \
for corner in SS TT FF; do \
  for mode in $(VIEW_MODES); do \
    log=build/$(1)/view_sdc_$${mode}_$$corner.log; \
    VIEW_LEVEL=$(1) VIEW_CORNER=$$corner VIEW_MODE=$$mode $(2) $(OPENROAD) -log $$log flow/common/view_sdc.tcl > /dev/null \
      || { tail -n 20 $$log; exit 1; }; \
    grep -h '^view_sdc:' $$log; \
  done; \
done
endef

$(LANE_BUILD)/view_sdc.sha: flow/common/view_spef.tcl flow/common/view_sdc.tcl $(LANE_COMMON) $(LANE_MODES) \
  $(LANE_BUILD)/final.sha layout-force
	$(timer_stamp)

$(LANE_BUILD)/views/ice_lane.func.SS.sdc: $(LANE_BUILD)/view_sdc.sha | $(LANE_BUILD)/final.odb
	@$(call write_view_sdc,ice_lane,$(LANE_ENV))

# GDS
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# merge_gds: DEF, GDS, macro LEFs, macro GDS
define merge_gds
$(KLAYOUT) -zz -r flow/common/merge_gds.py -rd def_file=$(1) -rd gds_file=$(2) \
  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(CELL_LEFS) $(3)" \
  -rd cell_gds="$(CELL_GDS) $(4)" -rd empty_cells="fakeram*" > $(2:.gds=_gds.log) 2>&1 \
  || { tail -n 20 $(2:.gds=_gds.log); exit 1; }
endef

$(LANE_BUILD)/gds.sha: flow/common/merge_gds.py flow/layout.mk $(LANE_BUILD)/final.sha layout-force
	$(layout_stamp)

$(LANE_BUILD)/final.gds: $(LANE_BUILD)/gds.sha | $(LANE_BUILD)/final.odb
	$(call merge_gds,$(LANE_BUILD)/final.def,$@,$(PLATFORM_DIR)/lef/fakeram7_64x256.lef,)

# TOP
TOP_BUILD := build/caraway_ice
TOP_NETLIST ?= build/synth/caraway_ice/synth.v
TOP_SDC ?= constraints/caraway_ice.func.sdc
TOP_SHIFT_SDC ?= constraints/caraway_ice.shift.sdc
TOP_COMMON := flow/caraway_ice/setup.tcl flow/common/timing.tcl
TOP_MODES := $(TOP_SDC) $(TOP_SHIFT_SDC) constraints/caraway_ice.entry.sdc
TOP_ENV := LAYOUT_NETLIST=$(TOP_NETLIST) LAYOUT_SDC=$(TOP_SDC) LAYOUT_SHIFT_SDC=$(TOP_SHIFT_SDC)

# The top takes the routed lane's abstract and its timing views.
LANE_VIEWS := $(LANE_BUILD)/final.sha $(LANE_BUILD)/views.sha

$(eval $(call layout_stage,$(TOP_BUILD),1_floorplan,flow/caraway_ice/floorplan.tcl,\
  $(TOP_COMMON) flow/common/floorplan.tcl flow/common/scan.tcl $(TOP_NETLIST) $(LANE_VIEWS),\
  $(LANE_BUILD)/final.odb $(LANE_BUILD)/ice_lane_SS.lib,$(TOP_ENV)))
$(eval $(call layout_stage,$(TOP_BUILD),2_pdn,flow/caraway_ice/pdn.tcl,\
  $(TOP_COMMON) flow/common/floorplan.tcl $(TOP_BUILD)/1_floorplan.sha,$(TOP_BUILD)/1_floorplan.odb,$(TOP_ENV)))
$(eval $(call layout_stage,$(TOP_BUILD),3_place,flow/caraway_ice/place.tcl,\
  $(TOP_COMMON) flow/common/floorplan.tcl flow/common/scan.tcl flow/common/spares.tcl $(TOP_MODES) $(LANE_VIEWS) $(TOP_BUILD)/2_pdn.sha,\
  $(TOP_BUILD)/2_pdn.odb $(LANE_BUILD)/ice_lane_SS.lib,$(TOP_ENV)))
$(eval $(call layout_stage,$(TOP_BUILD),4_clock,flow/caraway_ice/clock.tcl,\
  $(TOP_COMMON) flow/common/scan.tcl flow/common/spares.tcl $(TOP_MODES) $(TOP_BUILD)/3_place.sha,$(TOP_BUILD)/3_place.odb,$(TOP_ENV)))
$(eval $(call layout_stage,$(TOP_BUILD),5_route,flow/caraway_ice/route.tcl,\
  $(TOP_COMMON) $(TOP_MODES) $(TOP_BUILD)/4_clock.sha,$(TOP_BUILD)/4_clock.odb,$(TOP_ENV)))
$(eval $(call layout_stage,$(TOP_BUILD),6_eco,flow/caraway_ice/eco.tcl,\
  $(TOP_COMMON) flow/common/eco.tcl $(TOP_MODES) $(TOP_BUILD)/5_route.sha,$(TOP_BUILD)/5_route.odb,$(TOP_ENV)))
$(eval $(call layout_stage,$(TOP_BUILD),final,flow/caraway_ice/final.tcl,\
  $(TOP_COMMON) $(TOP_MODES) $(TOP_BUILD)/6_eco.sha,$(TOP_BUILD)/6_eco.odb,$(TOP_ENV)))

$(TOP_BUILD)/views.sha: flow/common/views.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_BUILD)/final.sha layout-force
	$(layout_stamp)

$(TOP_BUILD)/caraway_ice_SS.lib: $(TOP_BUILD)/views.sha | $(TOP_BUILD)/final.odb
	$(call write_views,caraway_ice,$(TOP_ENV))

$(TOP_BUILD)/view_sdc.sha: flow/common/view_spef.tcl flow/common/view_sdc.tcl $(TOP_COMMON) $(TOP_MODES) \
  $(LANE_VIEWS) $(TOP_BUILD)/final.sha layout-force
	$(timer_stamp)

$(TOP_BUILD)/views/caraway_ice.func.SS.sdc: $(TOP_BUILD)/view_sdc.sha | $(TOP_BUILD)/final.odb $(LANE_BUILD)/ice_lane_SS.lib
	@$(call write_view_sdc,caraway_ice,$(TOP_ENV))

$(TOP_BUILD)/gds.sha: flow/common/merge_gds.py flow/layout.mk $(TOP_BUILD)/final.sha $(LANE_BUILD)/gds.sha layout-force
	$(layout_stamp)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.sha | $(TOP_BUILD)/final.odb $(LANE_BUILD)/final.gds
	$(call merge_gds,$(TOP_BUILD)/final.def,$@,$(addprefix $(PLATFORM_DIR)/lef/,fakeram_256x128.lef \
	  fakeram7_256x32.lef) $(LANE_BUILD)/ice_lane.lef,$(LANE_BUILD)/final.gds)

# Supply points under the bumps, and the early drop of the top grid on them.
$(TOP_BUILD)/power_sources.toml: flow/caraway_ice/bumps.tcl $(TOP_BUILD)/2_pdn.odb
	$(TOP_ENV) $(LAYOUT_RUN) -log $(TOP_BUILD)/bumps.log $<

$(TOP_BUILD)/reports/early_ir.rpt: flow/caraway_ice/early_ir.tcl $(TOP_BUILD)/power_sources.toml $(TOP_BUILD)/3_place.odb
	$(TOP_ENV) $(LAYOUT_RUN) -log $(TOP_BUILD)/early_ir.log $<

# CHECKS AND PICTURES
# CHECK_LAYOUT holds another DEF or database to the same targets.
check-floorplan-%: build/%/3_place.odb
	LEVEL=$* LAYOUT=$(or $(CHECK_LAYOUT),build/$*/3_place.def) $(LAYOUT_RUN) scripts/check_floorplan.tcl

picture-%: build/%/final.odb
	LEVEL=$* LAYOUT=build/$*/final.def PICTURE=build/$*/reports/final.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) scripts/layout_picture.tcl

# SHORT NAMES
lane-floorplan: $(LANE_BUILD)/2_pdn.odb
lane-place: $(LANE_BUILD)/3_place.odb
lane-clock: $(LANE_BUILD)/4_clock.odb
lane-route: $(LANE_BUILD)/5_route.odb
lane-eco: $(LANE_BUILD)/6_eco.odb
lane-final: $(LANE_BUILD)/final.odb
lane-views: $(LANE_BUILD)/ice_lane_SS.lib
lane-gds: $(LANE_BUILD)/final.gds
lane-sdc: $(LANE_BUILD)/views/ice_lane.func.SS.sdc
top-floorplan: $(TOP_BUILD)/2_pdn.odb
top-place: $(TOP_BUILD)/3_place.odb
top-clock: $(TOP_BUILD)/4_clock.odb
top-route: $(TOP_BUILD)/5_route.odb
top-eco: $(TOP_BUILD)/6_eco.odb
top-final: $(TOP_BUILD)/final.odb
top-views: $(TOP_BUILD)/caraway_ice_SS.lib
top-gds: $(TOP_BUILD)/final.gds
top-sdc: $(TOP_BUILD)/views/caraway_ice.func.SS.sdc
top-bumps: $(TOP_BUILD)/power_sources.toml
top-early-ir: $(TOP_BUILD)/reports/early_ir.rpt
check-floorplan: check-floorplan-ice_lane

.PHONY: lane-floorplan lane-place lane-clock lane-route lane-eco lane-final lane-views lane-gds lane-sdc \
  top-floorplan top-place top-clock top-route top-eco top-final top-views top-gds top-sdc top-bumps top-early-ir \
  check-floorplan
