# Taps and tie cells

# Rows stop 2 um short of every macro, which is the macros' keep-out for standard cells.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# Synthesis leaves one tie cell of each kind, and every load gets its own.
repair_tie_fanout */TIELOx1_ASAP7_75t_L/L
repair_tie_fanout */TIEHIx1_ASAP7_75t_L/H
