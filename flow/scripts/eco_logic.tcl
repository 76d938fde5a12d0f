# Logic of a functional ECO: the netlists of both revisions, what changed, and the cones to rebuild

# cells
# Registers, clock gates and macros are anchors: their names are the same in both netlists and in
# the routed database. A flop's name drops the suffix that Yosys gives its kind.
proc function_of {master} {
  if {[regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} [$master getName] -> function]} {
    return $function
  }
  return [$master getName]
}

proc is_anchor {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}]
}

proc is_buffer {function} {
  return [regexp {^(BUF|HB[1-4])$} $function]
}

proc anchor_name {inst} {
  regsub {\$_[A-Z0-9_]+$} [$inst getName] {} name
  return $name
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The port and clock gate behind a clock pin, seen through buffers and inverters
proc clock_of {net} {
  foreach bterm [$net getBTerms] {
    return [list [$bterm getName] ""]
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    error "eco: clock net [$net getName] has no driver"
  }
  set inst [$driver getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [list [lindex [clock_of [[$inst findITerm CLK] getNet]] 0] [anchor_name $inst]]
  }
  return [clock_of [[$inst findITerm A] getNet]]
}

# A netlist is read as a database of its own, beside the routed one.
proc read_netlist {path} {
  set netlist_db [odb::dbDatabase_create]
  odb::read_db $netlist_db $path
  set netlist [[$netlist_db getChip] getBlock]
  foreach inst [$netlist getInsts] {
    if {[is_anchor $inst]} {
      set ::anchor($netlist,[anchor_name $inst]) $inst
    }
  }
  return $netlist
}

# structure
# Each net gets a number for its logic down to anchors and ports, with buffers seen through, and
# equal numbers mean the same gates on the same inputs. A number's key is a leaf (an anchor's pin
# or a port) or a gate with the numbers of its inputs, so the numbers form one graph for both
# netlists, and cones are drawn, simulated and proved from it.
set structure_index {}
set structure_keys {}
proc intern {key} {
  if {![dict exists $::structure_index $key]} {
    dict set ::structure_index $key [llength $::structure_keys]
    lappend ::structure_keys $key
  }
  return [dict get $::structure_index $key]
}

proc structure {net} {
  if {$net eq "NULL"} {
    return [intern open]
  }
  if {[info exists ::structure($net)]} {
    if {$::structure($net) eq "pending"} {
      error "eco: combinational loop through [$net getName]"
    }
    return $::structure($net)
  }
  set ::structure($net) pending
  set driver [driver_of $net]
  if {$driver eq ""} {
    set key undriven
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set key [list port [$bterm getName]]
      }
    }
    set id [intern $key]
  } else {
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    set function [function_of [$inst getMaster]]
    if {[is_anchor $inst]} {
      set id [intern [list pin [anchor_name $inst] $pin]]
    } elseif {[is_buffer $function]} {
      set id [structure [[$inst findITerm A] getNet]]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs [[$iterm getMTerm] getName] [structure [$iterm getNet]]
        }
      }
      set id [intern [list gate $function $pin {*}[lsort -stride 2 $inputs]]]
      if {![info exists ::master_of($id)]} {
        set ::master_of($id) [[$inst getMaster] getName]
      }
    }
  }
  set ::structure($net) $id
  return $id
}

proc is_leaf {id} {
  return [expr {[lindex $::structure_keys $id 0] ne "gate"}]
}

# Endpoints are the inputs of anchors and the output ports, each with the number of its net.
proc endpoints {netlist} {
  set found {}
  foreach inst [$netlist getInsts] {
    if {![is_anchor $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        dict set found [list [anchor_name $inst] [[$iterm getMTerm] getName]] [structure [$iterm getNet]]
      }
    }
  }
  foreach bterm [$netlist getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict set found [list port [$bterm getName]] [structure [$bterm getNet]]
    }
  }
  return $found
}

# simulation
# Every leaf gets one random word, the same in both netlists, and each gate evaluates its Liberty
# function on all patterns at once. In the upper half of the patterns the leaves follow one common
# bit, each flipped with a chance of 1 in 32, so that comparisons between registers come out true
# often enough to be told apart. Equal words only propose an equivalence, which is then proved.
set patterns 8192
set pattern_mask [expr {(1 << $patterns) - 1}]
set leaf_words {}
expr {srand(20240611)}

# A word of half the patterns, each bit set with a chance of 1 in 2 or 1 in 32
proc random_half {sparse} {
  set chunks {}
  for {set bit 0} {$bit < $::patterns / 2} {incr bit 32} {
    if {$sparse} {
      lappend chunks [expr {int(rand() * 4294967296.0) & int(rand() * 4294967296.0) & int(rand() * 4294967296.0)
        & int(rand() * 4294967296.0) & int(rand() * 4294967296.0)}]
    } else {
      lappend chunks [expr {int(rand() * 4294967296.0)}]
    }
  }
  return [expr "0x[format [string repeat %08x [llength $chunks]] {*}$chunks]"]
}
set common_half [random_half 0]

proc leaf_word {key} {
  if {![dict exists $::leaf_words $key]} {
    set upper [expr {$::common_half ^ [random_half 1]}]
    dict set ::leaf_words $key [expr {($upper << ($::patterns / 2)) | [random_half 0]}]
  }
  return [dict get $::leaf_words $key]
}

# Each Liberty function becomes a procedure on words: ! ~, * &, + |.
proc gate_procedure {master pin} {
  set name "eco_gate_${master}_$pin"
  if {[info commands $name] eq ""} {
    set cell [lindex [get_lib_cells */$master] 0]
    set function [[$cell find_liberty_port $pin] function]
    set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
    regsub -all {([A-Za-z_][A-Za-z0-9_]*)} [string map {! ~ * & + |} $function] {$\1} body
    if {$function eq "1"} {
      set body {$::pattern_mask}
    }
    proc $name $inputs "expr {($body) & \$::pattern_mask}"
  }
  return $name
}

proc word {id} {
  if {[info exists ::word($id)]} {
    return $::word($id)
  }
  set key [lindex $::structure_keys $id]
  if {[lindex $key 0] ne "gate"} {
    set result [leaf_word $key]
  } else {
    set procedure [gate_procedure $::master_of($id) [lindex $key 2]]
    set arguments {}
    foreach argument [info args $procedure] {
      set index [lsearch -exact [lrange $key 3 end] $argument]
      if {$index < 0 || $index % 2} {
        error "eco: $::master_of($id) has no input $argument"
      }
      lappend arguments [word [lindex $key [expr {$index + 4}]]]
    }
    set result [$procedure {*}$arguments]
  }
  set ::word($id) $result
  return $result
}

proc word_hash {word} {
  return [expr {$word % 2305843009213693951}]
}

# proofs
# Each claim {new old inverted} says that number new equals number old, or its inverse. Both
# cones go to Yosys as two modules on the same leaves, and equiv_simple proves each output. Equal
# names pair only nets of the same structure, which are equal. Each claim leaves its cone through
# inverters of its own, because equiv_simple takes a paired net as equal when it proves the nets
# behind it, and a claim on a net inside another claim's cone would then decide that one too.
proc cone_ids {roots} {
  set found {}
  set todo $roots
  while {[llength $todo]} {
    set todo [lassign $todo id]
    if {[dict exists $found $id]} {
      continue
    }
    dict set found $id 1
    set key [lindex $::structure_keys $id]
    if {[lindex $key 0] eq "gate"} {
      foreach {pin input} [lrange $key 3 end] {
        lappend todo $input
      }
    }
  }
  return [dict keys $found]
}

proc write_cone_module {out name roots leaves outputs} {
  puts $out "module $name ([join [concat [lmap leaf $leaves {string cat s$leaf}] [lmap output $outputs {lindex $output 0}]] {, }]);"
  foreach leaf $leaves {
    puts $out "  input s$leaf;"
  }
  foreach output $outputs {
    puts $out "  output [lindex $output 0];"
  }
  foreach id [cone_ids $roots] {
    set key [lindex $::structure_keys $id]
    if {[lindex $key 0] ne "gate"} {
      continue
    }
    set pins [list ".[lindex $key 2](s$id)"]
    foreach {pin input} [lrange $key 3 end] {
      lappend pins ".$pin\(s$input)"
    }
    puts $out "  wire s$id;"
    puts $out "  $::master_of($id) g$id ([join $pins {, }]);"
  }
  foreach output $outputs {
    lassign $output claim source inverted
    set between ${claim}_$name
    puts $out "  wire $between;"
    puts $out "  INVx1_ASAP7_75t_R ${between}_first (.A($source), .Y($between));"
    if {$inverted} {
      puts $out "  assign $claim = $between;"
    } else {
      puts $out "  INVx1_ASAP7_75t_R ${between}_second (.A($between), .Y($claim));"
    }
  }
  puts $out "endmodule"
}

proc prove {claims work} {
  if {![llength $claims]} {
    return {}
  }
  set old_roots [lmap claim $claims {lindex $claim 1}]
  set new_roots [lmap claim $claims {lindex $claim 0}]
  set leaves {}
  foreach id [cone_ids [concat $old_roots $new_roots]] {
    if {[is_leaf $id]} {
      lappend leaves $id
    }
  }
  set index 0
  set old_outputs {}
  set new_outputs {}
  foreach claim $claims {
    lassign $claim new old inverted
    lappend old_outputs [list claim$index s$old $inverted]
    lappend new_outputs [list claim$index s$new 0]
    incr index
  }
  set out [open $work.v w]
  write_cone_module $out before $old_roots $leaves $old_outputs
  write_cone_module $out after $new_roots $leaves $new_outputs
  close $out

  set out [open $work.ys w]
  foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      puts $out "read_liberty -ignore_miss_func $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$date.lib.gz"
    }
  }
  puts $out "read_verilog $work.v"
  puts $out "hierarchy -check"
  puts $out "flatten"
  puts $out "equiv_make before after equiv"
  puts $out "hierarchy -top equiv"
  puts $out "equiv_simple"
  puts $out "tee -o $work.status equiv_status"
  close $out
  exec -ignorestderr yosys -q -l $work.log -s $work.ys
  set failed {}
  set status [open $work.status]
  foreach line [split [read $status] \n] {
    if {[regexp {Unproven .* \\claim([0-9]+)_gold } $line -> index]} {
      lappend failed [lindex $claims $index]
    }
  }
  close $status
  return $failed
}

# written patches
# A patch is a Verilog module whose ports carry an eco attribute: "ANCHOR PIN" for the net on that
# pin in revision A's netlist (an output pin such as QN is the register itself, new ones too), or
# "net NAME" for a net of that netlist by name. A vector port takes ANCHOR[i] or NAME[i] for its
# bit i, and an output port names the endpoints whose new nets it gives. Yosys maps the module to
# cells, and its gates join the structure graph.
proc patch_ports {path} {
  set source [read [set file [open $path]]]
  close $file
  set ports {}
  foreach {all meaning direction msb lsb name} [regexp -all -inline \
      {\(\*\s*eco\s*=\s*"([^"]+)"\s*\*\)\s*(input|output)\s+(?:logic\s+|wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)} $source] {
    if {$msb eq ""} {
      dict set ports $name [list $direction $meaning ""]
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set ports "$name\[$bit\]" [list $direction $meaning $bit]
    }
  }
  regexp {module\s+(\w+)} $source -> module
  return [list $module $ports]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc patch_input {meaning bit old_netlist} {
  set suffix [expr {$bit eq "" ? "" : "\[$bit\]"}]
  if {[lindex $meaning 0] eq "net"} {
    set net [$old_netlist findNet [escaped "[lindex $meaning 1]$suffix"]]
    if {$net eq "NULL"} {
      error "eco: revision A has no net [lindex $meaning 1]$suffix"
    }
    return [structure $net]
  }
  lassign $meaning anchor pin
  set name [escaped "$anchor$suffix"]
  if {[info exists ::anchor($old_netlist,$name)]} {
    set iterm [$::anchor($old_netlist,$name) findITerm $pin]
    if {[$iterm isInputSignal]} {
      return [structure [$iterm getNet]]
    }
  }
  return [intern [list pin $name $pin]]
}

proc read_patch {path old_netlist work} {
  lassign [patch_ports $path] module ports
  set out [open $work.ys w]
  puts $out "read_verilog -sv $path"
  puts $out "synth -top $module -flatten"
  puts $out "abc [join [lmap group {SIMPLE AO OA} {string cat "-liberty $::platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_211120.lib.gz"}]] -liberty $::platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz -dont_use *xp*_ASAP7* -dont_use *x1p*_ASAP7*"
  puts $out "hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L"
  puts $out "opt_clean"
  puts $out "write_blif -buf BUFx2_ASAP7_75t_R A Y $work.blif"
  close $out
  exec -ignorestderr yosys -q -l $work.log -s $work.ys

  # Each net of the mapped module takes the number of its port meaning or of its driving gate.
  set blif [open $work.blif]
  set text [string map {"\\\n" " "} [read $blif]]
  close $blif
  set gates {}
  foreach line [split $text \n] {
    if {[lindex $line 0] eq ".subckt"} {
      set master [lindex $line 1]
      set pins {}
      foreach connection [lrange $line 2 end] {
        lassign [split $connection =] pin net
        lappend pins $pin $net
      }
      set cell [lindex [get_lib_cells */$master] 0]
      foreach {pin net} $pins {
        if {[[$cell find_liberty_port $pin] function] ne ""} {
          dict set gates $net [list $master $pin $pins]
        }
      }
    }
  }
  array set id {}
  dict for {name port} $ports {
    lassign $port direction meaning bit
    if {$direction eq "input"} {
      set id($name) [patch_input $meaning $bit $old_netlist]
    }
  }
  set ends {}
  dict for {name port} $ports {
    lassign $port direction meaning bit
    if {$direction eq "output"} {
      lassign $meaning anchor pin
      set suffix [expr {$bit eq "" ? "" : "\[$bit\]"}]
      dict set ends [list [escaped "$anchor$suffix"] $pin] [patch_net $name $gates id]
    }
  }
  return $ends
}

proc patch_net {net gates ids} {
  upvar $ids id
  if {[info exists id($net)]} {
    return $id($net)
  }
  if {![dict exists $gates $net]} {
    error "eco: the patch leaves $net undriven"
  }
  lassign [dict get $gates $net] master output pins
  set function [function_of [[ord::get_db] findMaster $master]]
  if {[is_buffer $function]} {
    set result [patch_net [dict get $pins A] $gates id]
  } else {
    set inputs {}
    foreach {pin input} $pins {
      if {$pin ne $output} {
        lappend inputs $pin [patch_net $input $gates id]
      }
    }
    set result [intern [list gate $function $output {*}[lsort -stride 2 $inputs]]]
    if {![info exists ::master_of($result)]} {
      set ::master_of($result) $master
    }
  }
  set id($net) $result
  return $result
}
