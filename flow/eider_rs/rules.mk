# ------------------------------------------------------------------
# rules.mk   Eider-RS top level, make rules from synthesis to GDS
# ------------------------------------------------------------------
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
include $(ROOT)/flow/eider_rs/config.mk

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the OpenROAD flow scripts)
endif

export PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
export FLOW_SCRIPTS := $(ROOT)/flow/scripts
export TOP_SCRIPTS  := $(ROOT)/flow/eider_rs
export BUILD_DIR    ?= $(ROOT)/build/eider_rs
export TILE_LIB     := $(TILE_PLACE_LIB)
export SYNTH_NETLIST = $(BUILD_DIR)/synth/1_2_yosys.v
export TMPDIR       := /tmp
export QT_QPA_PLATFORM ?= offscreen

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

STAMPS  := $(BUILD_DIR)/stamps
LOGS    := $(BUILD_DIR)/logs
REPORTS := $(BUILD_DIR)/reports
ORFS    := $(BUILD_DIR)/orfs
ORFS_RESULTS := $(ORFS)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base

OPENROAD := openroad -threads $(NUM_CORES) -no_splash -no_init -exit
TIMED     = /usr/bin/time -f '$(1): %e s, %M kB' -a -o $(LOGS)/times.txt

.PHONY: top-synth top-floorplan top-place top-check top-clean FORCE \
        top-scan top-cts top-route top-eco top-final top-views top-handoff
FORCE:

# ========================= Content stamps ==========================
# A stamp is rewritten only when its content changes, so a stage runs
# again for changed inputs and never for a newer date alone.
stamp = $(foreach file,$(1),$(STAMPS)/files$(abspath $(file)).md5)

$(STAMPS)/files/%.md5: /% FORCE
	@mkdir -p $(@D)
	@md5sum < $< > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@

# Settings of a stage, by variable name
define settings
$(STAMPS)/$(1).vars: FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))') > $$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv -f $$@.new $$@
endef

$(eval $(call settings,synth,VERILOG_FILES ASAP7_USE_VT TOP_DONT_USE CORNER \
    SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE ABC_AREA \
    ADDER_MAP_FILE ABC_CLOCK_PERIOD_IN_PS ADDITIONAL_LIBS ADDITIONAL_LEFS))
$(eval $(call settings,floorplan,STRAP_PITCH TILE_CHANNEL TILE_CHANNEL_MAX TILE_HALO \
    SPINE_HEIGHT DIE_MARGIN RENAME_SPAN REGION_DENSITY REGION_MIN_WIDTH LOOKUP_REGION_SIDE LOOKUP_CELLS))
$(eval $(call settings,pins,RENAME_SPAN PORT_GROUPS STRAP_PITCH M7_STRAP_OFFSET M7_STRAP_WIDTH M7_STRAP_SPACING))
$(eval $(call settings,grid,STRAP_PITCH M7_STRAP_OFFSET M7_STRAP_WIDTH M7_STRAP_SPACING))
$(eval $(call settings,taps,TAP_DISTANCE))
$(eval $(call settings,scan,SCAN_ENABLE_PORT))
$(eval $(call settings,place,LOOKUP_CELLS PLACE_DENSITY PLACE_OPTIONS READY_TABLE_PADDING DISPATCH_PADDING MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
    SLVT_MODULES SLVT_MAX_SHARE BUS_BUFFER))
$(eval $(call settings,scan_chains,SCAN_CLK_CHAINS SCAN_ACLK_CHAIN SCAN_COLUMN SCAN_SYNC_PORTS \
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER))
$(eval $(call settings,buffers,PLACED_SETUP_MARGIN BUFFER_PADDING PORT_BUFFER PORT_INPUT_BUFFER EDGE_PORT_ROWS MIN_ROUTING_LAYER MAX_ROUTING_LAYER))
$(eval $(call settings,cts,TOP_CORNERS SIGNAL_CAP_SCALE CLOCK_BUFFERS DELAY_BUFFER CLOCK_WIRE_LAYER CLOCK_MIN_LAYER CLOCK_SLEW_LIMIT \
    BALANCE_CORNER BALANCE_ROUTE_ALLOWANCE \
    HOLD_MARGIN ELECTRICAL_MARGIN REPAIR_MAX_FANOUT MIN_ROUTING_LAYER MAX_ROUTING_LAYER LOOKUP_CELLS LOOKUP_EARLY_LEAF))
$(eval $(call settings,grt,TOP_CORNERS SIGNAL_CAP_SCALE LAYERED_BUS_PINS CLOCK_WIRE_LAYER CLOCK_MIN_LAYER ROUTE_ADJUSTMENT ROUTE_ADJUSTMENT_UPPER GRT_ITERATIONS \
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER HOLD_MARGIN ELECTRICAL_MARGIN REPAIR_MAX_FANOUT TILE_ROW_GAP TILE_ROUTER_COPY))
$(eval $(call settings,route,MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_THREADS DETAIL_ROUTE_ITERATIONS))
$(eval $(call settings,eco,TOP_CORNERS SIGNAL_CAP_SCALE HOLD_MARGIN ELECTRICAL_MARGIN ROUTE_THREADS DETAIL_ROUTE_ITERATIONS ROUTE_ADJUSTMENT \
    ROUTE_ADJUSTMENT_UPPER MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_MIN_LAYER TILE_ROW_GAP REPAIR_MAX_FANOUT TILE_ROUTER_COPY \
    LOOKUP_CELLS LOOKUP_EARLY_LEAF CLOCK_BUFFERS CLOCK_SLEW_LIMIT CLOCK_SINK_SPAN))
$(eval $(call settings,final,TOP_FILL_CELLS TOP_ECO))
$(eval $(call settings,gds,TILE_GDS))

# ========================= Synthesis ===============================
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(TOP_SCRIPTS)/config.mk WORK_HOME=$(ORFS) \
    DONT_USE_CELLS="$(TOP_DONT_USE)"

$(SYNTH_NETLIST): $(call stamp,$(VERILOG_FILES) $(SDC_FILE) $(TILE_LIB_SLOW)) $(STAMPS)/synth.vars
	@mkdir -p $(LOGS) $(REPORTS)
	$(ORFS_MAKE) clean_synth
	$(call TIMED,synth) $(ORFS_MAKE) synth > $(LOGS)/synth.log 2>&1
	cp $(ORFS)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/synth_stat.txt $(REPORTS)/synth_stat.txt
	mkdir -p $(@D)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

$(REPORTS)/cells.txt: $(call stamp,$(SYNTH_NETLIST) $(TOP_SCRIPTS)/cells.tcl $(TILE_LEF))
	env STAGE_INPUT=$(SYNTH_NETLIST) $(OPENROAD) $(TOP_SCRIPTS)/cells.tcl > $(LOGS)/cells.log 2>&1
	sed -n '/^module/,$$p' $(LOGS)/cells.log | tee $@

top-synth: $(REPORTS)/cells.txt

# ========================= Own stages ==============================
# stage(database, script, earlier database, settings). Every stage
# reads the tile's slow view through stage.tcl.
define stage
$(BUILD_DIR)/$(1).odb: $(call stamp,$(2) $(TOP_SCRIPTS)/stage.tcl $(FLOW_SCRIPTS)/load.tcl $(SDC_FILE) $(TILE_LIB) $(TILE_LEF) $(3)) $(foreach name,$(4),$(STAMPS)/$(name).vars)
	@mkdir -p $(LOGS) $(REPORTS)
	$$(call TIMED,$(1)) env STAGE_SCRIPT=$(2) STAGE_INPUT=$(3) STAGE_OUTPUT=$$@ \
	    $(OPENROAD) $(TOP_SCRIPTS)/stage.tcl > $(LOGS)/$(1).log 2>&1
endef

# Stages without timing run without the tile's view. The scan swap
# must: it takes every register that the timer finds for a flop, and
# would take the tiles too.
define bare_stage
$(BUILD_DIR)/$(1).odb: $(call stamp,$(2) $(FLOW_SCRIPTS)/load.tcl $(SDC_FILE) $(3)) $(foreach name,$(4),$(STAMPS)/$(name).vars)
	@mkdir -p $(LOGS) $(REPORTS)
	$$(call TIMED,$(1)) env STAGE_INPUT=$(3) STAGE_OUTPUT=$$@ \
	    $(OPENROAD) $(2) > $(LOGS)/$(1).log 2>&1
endef

$(eval $(call stage,2_1_floorplan,$(TOP_SCRIPTS)/floorplan.tcl,$(SYNTH_NETLIST),floorplan))
$(eval $(call stage,2_2_pins,$(TOP_SCRIPTS)/pins.tcl,$(BUILD_DIR)/2_1_floorplan.odb,pins))
$(eval $(call stage,2_3_grid,$(TOP_SCRIPTS)/grid.tcl,$(BUILD_DIR)/2_2_pins.odb,grid))
$(eval $(call stage,2_4_taps,$(FLOW_SCRIPTS)/taps.tcl,$(BUILD_DIR)/2_3_grid.odb,taps))
$(eval $(call bare_stage,2_5_scan,$(FLOW_SCRIPTS)/scan_swap.tcl,$(BUILD_DIR)/2_4_taps.odb,scan))
$(eval $(call stage,3_1_global_place,$(TOP_SCRIPTS)/global_place.tcl,$(BUILD_DIR)/2_5_scan.odb,place))
$(BUILD_DIR)/3_1_global_place.odb: $(call stamp,$(TOP_SCRIPTS)/buses.tcl)
$(eval $(call bare_stage,3_2_release,$(TOP_SCRIPTS)/release.tcl,$(BUILD_DIR)/3_1_global_place.odb,place))
$(eval $(call stage,3_3_placed,$(FLOW_SCRIPTS)/legalize.tcl,$(BUILD_DIR)/3_2_release.odb,place))

# Bump centres and their feed points on the M9 straps
$(BUILD_DIR)/bumps.csv: $(call stamp,$(TOP_SCRIPTS)/bumps.tcl $(BUILD_DIR)/2_3_grid.odb)
	env STAGE_INPUT=$(BUILD_DIR)/2_3_grid.odb $(OPENROAD) $(TOP_SCRIPTS)/bumps.tcl > $(LOGS)/bumps.log 2>&1

top-floorplan: $(BUILD_DIR)/2_5_scan.odb $(BUILD_DIR)/bumps.csv

# ========================= Reports =================================
$(REPORTS)/placed.txt: $(call stamp,$(TOP_SCRIPTS)/report.tcl $(TOP_SCRIPTS)/stage.tcl $(FLOW_SCRIPTS)/load.tcl $(SDC_FILE) $(TILE_LIB) $(BUILD_DIR)/3_3_placed.odb)
	$(call TIMED,report) env STAGE_SCRIPT=$(TOP_SCRIPTS)/report.tcl STAGE_INPUT=$(BUILD_DIR)/3_3_placed.odb REPORT_FILE=$@ \
	    $(OPENROAD) $(TOP_SCRIPTS)/stage.tcl > $(LOGS)/report.log 2>&1

$(BUILD_DIR)/eider_rs_placed.png: $(call stamp,$(TOP_SCRIPTS)/picture.tcl $(BUILD_DIR)/3_3_placed.odb)
	env STAGE_INPUT=$(BUILD_DIR)/3_3_placed.odb STAGE_OUTPUT=$@ \
	    openroad -gui -no_splash -no_init $(TOP_SCRIPTS)/picture.tcl > $(LOGS)/picture.log 2>&1

top-place: $(REPORTS)/placed.txt $(BUILD_DIR)/eider_rs_placed.png $(BUILD_DIR)/bumps.csv

# ========================= Back end ================================
FINAL := $(BUILD_DIR)/final
export STAGE_REPORTS := $(REPORTS)
export FINAL_DIR     := $(FINAL)
export SCAN_REPORT   := $(REPORTS)/scan_chains.txt
export SCAN_ORDER    := $(REPORTS)/scan_order.txt
export ROUTED_SPEF   := $(BUILD_DIR)/5_2_route_CORNER.spef

BACK_END_INPUTS = $(FLOW_SCRIPTS)/load.tcl $(TOP_SCRIPTS)/corners.tcl $(SDC_FILE) \
                  $(TILE_LIB_SLOW) $(TILE_LIB_FAST) $(TILE_LEF)

# back_end_stage(database, script, earlier database, settings, more inputs, threads)
define back_end_stage
$(BUILD_DIR)/$(1).odb: $(call stamp,$(2) $(BACK_END_INPUTS) $(3) $(5)) $(foreach name,$(4),$(STAMPS)/$(name).vars)
	@mkdir -p $(LOGS) $(REPORTS)
	$$(call TIMED,$(1)) env STAGE_INPUT=$(3) STAGE_OUTPUT=$$@ \
	    openroad -threads $(6) -no_splash -no_init -exit $(2) > $(LOGS)/$(1).log 2>&1
endef

$(eval $(call stage,3_4_scan,$(TOP_SCRIPTS)/scan.tcl,$(BUILD_DIR)/3_3_placed.odb,scan_chains))
$(eval $(call stage,3_5_buffers,$(TOP_SCRIPTS)/buffers.tcl,$(BUILD_DIR)/3_4_scan.odb,buffers))
$(eval $(call back_end_stage,4_cts,$(TOP_SCRIPTS)/clock_tree.tcl,$(BUILD_DIR)/3_5_buffers.odb,cts,,$(NUM_CORES)))
$(eval $(call back_end_stage,5_1_grt,$(TOP_SCRIPTS)/global_route.tcl,$(BUILD_DIR)/4_cts.odb,grt,,$(NUM_CORES)))
$(eval $(call back_end_stage,5_2_route,$(TOP_SCRIPTS)/detail_route.tcl,$(BUILD_DIR)/5_1_grt.odb,route,,$(ROUTE_THREADS)))

# Parasitics of the routed database come from a session of their own,
# since extraction drops the router's patches from the database.
$(BUILD_DIR)/5_2_route_slow.spef: $(call stamp,$(TOP_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/load.tcl $(BUILD_DIR)/5_2_route.odb)
	$(call TIMED,5_2_extract) env STAGE_INPUT=$(BUILD_DIR)/5_2_route.odb SPEF_OUTPUT=$(ROUTED_SPEF) \
	    $(OPENROAD) $(TOP_SCRIPTS)/extract.tcl > $(LOGS)/5_2_extract.log 2>&1

# The routed ECO, first round, on the detailed route's extracted wires
$(eval $(call back_end_stage,5_3_eco,$(TOP_SCRIPTS)/eco.tcl,$(BUILD_DIR)/5_2_route.odb,eco,$(BUILD_DIR)/5_2_route_slow.spef,$(ROUTE_THREADS)))
$(BUILD_DIR)/5_3_eco.odb: $(call stamp,$(TOP_SCRIPTS)/nets.tcl)
$(BUILD_DIR)/5_3_eco.odb: private export ECO_STAGE := 5_3_eco
$(BUILD_DIR)/5_3_eco.odb: private export ECO_EARLIER_DRC := 5_2_route_drc.rpt

# Its second round, on the first round's extracted wires: the first
# round's repair reads its new wires only as estimates, and P18E, at
# 0.0 ps by estimate, read -35.5 ps once routed and extracted.
$(BUILD_DIR)/5_3_eco_slow.spef: $(call stamp,$(TOP_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/load.tcl $(BUILD_DIR)/5_3_eco.odb)
	$(call TIMED,5_3_extract) env STAGE_INPUT=$(BUILD_DIR)/5_3_eco.odb SPEF_OUTPUT=$(BUILD_DIR)/5_3_eco_CORNER.spef \
	    $(OPENROAD) $(TOP_SCRIPTS)/extract.tcl > $(LOGS)/5_3_extract.log 2>&1

$(eval $(call back_end_stage,5_4_eco,$(TOP_SCRIPTS)/eco.tcl,$(BUILD_DIR)/5_3_eco.odb,eco,$(BUILD_DIR)/5_3_eco_slow.spef,$(ROUTE_THREADS)))
$(BUILD_DIR)/5_4_eco.odb: $(call stamp,$(TOP_SCRIPTS)/nets.tcl)
$(BUILD_DIR)/5_4_eco.odb: private export ECO_STAGE := 5_4_eco
$(BUILD_DIR)/5_4_eco.odb: private export ECO_EARLIER_DRC := 5_3_eco_drc.rpt
$(BUILD_DIR)/5_4_eco.odb: private export ROUTED_SPEF := $(BUILD_DIR)/5_3_eco_CORNER.spef

# Fill, DEF, netlist and SPEF of each corner come with the database.
# TOP_ECO is the number of routed ECO rounds (0, 1 or 2); 0 writes the
# final database from the detailed route.
ROUTED := $(BUILD_DIR)/$(if $(filter 0,$(TOP_ECO)),5_2_route,$(word $(TOP_ECO),5_3_eco 5_4_eco)).odb
# The stage report takes the first of its DRC reports that exists, so
# the latest route's comes first.
ECO_DRC_REPORTS := $(foreach stage,$(wordlist $(if $(filter 2,$(TOP_ECO)),1,2),2,5_4_eco 5_3_eco),$(if $(filter 0,$(TOP_ECO)),,$(REPORTS)/$(stage)_drc.rpt))
$(FINAL)/6_final.odb: $(call stamp,$(TOP_SCRIPTS)/final.tcl $(TOP_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/load.tcl $(ROUTED)) $(STAMPS)/final.vars
	@mkdir -p $(LOGS) $(@D)
	$(call TIMED,6_final) env STAGE_INPUT=$(ROUTED) \
	    $(OPENROAD) $(TOP_SCRIPTS)/final.tcl > $(LOGS)/6_final.log 2>&1

# ========================= GDS =====================================
# KLayout finds the LEFs relative to the DEF's folder, so the layer
# setup is written there. The tile's own GDS fills its instances.
GDS_VTS := L SL R

$(FINAL)/klayout.lyt: $(call stamp,$(TILE_LEF)) $(STAMPS)/gds.vars
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $@ \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	        $(foreach vt,$(GDS_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TILE_LEF) \
	    --reference-dir $(FINAL)

$(FINAL)/6_final.gds: $(FINAL)/6_final.odb $(FINAL)/klayout.lyt $(call stamp,$(TILE_GDS))
	cd $(FINAL) && $(call TIMED,gds) klayout -zz \
	    -rd design_name=$(DESIGN_NAME) \
	    -rd in_def=6_final.def \
	    -rd in_files="$(foreach vt,$(GDS_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TILE_GDS)" \
	    -rd seal_file= \
	    -rd out_file=6_final.gds \
	    -rd tech_file=klayout.lyt \
	    -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/gds.log 2>&1

# ========================= Stage reports ===========================
# stage_report(stage, database, parasitics, DRC report, picture)
define stage_report
$(REPORTS)/$(1)_%.txt: $(call stamp,$(TOP_SCRIPTS)/report_stage.tcl $(BACK_END_INPUTS) $(FUNC_SDC) $(SHIFT_SDC) $(2))
	$$(call TIMED,report_$(1)_$$*) env STAGE_INPUT=$(2) REPORT_STAGE=$(1) REPORT_MODE=$$* REPORT_FILE=$$@ \
	    REPORT_PARASITICS=$(3) REPORT_LOG=$(LOGS)/5_1_grt.log REPORT_DRC="$(4)" \
	    REPORT_IMAGE=$$(if $$(filter func,$$*),$(5)) \
	    $(OPENROAD) $(TOP_SCRIPTS)/report_stage.tcl > $(LOGS)/report_$(1)_$$*.log 2>&1
endef

$(eval $(call stage_report,4_cts,$(BUILD_DIR)/4_cts.odb,placement,,))
$(eval $(call stage_report,5_1_grt,$(BUILD_DIR)/5_1_grt.odb,global_routing,,))
$(eval $(call stage_report,6_final,$(FINAL)/6_final.odb,$(FINAL)/6_final_CORNER.spef,$(ECO_DRC_REPORTS) $(REPORTS)/5_2_route_drc.rpt,))

stage_reports = $(foreach mode,func shift,$(REPORTS)/$(1)_$(mode).txt)

# The routed picture needs the GUI, which runs apart from the reports
$(REPORTS)/routed.png: $(call stamp,$(TOP_SCRIPTS)/routed_picture.tcl $(FINAL)/6_final.odb)
	env STAGE_INPUT=$(FINAL)/6_final.odb STAGE_OUTPUT=$@ \
	    openroad -gui -no_splash -no_init $(TOP_SCRIPTS)/routed_picture.tcl > $(LOGS)/routed_picture.log 2>&1

top-scan: $(BUILD_DIR)/3_5_buffers.odb
top-cts: $(BUILD_DIR)/4_cts.odb $(call stage_reports,4_cts)
top-route: $(BUILD_DIR)/5_2_route.odb $(call stage_reports,5_1_grt)
top-eco: $(ROUTED)
top-final: $(FINAL)/6_final.gds $(call stage_reports,6_final) $(REPORTS)/routed.png

# ========================= Views of the routed top =================
# One session for each corner, with the tile's view of the same corner.
# A view written with several corners loaded takes the slow
# clock-to-output, which would hide hold in the chip.
VIEWS_DIR    := $(BUILD_DIR)/views
ROUTED_VIEWS := $(foreach pvt,SS TT FF,$(VIEWS_DIR)/$(DESIGN_NAME)_$(pvt).lib)
VIEW_CORNER_SS := slow
VIEW_CORNER_TT := typical
VIEW_CORNER_FF := fast

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(call stamp,$(TOP_SCRIPTS)/timing_view.tcl $(BACK_END_INPUTS) $(TILE_LIB_TYPICAL) $(ABSTRACT_SDC) $(FINAL)/6_final.odb)
	@mkdir -p $(@D) $(LOGS)
	$(call TIMED,routed_view_$*) env VIEW_CORNER=$(VIEW_CORNER_$*) VIEW_LIBRARY=$(DESIGN_NAME)_$* \
	    VIEW_SPEF=$(FINAL)/6_final_CORNER.spef STAGE_INPUT=$(FINAL)/6_final.odb STAGE_OUTPUT=$@ \
	    $(OPENROAD) $(TOP_SCRIPTS)/timing_view.tcl > $(LOGS)/routed_view_$*.log 2>&1

$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(call stamp,$(FLOW_SCRIPTS)/abstract_lef.tcl $(FLOW_SCRIPTS)/load.tcl $(FINAL)/6_final.odb)
	@mkdir -p $(@D) $(LOGS)
	$(call TIMED,routed_lef) env STAGE_INPUT=$(FINAL)/6_final.odb STAGE_OUTPUT=$@ \
	    $(OPENROAD) $(FLOW_SCRIPTS)/abstract_lef.tcl > $(LOGS)/routed_lef.log 2>&1

# Constraints of each mode as the routed top reads them, with the
# reference registers of the port budgets named
MODE_SDC_func  := $(FUNC_SDC)
MODE_SDC_shift := $(SHIFT_SDC)
MODE_VIEWS := $(foreach mode,func shift,$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc)

$(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc: $(call stamp,$(TOP_SCRIPTS)/mode_sdc.tcl $(BACK_END_INPUTS) $(TILE_LIB_TYPICAL) $(FUNC_SDC) $(SHIFT_SDC) $(FINAL)/6_final.odb)
	@mkdir -p $(@D) $(LOGS)
	$(call TIMED,mode_sdc_$*) env MODE_SDC=$(MODE_SDC_$*) VIEW_SPEF=$(FINAL)/6_final_CORNER.spef \
	    STAGE_INPUT=$(FINAL)/6_final.odb STAGE_OUTPUT=$@ \
	    $(OPENROAD) $(TOP_SCRIPTS)/mode_sdc.tcl > $(LOGS)/mode_sdc_$*.log 2>&1

top-views: $(ROUTED_VIEWS) $(VIEWS_DIR)/$(DESIGN_NAME).lef $(MODE_VIEWS)

# ========================= Hand-off ================================
# Copies of the routed top's views, under the top's name, beside the
# tile's in one folder
HANDOFF_DIR ?= $(ROOT)/build/handoff
HANDOFF_VIEWS  := $(addprefix $(HANDOFF_DIR)/,$(notdir $(ROUTED_VIEWS) $(MODE_VIEWS) $(DESIGN_NAME).lef))
HANDOFF_SPEF   := $(foreach corner,slow typical fast,$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef)
HANDOFF_LAYOUT := $(HANDOFF_DIR)/$(DESIGN_NAME).gds $(HANDOFF_DIR)/$(DESIGN_NAME).v

$(HANDOFF_VIEWS): $(HANDOFF_DIR)/%: $(VIEWS_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_SPEF): $(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef: $(FINAL)/6_final.odb
	@mkdir -p $(@D)
	cp $(FINAL)/6_final_$*.spef $@

$(HANDOFF_DIR)/$(DESIGN_NAME).v: $(FINAL)/6_final.odb
	@mkdir -p $(@D)
	cp $(FINAL)/6_final.v $@

$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(FINAL)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

top-handoff: $(HANDOFF_VIEWS) $(HANDOFF_SPEF) $(HANDOFF_LAYOUT)

# ========================= Checks ==================================
top-check: $(BUILD_DIR)/3_3_placed.odb
	env CHECK_DB=$(BUILD_DIR)/3_3_placed.odb CHECK_TILE_LEF=$(TILE_LEF) $(OPENROAD) $(ROOT)/scripts/check_top_floorplan.tcl

top-clean:
	rm -rf $(BUILD_DIR)/stamps $(BUILD_DIR)/logs $(BUILD_DIR)/reports $(BUILD_DIR)/orfs $(BUILD_DIR)/*.odb $(SYNTH_NETLIST)
