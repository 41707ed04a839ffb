# Yampa-ROB

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

DESIGN_TOP  ?= yampa_rob
BUILD       ?= build
THREADS     ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Layouts of the one netlist: release 2.0 and the compact derivative. Each
# has a settings file in flow/layouts/, and its own build, hand-off, check
# and views folders.
LAYOUTS     := yampa_rob yampa_rob_c
LAYOUT      ?= yampa_rob
ifeq ($(filter $(LAYOUT),$(LAYOUTS)),)
$(error LAYOUT=$(LAYOUT) is none of $(LAYOUTS))
endif
# These follow LAYOUT alone. They are set, not defaulted, because a parent
# make exports its own layout's folders to the make of another layout.
layout_tag       := $(patsubst $(DESIGN_TOP)%,%,$(LAYOUT))
LAYOUT_SETTINGS  := flow/layouts/$(LAYOUT).tcl
FLOW_DIR         := $(BUILD)/flow$(layout_tag)
HANDOFF_DIR      := $(BUILD)/handoff$(layout_tag)
CHECKS_DIR       := $(BUILD)/checks$(layout_tag)
VIEWS_DIR        := views$(if $(layout_tag),/$(LAYOUT))
export LAYOUT_SETTINGS

# Per layout: flow threads, so that both flows fill the machine side by
# side and each repeats exactly, its sign-off configurations, and the own
# checks that hold for it alone
LAYOUT_THREADS_yampa_rob   := 8
LAYOUT_THREADS_yampa_rob_c := 7
FLOW_THREADS               := $(LAYOUT_THREADS_$(LAYOUT))
SIGNOFF_GRADES_yampa_rob   := yampa_rob_1g yampa_rob
SIGNOFF_GRADES_yampa_rob_c := yampa_rob_c_1g yampa_rob_c
LAYOUT_CHECKS_yampa_rob    := check-layout-digest check-layout-digest-fails check-views-same \
                              check-views-same-fails check-clock-arrival-fails
LAYOUT_CHECKS_yampa_rob_c  := check-pin-sequence check-pin-sequence-fails check-spare-distance \
                              check-spare-distance-fails check-pin-pitch-fails

include tools/tools.mk
-include flow/flow.mk
-include flow/handoff.mk
include scripts/checks.mk
include formal/formal.mk

# Sources, in the order of the design description
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Result cache size for trial synthesis; empty takes the RTL's default
RESULT_CACHE_ENTRIES ?=

.PHONY: help kit kit-check synth sdc-check equiv bench function early ci signoff clean FORCE

help:
	@echo "Layout targets take LAYOUT=yampa_rob (release 2.0, the default) or LAYOUT=yampa_rob_c"
	@echo "(the compact derivative); each has its own build, hand-off, check and views folders."
	@echo ""
	@echo "make kit                graded technology set-up in $(KIT_DIR)"
	@echo "make kit-check          hold $(KIT_DIR) to the kit and the grade"
	@echo "make synth              synthesis into $(SYNTH_DIR) [RESULT_CACHE_ENTRIES=n]"
	@echo "make synth-units        each RTL unit synthesized alone into $(BUILD)/units, with a table"
	@echo "make sdc-check          every mode's constraints at both corners [NETLIST=file SDC_BUILT='0 1']"
	@echo "make equiv              netlist against the RTL [NETLIST=file]"
	@echo "make bench              lock, design and bench checks of sign-off"
	@echo "make bench-cache        every bench run at one result cache size [CACHE_ENTRIES=n BENCH_JOBS=4]"
	@echo "make early              sign-off's early checks on the placed design"
	@echo "make function           lock, design, bench, coverage and mutants of sign-off"
	@echo "make proof              formal proof of u_csr's conflict counters [FORMAL_ENGINES='prove pdr']"
	@echo "make proof-fails        each broken copy of u_csr fails its property"
	@echo "make reset-windows      APB accesses around each reset against the interface page"
	@echo "make reset-windows-fails  the reset window bench fails with each reset repair taken back"
	@echo "make ci                 function checks, the counter proof, flow to placement, equivalence, early checks"
	@echo "make handoff            hand-off views from the final layout into $(BUILD)/handoff"
	@echo "make views-update       copy the built Liberty models into views/"
	@echo "make check-views-same   the built LEF and pin order against views/, byte for byte"
	@echo "make check-models       each Liberty model against the block's own timing [MODEL_CONSTRAINTS=...]"
	@echo "make port-groups        each port group's slack at the slow aged corner, by the open timer"
	@echo "make check-layout-digest   release 2.0's stage DEFs against their recorded digests"
	@echo "make check-layout-digest-fails  the digest check fails on a layout with one setting changed"
	@echo "make check-pin-pitch-fails the pin placement refuses a 13.8 um fill channel"
	@echo "make check-spare-distance  every register within 20 um of a spare group (derivative)"
	@echo "make check-pin-sequence    the derivative's pin order against release 2.0's sequence"
	@echo "make flow-script SCRIPT=report_band_fill STAGE_DEF=file   row fill by band"
	@echo "make flow-script SCRIPT=report_column_crossings STAGE_DEF=file   nets across column A"
	@echo "make signoff            both layouts from the sources to GDS side by side, their views,"
	@echo "                        sign-off of each at 1 GHz and 900 MHz, the own checks and the"
	@echo "                        counter proof [SIGNOFF_LAYOUTS=yampa_rob_c SIGNOFF_THREADS=4]"
	@echo "make clean              remove $(BUILD)"

# Graded technology set-up
#
# flow/grade/grade.tcl writes tightened copies of the kit's Liberty files
# into $(KIT_DIR): 100 ps of transition on data pins and 60 ps on clock pins.
# 'write KIT OUT' grades, 'check KIT OUT' holds a folder to the kit and the
# grade. Nothing is copied into the repository.
KIT_DIR   ?= $(BUILD)/kit
KIT_STAMP := $(KIT_DIR)/grade.log

kit: $(KIT_STAMP)

$(KIT_STAMP): flow/grade/grade.tcl
	@mkdir -p $(KIT_DIR)
	tclsh flow/grade/grade.tcl write $(PLATFORM_DIR) $(KIT_DIR) > $@.$$$$ || { cat $@.$$$$; rm -f $@.$$$$; exit 1; }; \
	  tail -1 $@.$$$$; mv $@.$$$$ $@

$(KIT_DIR)/%.lib: | $(KIT_STAMP)
	@test -f $@ || { echo "the grade wrote no $@"; exit 1; }

kit-check:
	tclsh flow/grade/grade.tcl check $(PLATFORM_DIR) $(KIT_DIR)

# Synthesis
SYNTH_DIR     ?= $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_SDC     ?= constraints/yampa_rob_func_aged.sdc
SDC_PARTS     := $(foreach part,clocks test boundary derates ports resets crossings,constraints/$(part).tcl)
SYNTH_VT      ?= LVT RVT SLVT
SYNTH_LIBS    := $(foreach vt,$(SYNTH_VT),$(foreach part,AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120,\
                   $(KIT_DIR)/asap7sc7p5t_$(word 1,$(subst _, ,$(part)))_$(vt)_SS_nldm_$(word 2,$(subst _, ,$(part))).lib)) \
                 $(KIT_DIR)/fakeregfile_64x64.lib
SYNTH_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

synth: $(SYNTH_NETLIST)

# Record the settings, so that a change of them synthesizes again
$(SYNTH_DIR)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "RESULT_CACHE_ENTRIES=$(RESULT_CACHE_ENTRIES) VT=$(SYNTH_VT) LEAK=$(SYNTH_LEAK_PRICE)" > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv -f $@.$$$$ $@; fi

$(SYNTH_NETLIST): $(RTL_FILES) design.json tools/synth.tcl $(SYNTH_SDC) $(SDC_PARTS) \
                  $(SYNTH_DIR)/settings.txt | $(KIT_STAMP)
	@echo "synthesis of $(DESIGN_TOP) into $(SYNTH_DIR)"
	@rm -rf $(SYNTH_DIR)/stages
	SYNTH_DIR=$(SYNTH_DIR) DESIGN_TOP=$(DESIGN_TOP) SYNTH_THREADS=$(THREADS) \
	  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	  RESULT_CACHE_ENTRIES="$(RESULT_CACHE_ENTRIES)" RTL_FILES="$(RTL_FILES)" \
	  SYNTH_SDC=$(SYNTH_SDC) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	  $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/counts.txt

# Unit syntheses
#
# Each unit of constraints/unit_synthesis.txt is synthesized alone, one after
# another, with constraints/unit_synthesis.sdc into $(BUILD)/units/<name>/.
# Every unit is tried. The table is written only when all of them pass.
UNITS_DIR  ?= $(BUILD)/units
UNIT_LIST  ?= constraints/unit_synthesis.txt
UNIT_SDC   ?= constraints/unit_synthesis.sdc

.PHONY: synth-units
synth-units: $(UNIT_LIST) $(UNIT_SDC) | $(KIT_STAMP)
	@mkdir -p $(UNITS_DIR); rm -f $(UNITS_DIR)/units.txt; \
	  total=$$(grep -c '^[^#[:space:]]' $(UNIT_LIST)); index=0; failed=0; \
	  while read -r name module clock params; do \
	    case "$$name" in ''|'#'*) continue;; esac; \
	    index=$$((index + 1)); dir=$(UNITS_DIR)/$$name; start=$$(date +%s); \
	    rm -rf $$dir; mkdir -p $$dir; \
	    SYNTH_DIR=$$dir DESIGN_TOP=$$module SYNTH_THREADS=$(THREADS) \
	      SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	      SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	      RESULT_CACHE_ENTRIES= SYNTH_PARAMS="$$params" RTL_FILES="$(RTL_FILES)" \
	      SYNTH_SDC=$(UNIT_SDC) SYNTH_SDC_DIR=$(dir $(UNIT_SDC)) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	      UNIT_CLOCK=$$clock $(SYNTH) > $$dir/synth.log 2>&1 < /dev/null; \
	    if [ $$? -eq 0 ] && [ -s $$dir/counts.txt ]; then \
	      printf 'synth-units: %2d of %d  PASS  %-24s %3d s  %s\n' $$index $$total $$name \
	        $$(( $$(date +%s) - start )) "$$(awk '{ v[$$1] = $$2 } END { printf "%s cells, %s flops, slack %s ps", v["cells"], v["flops"], v["worst_slack_ps"] }' $$dir/counts.txt)"; \
	    else \
	      failed=$$((failed + 1)); \
	      printf 'synth-units: %2d of %d  FAIL  %-24s see %s\n' $$index $$total $$name $$dir/synth.log; \
	      tail -5 $$dir/synth.log; \
	    fi; \
	  done < $(UNIT_LIST); \
	  if [ $$failed -ne 0 ]; then echo "synth-units: $$failed of $$total units failed"; exit 1; fi; \
	  python3 scripts/units_table.py $(UNIT_LIST) $(UNITS_DIR) $(UNITS_DIR)/units.txt && cat $(UNITS_DIR)/units.txt

# Constraints of every mode at the slow and fast corners, read by the timer
# on a netlist
NETLIST     ?= $(SYNTH_NETLIST)
SDC_DIR     ?= $(BUILD)/sdc
SDC_MODES   ?= func func_aged shift shift_aged 1g_func 1g_func_aged 1g_shift 1g_shift_aged flow
SDC_BUILT   ?= 0

SDC_LOGS    := $(foreach mode,$(SDC_MODES),$(foreach role,slow fast,$(SDC_DIR)/$(mode)_$(role).log))
sdc_role     = $(lastword $(subst _, ,$*))
sdc_mode     = $(patsubst %_$(sdc_role),%,$*)
sdc_libs     = $(if $(filter fast,$(sdc_role)),$(subst _SS_,_FF_,$(SYNTH_LIBS)),$(SYNTH_LIBS))

sdc-check: $(NETLIST) | $(KIT_STAMP)
	@rm -f $(SDC_LOGS)
	@$(MAKE) --no-print-directory -k -j $(THREADS) $(SDC_LOGS)

$(SDC_DIR)/%.log:
	@mkdir -p $(@D)
	@CHECK_SDC=constraints/yampa_rob_$(sdc_mode).sdc CHECK_ROLE=$(sdc_role) CHECK_LIBS="$(sdc_libs)" \
	  CHECK_NETLIST=$(NETLIST) CHECK_TOP=$(DESIGN_TOP) CHECK_BUILT="$(SDC_BUILT)" \
	  sta -no_splash -exit constraints/check_constraints.tcl > $@.part 2>&1; status=$$?; \
	  grep "^SDC \|check_setup\|clock_tree_built" $@.part; mv $@.part $@; exit $$status

# Equivalence of a netlist to the RTL, guided by the synthesis stages
EQUIV_DIR  ?= $(BUILD)/equiv

equiv: $(SYNTH_NETLIST)
	DESIGN_TOP=$(DESIGN_TOP) RTL_FILES="$(RTL_FILES)" RESULT_CACHE_ENTRIES="$(RESULT_CACHE_ENTRIES)" \
	  EQUIV_LIBS="$(SYNTH_LIBS)" EQUIV_HINTS=$(SYNTH_DIR)/stages \
	  EQUIV_THREADS=$(THREADS) $(EQUIV) $(NETLIST) $(EQUIV_DIR)

# Sign-off
SIGNOFF_CONFIG ?= signoff/$(LAYOUT)_1g.toml
EARLY_INPUT    ?= $(FLOW_DIR)/4_place.def
PLACED_NETLIST ?= $(FLOW_DIR)/4_place.v

bench: | $(KIT_STAMP)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench

# The bench's runs (design.json "bench" "plusargs") on the block built with
# CACHE_ENTRIES result cache lines, 4 to 16, BENCH_JOBS runs at a time. Each
# run measures the cache at the ports and fails unless it finds that size.
# Logs go to $(BUILD)/bench-cache/CACHE_ENTRIES/, one for each run, named as
# sign-off names them. Sign-off itself runs the RTL's default of 4 lines.
# BENCH_DESIGN and BENCH_CACHE_DIR let another design description use the
# same target.
CACHE_ENTRIES   ?= 4
BENCH_JOBS      ?= 4
BENCH_DESIGN    ?= design.json
BENCH_CACHE_DIR ?= $(BUILD)/bench-cache
bench_cache_dir  = $(BENCH_CACHE_DIR)/$(CACHE_ENTRIES)
bench_json       = $(shell python3 -c 'import json; b = json.load(open("$(BENCH_DESIGN)"))$(1); print(" ".join(b) if isinstance(b, list) else b)')
bench_runs       = $(shell python3 -c 'import json; print(*range(1, 1 + len(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"])))')

.PHONY: bench-cache
bench-cache:
	@case "$(CACHE_ENTRIES)" in ''|*[!0-9]*) echo "CACHE_ENTRIES=$(CACHE_ENTRIES): give a number of lines, 4 to 16"; exit 2;; esac; \
	  if [ $(CACHE_ENTRIES) -lt 4 ] || [ $(CACHE_ENTRIES) -gt 16 ]; then \
	    echo "CACHE_ENTRIES=$(CACHE_ENTRIES): the specification allows 4 to 16 lines"; exit 2; fi
	@rm -rf $(bench_cache_dir) && mkdir -p $(bench_cache_dir)
	@printf '%s\n' $(sort $(wildcard models/*.sv)) $(RTL_FILES) $(call bench_json,["bench"]["files"]) > $(bench_cache_dir)/bench.f
	@echo "bench-cache: $(words $(bench_runs)) runs with $(CACHE_ENTRIES) result cache lines, $(BENCH_JOBS) at a time, logs in $(bench_cache_dir)"
	@$(MAKE) --no-print-directory -j $(BENCH_JOBS) $(foreach k,$(bench_runs),$(bench_cache_dir)/run$(k).verdict); \
	  passed=$$(cat $(bench_cache_dir)/run*.verdict 2>/dev/null | grep -c '^PASS$$'); \
	  echo "bench-cache: $$passed of $(words $(bench_runs)) runs passed with $(CACHE_ENTRIES) result cache lines"; \
	  [ "$$passed" -eq $(words $(bench_runs)) ]

# One run: PASS when the simulator exits 0, the log ends with BENCH PASS and
# holds no BENCH FAIL, as sign-off judges a run
$(bench_cache_dir)/run%.verdict: FORCE
	@plusargs="$$(python3 -c 'import json, sys; print(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"][int(sys.argv[1]) - 1])' $*)"; \
	  name=$$(echo $$plusargs | sed 's/^+//; s/ +/,/g'); log=$(@D)/$$name.log; start=$$(date +%s); \
	  SIM_PARAMS="$(call bench_json,["bench"]["top"]).dut.RESULT_CACHE_ENTRIES=$(CACHE_ENTRIES)" \
	    $(SIM_RUN) $(@D)/bench.f $(call bench_json,["bench"]["top"]) $$log rtl $$plusargs \
	    +period_ns=$(call bench_json,["clocks"][0]["period_ns"]) +cache_lines=$(CACHE_ENTRIES) > /dev/null; \
	  if [ $$? -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; \
	    then verdict=PASS; else verdict=FAIL; fi; \
	  echo $$verdict > $@; \
	  printf 'bench-cache: run %2s of %s  %s  %-26s %3d s  %s\n' $* $(words $(bench_runs)) $$verdict $$name \
	    $$(( $$(date +%s) - start )) $$log

early: $(EARLY_INPUT) | $(KIT_STAMP)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(EARLY_INPUT) --out $(BUILD)/signoff-early$(layout_tag)

$(FLOW_DIR)/4_place.def: $(FLOW_DIR)/4_place.odb

# Function checks of every landing: the bench, coverage and mutants
function: | $(KIT_STAMP)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff-function

ci: function
	$(MAKE) proof proof-fails
	$(MAKE) reset-windows reset-windows-fails
	$(MAKE) place
	$(MAKE) equiv NETLIST=$(PLACED_NETLIST)
	$(MAKE) early
	$(MAKE) place LAYOUT=yampa_rob_c
	$(MAKE) check-pin-pitch-fails LAYOUT=yampa_rob_c
	$(MAKE) early LAYOUT=yampa_rob_c

# Every stage from the sources, the hand-off views, sign-off of each layout
# at both speed grades and the project's own checks. The layouts run side by
# side, each with its own thread counts, and their output lines carry the
# layout's name. A failing stage report or own check does not stop sign-off
# from running; the target fails at the end if anything failed.
SIGNOFF_THREADS ?= 4
SIGNOFF_ARGS    ?=
SIGNOFF_LAYOUTS ?= $(LAYOUTS)
SIGNOFF_GRADES  ?= $(SIGNOFF_GRADES_$(LAYOUT))

.PHONY: signoff-layout
signoff: kit synth
	@status=0; \
	$(MAKE) --no-print-directory -j $(words $(SIGNOFF_LAYOUTS)) $(SIGNOFF_LAYOUTS:%=signoff-layout-%) || status=1; \
	$(MAKE) proof proof-fails || status=1; \
	$(MAKE) reset-windows reset-windows-fails || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a stage, sign-off or an own check failed"; fi; \
	exit $$status

signoff-layout-%: kit synth
	@$(MAKE) --no-print-directory signoff-layout LAYOUT=$* 2>&1 | sed -u 's/^/[$*] /'

# One layout: its stages, views, both sign-offs and its own checks
signoff-layout: kit synth
	@status=0; \
	$(MAKE) final || status=1; \
	$(MAKE) handoff || status=1; \
	for config in $(SIGNOFF_GRADES); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$$config || status=1; \
	done; \
	$(MAKE) scan-shift xcheck check-models || status=1; \
	$(MAKE) check-models MODEL_CONSTRAINTS=constraints/$(DESIGN_TOP)_1g CHECKS_DIR=$(CHECKS_DIR)_1g || status=1; \
	$(MAKE) -k check-transitions-fails check-spares-fails $(LAYOUT_CHECKS_$(LAYOUT)) \
	  PIN_CANDIDATE=$(HANDOFF_DIR)/$(DESIGN_TOP)_pins.csv || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: layout $(LAYOUT): a stage, sign-off or an own check failed"; fi; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
