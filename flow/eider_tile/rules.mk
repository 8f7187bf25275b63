# ------------------------------------------------------------------
# rules.mk   Eider-RS tile, make rules from synthesis to views
# ------------------------------------------------------------------
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
include $(ROOT)/flow/eider_tile/config.mk

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the OpenROAD flow scripts)
endif

export PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
export FLOW_SCRIPTS := $(ROOT)/flow/scripts
export TILE_SCRIPTS := $(ROOT)/flow/eider_tile
export BUILD_DIR    ?= $(ROOT)/build/eider_tile
export SYNTH_NETLIST = $(BUILD_DIR)/synth/1_2_yosys.v
export TMPDIR       := /tmp
export QT_QPA_PLATFORM ?= offscreen

STAMPS  := $(BUILD_DIR)/stamps
LOGS    := $(BUILD_DIR)/logs
REPORTS := $(BUILD_DIR)/reports
ORFS    := $(BUILD_DIR)/orfs
ORFS_RESULTS := $(ORFS)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base

OPENROAD := openroad -threads $(NUM_CORES) -no_splash -no_init -exit
TIMED     = /usr/bin/time -f '$(1): %e s, %M kB' -a -o $(LOGS)/times.txt

.PHONY: tile-synth tile-floorplan tile-place tile-check tile-abstract tile-cts-views tile-clean FORCE \
        tile-scan tile-cts tile-route tile-final tile-views tile-handoff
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

$(eval $(call settings,synth,VERILOG_FILES ASAP7_USE_VT TILE_DONT_USE CORNER \
    SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE SYNTH_ARGS ABC_AREA \
    ADDER_MAP_FILE ABC_CLOCK_PERIOD_IN_PS ADDITIONAL_LIBS ADDITIONAL_LEFS))
$(eval $(call settings,vt,SLVT_MODULES SLVT_MAX_SHARE))
$(eval $(call settings,floorplan,CORE_UTILIZATION CORE_ASPECT CORE_MARGIN))
$(eval $(call settings,pins,PIN_LAYERS))
$(eval $(call settings,taps,TAP_DISTANCE))
$(eval $(call settings,scan,SCAN_ENABLE_PORT))
$(eval $(call settings,regions,DATAPATH_REGION DISPATCH_REGION ISSUE_REGION BROADCAST_REGION))
$(eval $(call settings,place,PLACE_DENSITY PORT_REGISTER_PADDING SCAN_ENABLE_PORT MIN_ROUTING_LAYER MAX_ROUTING_LAYER))
$(eval $(call settings,report,REPORT_MODULES))
$(eval $(call settings,scan_chains,SCAN_CHAINS SCAN_BAND SCAN_SYNC_PORTS))
$(eval $(call settings,cts,TILE_CORNERS CLOCK_BUFFERS CLOCK_CLUSTER_SIZE CLOCK_CLUSTER_DIAMETER \
    CLOCK_WIRE_LAYER CLOCK_MIN_LAYER HOLD_MARGIN HOLD_CELLS HOLD_MEND_CELLS ELECTRICAL_MARGIN))
$(eval $(call settings,grt,TILE_CORNERS CLOCK_WIRE_LAYER ROUTE_ADJUSTMENT MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
    HOLD_MARGIN HOLD_CELLS HOLD_MEND_CELLS ELECTRICAL_MARGIN))
$(eval $(call settings,eco,TILE_CORNERS CLOCK_BUFFERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER ECO_HOLD_MARGIN ELECTRICAL_MARGIN \
    SETUP_MARGIN SLVT_MODULES SLVT_MAX_SHARE ECO_REROUTE))
$(eval $(call settings,route,MIN_ROUTING_LAYER MAX_ROUTING_LAYER))
$(eval $(call settings,final,TILE_FILL_CELLS TILE_ECO))

# ========================= Synthesis ===============================
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(TILE_SCRIPTS)/config.mk WORK_HOME=$(ORFS) \
    DONT_USE_CELLS="$(TILE_DONT_USE)"

$(SYNTH_NETLIST): $(call stamp,$(VERILOG_FILES) $(SDC_FILE)) $(STAMPS)/synth.vars
	@mkdir -p $(LOGS) $(REPORTS)
	$(ORFS_MAKE) clean_synth
	$(call TIMED,synth) $(ORFS_MAKE) synth > $(LOGS)/synth.log 2>&1
	cp $(ORFS)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/synth_stat.txt $(REPORTS)/synth_stat.txt
	mkdir -p $(@D)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

tile-synth: $(SYNTH_NETLIST)

# ========================= Own stages ==============================
# stage(database, script, earlier database, settings)
define stage
$(BUILD_DIR)/$(1).odb: $(call stamp,$(2) $(FLOW_SCRIPTS)/load.tcl $(SDC_FILE) $(3)) $(foreach name,$(4),$(STAMPS)/$(name).vars)
	@mkdir -p $(LOGS) $(REPORTS)
	$$(call TIMED,$(1)) env STAGE_INPUT=$(3) STAGE_OUTPUT=$$@ \
	    $(OPENROAD) $(2) > $(LOGS)/$(1).log 2>&1
endef

$(eval $(call stage,1_vt,$(FLOW_SCRIPTS)/module_vt.tcl,$(SYNTH_NETLIST),vt))
$(eval $(call stage,2_1_floorplan,$(TILE_SCRIPTS)/floorplan.tcl,$(BUILD_DIR)/1_vt.odb,floorplan))
$(eval $(call stage,2_2_pins,$(TILE_SCRIPTS)/pins.tcl,$(BUILD_DIR)/2_1_floorplan.odb,pins))
$(eval $(call stage,2_3_grid,$(TILE_SCRIPTS)/grid.tcl,$(BUILD_DIR)/2_2_pins.odb,))
$(eval $(call stage,2_4_taps,$(FLOW_SCRIPTS)/taps.tcl,$(BUILD_DIR)/2_3_grid.odb,taps))
$(eval $(call stage,2_5_scan,$(FLOW_SCRIPTS)/scan_swap.tcl,$(BUILD_DIR)/2_4_taps.odb,scan))
$(eval $(call stage,2_6_regions,$(TILE_SCRIPTS)/regions.tcl,$(BUILD_DIR)/2_5_scan.odb,regions))
$(eval $(call stage,3_1_global_place,$(FLOW_SCRIPTS)/global_place.tcl,$(BUILD_DIR)/2_6_regions.odb,place))
$(eval $(call stage,3_2_placed,$(FLOW_SCRIPTS)/legalize.tcl,$(BUILD_DIR)/3_1_global_place.odb,place))
$(eval $(call stage,3_3_scan,$(FLOW_SCRIPTS)/scan_stitch.tcl,$(BUILD_DIR)/3_2_placed.odb,scan_chains))

tile-floorplan: $(BUILD_DIR)/2_6_regions.odb

# The placed tile under the name that checks and the top read
$(BUILD_DIR)/place.odb: $(BUILD_DIR)/3_2_placed.odb
	cp $< $@

# ========================= Reports =================================
$(REPORTS)/placed.txt: $(call stamp,$(FLOW_SCRIPTS)/report_place.tcl $(FLOW_SCRIPTS)/load.tcl $(SDC_FILE) $(FUNC_SDC) $(BUILD_DIR)/place.odb) $(STAMPS)/report.vars
	$(call TIMED,report) env STAGE_INPUT=$(BUILD_DIR)/place.odb REPORT_FILE=$@ REPORT_IMAGE=$(REPORTS)/placed.png \
	    $(OPENROAD) $(FLOW_SCRIPTS)/report_place.tcl > $(LOGS)/report.log 2>&1

tile-place: $(BUILD_DIR)/place.odb $(REPORTS)/placed.txt

tile-check: $(BUILD_DIR)/place.odb
	env CHECK_DB=$< $(OPENROAD) $(ROOT)/scripts/check_floorplan.tcl

# ========================= Back end ================================
FINAL     := $(BUILD_DIR)/final
VIEWS_DIR := $(BUILD_DIR)/views
export STAGE_REPORTS := $(REPORTS)
export FINAL_DIR   := $(FINAL)
export SCAN_REPORT := $(REPORTS)/scan_chains.txt
export SCAN_ORDER  := $(REPORTS)/scan_order.txt

BACK_END_INPUTS = $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/back_end.tcl $(SDC_FILE)

# back_end_stage(database, script, earlier database, settings, threads)
define back_end_stage
$(BUILD_DIR)/$(1).odb: $(call stamp,$(2) $(BACK_END_INPUTS) $(3)) $(foreach name,$(4),$(STAMPS)/$(name).vars)
	@mkdir -p $(LOGS) $(REPORTS)
	$$(call TIMED,$(1)) env STAGE_INPUT=$(3) STAGE_OUTPUT=$$@ \
	    openroad -threads $(5) -no_splash -no_init -exit $(2) > $(LOGS)/$(1).log 2>&1
endef

$(eval $(call back_end_stage,4_cts,$(FLOW_SCRIPTS)/clock_tree.tcl,$(BUILD_DIR)/3_3_scan.odb,cts,$(NUM_CORES)))
$(eval $(call back_end_stage,5_1_grt,$(FLOW_SCRIPTS)/global_route.tcl,$(BUILD_DIR)/4_cts.odb,grt,$(NUM_CORES)))
$(eval $(call back_end_stage,5_2_route,$(FLOW_SCRIPTS)/detail_route.tcl,$(BUILD_DIR)/5_1_grt.odb,route,$(ROUTE_CORES)))
$(eval $(call back_end_stage,5_3_eco,$(FLOW_SCRIPTS)/eco.tcl,$(BUILD_DIR)/5_2_route.odb,eco,$(ECO_CORES)))
$(BUILD_DIR)/5_3_eco.odb: $(call stamp,$(FLOW_SCRIPTS)/extract.tcl)

# Fill, DEF, netlist and SPEF of each corner come with the database
ROUTED := $(BUILD_DIR)/$(if $(filter 1,$(TILE_ECO)),5_3_eco,5_2_route).odb

$(FINAL)/6_final.odb: $(call stamp,$(FLOW_SCRIPTS)/final.tcl $(FLOW_SCRIPTS)/load.tcl $(ROUTED)) $(STAMPS)/final.vars
	@mkdir -p $(LOGS) $(@D)
	$(call TIMED,6_final) env STAGE_INPUT=$(ROUTED) \
	    $(OPENROAD) $(FLOW_SCRIPTS)/final.tcl > $(LOGS)/6_final.log 2>&1

# ========================= GDS =====================================
# KLayout finds the LEFs relative to the DEF's folder, so the layer
# setup is written there. Cells stay instances of the kit's GDS.
GDS_VTS := L SL R

$(FINAL)/klayout.lyt: $(STAMPS)/final.vars
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $@ \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	        $(foreach vt,$(GDS_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    --reference-dir $(FINAL)

$(FINAL)/6_final.gds: $(FINAL)/6_final.odb $(FINAL)/klayout.lyt
	cd $(FINAL) && $(call TIMED,gds) klayout -zz \
	    -rd design_name=$(DESIGN_NAME) \
	    -rd in_def=6_final.def \
	    -rd in_files="$(foreach vt,$(GDS_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	    -rd seal_file= \
	    -rd out_file=6_final.gds \
	    -rd tech_file=klayout.lyt \
	    -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/gds.log 2>&1

# ========================= Stage reports ===========================
# stage_report(stage, database, parasitics, log, DRC report, picture)
define stage_report
$(REPORTS)/$(1)_%.txt: $(call stamp,$(FLOW_SCRIPTS)/report_stage.tcl $(BACK_END_INPUTS) $(FUNC_SDC) $(SHIFT_SDC) $(2))
	$$(call TIMED,report_$(1)_$$*) env STAGE_INPUT=$(2) REPORT_STAGE=$(1) REPORT_MODE=$$* REPORT_FILE=$$@ \
	    REPORT_PARASITICS=$(3) REPORT_LOG=$(4) REPORT_DRC=$(5) REPORT_IMAGE=$$(if $$(filter func,$$*),$(6)) \
	    $(OPENROAD) $(FLOW_SCRIPTS)/report_stage.tcl > $(LOGS)/report_$(1)_$$*.log 2>&1
endef

$(eval $(call stage_report,4_cts,$(BUILD_DIR)/4_cts.odb,placement,,,))
$(eval $(call stage_report,5_1_grt,$(BUILD_DIR)/5_1_grt.odb,global_routing,$(LOGS)/5_1_grt.log,,))
$(eval $(call stage_report,6_final,$(FINAL)/6_final.odb,$(FINAL)/6_final_CORNER.spef,$(LOGS)/5_1_grt.log,$(REPORTS)/$(if $(filter 1,$(TILE_ECO)),5_3_eco,5_2_route)_drc.rpt,$(REPORTS)/routed.png))

stage_reports = $(foreach mode,func shift,$(REPORTS)/$(1)_$(mode).txt)

tile-scan: $(BUILD_DIR)/3_3_scan.odb
tile-cts: $(BUILD_DIR)/4_cts.odb $(call stage_reports,4_cts)
tile-route: $(BUILD_DIR)/5_2_route.odb $(call stage_reports,5_1_grt)
tile-final: $(FINAL)/6_final.gds $(call stage_reports,6_final)

# ========================= Views of the routed tile ================
# One session for each corner, from the constraints without drivers
ROUTED_VIEWS := $(foreach pvt,SS TT FF,$(VIEWS_DIR)/$(DESIGN_NAME)_$(pvt).lib)
VIEW_CORNER_SS := slow
VIEW_CORNER_TT := typical
VIEW_CORNER_FF := fast

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(call stamp,$(FLOW_SCRIPTS)/routed_view.tcl $(BACK_END_INPUTS) $(ABSTRACT_SDC) $(FINAL)/6_final.odb)
	@mkdir -p $(@D)
	$(call TIMED,routed_view_$*) env VIEW_CORNER=$(VIEW_CORNER_$*) VIEW_LIBRARY=$(DESIGN_NAME)_$* \
	    VIEW_SPEF=$(FINAL)/6_final_CORNER.spef STAGE_INPUT=$(FINAL)/6_final.odb STAGE_OUTPUT=$@ \
	    $(OPENROAD) $(FLOW_SCRIPTS)/routed_view.tcl > $(LOGS)/routed_view_$*.log 2>&1

$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(call stamp,$(FLOW_SCRIPTS)/abstract_lef.tcl $(FLOW_SCRIPTS)/load.tcl $(FINAL)/6_final.odb)
	@mkdir -p $(@D)
	$(call TIMED,routed_lef) env STAGE_INPUT=$(FINAL)/6_final.odb STAGE_OUTPUT=$@ \
	    $(OPENROAD) $(FLOW_SCRIPTS)/abstract_lef.tcl > $(LOGS)/routed_lef.log 2>&1

tile-views: $(ROUTED_VIEWS) $(VIEWS_DIR)/$(DESIGN_NAME).lef

# Constraints of each mode as the routed tile reads them, with the
# reference register of the port budgets named
MODE_SDC_func  := $(FUNC_SDC)
MODE_SDC_shift := $(SHIFT_SDC)
MODE_VIEWS := $(foreach mode,func shift,$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc)

$(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc: $(call stamp,$(FLOW_SCRIPTS)/mode_sdc.tcl $(BACK_END_INPUTS) $(FUNC_SDC) $(SHIFT_SDC) $(FINAL)/6_final.odb)
	@mkdir -p $(@D) $(LOGS)
	$(call TIMED,mode_sdc_$*) env MODE_SDC=$(MODE_SDC_$*) VIEW_SPEF=$(FINAL)/6_final_CORNER.spef \
	    STAGE_INPUT=$(FINAL)/6_final.odb STAGE_OUTPUT=$@ \
	    $(OPENROAD) $(FLOW_SCRIPTS)/mode_sdc.tcl > $(LOGS)/mode_sdc_$*.log 2>&1

# ========================= Hand-off ================================
# Copies of the routed tile's views, under the tile's name, beside the
# top's in one folder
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

tile-handoff: $(HANDOFF_VIEWS) $(HANDOFF_SPEF) $(HANDOFF_LAYOUT)

# ========================= Views after the clock tree ==============
# The top's back end is built on these, beside the tile's route; the
# top is signed off on the routed views above.
CTS_VIEWS_DIR := $(BUILD_DIR)/cts_views
CTS_VIEWS := $(foreach pvt,SS TT FF,$(CTS_VIEWS_DIR)/$(DESIGN_NAME)_$(pvt).lib)

$(CTS_VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(call stamp,$(FLOW_SCRIPTS)/clock_tree_view.tcl $(BACK_END_INPUTS) $(ABSTRACT_SDC) $(BUILD_DIR)/4_cts.odb)
	@mkdir -p $(@D)
	$(call TIMED,cts_view_$*) env VIEW_CORNER=$(VIEW_CORNER_$*) VIEW_LIBRARY=$(DESIGN_NAME)_$* \
	    STAGE_INPUT=$(BUILD_DIR)/4_cts.odb STAGE_OUTPUT=$@ \
	    $(OPENROAD) $(FLOW_SCRIPTS)/clock_tree_view.tcl > $(LOGS)/cts_view_$*.log 2>&1

$(CTS_VIEWS_DIR)/$(DESIGN_NAME).lef: $(call stamp,$(FLOW_SCRIPTS)/abstract_lef.tcl $(FLOW_SCRIPTS)/load.tcl $(BUILD_DIR)/4_cts.odb)
	@mkdir -p $(@D)
	$(call TIMED,cts_lef) env STAGE_INPUT=$(BUILD_DIR)/4_cts.odb STAGE_OUTPUT=$@ \
	    $(OPENROAD) $(FLOW_SCRIPTS)/abstract_lef.tcl > $(LOGS)/cts_lef.log 2>&1

tile-cts-views: $(CTS_VIEWS) $(CTS_VIEWS_DIR)/$(DESIGN_NAME).lef

# ========================= Views for the top =======================
# One session for each corner, since a view written with several
# corners loaded takes the slow clock-to-output.
# They take the routed views' names, so that the top reads either folder.
# They are written after the chains are stitched (3_3_scan), since on
# the placed database scan_out is still tied low and has no arc, and the
# top's lock-up latches behind it would have no path to time.
ABSTRACT_DIR := $(BUILD_DIR)/abstract
VIEWS := $(foreach pvt,SS TT FF,$(ABSTRACT_DIR)/$(DESIGN_NAME)_$(pvt).lib)
VIEW_INPUTS := $(call stamp,$(FLOW_SCRIPTS)/load.tcl $(SDC_FILE) $(ABSTRACT_SDC) $(BUILD_DIR)/3_3_scan.odb)

$(ABSTRACT_DIR)/$(DESIGN_NAME)_%.lib: $(VIEW_INPUTS) $(call stamp,$(FLOW_SCRIPTS)/timing_view.tcl)
	@mkdir -p $(@D)
	$(call TIMED,view_$*) env VIEW_CORNER=$(VIEW_CORNER_$*) STAGE_INPUT=$(BUILD_DIR)/3_3_scan.odb STAGE_OUTPUT=$@ \
	    $(OPENROAD) $(FLOW_SCRIPTS)/timing_view.tcl > $(LOGS)/view_$*.log 2>&1

$(ABSTRACT_DIR)/$(DESIGN_NAME).lef: $(VIEW_INPUTS) $(call stamp,$(FLOW_SCRIPTS)/abstract_lef.tcl)
	@mkdir -p $(@D)
	$(call TIMED,lef) env STAGE_INPUT=$(BUILD_DIR)/3_3_scan.odb STAGE_OUTPUT=$@ \
	    $(OPENROAD) $(FLOW_SCRIPTS)/abstract_lef.tcl > $(LOGS)/lef.log 2>&1

tile-abstract: $(VIEWS) $(ABSTRACT_DIR)/$(DESIGN_NAME).lef

tile-clean:
	rm -rf $(BUILD_DIR)
