# Shared set-up of the 1 GHz grade's flow stages: revision A's (load_revision_a.tcl, a copy of the
# flow's load.tcl that the grade's build lays beside this file), with the grade's changes below.

source [file join [file dirname [info script]] load_revision_a.tcl]

# Hold passes in every mode whatever setup does: where setup already misses, the post-route repair's
# hold step may take it further, so that a macro input that needs hold at the fast corner still gets
# its delay cells (review G4). Only the post-route repair (REPAIR_MODE set) does so. The clock-tree
# and global-route stages keep revision A's setup margin in their hold repair: passing it there, on
# estimated wires, put delay cells on the history banks' write inputs and took setup to -158 ps
# after the clock trees (attempt 1, runs/g1ghz.rst).
if {[info exists ::env(REPAIR_MODE)] && ![llength [info commands repair_timing_revision_a]]} {
  rename repair_timing repair_timing_revision_a
  proc repair_timing {args} {
    if {[lsearch -exact $args -hold] >= 0 && [lsearch -exact $args -allow_setup_violations] < 0} {
      lappend args -allow_setup_violations
    }
    uplevel 1 [list repair_timing_revision_a {*}$args]
  }
}
