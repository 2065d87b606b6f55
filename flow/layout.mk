# LAYOUT TOOLS
OPENROAD ?= openroad -threads 4 -no_init -exit
LAYOUT_RUN = $(PNR_RUN)

# Names the main Makefile asks of this fragment.
FLOORPLAN_CHECK_TARGET := check-floorplan
LAYOUT_TARGETS := lane-eco top-place

# LANE
LANE_BUILD := build/ice_lane
LANE_NETLIST ?= build/synth/ice_lane/synth.v
LANE_SDC ?= constraints/ice_lane.func.sdc
LANE_SETUP := flow/ice_lane/setup.tcl
LANE_ENV = LAYOUT_NETLIST=$(LANE_NETLIST) LAYOUT_SDC=$(LANE_SDC)

$(LANE_BUILD)/1_floorplan.odb: flow/ice_lane/floorplan.tcl $(LANE_SETUP) flow/common/floorplan.tcl flow/common/scan.tcl $(LANE_NETLIST) $(LANE_SDC)
	mkdir -p $(@D)
	$(LANE_ENV) $(LAYOUT_RUN) -log $(@:.odb=.log) $<

$(LANE_BUILD)/2_pdn.odb: flow/ice_lane/pdn.tcl $(LANE_BUILD)/1_floorplan.odb
	$(LANE_ENV) $(LAYOUT_RUN) -log $(@:.odb=.log) $<

$(LANE_BUILD)/3_place.odb: flow/ice_lane/place.tcl $(LANE_BUILD)/2_pdn.odb flow/common/scan.tcl
	$(LANE_ENV) $(LAYOUT_RUN) -log $(@:.odb=.log) $<

$(LANE_BUILD)/4_clock.odb: flow/ice_lane/clock.tcl $(LANE_BUILD)/3_place.odb
	$(LANE_ENV) $(LAYOUT_RUN) -log $(@:.odb=.log) $<

$(LANE_BUILD)/5_route.odb: flow/ice_lane/route.tcl $(LANE_BUILD)/4_clock.odb
	$(LANE_ENV) $(LAYOUT_RUN) -log $(@:.odb=.log) $<

$(LANE_BUILD)/6_eco.odb: flow/ice_lane/eco.tcl $(LANE_BUILD)/5_route.odb flow/common/eco.tcl
	$(LANE_ENV) $(LAYOUT_RUN) -log $(@:.odb=.log) $<

# TOP
TOP_BUILD := build/caraway_ice
TOP_NETLIST ?= build/synth/caraway_ice/synth.v
TOP_SDC ?= constraints/caraway_ice.func.sdc
TOP_SETUP := flow/caraway_ice/setup.tcl
TOP_ENV = LAYOUT_NETLIST=$(TOP_NETLIST) LAYOUT_SDC=$(TOP_SDC)

$(TOP_BUILD)/1_floorplan.odb: flow/caraway_ice/floorplan.tcl $(TOP_SETUP) flow/common/floorplan.tcl flow/common/scan.tcl $(TOP_NETLIST) $(TOP_SDC) $(LANE_BUILD)/2_pdn.odb
	mkdir -p $(@D)
	$(TOP_ENV) $(LAYOUT_RUN) -log $(@:.odb=.log) $<

$(TOP_BUILD)/2_pdn.odb: flow/caraway_ice/pdn.tcl $(TOP_BUILD)/1_floorplan.odb
	$(TOP_ENV) $(LAYOUT_RUN) -log $(@:.odb=.log) $<

$(TOP_BUILD)/3_place.odb: flow/caraway_ice/place.tcl $(TOP_BUILD)/2_pdn.odb flow/common/scan.tcl
	$(TOP_ENV) $(LAYOUT_RUN) -log $(@:.odb=.log) $<

$(TOP_BUILD)/power_sources.toml: flow/caraway_ice/bumps.tcl $(TOP_BUILD)/2_pdn.odb
	$(TOP_ENV) $(LAYOUT_RUN) -log $(TOP_BUILD)/bumps.log $<

# CHECKS AND PICTURES
# CHECK_LAYOUT holds another DEF or database to the same targets.
check-floorplan-%: build/%/3_place.odb
	LEVEL=$* LAYOUT=$(or $(CHECK_LAYOUT),build/$*/3_place.def) $(LAYOUT_RUN) scripts/check_floorplan.tcl

picture-%: build/%/3_place.odb
	LEVEL=$* LAYOUT=build/$*/3_place.def PICTURE=build/$*/reports/place.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) scripts/layout_picture.tcl

# SHORT NAMES
lane-floorplan: $(LANE_BUILD)/2_pdn.odb
lane-place: $(LANE_BUILD)/3_place.odb
lane-clock: $(LANE_BUILD)/4_clock.odb
lane-route: $(LANE_BUILD)/5_route.odb
lane-eco: $(LANE_BUILD)/6_eco.odb
top-floorplan: $(TOP_BUILD)/2_pdn.odb
top-place: $(TOP_BUILD)/3_place.odb
top-bumps: $(TOP_BUILD)/power_sources.toml
check-floorplan: check-floorplan-ice_lane

.PHONY: lane-floorplan lane-place lane-clock lane-route lane-eco top-floorplan top-place top-bumps check-floorplan
