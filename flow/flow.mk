# Physical implementation

FLOW_DIR      ?= build/flow
FLOW_THREADS  ?= 8
DESIGN_TOP    ?= yampa_rob
NETLIST       ?= build/synth/yampa_rob.v
FLOW_SDC      ?= constraints/yampa_rob_func.sdc
AGED_SDC      ?= constraints/yampa_rob_func_aged.sdc
SHIFT_SDC     ?= constraints/yampa_rob_shift.sdc
OPENROAD      ?= openroad
KLAYOUT       ?= klayout

# Kit views. Liberty comes graded from build/kit, the rest from the platform.
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
KIT_DIR       ?= build/kit
VT_FLAVORS    ?= L R SL
TECH_LEF      ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS     ?= $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS    ?= $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
CELL_GDS      ?= $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_MAP     ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
TRACKS_TCL    ?= $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_TCL        ?= $(PLATFORM_DIR)/setRC.tcl
vt_name        = $(patsubst L,LVT,$(patsubst R,RVT,$(patsubst SL,SLVT,$(1))))
vt_libs        = $(foreach vt,$(call vt_name,$(VT_FLAVORS)),\
                   $(KIT_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib \
                   $(KIT_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
                   $(KIT_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib \
                   $(KIT_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib \
                   $(KIT_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS     ?= $(call vt_libs,SS) $(KIT_DIR)/fakeregfile_64x64.lib
FAST_LIBS     ?= $(call vt_libs,FF) $(KIT_DIR)/fakeregfile_64x64.lib

export FLOW_DIR FLOW_THREADS DESIGN_TOP NETLIST FLOW_SDC AGED_SDC SHIFT_SDC
export TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS TRACKS_TCL RC_TCL
export CELL_GDS LAYER_MAP

# Inputs of each stage, hashed by content
flow_common      = flow/common.tcl
floorplan_inputs = flow/1_floorplan.tcl flow/config/floorplan.tcl flow/pins.tcl \
                   doc/interface.rst $(NETLIST) $(FLOW_SDC) $(flow_common) \
                   flow/config/design.tcl $(SLOW_LIBS) $(FAST_LIBS)
power_inputs     = flow/2_power.tcl flow/config/power.tcl $(FLOW_DIR)/1_floorplan.hash
scan_inputs      = flow/3_scan.tcl flow/config/scan.tcl flow/scan_swap.tcl \
                   flow/scan_stitch.tcl $(FLOW_DIR)/2_power.hash
place_inputs     = flow/4_place.tcl flow/config/place.tcl $(FLOW_DIR)/3_scan.hash
cts_inputs       = flow/5_cts.tcl flow/config/cts.tcl $(FLOW_DIR)/4_place.hash
route_inputs     = flow/6_route.tcl flow/config/route.tcl $(FLOW_DIR)/5_cts.hash
final_inputs     = flow/6_finish.tcl flow/merge_gds.py flow/config/route.tcl \
                   $(FLOW_DIR)/6_route.hash

# Write a hash file only when its content changes, so that make follows
# content and not dates.
define content_hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(@F:.hash=) changed"; fi
endef

# Run one stage
define run_stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@test -n "$(PNR)" || { echo "PNR is not set: the tool make include defines it"; exit 1; }
	@echo "stage $(1)"
	@start=$$(date +%s); \
	$(PNR) -exit flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1; status=$$?; \
	echo "stage $(1) took $$(( $$(date +%s) - start )) s, exit $$status"; \
	if [ $$status -ne 0 ]; then tail -30 $(FLOW_DIR)/logs/$(1).log; exit $$status; fi
endef

.PHONY: FORCE floorplan power scan place cts route final flow-picture flow-reports \
        check-floorplan check-floorplan-bad flow-clean

$(FLOW_DIR)/1_floorplan.hash: $(floorplan_inputs) FORCE ; $(content_hash)
$(FLOW_DIR)/2_power.hash: $(power_inputs) FORCE ; $(content_hash)
$(FLOW_DIR)/3_scan.hash: $(scan_inputs) FORCE ; $(content_hash)
$(FLOW_DIR)/4_place.hash: $(place_inputs) FORCE ; $(content_hash)
$(FLOW_DIR)/5_cts.hash: $(cts_inputs) FORCE ; $(content_hash)
$(FLOW_DIR)/6_route.hash: $(route_inputs) FORCE ; $(content_hash)
$(FLOW_DIR)/6_final.hash: $(final_inputs) FORCE ; $(content_hash)

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.hash ; $(call run_stage,1_floorplan)
$(FLOW_DIR)/2_power.odb: $(FLOW_DIR)/2_power.hash | $(FLOW_DIR)/1_floorplan.odb
	$(call run_stage,2_power)
$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/3_scan.hash | $(FLOW_DIR)/2_power.odb
	$(call run_stage,3_scan)
$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_place.hash | $(FLOW_DIR)/3_scan.odb
	$(call run_stage,4_place)
$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/5_cts.hash | $(FLOW_DIR)/4_place.odb
	$(call run_stage,5_cts)
$(FLOW_DIR)/6_route.odb: $(FLOW_DIR)/6_route.hash | $(FLOW_DIR)/5_cts.odb
	$(call run_stage,6_route)
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.hash | $(FLOW_DIR)/6_route.odb
	$(call run_stage,6_finish)

# Stage targets
floorplan: $(FLOW_DIR)/1_floorplan.odb
power: $(FLOW_DIR)/2_power.odb
scan: $(FLOW_DIR)/3_scan.odb
place: $(FLOW_DIR)/4_place.odb flow-place-reports check-floorplan
cts: $(FLOW_DIR)/5_cts.odb flow-cts-reports
route: $(FLOW_DIR)/6_route.odb
final: $(FLOW_DIR)/6_final.odb flow-final-reports flow-picture

# Reports of the project's own
REPORT_RUN = $(PNR) -exit
report_env = STAGE_DB=$(FLOW_DIR)/$(1).odb STAGE_DEF=$(FLOW_DIR)/$(1).def

.PHONY: flow-place-reports flow-cts-reports flow-final-reports
flow-place-reports: $(FLOW_DIR)/4_place.odb
	@$(call report_env,4_place) REPORT_SDC=$(AGED_SDC) $(REPORT_RUN) scripts/report_timing.tcl
	@$(call report_env,4_place) $(REPORT_RUN) scripts/report_utilization.tcl
	@$(call report_env,4_place) $(REPORT_RUN) scripts/report_vt_share.tcl

flow-cts-reports: $(FLOW_DIR)/5_cts.odb
	@$(call report_env,5_cts) $(REPORT_RUN) scripts/report_clock_tree.tcl
	@$(call report_env,5_cts) $(REPORT_RUN) scripts/report_transitions.tcl

flow-final-reports: $(FLOW_DIR)/6_final.odb
	@$(call report_env,6_final) REPORT_SDC=$(AGED_SDC) $(REPORT_RUN) scripts/report_timing.tcl
	@$(call report_env,6_final) $(REPORT_RUN) scripts/report_utilization.tcl
	@$(call report_env,6_final) $(REPORT_RUN) scripts/report_vt_share.tcl
	@$(call report_env,6_final) $(REPORT_RUN) scripts/report_clock_tree.tcl
	@$(call report_env,6_final) $(REPORT_RUN) scripts/report_clock_wires.tcl
	@$(call report_env,6_final) $(REPORT_RUN) scripts/report_transitions.tcl

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_DIR)/4_place.odb
	@$(call report_env,4_place) $(REPORT_RUN) scripts/check_floorplan.tcl

# Pictures
flow-picture: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(FLOW_DIR)/reports
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/4_place.def PICTURE_PNG=$(FLOW_DIR)/reports/placement.png \
	  $(OPENROAD) -exit -no_init flow/picture.tcl > $(FLOW_DIR)/logs/picture_place.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/6_final.def PICTURE_PNG=$(FLOW_DIR)/reports/layout.png \
	  $(OPENROAD) -exit -no_init flow/picture.tcl > $(FLOW_DIR)/logs/picture_final.log 2>&1

flow-clean:
	rm -rf $(FLOW_DIR)
