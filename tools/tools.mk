# Team tools

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# Synthesis
SYNTH            = $(GATESYN) tools/synth.tcl
SYNTH_LEAK_PRICE ?= 0.04
SIGNOFF_SDC_DIR  ?= /opt/signoff
# Flops without a scan twin, scan flops, clock gates and crowded sizes
SYNTH_DONT_USE   ?= DFFHQx4_ASAP7_75t_* DFFL*_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_* \
                    DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* \
                    *x1p*_ASAP7_75t_* *xp33_ASAP7_75t_*

# Place and route, which takes OpenROAD's commands, with the router's own
# settings as hooks
PNR = $(LAYPNR)
FLOW_HOOKS := tools/hooks

# Simulation
SIM = $(POPPY) sim

# One simulation run of a file list, RTL or netlist, for the project's checks
SIM_RUN = POPPY=$(POPPY) tools/simulate.sh

# Equivalence of a netlist to the RTL
EQUIV = tools/eqcheck.sh
