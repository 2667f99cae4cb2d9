# ============================================================================
# recover_power.tcl -- power recovery off the clock tree
# ============================================================================

# The clock tree stays as built while power is recovered. Resized by the
# recovery, the top's register tree came out 50 ps later than the tiles'
# registers that its delay chain had matched, and its skew over 100 ps.
proc recover_power {setup_margin args} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
      lappend cells [$inst getName]
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[string match clknet_* [$net getName]]} {
      lappend nets [$net getName]
    }
  }
  if {![llength $cells] || ![llength $nets]} {
    error "recover_power: no clock tree found"
  }
  set_dont_touch [get_cells $cells]
  set_dont_touch [get_nets $nets]
  repair_timing -recover_power 100 -setup_margin $setup_margin {*}$args
  unset_dont_touch [get_cells $cells]
  unset_dont_touch [get_nets $nets]
  puts "recover_power: [llength $cells] clock cells and [llength $nets] clock nets held"
}
