# ============================================================================
# path_timing.tcl -- worst paths through the patch's pins
# ============================================================================

# Worst setup slack at SS and hold slack at FF through each load pin that
# the plan moves, and through each net that it touches, in ps
proc patch_timing {file pins nets} {
  set rows [list [format "%-34s %12s %12s" through setup_ss_ps hold_ff_ps]]
  foreach {kind names} [list pin $pins net $nets] {
    foreach name $names {
      set objects [expr {$kind eq "pin" ? [get_pins $name] : [get_nets $name]}]
      set slacks {}
      foreach {corner delay} {ss max ff min} {
        set paths [find_timing_paths -through $objects -path_delay $delay -corner $corner]
        if {[llength $paths]} {
          lappend slacks [format %.1f [get_property [lindex $paths 0] slack]]
        } else {
          lappend slacks -
        }
      }
      lappend rows [format "%-34s %12s %12s" $name {*}$slacks]
    }
  }
  set handle [open $file w]
  puts $handle [join $rows \n]
  close $handle
  puts [join $rows \n]
}
