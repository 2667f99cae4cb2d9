# ============================================================================
# place.tcl -- placement with chains, port buffers and repair
# ============================================================================

source flow/engine/setup.tcl
source flow/engine/settings.tcl
load_stage $::env(ENGINE_OUT)/6_scan_stitch.odb

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
hold_hop_nets

# Placement with the stitched chains
global_placement -incremental -timing_driven -density $place_density -keep_resize_below_overflow 0

# Spare cells
# The islands are fixed after the last global placement, where the
# registers that they serve have their places, and legalization moves the
# few cells that stood on their sites. They keep clear of each tile's
# clock pin, where the tree's last buffers will stand, and of the west arm
# at the middle of each horizontal channel, where the H-tree's buffers for
# the first tile column will.
source flow/common/spares.tcl
set block    [ord::get_db_block]
set units    [$block getDbUnitsPerMicron]
set clear_x  [expr {round($spare_clock_clearance_x * $units)}]
set clear_y  [expr {round($spare_clock_clearance_y * $units)}]
set core     [$block getCoreArea]
set keepouts {}
foreach inst [tile_instances] {
  set pin [[$inst findITerm clk] getBBox]
  lappend keepouts [list [expr {[$pin xCenter] - $clear_x}] [expr {[$pin yCenter] - $clear_y}] \
    [expr {[$pin xCenter] + $clear_x}] [expr {[$pin yCenter] + $clear_y}]]
  set tile [$inst getBBox]
  if {[$tile xMin] < [$core xMin] + round(($engine_west_arm + $engine_channel) * $units)} {
    set middle [expr {[$tile yMax] + round($engine_channel / 2 * $units)}]
    lappend keepouts [list [$core xMin] [expr {$middle - $clear_y}] [$tile xMin] [expr {$middle + $clear_y}]]
  }
}
spare_islands $spare_units $spare_reach $spare_shared $spare_mix $spare_tie $spare_tie_loads $spare_lines \
  $spare_excluded_rows $keepouts $::env(ENGINE_OUT)/spares.json


# Port buffers and electrical repair
# The fanout bound is the layout's own: neither the library nor sign-off
# sets one. It keeps wide nets of the datapath short before setup repair
# sees them, and makes repair build the trees of scan_en and test_mode.
buffer_ports -inputs -outputs
set_max_fanout $place_max_fanout [current_design]
estimate_parasitics -placement
repair_design

# Setup repair on estimated wires, ideal clocks
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# A register that the placement pulled into the array's channels, where no
# island may stand, can lie beyond the reach of every island: on release
# 2.0's first build a beat register of the A feeder stood in a horizontal
# channel 53.2 um from the nearest island. Each register farther than
# spare_register_pull from every spare cell moves onto the nearest one and
# is legalized beside it. The step runs after the last repair, since the
# islands stand on the places of the placement ahead of repair.
proc pull_registers_to_spares {} {
  global spare_register_pull
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set spare_cells {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend spare_cells [$inst getLocation]
    }
  }
  set pull [expr {round($spare_register_pull * $units)}]
  set pulled 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set best {}
    set least 1e12
    foreach place $spare_cells {
      set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
      if {$distance < $least} {
        set least $distance
        set best $place
      }
    }
    if {$least > $pull} {
      $inst setLocation {*}$best
      puts [format "spares: %s moved %.1f um onto its nearest island" [$inst getName] [expr {$least / double($units)}]]
      incr pulled
    }
  }
  puts "spares: $pulled registers moved into the reach of an island"
}

# Setup repair leaves a few long rebuffered nets over their slew limit
repair_design
pull_registers_to_spares
detailed_placement
check_placement -verbose

write_db      $::env(ENGINE_OUT)/7_place.odb
write_def     $::env(ENGINE_OUT)/7_place.def
write_verilog $::env(ENGINE_OUT)/7_place.v
