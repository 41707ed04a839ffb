# Release 1.3: a functional change by metal alone
#
# Release 1.2's sources and flow stay as they are, and 'make final' still
# rebuilds its routed layout. The change is the patch set in eco/, applied
# to a copy of the sources in $(ECO_SRC), and the stage 8_metal_eco, which
# rewires release 1.2's routed layout onto its spare cells.

ECO_DIR       ?= $(BUILD)/eco
ECO_BASE_DIR  ?= $(BUILD)/flow
ECO_SRC       := $(ECO_DIR)/src
ECO_FLOW_DIR  := $(ECO_DIR)/flow
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_CHECKS    := $(ECO_DIR)/checks
ECO_HANDOFF   := $(ECO_DIR)/handoff
ECO_VIEWS     ?= views/eco
ECO_CONFIG    ?= signoff/$(DESIGN_TOP)_eco.toml
ECO_PATCHES   := $(sort $(wildcard eco/*.patch))
ECO_COPIED    := $(RTL_FILES) $(wildcard tb/*.sv models/*.sv) doc/interface.rst design.json
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_STAGE     := 8_metal_eco
ECO_DB        := $(ECO_FLOW_DIR)/$(ECO_STAGE).odb
ECO_OWN       := $(ECO_FLOW_DIR)/reports/own_checks.txt

.PHONY: eco-source eco-synth eco-equiv eco-bench eco-bench-base eco eco-final eco-handoff \
        eco-views-update eco-checks eco-signoff check-views-same check-views-same-fails

# The patched copy of the sources, with a design description whose paths
# lead into it
eco-source: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(ECO_PATCHES) $(ECO_COPIED) scripts/eco_design.py
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: apply $$patch"; \
	  patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC)

# Synthesis and equivalence of the patched RTL, as for release 1.2
eco-synth: $(ECO_SRC)/design.json
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

eco-equiv: eco-synth $(ECO_FLOW_DIR)/$(ECO_STAGE).v
	@$(MAKE) --no-print-directory equiv SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
	  NETLIST=$(ECO_FLOW_DIR)/$(ECO_STAGE).v EQUIV_DIR=$(ECO_DIR)/equiv

# The patched bench on the patched RTL, and on release 1.2's RTL, where it
# has to fail: that shows the bench sees the change
eco-bench: $(ECO_SRC)/design.json | $(KIT_STAMP)
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench --out $(ECO_DIR)/signoff-bench

eco-bench-base: $(ECO_SRC)/design.json | $(KIT_STAMP)
	@rm -rf $(ECO_DIR)/base && mkdir -p $(ECO_DIR)/base
	@python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) --rtl-from . > $(ECO_DIR)/base/design.json
	@sed 's|^design = .*|design = "$(ECO_DIR)/base/design.json"|' $(ECO_CONFIG) > $(ECO_DIR)/base/config.toml
	@if signoff run $(ECO_DIR)/base/config.toml -j $(THREADS) --only design,bench \
	  --out $(ECO_DIR)/signoff-bench-base > $(ECO_DIR)/base/signoff.log 2>&1; then \
	  tail -3 $(ECO_DIR)/base/signoff.log; echo "FAIL: the patched bench passed release 1.2's RTL"; exit 1; fi
	@grep -E "^ *(FAIL|fail)|SIGNOFF" $(ECO_DIR)/base/signoff.log | tail -15
	@echo "the patched bench failed on release 1.2's RTL, as it must"

# The change on release 1.2's routed layout, by content of its inputs
eco_inputs = flow/$(ECO_STAGE).tcl flow/config/metal_eco.tcl flow/config/route.tcl flow/common.tcl \
             $(wildcard $(FLOW_HOOKS)/*.tcl) $(ECO_BASE_DIR)/7_eco.odb $(ECO_BASE_DIR)/7_eco.spef

$(ECO_FLOW_DIR)/$(ECO_STAGE).hash: $(eco_inputs) FORCE ; $(content_hash)

$(ECO_DB): $(ECO_FLOW_DIR)/$(ECO_STAGE).hash
	@mkdir -p $(ECO_FLOW_DIR)/logs $(ECO_FLOW_DIR)/reports
	@echo "stage $(ECO_STAGE)"
	@start=$$(date +%s); \
	FLOW_DIR=$(ECO_FLOW_DIR) ECO_BASE_DB=$(ECO_BASE_DIR)/7_eco.odb ECO_BASE_SPEF=$(ECO_BASE_DIR)/7_eco.spef \
	  $(PNR) -exit flow/$(ECO_STAGE).tcl > $(ECO_FLOW_DIR)/logs/$(ECO_STAGE).log 2>&1; status=$$?; \
	echo "stage $(ECO_STAGE) took $$(( $$(date +%s) - start )) s, exit $$status"; \
	if [ $$status -ne 0 ]; then tail -30 $(ECO_FLOW_DIR)/logs/$(ECO_STAGE).log; exit $$status; fi
	@grep -E "^(write term|reset|bank|spare used|cut|tie|ECO|routed ECO)" $(ECO_FLOW_DIR)/logs/$(ECO_STAGE).log \
	  > $(ECO_FLOW_DIR)/reports/$(ECO_STAGE).txt

$(ECO_FLOW_DIR)/$(ECO_STAGE).v $(ECO_FLOW_DIR)/$(ECO_STAGE).def: $(ECO_DB)

$(ECO_FLOW_DIR)/$(ECO_STAGE).spef: $(ECO_DB) flow/write_spef.tcl flow/config/design.tcl
	@echo "extract $(@F)"
	@SPEF_DEF=$(ECO_FLOW_DIR)/$(ECO_STAGE).def SPEF_OUT=$@ $(OPENROAD) -threads $(FLOW_THREADS) -no_init -exit \
	  flow/write_spef.tcl > $(ECO_FLOW_DIR)/logs/$(ECO_STAGE)_spef.log 2>&1 \
	  || { tail -20 $(ECO_FLOW_DIR)/logs/$(ECO_STAGE)_spef.log; exit 1; }

$(ECO_FLOW_DIR)/$(ECO_STAGE).gds: $(ECO_DB) flow/merge_gds.py
	@echo "merge $(@F)"
	@DESIGN_TOP=$(DESIGN_TOP) EMPTY_CELLS='$(EMPTY_CELLS)' MERGE_DEF=$(ECO_FLOW_DIR)/$(ECO_STAGE).def \
	  MERGE_GDS=$@ $(KLAYOUT) -zz -r flow/merge_gds.py > $(ECO_FLOW_DIR)/logs/$(ECO_STAGE)_merge.log 2>&1 \
	  || { tail -20 $(ECO_FLOW_DIR)/logs/$(ECO_STAGE)_merge.log; exit 1; }

eco: $(ECO_DB)

# The project's own checks on the ECO layout, as on release 1.2's. The
# spare check allows used spares here, and still fails on any other change.
eco_own_check = scripts/own_check.sh $(ECO_OWN) "$(2) $(ECO_STAGE) $(strip $(1))" \
                env FLOW_DIR=$(ECO_FLOW_DIR) STAGE_DB=$(ECO_DB) REPORT_SPEF=$(ECO_FLOW_DIR)/$(ECO_STAGE).spef \
                $(1) $(PNR) -exit scripts/$(2).tcl

eco-final: $(ECO_DB) $(ECO_FLOW_DIR)/$(ECO_STAGE).spef $(ECO_FLOW_DIR)/$(ECO_STAGE).gds
	@rm -f $(ECO_OWN)
	@cp $(ECO_BASE_DIR)/reports/synthesized_area.txt $(ECO_FLOW_DIR)/reports/
	@$(call eco_own_check,REPORT_SDC=$(AGED_SDC) REPORT_CORNER=slow,report_timing)
	@$(call eco_own_check,REPORT_SDC=$(AGED_SDC) REPORT_CORNER=fast,report_timing)
	@$(call eco_own_check,,report_utilization)
	@$(call eco_own_check,,report_vt_share)
	@$(call eco_own_check,SPARES_USED_ALLOWED=1 SPARE_LIST=$(ECO_BASE_DIR)/reports/4_place_spares.txt,report_spares)
	@$(call eco_own_check,REPORT_CORNER=slow,report_clock_tree)
	@$(call eco_own_check,REPORT_CORNER=fast,report_clock_tree)
	@$(call eco_own_check,STAGE_DB= STAGE_DEF=$(ECO_FLOW_DIR)/$(ECO_STAGE).def,report_clock_wires)
	@$(call eco_own_check,REPORT_CORNER=slow,report_transitions)
	@$(call eco_own_check,REPORT_CORNER=fast,report_transitions)
	@$(MAKE) --no-print-directory $(ECO_FLOW_DIR)/reports/layout.png $(ECO_FLOW_DIR)/reports/floorplan.png
	@echo "own checks of $(ECO_STAGE):"; cat $(ECO_OWN)
	@failed=$$(grep -c '^FAIL' $(ECO_OWN)); \
	if [ $$failed -ne 0 ]; then echo "$$failed own checks of $(ECO_STAGE) failed"; exit 1; fi

$(ECO_FLOW_DIR)/reports/layout.png: $(ECO_DB) flow/picture.tcl
	@mkdir -p $(ECO_FLOW_DIR)/reports $(ECO_FLOW_DIR)/logs
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FLOW_DIR)/$(ECO_STAGE).def PICTURE_PNG=$@ \
	  $(OPENROAD) -exit -no_init flow/picture.tcl > $(ECO_FLOW_DIR)/logs/layout.png.log 2>&1 \
	  || { tail -20 $(ECO_FLOW_DIR)/logs/layout.png.log; exit 1; }

# Floorplan picture of the ECO layout, with the spares that it uses
$(ECO_FLOW_DIR)/reports/floorplan.png: $(ECO_DB) flow/floorplan_picture.py
	@mkdir -p $(ECO_FLOW_DIR)/reports $(ECO_FLOW_DIR)/logs
	@echo "draw $(ECO_STAGE) floorplan.png"
	@QT_QPA_PLATFORM=offscreen FLOORPLAN_DEF=$(ECO_FLOW_DIR)/$(ECO_STAGE).def FLOORPLAN_PNG=$@ \
	  $(KLAYOUT) -z -nc -r flow/floorplan_picture.py > $(ECO_FLOW_DIR)/logs/floorplan.png.log 2>&1 \
	  || { tail -20 $(ECO_FLOW_DIR)/logs/floorplan.png.log; exit 1; }

# Hand-off views of the ECO layout. The LEF and the pin order must equal
# release 1.2's, so that the SoC takes 1.3 without touching its floorplan.
# The hand-off rules take the layout from FLOW_DIR, which is therefore the
# ECO's folder here; the ECO's own rules name release 1.2's by ECO_BASE_DIR.
eco-handoff: $(ECO_DB) $(ECO_FLOW_DIR)/$(ECO_STAGE).spef $(ECO_FLOW_DIR)/$(ECO_STAGE).gds
	@$(MAKE) --no-print-directory handoff FLOW_DIR=$(ECO_FLOW_DIR) FINAL_STAGE=$(ECO_STAGE) \
	  HANDOFF_DIR=$(ECO_HANDOFF) VIEWS_DIR=$(ECO_VIEWS)

eco-views-update: eco-handoff
	@mkdir -p $(ECO_VIEWS)
	cp $(ECO_HANDOFF)/$(DESIGN_TOP)_*.lib $(ECO_VIEWS)/

check-views-same:
	@scripts/check_same_views.sh $(VIEWS_DIR) $(ECO_HANDOFF) $(DESIGN_TOP)

# The view check has to fail on a pin order with one pin moved
check-views-same-fails:
	@rm -rf $(ECO_CHECKS)/views_bad && mkdir -p $(ECO_CHECKS)/views_bad
	@cp $(ECO_HANDOFF)/$(DESIGN_TOP).lef $(ECO_HANDOFF)/$(DESIGN_TOP)_pins.csv $(ECO_CHECKS)/views_bad/
	@python3 -c 'import sys; p = sys.argv[1]; lines = open(p).read().splitlines(True); \
	  lines[2], lines[3] = lines[3], lines[2]; open(p, "w").writelines(lines)' $(ECO_CHECKS)/views_bad/$(DESIGN_TOP)_pins.csv
	@if scripts/check_same_views.sh $(VIEWS_DIR) $(ECO_CHECKS)/views_bad $(DESIGN_TOP); then \
	  echo "FAIL: the view check passed a pin order with two pins swapped"; exit 1; fi
	@echo "the view check failed on a pin order with two pins swapped, as it must"

# Scan shift, the four-state check and the timing models on the ECO layout
eco-checks:
	@status=0; \
	$(MAKE) --no-print-directory scan-shift NETLIST_FINAL=$(ECO_FLOW_DIR)/$(ECO_STAGE).v CHECKS_DIR=$(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory xcheck NETLIST_FINAL=$(ECO_FLOW_DIR)/$(ECO_STAGE).v CHECKS_DIR=$(ECO_CHECKS) \
	  RTL_FILES="$(ECO_RTL_FILES)" || status=1; \
	$(MAKE) --no-print-directory check-models MODEL_DIR=$(ECO_HANDOFF) MODEL_DB=$(ECO_DB) CHECKS_DIR=$(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-views-same || status=1; \
	exit $$status

eco-signoff: | $(KIT_STAMP)
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(DESIGN_TOP)_eco
