# Scan shift and four-state checks

NETLIST_FINAL ?= build/flow/7_eco.v
SCAN_CHAINS   ?= build/flow/scan_chains.txt
CHECKS_DIR    ?= $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_SEED    ?= 1

check_env = SIMULATE="$(SIM_RUN)" SIM_THREADS=$(CHECK_THREADS) SIM_SEED=$(CHECK_SEED) \
            PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: scan-shift xcheck

# Shift a pattern through every chain of the netlist
scan-shift:
	$(check_env) tclsh scripts/scan_shift.tcl $(NETLIST_FINAL) $(SCAN_CHAINS) $(CHECKS_DIR)/scan

# Reset the RTL and the netlist from X and look for unknown control outputs
xcheck:
	$(check_env) RTL_FILES="$(RTL_FILES)" tclsh scripts/xcheck.tcl $(NETLIST_FINAL) $(CHECKS_DIR)/xcheck
