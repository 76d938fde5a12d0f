# Synthesis settings of dce, speed grade dce_1ghz: revision A's settings with the grade's constraints.
# The mapping keeps revision A's delay target (ABC_CLOCK_PERIOD_IN_PS, 1,111 ps, from the flow's
# settings): with a target of 1,000 ps the mapped netlist had 791 more placed cells and 38 ps less
# slack after placement, with the hash unit's own paths 54 ps worse (attempt 1, runs/g1ghz.rst).

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

export SDC_FILE = $(DCE_ROOT)/constraints/dce_1ghz_func.sdc
