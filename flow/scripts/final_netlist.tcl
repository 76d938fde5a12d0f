# Netlist of the final database, without the cells that have no logic

source $::env(FLOW_SCRIPTS)/load.tcl
read_db $build/6_final.odb

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set logic 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "POWER" && [$mterm getSigType] ne "GROUND"} {
        set logic 1
      }
    }
    if {!$logic} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/6_final.v
