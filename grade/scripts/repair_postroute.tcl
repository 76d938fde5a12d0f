# Post-route repair of the 1 GHz grade: revision A's (repair_postroute_revision_a.tcl, a copy of the
# flow's script that the grade's build lays beside this file), with one change to its detailed route.
#
# The router can stop with DRT-1231 on a pin that has no access point, a pin of a net that the
# repair did not touch, beside cells that it moved or added (attempt 2, runs/g1ghz.rst: two scan
# enable pins). The wires of each such pin's net then go, and the router runs again, at most twice
# more; any other error, or a third stop, stops the stage.

rename detailed_route detailed_route_revision_a
proc detailed_route {args} {
  for {set round 1} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 [list detailed_route_revision_a {*}$args]} message options]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$round >= 3 || ![llength $pins]} {
      return -options $options $message
    }
    set block [ord::get_db_block]
    set cleared {}
    foreach {- pin} $pins {
      # The router prints the database's own names, brackets escaped as they are stored.
      set slash [string last / $pin]
      set name [string range $pin 0 [expr {$slash - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        error "post-route repair: no instance for pin $pin of DRT-1231"
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "post-route repair: no net on pin $pin of DRT-1231"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend cleared [$net getName]
    }
    puts "post-route repair: detailed route stopped on [expr {[llength $pins] / 2}] pins without an access\
      point; the wires of [llength [lsort -unique $cleared]] nets ([join [lsort -unique $cleared] {, }]) go, round [expr {$round + 1}]"
  }
}

source [file join [file dirname [info script]] repair_postroute_revision_a.tcl]
