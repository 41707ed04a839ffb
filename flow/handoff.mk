# Hand-off views

HANDOFF_THREADS ?= 4
# Mode constraints of the views, by grade: constraints/yampa_rob_1g for 1 GHz
HANDOFF_CONSTRAINTS ?= constraints/$(DESIGN_TOP)

FINAL_STAGE     ?= 7_eco
HANDOFF_DB      := $(FLOW_DIR)/$(FINAL_STAGE).odb
handoff_base     = $(HANDOFF_DIR)/$(DESIGN_TOP)
HANDOFF_GDS     := $(handoff_base).gds
HANDOFF_LEF     := $(handoff_base).lef
HANDOFF_NETLIST := $(handoff_base).v
HANDOFF_SPEF    := $(handoff_base).spef
HANDOFF_PINS    := $(handoff_base)_pins.csv
MODEL_VIEWS     := func_slow func_aged_slow func_fast func_aged_fast
HANDOFF_LIBS    := $(foreach view,$(MODEL_VIEWS),$(handoff_base)_$(view).lib)
SDC_VIEWS       := $(foreach mode,func func_aged shift shift_aged,$(mode)_slow $(mode)_fast)
HANDOFF_SDCS    := $(foreach view,$(SDC_VIEWS),$(handoff_base)_$(view).sdc)
MODELS_CHECKED  := $(HANDOFF_DIR)/models_check.txt

# A view named MODE_CORNER, such as func_aged_fast
view_corner = $(lastword $(subst _, ,$*))
view_mode   = $(patsubst %_$(view_corner),%,$*)

handoff_env = FLOW_THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_DB) \
              HANDOFF_SPEF=$(HANDOFF_SPEF)
handoff_common = flow/handoff_common.tcl flow/common.tcl flow/config/design.tcl $(LAYOUT_SETTINGS)

# Run one hand-off script into a log of its own
define run_handoff
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "handoff $(2)"
	@$(handoff_env) $(3) $(PNR) -exit flow/$(1).tcl > $(HANDOFF_DIR)/logs/$(2).log 2>&1 \
	  || { tail -30 $(HANDOFF_DIR)/logs/$(2).log; exit 1; }
endef

.PHONY: handoff gds lef liberty netlist spef sdc pins views-update handoff-clean

handoff: gds lef liberty netlist spef sdc pins
gds: $(HANDOFF_GDS)
lef: $(HANDOFF_LEF)
liberty: $(MODELS_CHECKED)
netlist: $(HANDOFF_NETLIST)
spef: $(HANDOFF_SPEF)
sdc: $(HANDOFF_SDCS)
pins: $(HANDOFF_PINS)

# The flow's merged layout, with the register file macros left empty
$(HANDOFF_GDS): $(FLOW_DIR)/$(FINAL_STAGE).gds $(HANDOFF_DB)
	@mkdir -p $(@D)
	@echo "handoff gds"
	@cp $< $@.part && mv $@.part $@

$(HANDOFF_LEF): $(HANDOFF_DB) flow/handoff_lef.tcl flow/handoff_check.tcl $(handoff_common)
	$(call run_handoff,handoff_lef,lef)
	@tclsh flow/handoff_check.tcl lef $@ > $(HANDOFF_DIR)/logs/lef_check.txt \
	  || { cat $(HANDOFF_DIR)/logs/lef_check.txt; rm -f $@; exit 1; }
	@tail -1 $(HANDOFF_DIR)/logs/lef_check.txt

$(HANDOFF_NETLIST): $(HANDOFF_DB) flow/handoff_netlist.tcl flow/handoff_check.tcl $(handoff_common)
	$(call run_handoff,handoff_netlist,netlist)
	@tclsh flow/handoff_check.tcl netlist $@ > $(HANDOFF_DIR)/logs/netlist_check.txt \
	  || { cat $(HANDOFF_DIR)/logs/netlist_check.txt; rm -f $@; exit 1; }
	@tail -1 $(HANDOFF_DIR)/logs/netlist_check.txt

# The final layout's parasitics from the open extractor, which sign-off
# reads at every corner too
$(HANDOFF_SPEF): $(FLOW_DIR)/$(FINAL_STAGE).spef $(HANDOFF_DB)
	@mkdir -p $(@D)
	@echo "handoff spef"
	@cp $< $@.part && mv $@.part $@

$(HANDOFF_PINS): $(HANDOFF_DB) flow/handoff_pins.tcl $(handoff_common)
	$(call run_handoff,handoff_pins,pins)

# One session for each model and for each mode's constraints at a corner,
# with that corner's libraries alone
$(handoff_base)_%.lib: $(HANDOFF_DB) $(HANDOFF_SPEF) flow/handoff_liberty.tcl flow/config/cts.tcl \
                       $(handoff_common) $(wildcard constraints/*)
	$(call run_handoff,handoff_liberty,liberty_$*,\
	  HANDOFF_MODE=$(view_mode) HANDOFF_CORNER=$(view_corner) HANDOFF_SDC=$(HANDOFF_CONSTRAINTS)_$(view_mode).sdc)

$(handoff_base)_%.sdc: $(HANDOFF_DB) $(HANDOFF_SPEF) flow/handoff_sdc.tcl $(handoff_common) \
                       $(wildcard constraints/*)
	$(call run_handoff,handoff_sdc,sdc_$*,\
	  HANDOFF_MODE=$(view_mode) HANDOFF_CORNER=$(view_corner) HANDOFF_SDC=$(HANDOFF_CONSTRAINTS)_$(view_mode).sdc)

# Check the four models together, since the fast ones are judged against
# the slow ones
$(MODELS_CHECKED): $(HANDOFF_LIBS) flow/handoff_check.tcl
	@tclsh flow/handoff_check.tcl models $(HANDOFF_DIR) $(DESIGN_TOP) > $@.part \
	  || { cat $@.part; rm -f $@.part; exit 1; }
	@mv $@.part $@
	@tail -1 $@

# Copy the built views into the repository, for sign-off to compare with
# each later build. Release 2.0 copies only its timing models: its LEF and
# pin order are release 1.2's, which every later release keeps so that the
# SoC drops it in, and check-views-same holds each build to them byte for
# byte. The derivative copies all of its views.
VIEWS_UPDATE_yampa_rob   = $(HANDOFF_LIBS)
VIEWS_UPDATE_yampa_rob_c = $(HANDOFF_LIBS) $(HANDOFF_LEF) $(HANDOFF_PINS)
views-update: $(MODELS_CHECKED) $(VIEWS_UPDATE_$(LAYOUT))
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_UPDATE_$(LAYOUT)) $(VIEWS_DIR)/

.PHONY: check-views-same check-views-same-fails
check-views-same: $(HANDOFF_LEF) $(HANDOFF_PINS)
	@scripts/check_same_views.sh $(VIEWS_DIR) $(HANDOFF_DIR) $(DESIGN_TOP)

# The view check has to fail on a pin order with two pins swapped
VIEWS_BAD_DIR ?= $(CHECKS_DIR)/views_bad
check-views-same-fails: $(HANDOFF_LEF) $(HANDOFF_PINS)
	@rm -rf $(VIEWS_BAD_DIR) && mkdir -p $(VIEWS_BAD_DIR)
	@cp $(HANDOFF_LEF) $(HANDOFF_PINS) $(VIEWS_BAD_DIR)/
	@python3 -c 'import sys; p = sys.argv[1]; lines = open(p).read().splitlines(True); \
	  lines[2], lines[3] = lines[3], lines[2]; open(p, "w").writelines(lines)' $(VIEWS_BAD_DIR)/$(DESIGN_TOP)_pins.csv
	@if scripts/check_same_views.sh $(VIEWS_DIR) $(VIEWS_BAD_DIR) $(DESIGN_TOP); then \
	  echo "FAIL: the view check passed a pin order with two pins swapped"; exit 1; fi
	@echo "the view check failed on a pin order with two pins swapped, as it must"

handoff-clean:
	rm -rf $(HANDOFF_DIR)
