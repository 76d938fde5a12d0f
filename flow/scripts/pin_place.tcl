# Pin placement

set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set middle [expr {$die_width / 2}]

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# The west pins stay between the hash bank rows. On the north edge the macro rows end just west of
# the middle, so the clocks stand just east of it, the scan pins above the macros to the west and
# the AXI4-Lite pins over free core to the east, where their reset gates can sit beside them.
set_io_pin_constraint -region left:[expr {$die_height / 2 - 28}]-[expr {$die_height / 2 + 28}] \
  -pin_names [port_names {s_axis_* core_rst_n}]
set_io_pin_constraint -region right:[expr {$die_height / 2 - 50}]-[expr {$die_height / 2 + 50}] \
  -pin_names [port_names {m_axis_*}]
set_io_pin_constraint -region top:[expr {$middle - 50}]-[expr {$middle + 2}] \
  -pin_names [port_names {scan_*}]
set_io_pin_constraint -region top:[expr {$middle + 6}]-[expr {$middle + 10}] \
  -pin_names [port_names {core_clk cfg_clk}]
set_io_pin_constraint -region top:[expr {$middle + 14}]-[expr {$middle + 94}] \
  -pin_names [port_names {s_axil_* cfg_rst_n}]

# Each reset reaches ready and valid outputs through one gate, within the period less both port
# budgets (121 ps for core_rst_n), so those pins stand together. The database keeps the groups,
# so only the floorplan declares them.
if {[info exists first_pin_placement]} {
  set_io_pin_constraint -group -order -pin_names {core_rst_n s_axis_tready}
  set_io_pin_constraint -group -order -pin_names {s_axil_awready s_axil_wready s_axil_bvalid cfg_rst_n
    s_axil_arready s_axil_rvalid}
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
