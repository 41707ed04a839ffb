# Scan shift, four-state and timing model checks

NETLIST_FINAL ?= $(FLOW_DIR)/7_eco.v
SCAN_CHAINS   ?= $(FLOW_DIR)/scan_chains.txt
CHECKS_DIR    ?= $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_SEED    ?= 1

check_env = SIMULATE="$(SIM_RUN)" SIM_THREADS=$(CHECK_THREADS) SIM_SEED=$(CHECK_SEED) \
            PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: scan-shift xcheck check-models

# Shift a pattern through every chain of the netlist
scan-shift:
	$(check_env) tclsh scripts/scan_shift.tcl $(NETLIST_FINAL) $(SCAN_CHAINS) $(CHECKS_DIR)/scan

# Reset the RTL and the netlist from X and look for unknown control outputs
xcheck:
	$(check_env) RTL_FILES="$(RTL_FILES)" tclsh scripts/xcheck.tcl $(NETLIST_FINAL) $(CHECKS_DIR)/xcheck

# Timing models of the hand-off against the routed block. A view is
# MODE_CORNER, and each is read at its own corner with its mode's
# constraints and the hand-off's parasitics, as the model was written.
MODEL_DIR    ?= $(HANDOFF_DIR)
MODEL_VIEWS  ?= func_slow func_aged_slow func_fast func_aged_fast
MODEL_DB     ?= $(FLOW_DIR)/7_eco.odb
MODEL_SPEF   ?= $(MODEL_DIR)/$(DESIGN_TOP).spef
MODEL_CHECKS ?= $(CHECKS_DIR)/models/own_checks.txt
MODEL_CONSTRAINTS ?= constraints/$(DESIGN_TOP)

model_corner = $(lastword $(subst _, ,$(1)))
model_mode   = $(patsubst %_$(call model_corner,$(1)),%,$(1))

# Compare one view and add its result line to a list: $(call model_check,VIEW,LIST)
model_check  = scripts/own_check.sh $(2) "check_timing_model $(1)" \
               env STAGE_DB=$(MODEL_DB) MODEL_LIB=$(MODEL_DIR)/$(DESIGN_TOP)_$(1).lib \
               MODEL_SDC=$(MODEL_CONSTRAINTS)_$(call model_mode,$(1)).sdc \
               MODEL_CORNER=$(call model_corner,$(1)) MODEL_SPEF=$(MODEL_SPEF) \
               CHECK_DIR=$(CHECKS_DIR)/models FLOW_THREADS=$(CHECK_THREADS) \
               $(PNR) -exit scripts/check_timing_model.tcl

# Compare every view, then fail if any of them failed
check-models:
	@mkdir -p $(CHECKS_DIR)/models
	@rm -f $(MODEL_CHECKS)
	@$(foreach view,$(MODEL_VIEWS),$(call model_check,$(view),$(MODEL_CHECKS));)
	@echo "timing models:"; cat $(MODEL_CHECKS)
	@test $$(grep -c '^PASS' $(MODEL_CHECKS)) -eq $(words $(MODEL_VIEWS))

# The transition check has to fail on a layout made bad on purpose, here
# the final layout with its most loaded data buffer made the weakest
TRANSITION_BAD_DIR ?= $(CHECKS_DIR)/transitions_bad
.PHONY: check-transitions-fails
check-transitions-fails:
	@mkdir -p $(TRANSITION_BAD_DIR)/reports
	@STAGE_DB=$(FLOW_DIR)/7_eco.odb BAD_DB=$(TRANSITION_BAD_DIR)/weak_driver.odb \
	  $(PNR) -exit scripts/weaken_driver.tcl > $(TRANSITION_BAD_DIR)/weaken.log 2>&1 || { tail -5 $(TRANSITION_BAD_DIR)/weaken.log; exit 1; }
	@grep '^weakened' $(TRANSITION_BAD_DIR)/weaken.log
	@if env FLOW_DIR=$(TRANSITION_BAD_DIR) STAGE_DB=$(TRANSITION_BAD_DIR)/weak_driver.odb REPORT_CORNER=slow \
	  $(PNR) -exit scripts/report_transitions.tcl > $(TRANSITION_BAD_DIR)/report.log 2>&1; then \
	  echo "FAIL: the transition check passed the weakened layout"; exit 1; fi
	@grep -E '^CHECK (PASS|FAIL)' $(TRANSITION_BAD_DIR)/report.log || { echo "FAIL: the transition check stopped without a result"; tail -5 $(TRANSITION_BAD_DIR)/report.log; exit 1; }
	@grep -q '^CHECK FAIL' $(TRANSITION_BAD_DIR)/report.log
	@echo "the transition check failed on the weakened layout, as it must"

# The spare check has to fail on a layout in which a stage changed a
# spare, here the final layout with one spare NAND2 resized
SPARES_BAD_DIR ?= $(CHECKS_DIR)/spares_bad
.PHONY: check-spares-fails
check-spares-fails:
	@mkdir -p $(SPARES_BAD_DIR)/reports
	@STAGE_DB=$(FLOW_DIR)/7_eco.odb BAD_DB=$(SPARES_BAD_DIR)/resized_spare.odb \
	  SPOIL_SPARE=spare_00_nand2xp5 SPOIL_MASTER=NAND2x1_ASAP7_75t_L \
	  $(PNR) -exit scripts/spoil_spare.tcl > $(SPARES_BAD_DIR)/spoil.log 2>&1 || { tail -5 $(SPARES_BAD_DIR)/spoil.log; exit 1; }
	@grep '^spoiled' $(SPARES_BAD_DIR)/spoil.log
	@if env FLOW_DIR=$(SPARES_BAD_DIR) STAGE_DB=$(SPARES_BAD_DIR)/resized_spare.odb \
	  SPARE_LIST=$(FLOW_DIR)/reports/4_place_spares.txt \
	  $(PNR) -exit scripts/report_spares.tcl > $(SPARES_BAD_DIR)/report.log 2>&1; then \
	  echo "FAIL: the spare check passed the layout with a resized spare"; exit 1; fi
	@grep -E '^CHECK (PASS|FAIL)|^changed' $(SPARES_BAD_DIR)/report.log || { echo "FAIL: the spare check stopped without a result"; tail -5 $(SPARES_BAD_DIR)/report.log; exit 1; }
	@grep -q '^CHECK FAIL' $(SPARES_BAD_DIR)/report.log
	@echo "the spare check failed on the layout with a resized spare, as it must"

# The port arrival comparison has to fail on a layout whose tree moved, here
# the final layout with its clock root buffer made smaller. The bad database
# keeps the stage's name, so that the report takes it as routed and reads
# the stage's parasitics, which still fit because no wire moved. A BUFx2
# moves the port registers beyond the 5 ps at both corners; on release
# 2.2's layout, 2.9 ps early at FF, a BUFx4 put them at +5.0 ps there,
# which the check passes.
CLOCK_ARRIVAL_BAD_DIR ?= $(CHECKS_DIR)/clock_arrival_bad
CLOCK_ROOT_MASTER     ?= BUFx2_ASAP7_75t_L
.PHONY: check-clock-arrival-fails
check-clock-arrival-fails:
	@test -f $(FLOW_DIR)/7_eco.odb -a -f $(FLOW_DIR)/7_eco.spef || { echo "FAIL: no 7_eco.odb and 7_eco.spef in $(FLOW_DIR)"; exit 1; }
	@mkdir -p $(CLOCK_ARRIVAL_BAD_DIR)/reports
	@STAGE_DB=$(FLOW_DIR)/7_eco.odb BAD_DB=$(CLOCK_ARRIVAL_BAD_DIR)/7_eco.odb \
	  ROOT_PORT=clk ROOT_MASTER=$(CLOCK_ROOT_MASTER) \
	  $(PNR) -exit scripts/delay_clock_root.tcl > $(CLOCK_ARRIVAL_BAD_DIR)/delay.log 2>&1 || { tail -5 $(CLOCK_ARRIVAL_BAD_DIR)/delay.log; exit 1; }
	@grep '^delayed' $(CLOCK_ARRIVAL_BAD_DIR)/delay.log
	@for corner in slow fast; do \
	  log=$(CLOCK_ARRIVAL_BAD_DIR)/report_$$corner.log; \
	  echo "clock tree report at $$corner on the delayed root"; \
	  if env FLOW_DIR=$(CLOCK_ARRIVAL_BAD_DIR) STAGE_DB=$(CLOCK_ARRIVAL_BAD_DIR)/7_eco.odb \
	    REPORT_SPEF=$(FLOW_DIR)/7_eco.spef REPORT_CORNER=$$corner FLOW_THREADS=$(CHECK_THREADS) \
	    $(PNR) -exit scripts/report_clock_tree.tcl > $$log 2>&1; then \
	    echo "FAIL: the arrival comparison passed the delayed root at $$corner"; exit 1; fi; \
	  grep -E '^CHECK (PASS|FAIL)' $$log || { echo "FAIL: the clock tree report stopped without a result"; tail -5 $$log; exit 1; }; \
	  grep -q '^CHECK FAIL clock_arrival' $$log || { echo "FAIL: the report failed at $$corner, but not on the arrival"; exit 1; }; \
	done
	@echo "the arrival comparison failed on the layout with a delayed clock root, as it must"

# Distance from every register to its nearest spare group, on the final
# layout. The result line goes to SPARE_DISTANCE_RESULTS, which may be
# another list of own checks, so the last line alone is judged.
SPARE_DISTANCE_LIMIT   ?= 20
SPARE_DISTANCE_RESULTS ?= $(CHECKS_DIR)/spare_distance/own_checks.txt
.PHONY: check-spare-distance check-spare-distance-fails
check-spare-distance:
	@mkdir -p $(dir $(SPARE_DISTANCE_RESULTS))
	@scripts/own_check.sh $(SPARE_DISTANCE_RESULTS) spare_distance \
	  env STAGE_DB=$(FLOW_DIR)/7_eco.odb SPARE_DISTANCE_LIMIT=$(SPARE_DISTANCE_LIMIT) FLOW_THREADS=$(CHECK_THREADS) \
	  $(PNR) -exit scripts/report_spare_distance.tcl
	@tail -1 $(SPARE_DISTANCE_RESULTS) | grep -q '^PASS'

# The distance check has to fail on the final layout with spare groups
# taken out: those in SPARE_GROUPS_REMOVE, or else the SPARE_REMOVE_COUNT
# groups nearest SPARE_REMOVE_POINT (x y in um, empty for the core centre)
SPARE_DISTANCE_BAD_DIR ?= $(CHECKS_DIR)/spare_distance_bad
SPARE_GROUPS_REMOVE    ?=
SPARE_REMOVE_POINT     ?=
SPARE_REMOVE_COUNT     ?= 4
check-spare-distance-fails:
	@mkdir -p $(SPARE_DISTANCE_BAD_DIR)/reports
	@STAGE_DB=$(FLOW_DIR)/7_eco.odb BAD_DB=$(SPARE_DISTANCE_BAD_DIR)/spares_removed.odb \
	  SPARE_GROUPS_REMOVE="$(SPARE_GROUPS_REMOVE)" SPARE_REMOVE_POINT="$(SPARE_REMOVE_POINT)" \
	  SPARE_REMOVE_COUNT=$(SPARE_REMOVE_COUNT) \
	  $(PNR) -exit scripts/remove_spare_groups.tcl > $(SPARE_DISTANCE_BAD_DIR)/remove.log 2>&1 || { tail -5 $(SPARE_DISTANCE_BAD_DIR)/remove.log; exit 1; }
	@grep -E '^(groups nearest|removed)' $(SPARE_DISTANCE_BAD_DIR)/remove.log
	@if env FLOW_DIR=$(SPARE_DISTANCE_BAD_DIR) STAGE_DB=$(SPARE_DISTANCE_BAD_DIR)/spares_removed.odb \
	  SPARE_DISTANCE_LIMIT=$(SPARE_DISTANCE_LIMIT) FLOW_THREADS=$(CHECK_THREADS) \
	  $(PNR) -exit scripts/report_spare_distance.tcl > $(SPARE_DISTANCE_BAD_DIR)/report.log 2>&1; then \
	  echo "FAIL: the spare distance check passed the layout with spare groups taken out"; exit 1; fi
	@grep -E '^CHECK (PASS|FAIL)' $(SPARE_DISTANCE_BAD_DIR)/report.log || { echo "FAIL: the spare distance check stopped without a result"; tail -5 $(SPARE_DISTANCE_BAD_DIR)/report.log; exit 1; }
	@grep -q '^CHECK FAIL' $(SPARE_DISTANCE_BAD_DIR)/report.log
	@echo "the spare distance check failed on the layout with spare groups taken out, as it must"

# A derivative's pin order against release 2.0's: the same edge, order,
# interface, lane and port in every row, at any position and layer
PIN_REFERENCE ?= views/yampa_rob_pins.csv
PIN_CANDIDATE ?=
PIN_BAD_DIR   ?= $(CHECKS_DIR)/pins_bad
.PHONY: check-pin-sequence check-pin-sequence-fails
check-pin-sequence:
	@test -n "$(PIN_CANDIDATE)" || { echo "FAIL: no pin order to check, give PIN_CANDIDATE=file"; exit 1; }
	@scripts/check_pin_sequence.py $(PIN_REFERENCE) $(PIN_CANDIDATE)

# The sequence check has to fail on the candidate with the ports of its
# first two rows swapped, their positions kept
check-pin-sequence-fails:
	@test -n "$(PIN_CANDIDATE)" || { echo "FAIL: no pin order to check, give PIN_CANDIDATE=file"; exit 1; }
	@mkdir -p $(PIN_BAD_DIR)
	@python3 -c 'import sys; rows = open(sys.argv[1]).read().splitlines(); \
	  first, second = rows[1].split(","), rows[2].split(","); \
	  first[0] == second[0] and first[6] != second[6] or sys.exit("the first two pins are not two ports of one edge"); \
	  first[4:7], second[4:7] = second[4:7], first[4:7]; rows[1:3] = [",".join(first), ",".join(second)]; \
	  open(sys.argv[2], "w").write("\n".join(rows) + "\n"); print("swapped", first[6], "and", second[6], "on", first[0])' \
	  $(PIN_CANDIDATE) $(PIN_BAD_DIR)/pins_swapped.csv
	@if scripts/check_pin_sequence.py $(PIN_REFERENCE) $(PIN_BAD_DIR)/pins_swapped.csv > $(PIN_BAD_DIR)/check.log 2>&1; then \
	  cat $(PIN_BAD_DIR)/check.log; echo "FAIL: the pin sequence check passed two swapped ports"; exit 1; fi
	@cat $(PIN_BAD_DIR)/check.log
	@grep -q '^CHECK FAIL pin_sequence' $(PIN_BAD_DIR)/check.log || { echo "FAIL: the pin sequence check stopped without a result"; exit 1; }
	@echo "the pin sequence check failed on two swapped ports, as it must"

# APB accesses around each reset, against the interface page's Resets
# section: tb/reset_windows_tb.sv on the RTL at both clk periods. The
# failing case runs it on copies of the RTL with one repair taken back each,
# and requires each to fail.
RESET_WINDOWS_DIR     ?= $(BUILD)/reset-windows
RESET_WINDOWS_PERIODS ?= 1.0 1.111
reset_windows_run = \
  printf '%s\n' $(sort $(wildcard models/*.sv)) $(addprefix $(2)/,$(notdir $(RTL_FILES))) tb/reset_windows_tb.sv > $(1)/files.f; \
  failed=0; \
  for period in $(RESET_WINDOWS_PERIODS); do \
    log=$(1)/run_$$period.log; \
    SIM_SEED=$(CHECK_SEED) $(SIM_RUN) $(1)/files.f reset_windows_tb $$log rtl +period_ns=$$period > /dev/null 2>&1; status=$$?; \
    summary=$$(grep -E '^reset_windows: [0-9]+ trials, [0-9]+ failures$$' $$log | tail -1); \
    if [ $$status -eq 0 ] && [ -n "$$summary" ] && echo "$$summary" | grep -q ', 0 failures$$' && ! grep -q 'reset_windows FAIL' $$log; \
      then echo "reset windows at $$period ns: PASS, $$summary"; \
      else echo "reset windows at $$period ns: FAIL, $${summary:-no summary}, exit $$status, log $$log"; grep -m 3 'reset_windows FAIL' $$log; failed=1; fi; \
  done

.PHONY: reset-windows reset-windows-fails
reset-windows:
	@rm -rf $(RESET_WINDOWS_DIR)/rtl && mkdir -p $(RESET_WINDOWS_DIR)/rtl && cp $(RTL_FILES) $(RESET_WINDOWS_DIR)/rtl/
	@$(call reset_windows_run,$(RESET_WINDOWS_DIR),$(RESET_WINDOWS_DIR)/rtl); \
	  if [ $$failed -ne 0 ]; then echo "CHECK FAIL reset_windows"; exit 1; fi; echo "CHECK PASS reset_windows"

# Each repair taken back: file, the line of the repair, the line without it
RESET_WINDOWS_MUTANTS := settle armed alive
reset_windows_settle := yampa_rob_apb.sv|assign settled = settle[1];|assign settled = 1'b1;
reset_windows_armed  := yampa_rob_handshake_dst.sv|assign strobe = req_synced && !ack && armed;|assign strobe = req_synced && !ack;
reset_windows_alive  := yampa_rob_csr.sv|core_alive <= csr_armed && ctrl_armed;|core_alive <= 1'b1;

reset-windows-fails:
	@status=0; \
	for name in $(RESET_WINDOWS_MUTANTS); do \
	  case $$name in \
	    settle) mutant="$(reset_windows_settle)";; \
	    armed) mutant="$(reset_windows_armed)";; \
	    alive) mutant="$(reset_windows_alive)";; \
	  esac; \
	  file=$${mutant%%|*}; rest=$${mutant#*|}; repair=$${rest%%|*}; broken=$${rest#*|}; \
	  dir=$(RESET_WINDOWS_DIR)/fails/$$name; rm -rf $$dir && mkdir -p $$dir/rtl && cp $(RTL_FILES) $$dir/rtl/; \
	  REPAIR="$$repair" BROKEN="$$broken" python3 -c 'import os, sys; p = sys.argv[1]; s = open(p).read(); r = os.environ["REPAIR"]; \
	    n = s.count(r); sys.exit("the repair line occurs %d times in %s" % (n, p)) if n != 1 else open(p, "w").write(s.replace(r, os.environ["BROKEN"]))' $$dir/rtl/$$file \
	    || { echo "reset-windows-fails: $$name: cannot take the repair back"; status=1; continue; }; \
	  out=$$($(call reset_windows_run,$$dir,$$dir/rtl); exit $$failed); run_status=$$?; echo "$$out" | sed "s/^/  $$name: /"; \
	  if [ $$run_status -eq 0 ]; then echo "reset-windows-fails: $$name: the bench passed without the repair"; status=1; \
	  elif echo "$$out" | grep -q 'no summary'; then echo "reset-windows-fails: $$name: the bench stopped without a result"; status=1; \
	  else echo "reset-windows-fails: $$name: the bench failed without the repair, as it must"; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "CHECK FAIL reset_windows_fails"; exit 1; fi; echo "CHECK PASS reset_windows_fails"
