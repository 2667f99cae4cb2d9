# ============================================================================
# cts.tcl -- clock tree, repair at SS and FF, legal placement
# ============================================================================

source flow/tile/corners.tcl
source flow/tile/settings.tcl

read_db $::env(TILE_OUT)/7_place.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
layout_power_test

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# Clock tree
# Clock wires are estimated as M5, the middle of their M4 to M6 range,
# because the kit's default clock values (about 51 ohm/um) are far above
# M5's 19. The skew bound keeps the builder from spending skew on timing,
# so that the port registers stay near the mean arrival that the hop
# budgets count from.
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -max_skew $cts_max_skew -max_slew $cts_max_slew

# Every clock gate drives its registers through a tree of its own
set block [ord::get_db_block]
set bare {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set sinks 0
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr sinks
    if {[string match {*BUF*} [[[$iterm getInst] getMaster] getName]] ||
        [string match {*INV*} [[[$iterm getInst] getMaster] getName]]} {
      incr buffered
    }
  }
  if {$sinks > 1 && $buffered == 0} {
    lappend bare "[$inst getName] ($sinks sinks)"
  }
}
if {[llength $bare]} {
  error "cts: [llength $bare] clock gates drive their registers without a tree: [join $bare {, }]"
}

# Scan chains by clock leaf
source flow/common/scan_reorder.tcl
reorder_scan_chains 0 $scan_chains $::env(TILE_OUT)/scan_reorder.txt

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Repair at both corners, then power recovery on paths with slack in hand
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
recover_power $power_setup_margin
repair_hold -hold_margin $repair_hold_margin

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 8_cts

write_db  $::env(TILE_OUT)/8_cts.odb
write_def $::env(TILE_OUT)/8_cts.def
