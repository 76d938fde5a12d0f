# Synthesis settings of dce, speed grade dce_1ghz: revision A's settings with the grade's constraints.
# The mapping keeps revision A's delay target (ABC_CLOCK_PERIOD_IN_PS, 1,111 ps, from the flow's
# settings). A target of 1,000 ps gave the same netlist, cell for cell (attempts 1 and 2 in
# runs/g1ghz.rst), since the mapping script does not use it.

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

export SDC_FILE = $(DCE_ROOT)/constraints/dce_1ghz_func.sdc
