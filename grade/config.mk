# Synthesis settings of dce, speed grade dce_1ghz: revision A's settings at 1,000 ps

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

export SDC_FILE = $(DCE_ROOT)/constraints/dce_1ghz_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
