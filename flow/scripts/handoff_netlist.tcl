# Netlists of the block: every cell with supply pins, and the logic alone

read_db $::env(HANDOFF_ODB)
set dir $::env(HANDOFF_DIR)

# The physical netlist keeps fill and taps, which LVS and the chip's power checks need.
write_verilog -include_pwr_gnd $dir/dce_pg.v

# Fill, taps and decaps have no signal pin. Tie cells are taken out too, and each net they drove
# becomes a constant assignment, so the logical netlist still simulates as the layout does.
set physical {}
set ties {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
      lappend ties [$master getName]
      continue
    }
    set logic 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set logic 1
      }
    }
    if {!$logic} {
      lappend physical [$master getName]
    }
  }
}
set tie_insts 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $ties} {
    incr tie_insts
  }
}

write_verilog -remove_cells $physical $dir/dce.v.ties
set in [open $dir/dce.v.ties]
set text [read $in]
close $in
set high [regsub -all -line {^\s*TIEHI\S*\s+(?:\\\S+|\S+)\s+\(\.H\((.+)\)\);$} $text { assign \1 = 1'b1;} text]
set low [regsub -all -line {^\s*TIELO\S*\s+(?:\\\S+|\S+)\s+\(\.L\((.+)\)\);$} $text { assign \1 = 1'b0;} text]
if {$high + $low != $tie_insts || [regexp -line {^\s*TIE(HI|LO)} $text]} {
  error "replaced $high high and $low low ties of $tie_insts tie cells"
}
set out [open $dir/dce.v w]
puts -nonewline $out $text
close $out
file delete $dir/dce.v.ties
puts "dce.v: [llength $physical] physical masters left out, $high TIEHI and $low TIELO cells made assignments"
