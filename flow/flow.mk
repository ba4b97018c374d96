# Physical design flow

DESIGN ?= bluefish_rsd
BUILD_DIR ?= build/$(DESIGN)
REPORT_DIR ?= $(BUILD_DIR)/reports
LOG_DIR ?= $(BUILD_DIR)/logs
STAMP_DIR ?= $(BUILD_DIR)/stamps
NUM_THREADS ?= 8
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
SIGNOFF ?= signoff

# Take the RTL and the memories from the design description
ifeq ($(origin RTL_FILES), undefined)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
ifeq ($(origin MACROS), undefined)
MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
endif
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc

export DESIGN BUILD_DIR REPORT_DIR NUM_THREADS PDK_ROOT FLOW_HOME RTL_FILES MACROS FUNC_SDC SHIFT_SDC

# Settings of a derivative, all unset for release 1.3
# FLOORPLAN_UTILIZATION and FLOORPLAN_CORE size the core. TIE_LOADS and TIE_REACH share the ties,
# and TIE_DIODES=0 keeps antenna diodes off the memory inputs on tie nets. PIN_ORDER_LEF gives
# the pin order of an earlier abstract. OUTPUT_REGION and INPUT_REGION give the densities of the
# output and input units' regions, and SCAN_STRIPS=paired the chains that end at spread scan pins. ROUTE_SETUP_MARGIN and
# ECO_SETUP_TARGET aim the setup repair of routing and of the ECO round above release 1.3's,
# STAGE_UNCERTAINTY sets the stage aim, and CTS_SINK_SLEW the clock tree's slew limit at its loads.
DERIVATIVE_SETTINGS = FLOORPLAN_UTILIZATION FLOORPLAN_CORE TIE_LOADS TIE_REACH TIE_DIODES PIN_ORDER_LEF OUTPUT_REGION \
  INPUT_REGION SCAN_STRIPS ROUTE_SETUP_MARGIN ECO_SETUP_TARGET ECO_CLOCK_SKEW STAGE_UNCERTAINTY CTS_SINK_SLEW
export $(DERIVATIVE_SETTINGS)

OPENROAD_RUN = $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_THREADS)

# Content stamps
# A stage reruns when the checksum of its script, inputs or settings changes, so a
# touched file or an identical netlist from an upstream rerun costs nothing.
$(STAMP_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_INPUTS_$*) > $@.new
	@echo "$(STAMP_SETTINGS_$*)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of stage $* changed"; fi

FORCE:

.PHONY: FORCE synth synth-units floorplan pdn place check-place check-place-func check-place-shift check-floorplan \
  signoff-early ci-flow clean-flow cts route eco final gds signoff-base

# Synthesis
# Each unit instance of the top is mapped in a Yosys run of its own, from the unit's own
# files, and a last run joins the units to the top's glue. The top's run lists the units
# in units.mk, which a second make reads to run and stamp each unit.
SYNTH_DIR = $(BUILD_DIR)/synth
SYNTH_JOBS ?= 4
STAMP_INPUTS_synth_top = flow/synth.tcl $(RTL_FILES) $(FUNC_SDC)
STAMP_SETTINGS_synth_top = $(MACROS)

$(SYNTH_DIR)/units.mk $(SYNTH_DIR)/$(DESIGN).v &: $(STAMP_DIR)/synth_top.sum
	@mkdir -p $(LOG_DIR)
	$(YOSYS) -q -l $(LOG_DIR)/1_synth_top.log -c flow/synth.tcl

ifdef SYNTH_UNITS_MK
include $(SYNTH_UNITS_MK)

$(foreach unit,$(SYNTH_UNITS),$(eval STAMP_INPUTS_synth_$(unit) = flow/synth.tcl $(FUNC_SDC) $(SYNTH_FILES_$(unit))))
$(foreach unit,$(SYNTH_UNITS),$(eval STAMP_SETTINGS_synth_$(unit) = $(MACROS) $(SYNTH_MODULE_$(unit)) $(SYNTH_PARAMETERS_$(unit))))

.SECONDARY: $(SYNTH_UNITS:%=$(STAMP_DIR)/synth_%.sum)

$(SYNTH_DIR)/u_%.v: $(STAMP_DIR)/synth_u_%.sum
	@mkdir -p $(LOG_DIR)
	SYNTH_UNIT=u_$* SYNTH_MODULE=$(SYNTH_MODULE_u_$*) SYNTH_PARAMETERS="$(SYNTH_PARAMETERS_u_$*)" \
	  RTL_FILES="$(SYNTH_FILES_u_$*)" $(YOSYS) -q -l $(LOG_DIR)/1_synth_u_$*.log -c flow/synth.tcl

STAMP_INPUTS_synth = flow/synth_join.tcl $(SYNTH_DIR)/$(DESIGN).v $(SYNTH_UNITS:%=$(SYNTH_DIR)/%.v)
STAMP_SETTINGS_synth = $(MACROS)

$(STAMP_DIR)/synth.sum: $(SYNTH_DIR)/$(DESIGN).v $(SYNTH_UNITS:%=$(SYNTH_DIR)/%.v)

$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/synth.sum
	SYNTH_UNITS="$(SYNTH_UNITS)" $(YOSYS) -q -l $(LOG_DIR)/1_synth.log -c flow/synth_join.tcl
else
# Run the units four at a time unless make already runs jobs in parallel
$(BUILD_DIR)/1_synth.v: $(SYNTH_DIR)/units.mk FORCE
	+$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(if $(filter -j%,$(MAKEFLAGS)),,-j$(SYNTH_JOBS)) SYNTH_UNITS_MK=$< $@
endif

synth: $(BUILD_DIR)/1_synth.v
synth-units: synth

# Floorplan, macros and pins
STAMP_INPUTS_floorplan = flow/floorplan.tcl flow/pins.tcl flow/libraries.tcl $(FUNC_SDC) $(BUILD_DIR)/1_synth.v $(PIN_ORDER_LEF)
STAMP_SETTINGS_floorplan = $(FLOORPLAN_UTILIZATION) $(FLOORPLAN_CORE) $(TIE_LOADS) $(PIN_ORDER_LEF)

$(STAMP_DIR)/floorplan.sum: $(BUILD_DIR)/1_synth.v

$(BUILD_DIR)/2_1_floorplan.odb: $(STAMP_DIR)/floorplan.sum
	$(OPENROAD_RUN) -log $(LOG_DIR)/2_1_floorplan.log flow/floorplan.tcl

floorplan: $(BUILD_DIR)/2_1_floorplan.odb

# Power grid
STAMP_INPUTS_pdn = flow/pdn.tcl flow/libraries.tcl $(BUILD_DIR)/2_1_floorplan.odb

$(STAMP_DIR)/pdn.sum: $(BUILD_DIR)/2_1_floorplan.odb

$(BUILD_DIR)/2_2_pdn.odb: $(STAMP_DIR)/pdn.sum
	$(OPENROAD_RUN) -log $(LOG_DIR)/2_2_pdn.log flow/pdn.tcl

pdn: $(BUILD_DIR)/2_2_pdn.odb

# Placement
STAMP_INPUTS_place = flow/place.tcl flow/spares.tcl flow/region.tcl flow/ties.tcl flow/pins.tcl flow/timing.tcl flow/scan.tcl \
  flow/check_chains.tcl flow/libraries.tcl $(FUNC_SDC) $(BUILD_DIR)/2_2_pdn.odb $(PIN_ORDER_LEF)
STAMP_SETTINGS_place = $(TIE_LOADS) $(TIE_REACH) $(TIE_DIODES) $(PIN_ORDER_LEF) $(OUTPUT_REGION) $(INPUT_REGION) \
  $(SCAN_STRIPS) $(STAGE_UNCERTAINTY)

$(STAMP_DIR)/place.sum: $(BUILD_DIR)/2_2_pdn.odb

$(BUILD_DIR)/3_place.odb: $(STAMP_DIR)/place.sum
	$(OPENROAD_RUN) -log $(LOG_DIR)/3_place.log flow/place.tcl

$(REPORT_DIR)/3_place.png: $(BUILD_DIR)/3_place.odb flow/image.py flow/layout_view.py
	$(KLAYOUT) -zz -r flow/image.py -rd def_file=$(BUILD_DIR)/3_place.def -rd png_file=$@

place: $(BUILD_DIR)/3_place.odb $(REPORT_DIR)/3_place.png

# Clock tree, timing repair
STAMP_INPUTS_cts = flow/cts.tcl flow/region.tcl flow/timing.tcl flow/libraries.tcl $(FUNC_SDC) $(BUILD_DIR)/3_place.odb

STAMP_SETTINGS_cts = $(STAGE_UNCERTAINTY) $(CTS_SINK_SLEW)

$(STAMP_DIR)/cts.sum: $(BUILD_DIR)/3_place.odb

$(BUILD_DIR)/4_cts.odb: $(STAMP_DIR)/cts.sum
	$(OPENROAD_RUN) -log $(LOG_DIR)/4_cts.log flow/cts.tcl

cts: $(BUILD_DIR)/4_cts.odb

# Routing
STAMP_INPUTS_route = flow/route.tcl flow/region.tcl flow/layer_rc.tcl flow/timing.tcl flow/libraries.tcl $(FUNC_SDC) $(BUILD_DIR)/4_cts.odb

STAMP_SETTINGS_route = $(TIE_DIODES) $(ROUTE_SETUP_MARGIN) $(STAGE_UNCERTAINTY)

$(STAMP_DIR)/route.sum: $(BUILD_DIR)/4_cts.odb

$(BUILD_DIR)/5_route.odb: $(STAMP_DIR)/route.sum
	$(OPENROAD_RUN) -log $(LOG_DIR)/5_route.log flow/route.tcl

route: $(BUILD_DIR)/5_route.odb

# ECO round on the routed database
# Extraction runs in sessions of its own, before and after the repair session, and the
# report session passes the repaired database on. ECO_PERIOD times a trial at a shorter
# clock period and stays unset in the flow.
ECO_REPAIR ?= 1
ECO_PERIOD ?=
export ECO_REPAIR ECO_PERIOD
STAMP_INPUTS_eco = flow/eco.tcl flow/region.tcl flow/clock_latency.tcl flow/eco_names.tcl flow/eco_timing.tcl flow/eco_report.tcl flow/extract.tcl \
  flow/timing.tcl flow/libraries.tcl $(FUNC_SDC) $(BUILD_DIR)/5_route.odb
STAMP_SETTINGS_eco = ECO_REPAIR=$(ECO_REPAIR) ECO_PERIOD=$(ECO_PERIOD) $(ECO_SETUP_TARGET) $(ECO_CLOCK_SKEW) $(STAGE_UNCERTAINTY)

$(STAMP_DIR)/eco.sum: $(BUILD_DIR)/5_route.odb

$(BUILD_DIR)/5_2_eco.odb: $(STAMP_DIR)/eco.sum
	rm -f $@ $(BUILD_DIR)/5_2_eco_repaired.odb
	EXTRACT_ODB=$(BUILD_DIR)/5_route.odb EXTRACT_SPEF=$(BUILD_DIR)/5_2_eco_before.spef \
	  $(OPENROAD_RUN) -log $(LOG_DIR)/5_2_eco_extract_before.log flow/extract.tcl
	$(OPENROAD_RUN) -log $(LOG_DIR)/5_2_eco.log flow/eco.tcl
	EXTRACT_ODB=$(BUILD_DIR)/5_2_eco_repaired.odb EXTRACT_SPEF=$(BUILD_DIR)/5_2_eco.spef \
	  $(OPENROAD_RUN) -log $(LOG_DIR)/5_2_eco_extract.log flow/extract.tcl
	$(OPENROAD_RUN) -log $(LOG_DIR)/5_2_eco_report.log flow/eco_report.tcl
	mv $(BUILD_DIR)/5_2_eco_repaired.odb $@

eco: $(BUILD_DIR)/5_2_eco.odb

# Final database, netlist and layout
STAMP_INPUTS_final = flow/final.tcl flow/check_chains.tcl flow/libraries.tcl $(FUNC_SDC) $(BUILD_DIR)/5_2_eco.odb

$(STAMP_DIR)/final.sum: $(BUILD_DIR)/5_2_eco.odb

$(BUILD_DIR)/6_final.odb: $(STAMP_DIR)/final.sum
	$(OPENROAD_RUN) -log $(LOG_DIR)/6_final.log flow/final.tcl

STAMP_INPUTS_gds = flow/gds.py $(BUILD_DIR)/6_final.odb

$(STAMP_DIR)/gds.sum: $(BUILD_DIR)/6_final.odb

$(BUILD_DIR)/6_final.gds: $(STAMP_DIR)/gds.sum
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(BUILD_DIR)/6_final.def -rd gds_file=$@ 2>&1 | tee $(LOG_DIR)/6_gds.log

$(REPORT_DIR)/6_final.png: $(BUILD_DIR)/6_final.gds flow/image.py flow/layout_view.py
	$(KLAYOUT) -zz -r flow/image.py -rd def_file=$(BUILD_DIR)/6_final.def -rd png_file=$@

final: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds $(REPORT_DIR)/6_final.png

# Full sign-off from a clean checkout
# OWN_CHECKS names the project's own check targets, which run after the command.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
OWN_CHECKS ?=
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
SIGNOFF_ARGS ?=

# The views come first, because sign-off compares the committed views with the rebuilt ones.
signoff-base:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) synth-units gds
	status=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k views || status=1; \
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(NUM_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 | tee $(LOG_DIR)/signoff.log || status=1; \
	$(if $(strip $(OWN_CHECKS)),$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k $(OWN_CHECKS) || status=1;) \
	exit $$status

# Checks on the placed design, one session for each mode
check-place: check-place-func check-place-shift

check-place-func check-place-shift: check-place-%: $(BUILD_DIR)/3_place.odb
	CHECK_MODE=$* $(OPENROAD_RUN) -log $(LOG_DIR)/3_check_$*.log flow/check.tcl

check-floorplan: $(BUILD_DIR)/3_place.odb
	$(OPENROAD_RUN) -log $(LOG_DIR)/3_check_floorplan.log scripts/check_floorplan.tcl

SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
signoff-early: $(BUILD_DIR)/3_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.odb

# Flow part of CI, through global placement
ci-flow:
	@echo "Flow: synthesis to placement with $(NUM_THREADS) threads"
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j2 synth-units place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k -j3 -Otarget check-place signoff-early
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-floorplan

clean-flow:
	rm -rf $(BUILD_DIR)
