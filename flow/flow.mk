# Physical implementation

FLOW_DIR      ?= build/flow
FLOW_THREADS  ?= 8
DESIGN_TOP    ?= yampa_rob
NETLIST       ?= build/synth/yampa_rob.v
FLOW_SDC      ?= constraints/yampa_rob_flow.sdc
AGED_SDC      ?= constraints/yampa_rob_1g_func_aged.sdc
FRESH_SDCS    ?= constraints/yampa_rob_1g_func.sdc constraints/yampa_rob_1g_shift.sdc
OPENROAD      ?= openroad
KLAYOUT       ?= klayout
FLOW_HOOKS    ?=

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
RCX_RULES     ?= $(PLATFORM_DIR)/rcx_patterns.rules
vt_name        = $(patsubst L,LVT,$(patsubst R,RVT,$(patsubst SL,SLVT,$(1))))
vt_libs        = $(foreach vt,$(call vt_name,$(VT_FLAVORS)),\
                   $(KIT_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib \
                   $(KIT_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
                   $(KIT_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib \
                   $(KIT_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib \
                   $(KIT_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS     ?= $(call vt_libs,SS) $(KIT_DIR)/fakeregfile_64x64.lib
FAST_LIBS     ?= $(call vt_libs,FF) $(KIT_DIR)/fakeregfile_64x64.lib

export FLOW_DIR FLOW_THREADS DESIGN_TOP NETLIST FLOW_SDC AGED_SDC FRESH_SDCS
export TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS TRACKS_TCL RC_TCL
export CELL_GDS LAYER_MAP RCX_RULES FLOW_HOOKS

# Inputs of each stage, hashed by content
flow_common      = flow/common.tcl $(LAYOUT_SETTINGS)
floorplan_inputs = flow/1_floorplan.tcl flow/config/floorplan.tcl flow/pins.tcl \
                   doc/interface.rst $(NETLIST) $(FLOW_SDC) $(AGED_SDC) $(FRESH_SDCS) \
                   $(wildcard constraints/*.tcl) $(flow_common) \
                   flow/config/design.tcl $(SLOW_LIBS) $(FAST_LIBS)
power_inputs     = flow/2_power.tcl flow/config/power.tcl $(FLOW_DIR)/1_floorplan.hash
scan_inputs      = flow/3_scan.tcl flow/config/scan.tcl flow/scan_swap.tcl \
                   flow/scan_stitch.tcl $(FLOW_DIR)/2_power.hash
place_inputs     = flow/4_place.tcl flow/config/place.tcl flow/macro_ties.tcl flow/spare_cells.tcl $(wildcard $(FLOW_HOOKS)/*.tcl) \
                   $(FLOW_DIR)/3_scan.hash
cts_inputs       = flow/5_cts.tcl flow/config/cts.tcl $(wildcard $(FLOW_HOOKS)/*.tcl) $(FLOW_DIR)/4_place.hash
route_inputs     = flow/6_route.tcl flow/config/route.tcl $(wildcard $(FLOW_HOOKS)/*.tcl) \
                   $(FLOW_DIR)/5_cts.hash
final_inputs     = flow/6_finish.tcl flow/config/route.tcl flow/config/power.tcl \
                   $(FLOW_DIR)/6_route.hash
eco_inputs       = flow/7_eco.tcl flow/config/eco.tcl flow/config/route.tcl flow/write_spef.tcl \
                   $(wildcard $(FLOW_HOOKS)/*.tcl) $(FLOW_DIR)/6_final.hash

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

.PHONY: FORCE floorplan power scan place cts route eco final flow-picture check-floorplan flow-clean

$(FLOW_DIR)/1_floorplan.hash: $(floorplan_inputs) FORCE ; $(content_hash)
$(FLOW_DIR)/2_power.hash: $(power_inputs) FORCE ; $(content_hash)
$(FLOW_DIR)/3_scan.hash: $(scan_inputs) FORCE ; $(content_hash)
$(FLOW_DIR)/4_place.hash: $(place_inputs) FORCE ; $(content_hash)
$(FLOW_DIR)/5_cts.hash: $(cts_inputs) FORCE ; $(content_hash)
$(FLOW_DIR)/6_route.hash: $(route_inputs) FORCE ; $(content_hash)
$(FLOW_DIR)/6_final.hash: $(final_inputs) FORCE ; $(content_hash)
$(FLOW_DIR)/7_eco.hash: $(eco_inputs) FORCE ; $(content_hash)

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
$(FLOW_DIR)/7_eco.odb: $(FLOW_DIR)/7_eco.hash | $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef
	$(call run_stage,7_eco)

# Merge the cells' layout into the final DEF. The register file macros have
# no layout of their own and stay empty.
EMPTY_CELLS ?= ^fakeregfile_
$(FLOW_DIR)/7_eco.gds: $(FLOW_DIR)/7_eco.odb flow/merge_gds.py
	@echo "merge 7_eco.gds"
	@DESIGN_TOP=$(DESIGN_TOP) EMPTY_CELLS='$(EMPTY_CELLS)' MERGE_DEF=$(FLOW_DIR)/7_eco.def \
	  MERGE_GDS=$(FLOW_DIR)/7_eco.gds $(KLAYOUT) -zz -r flow/merge_gds.py \
	  > $(FLOW_DIR)/logs/7_merge.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/7_merge.log; exit 1; }

# Parasitics of a routed stage from the open extractor, with the rules and
# cut resistances that sign-off takes, for the ECO and the final reports.
# The router's own extraction reads about 8% more wire capacitance.
$(FLOW_DIR)/%.spef: $(FLOW_DIR)/%.odb flow/write_spef.tcl flow/config/design.tcl
	@echo "extract $(@F)"
	@SPEF_DEF=$(FLOW_DIR)/$*.def SPEF_OUT=$@ $(OPENROAD) -threads $(FLOW_THREADS) -no_init -exit \
	  flow/write_spef.tcl > $(FLOW_DIR)/logs/$*_spef.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/$*_spef.log; exit 1; }
	@test -s $@ || { echo "no parasitics written to $@"; exit 1; }

# Stage targets
floorplan: $(FLOW_DIR)/1_floorplan.odb
power: $(FLOW_DIR)/2_power.odb
scan: $(FLOW_DIR)/3_scan.odb
place: $(FLOW_DIR)/4_place.odb check-floorplan flow-place-reports
cts: $(FLOW_DIR)/5_cts.odb flow-cts-reports
route: $(FLOW_DIR)/6_route.odb
eco: $(FLOW_DIR)/7_eco.odb
final: $(FLOW_DIR)/7_eco.gds flow-own-checks

# Reports and checks of the project's own, on a stage's database. After
# placement they only inform, and the floorplan check alone stops the CI
# flow. On the final layout every check runs and writes one line to
# own_checks.txt, and the final target fails after the pictures are drawn
# if any line is a FAIL.
stage_script = STAGE_DB=$(FLOW_DIR)/$(1).odb $(2) $(PNR) -exit scripts/$(3).tcl
OWN_CHECKS   = $(FLOW_DIR)/reports/own_checks.txt
own_check    = scripts/own_check.sh $(OWN_CHECKS) "$(3) $(strip $(2))" \
               env STAGE_DB=$(FLOW_DIR)/$(1).odb $(2) $(PNR) -exit scripts/$(3).tcl

.PHONY: flow-place-reports flow-cts-reports flow-final-reports flow-own-checks flow-script
flow-place-reports: $(FLOW_DIR)/4_place.odb
	-@$(call stage_script,4_place,REPORT_SDC=$(AGED_SDC) REPORT_CORNER=slow,report_timing)
	-@$(call stage_script,4_place,REPORT_SDC=$(AGED_SDC) REPORT_CORNER=fast,report_timing)
	-@$(call stage_script,4_place,,report_utilization)
	-@$(call stage_script,4_place,,report_vt_share)
	-@$(call stage_script,4_place,,report_spares)

flow-cts-reports: $(FLOW_DIR)/5_cts.odb
	-@$(call stage_script,5_cts,REPORT_CORNER=slow,report_clock_tree)
	-@$(call stage_script,5_cts,REPORT_CORNER=fast,report_clock_tree)
	-@$(call stage_script,5_cts,REPORT_CORNER=slow,report_transitions)

flow-final-reports: export REPORT_SPEF = $(FLOW_DIR)/7_eco.spef
flow-final-reports: $(FLOW_DIR)/7_eco.odb $(FLOW_DIR)/7_eco.spef
	@mkdir -p $(FLOW_DIR)/reports
	@rm -f $(OWN_CHECKS)
	@$(call own_check,7_eco,REPORT_SDC=$(AGED_SDC) REPORT_CORNER=slow,report_timing)
	@$(call own_check,7_eco,REPORT_SDC=$(AGED_SDC) REPORT_CORNER=fast,report_timing)
	@$(call own_check,7_eco,,report_utilization)
	-@$(call stage_script,7_eco,ORIGIN_STAGES='3_scan 4_place 5_cts 6_route 6_final',report_cell_origin)
	@$(call own_check,7_eco,,report_vt_share)
	@$(call own_check,7_eco,,report_spares)
	@$(call own_check,7_eco,REPORT_CORNER=slow,report_clock_tree)
	@$(call own_check,7_eco,REPORT_CORNER=fast,report_clock_tree)
	@$(call own_check,7_eco,STAGE_DB= STAGE_DEF=$(FLOW_DIR)/7_eco.def,report_clock_wires)
	@$(call own_check,7_eco,REPORT_CORNER=slow,report_transitions)
	@$(call own_check,7_eco,REPORT_CORNER=fast,report_transitions)
	@$(foreach config,$(SIGNOFF_GRADES),scripts/own_check.sh $(OWN_CHECKS) "power_sources $(config)" \
	  scripts/check_power_sources.sh $(FLOW_DIR)/reports/power_sources.toml signoff/$(config).toml;)

# Judge the own checks last, after the reports and pictures
flow-own-checks: flow-final-reports flow-picture
	@test -s $(OWN_CHECKS) || { echo "no own check results in $(OWN_CHECKS)"; exit 1; }
	@echo "own checks:"; cat $(OWN_CHECKS)
	@failed=$$(grep -c '^FAIL' $(OWN_CHECKS)); \
	if [ $$failed -ne 0 ]; then echo "$$failed own checks failed"; exit 1; fi

# Floorplan and scan targets, held on the placed DEF
CHECK_DEF ?= $(FLOW_DIR)/4_place.def
check-floorplan: $(FLOW_DIR)/4_place.odb
	@STAGE_DEF=$(CHECK_DEF) $(PNR) -exit scripts/check_floorplan.tcl

# Worst setup slack of each port group under the aged constraints at the
# slow corner, with and without the derates, timed on the final DEF by the
# open timer, whose port figures match sign-off's where the router's read
# 18 to 40 ps pessimistic
.PHONY: port-groups
port-groups: $(FLOW_DIR)/7_eco.def $(FLOW_DIR)/7_eco.spef
	@STAGE_DB= STAGE_DEF=$(FLOW_DIR)/7_eco.def REPORT_SPEF=$(FLOW_DIR)/7_eco.spef REPORT_CORNER=slow \
	  REPORT_SDC=$(AGED_SDC) $(OPENROAD) -exit scripts/report_port_groups.tcl 2>&1 | grep -v "STA-1212"

# Any script on any DEF: make flow-script SCRIPT=report_vt_share STAGE_DEF=file
flow-script:
	@STAGE_DEF=$(STAGE_DEF) $(PNR) -exit scripts/$(SCRIPT).tcl

# Pictures of the placement and of the final layout
picture = mkdir -p $(FLOW_DIR)/reports && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) \
  $(OPENROAD) -exit -no_init flow/picture.tcl > $(FLOW_DIR)/logs/$(notdir $(2)).log 2>&1 \
  || { tail -20 $(FLOW_DIR)/logs/$(notdir $(2)).log; exit 1; }

$(FLOW_DIR)/reports/placement.png: $(FLOW_DIR)/4_place.odb flow/picture.tcl
	@$(call picture,$(FLOW_DIR)/4_place.def,$@)
$(FLOW_DIR)/reports/layout.png: $(FLOW_DIR)/7_eco.odb flow/picture.tcl
	@$(call picture,$(FLOW_DIR)/7_eco.def,$@)

# Floorplan picture of the final DEF, with the cells coloured by unit. Text
# drawing crashes KLayout in -zz mode, so the script runs with -z on Qt's
# offscreen platform, without the user configuration.
$(FLOW_DIR)/reports/floorplan.png: $(FLOW_DIR)/7_eco.odb flow/floorplan_picture.py
	@mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	@echo "draw floorplan.png"
	@QT_QPA_PLATFORM=offscreen FLOORPLAN_DEF=$(FLOW_DIR)/7_eco.def FLOORPLAN_PNG=$@ \
	  $(KLAYOUT) -z -nc -r flow/floorplan_picture.py > $(FLOW_DIR)/logs/floorplan.png.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/floorplan.png.log; exit 1; }

flow-picture: $(FLOW_DIR)/reports/placement.png $(FLOW_DIR)/reports/layout.png \
              $(FLOW_DIR)/reports/floorplan.png

flow-clean:
	rm -rf $(FLOW_DIR)

# A layout's stage DEFs against their recorded digests. The digest file is
# written by 'make layout-digests' from the build of the release that the
# README names (release 2.2 for yampa_rob).
LAYOUT_DIGESTS ?= flow/layouts/$(LAYOUT).sha256
LAYOUT_DIGEST_STAGES ?= 1_floorplan 2_power 3_scan 4_place 5_cts 6_route 6_final 7_eco
.PHONY: check-layout-digest check-layout-digest-fails layout-digests
check-layout-digest:
	@scripts/check_layout_digest.sh $(LAYOUT_DIGESTS) $(FLOW_DIR)

layout-digests:
	@for stage in $(LAYOUT_DIGEST_STAGES); do \
	  test -f $(FLOW_DIR)/$$stage.def || { echo "no $(FLOW_DIR)/$$stage.def"; exit 1; }; done
	@{ echo "# Stage DEFs of layout $(LAYOUT), written by make layout-digests"; \
	  cd $(FLOW_DIR) && sha256sum $(addsuffix .def,$(LAYOUT_DIGEST_STAGES)); } > $(LAYOUT_DIGESTS)
	@cat $(LAYOUT_DIGESTS)

# The digest check has to fail on a layout built with one setting changed,
# here the floorplan and grid with the M9 straps moved by one track
DIGEST_BAD_DIR ?= $(CHECKS_DIR)/digest_bad
check-layout-digest-fails: $(NETLIST)
	@rm -rf $(DIGEST_BAD_DIR) && mkdir -p $(DIGEST_BAD_DIR)/logs
	@sed 's/^set m9_offset .*/&\nset m9_offset [expr {$$m9_offset + 0.08}]/' $(LAYOUT_SETTINGS) > $(DIGEST_BAD_DIR)/settings.tcl
	@grep -c '^set m9_offset' $(DIGEST_BAD_DIR)/settings.tcl | grep -qx 2 || { echo "FAIL: no m9_offset setting to change"; exit 1; }
	@for stage in 1_floorplan 2_power; do \
	  FLOW_DIR=$(DIGEST_BAD_DIR) LAYOUT_SETTINGS=$(DIGEST_BAD_DIR)/settings.tcl \
	    $(PNR) -exit flow/$$stage.tcl > $(DIGEST_BAD_DIR)/logs/$$stage.log 2>&1 \
	    || { echo "FAIL: stage $$stage of the changed layout stopped"; tail -5 $(DIGEST_BAD_DIR)/logs/$$stage.log; exit 1; }; \
	done
	@grep -E '^[0-9a-f]{64} +(1_floorplan|2_power)\.def$$' $(LAYOUT_DIGESTS) > $(DIGEST_BAD_DIR)/digests.sha256 \
	  || { echo "FAIL: $(LAYOUT_DIGESTS) lists no floorplan or grid DEF"; exit 1; }
	@if scripts/check_layout_digest.sh $(DIGEST_BAD_DIR)/digests.sha256 $(DIGEST_BAD_DIR) > $(DIGEST_BAD_DIR)/check.log; then \
	  cat $(DIGEST_BAD_DIR)/check.log; echo "FAIL: the digest check passed a layout with a changed setting"; exit 1; fi
	@cat $(DIGEST_BAD_DIR)/check.log
	@grep -q '^CHECK FAIL' $(DIGEST_BAD_DIR)/check.log
	@grep -q '^digest: 1_floorplan.def equals' $(DIGEST_BAD_DIR)/check.log \
	  || { echo "FAIL: the floorplan changed too, so the check was not shown to find the grid change alone"; exit 1; }
	@echo "the digest check failed on the layout with its M9 straps moved, as it must"

# The pin placement has to refuse a fill channel too narrow for two M7
# tracks a pin, here 13.8 um
PITCH_BAD_DIR ?= $(CHECKS_DIR)/pin_pitch_bad
BAD_FILL_CHANNEL ?= 13.8
.PHONY: check-pin-pitch-fails
check-pin-pitch-fails: $(NETLIST)
	@rm -rf $(PITCH_BAD_DIR) && mkdir -p $(PITCH_BAD_DIR)
	@sed 's/^set fill_channel_width .*/set fill_channel_width $(BAD_FILL_CHANNEL)/' $(LAYOUT_SETTINGS) > $(PITCH_BAD_DIR)/settings.tcl
	@grep -qx 'set fill_channel_width $(BAD_FILL_CHANNEL)' $(PITCH_BAD_DIR)/settings.tcl || { echo "FAIL: no fill channel setting to change"; exit 1; }
	@if FLOW_DIR=$(PITCH_BAD_DIR) LAYOUT_SETTINGS=$(PITCH_BAD_DIR)/settings.tcl \
	  $(PNR) -exit flow/1_floorplan.tcl > $(PITCH_BAD_DIR)/floorplan.log 2>&1; then \
	  echo "FAIL: the floorplan placed the fill pins in a $(BAD_FILL_CHANNEL) um channel"; exit 1; fi
	@grep -o 'pins do not fit on the [a-z]* edge.*' $(PITCH_BAD_DIR)/floorplan.log \
	  || { echo "FAIL: the floorplan stopped, but not on the pin pitch"; tail -5 $(PITCH_BAD_DIR)/floorplan.log; exit 1; }
	@grep -q 'M7 pins stand' $(PITCH_BAD_DIR)/floorplan.log || { echo "FAIL: the pitch check did not name M7"; exit 1; }
	@echo "the pin placement refused a $(BAD_FILL_CHANNEL) um fill channel, as it must"
