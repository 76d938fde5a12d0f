# Libraries of a hand-off session, for the corners in HANDOFF_CORNERS (SS, TT, FF)
# The sequential views are the run-time copies that handoff.mk writes without the clock gates'
# condition on their clock arc.

set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram_256x128}

# The platform's views differ in a few arcs and carry arcs from output pins, and the macros' one
# typical view is read at every corner. OpenSTA reports each at every read.
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140

set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $::env(HANDOFF_LIBERTY)/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}

# Reads an SDC with every warning made an error, so that a name matching nothing stops the session.
proc read_sdc_checked {path} {
  set ::sdc_warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_unchecked
  proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_unchecked $id $message
  }
  set failed [catch {uplevel #0 [list read_sdc $path]} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_unchecked ::sta::sta_warn
  if {$failed} {
    error "reading $path failed: $message"
  }
  if {[llength $::sdc_warnings]} {
    error "$path has [llength $::sdc_warnings] warnings: [join $::sdc_warnings {; }]"
  }
}
