# ============================================================================
# cts.tcl -- H-tree to the tiles, matched branch to the L, repair
# ============================================================================

source flow/engine/corners.tcl
source flow/engine/settings.tcl
source flow/engine/clock_lib.tcl
source $::env(ENGINE_OUT)/floorplan_places.tcl

read_db $::env(ENGINE_OUT)/7_place.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

set out   $::env(ENGINE_OUT)
set block [ord::get_db_block]

# ============================================================================
# Geometry from the placed tiles
# ============================================================================

# Each tile's clock pin, and the channel lines of the array: vertical
# channel c is the one west of tile column c (for column 0 the edge of the
# west arm), and horizontal channel j lies above tile row j, both counted
# from the south-west.
set pins    {}
set columns {}
set rows    {}
foreach inst [tile_instances] {
  set box [$inst getBBox]
  set pin [[$inst findITerm clk] getBBox]
  dict set pins [$inst getName] [list [um [$pin xCenter]] [um [$pin yCenter]]]
  lappend columns [um [$box xMin]]
  lappend rows    [list [um [$box yMin]] [um [$box yMax]]]
}
set columns [lsort -real -unique $columns]
set rows    [lsort -unique -index 0 -real $rows]
if {[llength $columns] != $engine_tile_columns || [llength $rows] != $engine_tile_rows} {
  error "cts: [llength $columns] tile columns and [llength $rows] tile rows found"
}

set half_channel [expr {$engine_channel / 2}]
set channel_x {}
foreach west $columns {
  lappend channel_x [expr {$west - $half_channel}]
}
set channel_y {}
foreach pair [lrange $rows 0 end-1] {
  lappend channel_y [expr {[lindex $pair 1] + $half_channel}]
}
lassign $channel_y low_channel middle_channel high_channel

# Tile column and row index (from the south) of each tile
proc tile_place {name} {
  global columns rows pins
  set x [lindex [dict get $pins $name] 0]
  set column 0
  foreach west $columns {
    if {abs($x - $west) < 1.0} {
      break
    }
    incr column
  }
  set inst [[ord::get_db_block] findInst $name]
  set south [um [[$inst getBBox] yMin]]
  set row 0
  foreach pair $rows {
    if {abs($south - [lindex $pair 0]) < 1.0} {
      break
    }
    incr row
  }
  return [list $column $row]
}

# ============================================================================
# Register tree of the L
# ============================================================================

# The tiles and the SRAM come off the port net first, so that the builder
# makes the tree of the L's flops and clock gates alone, as one clock with
# its gated branches balanced against the free ones. Its root buffers are
# then cut off the port and hung on the matched branch.
set port_net [[$block findBTerm clk] getNet]
set tile_sinks {}
set sram_pin  {}
foreach iterm [$port_net getITerms] {
  set master [[[$iterm getInst] getMaster] getName]
  if {$master eq "gemm_tile"} {
    lappend tile_sinks $iterm
  } elseif {$master eq $sram_name} {
    set sram_pin $iterm
  }
}
if {[llength $tile_sinks] != $engine_tile_rows * $engine_tile_columns || $sram_pin eq ""} {
  error "cts: [llength $tile_sinks] tile clock pins and [llength $sram_pin] SRAM clock pin on the port net"
}
foreach iterm [concat $tile_sinks [list $sram_pin]] {
  $iterm disconnect
}

# Copies of the clock gates stand beside their flops, so that a gate
# whose registers span the north arm does not make the whole tree deeper.
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -max_skew $cts_max_skew -max_slew $cts_max_slew -buf_list $cts_tree_buffers \
  -root_buf $cts_trunk_buffer -clone_clock_gates

# The builder drives its tree from the port through a chain of repeaters
# across the array. The chain is removed, and the first buffer at which
# the tree branches becomes the L's root.
set l_roots [$port_net getITerms]
while {[llength $l_roots] == 1} {
  set repeater [[lindex $l_roots 0] getInst]
  if {![string match *BUF* [[$repeater getMaster] getName]]} {
    break
  }
  set next [[$repeater findITerm Y] getNet]
  set loads [lmap iterm [$next getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
  if {[llength $loads] > 1} {
    break
  }
  odb::dbInst_destroy $repeater
  odb::dbNet_destroy $next
  set l_roots $loads
}
foreach iterm $l_roots {
  $iterm disconnect
  lassign [[$iterm getInst] getLocation] x y
  puts [format "cts: the L's tree hangs from %s at %.1f, %.1f" [[$iterm getInst] getName] [um $x] [um $y]]
}

# ============================================================================
# Trunk
# ============================================================================

# Entry buffer beside the port in the south margin, a repeater at the
# crossing nearest the port, and the H-tree's root at the crossing in the
# middle of the array. The L's branch leaves the trunk at the repeater's
# crossing, one buffer ahead of the H-tree, because its register tree is
# deeper than a tile's.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x   [um [$port_box xCenter]]
set core_y   [um [[$block getCoreArea] yMin]]

set root_x [expr {([lindex $channel_x 1] + [lindex $channel_x 3]) / 2}]

clock_buffer clk_entry  $cts_trunk_buffer [expr {$port_x - 1.0}] [expr {$core_y + 0.135}] [$port_net getName] clk_trunk_0
clock_buffer clk_repeat $cts_trunk_buffer [lindex $channel_x end] $low_channel clk_trunk_0 clk_trunk_1
clock_buffer clk_h_root_buffer $cts_trunk_buffer $root_x $middle_channel clk_trunk_1 clk_h_root
clock_buffer clk_l_root_buffer $cts_branch_buffer [lindex $channel_x end] $low_channel clk_trunk_0 clk_l_root

# ============================================================================
# H-tree
# ============================================================================

# The root drives the crossing east of each half's centre, 79.92 um
# either way along the middle channel. There one buffer for each pair of
# tiles drives its own wire to the crossing west of the pair's column, in
# the channel between the pair's rows, and there a buffer drives the
# vertical channel up and down to the leaf buffers beside the two tiles'
# clock pins. The wires from a half's crossing to its four pair crossings
# are 80 or 160 um long by the shortest way, so the router lengthens the
# short ones to the long ones. Every tile pin thus lies behind the same
# cells and the same length of wire.
set branch_nets {}
foreach half {0 1} {
  set east_column [expr {2 * $half + 1}]
  foreach column [list [expr {2 * $half}] $east_column] {
    foreach pair {0 1} channel [list $low_channel $high_channel] {
      clock_buffer clk_h_branch_${column}_${pair}_buffer $cts_pair_buffer [lindex $channel_x $east_column] \
        $middle_channel clk_h_root clk_h_branch_${column}_$pair
      clock_buffer clk_h_pair_${column}_${pair}_buffer $cts_pair_buffer [lindex $channel_x $column] $channel \
        clk_h_branch_${column}_$pair clk_h_pair_${column}_$pair
      lappend branch_nets clk_h_branch_${column}_$pair
    }
  }
}

foreach iterm $tile_sinks {
  set name [[$iterm getInst] getName]
  lassign [tile_place $name] column row
  set pair [expr {$row / 2}]
  set leaf_net [string map {u_tile clk_tile} $name]
  clock_buffer [string map {u_tile clk_leaf} $name] $cts_leaf_buffer [lindex $channel_x $column] \
    [lindex [dict get $pins $name] 1] clk_h_pair_${column}_$pair $leaf_net
  $iterm connect [$block findNet $leaf_net]
}

# ============================================================================
# Branch to the L
# ============================================================================

# The branch root drives a delay chain at the middle crossing, halfway
# to the L, whose last buffer drives the builder's root buffers.
set chain_x $root_x
clock_buffer clk_l_chain_0 $cts_branch_buffer $chain_x $middle_channel clk_l_root clk_l_tap
foreach iterm $l_roots {
  $iterm connect [$block findNet clk_l_tap]
}

# The builder put the L's first branching buffer where its tree came in
# from the port. It moves beside the chain, or the L's clock can run out
# to it and back again: 126 um east of the crossing, it came 60 ps late.
set units [$block getDbUnitsPerMicron]
foreach iterm $l_roots {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  $inst setLocation [expr {round($chain_x * $units - [$master getWidth] / 2.0)}] \
    [expr {round($middle_channel * $units - [$master getHeight] / 2.0)}]
  puts [format "cts: %s moved beside the chain" [$inst getName]]
}

# Legal places for the hand-placed cells, which then stay
detailed_placement
foreach inst [clock_cells] {
  $inst setPlacementStatus FIRM
}

# The trunk and the H-tree's upper levels keep to M6 and M7, and the
# branch nets to one length. They keep the layers' own width: the router
# writes wider rules on these layers as tapered wires, which extraction
# then misses.
set trunk_nets [concat {clk_trunk_0 clk_trunk_1 clk_h_root clk_l_root clk_l_tap} $branch_nets \
  [clock_net_names clk_h_pair_*]]
engine_clock_routing $trunk_nets $branch_nets $cts_h_layers $cts_length_match

# The SRAM takes a buffer of its own beside the leaf buffer nearest its
# clock pin among those of the L's own tree, where no clock gate stands,
# and from the same net. Hung on the leaf net itself, its pin and wire
# took that leaf's registers over the clock slew limit at TT.
set sram_box [$sram_pin getBBox]
set nearest {}
set best 1e12
foreach net [$block getNets] {
  if {![string match {clknet_leaf_*_clk} [$net getName]]} {
    continue
  }
  set driver {}
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$driver eq "" || !$flops || ![string match *BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$driver getLocation] x y
  set distance [expr {abs($x - [$sram_box xCenter]) + abs($y - [$sram_box yCenter])}]
  if {$distance < $best} {
    set best $distance
    set nearest $driver
  }
}
if {$nearest eq ""} {
  error "cts: no leaf buffer of the register tree found for the SRAM"
}
set leaf_input [[[$nearest findITerm A] getNet] getName]
set nearest_box [$nearest getBBox]
clock_buffer clk_sram_buffer $cts_sram_buffer [um [$nearest_box xCenter]] [um [$nearest_box yCenter]] \
  $leaf_input clk_sram
$sram_pin connect [$block findNet clk_sram]
puts [format "cts: SRAM clock beside %s, which stands %.1f um away" [$nearest getName] [um $best]]

# ============================================================================
# Matched delay of the L
# ============================================================================

# The chain is lengthened until the L's registers reach their mean
# arrival at SS within half a buffer of the tiles' registers less the L's
# lead, the tiles' registers being clocked the tile's own insertion after
# their pins. The insertion is read
# from the tile's Liberty at the pins' slew. Placement estimates are used
# on purpose: they came within 4 ps of the extracted layout's offset,
# where estimates on global routes were up to 37 ps off.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

match_chain ss $tile_views/gemm_tile_ss.lib [l_register_pins] $chain_x $middle_channel $cts_l_lead \
  {estimate_parasitics -placement}
detailed_placement
hold_clock_cells

# ============================================================================
# Scan chains by clock leaf
# ============================================================================

source flow/common/scan_reorder.tcl
reorder_scan_chains $scan_first_chain $scan_chains $out/scan_reorder.txt

# ============================================================================
# Repair against the built tree
# ============================================================================

hold_hop_nets

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The database ahead of repair keeps the slack that each repair started
# from. Setup repair and power recovery size cells and keep the logic as
# synthesis built it: rebuilt cones had stood on paths with a median of over
# 100 ps of slack. Edges that no limit asks for are not sharpened from here
# on, while the tree above was built with them.
estimate_parasitics -placement
write_db $out/8_cts_tree.odb
layout_edge_repair_off
repair_design
repair_timing -setup -setup_margin $repair_setup_margin {*}[layout_logic_kept]
layout_power_test
recover_power $power_setup_margin {*}[layout_logic_kept]

# Each operand input needs about 70 ps of hold at FF into its three beat
# registers (run record Top cells by class and hold buffer causes, section
# 3). The delay goes once on the input's trunk, ahead of the registers.
source flow/engine/port_delays.tcl
port_hold_delays {a_data* a_valid b_data* b_valid} $port_delay_cell $port_delay_margin $port_delay_rounds \
  {estimate_parasitics -placement} $port_delay_setup_room
estimate_parasitics -placement
repair_hold -hold_margin $repair_hold_margin -max_buffer_percent $repair_hold_buffers

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 8_cts
report_clock_levels $out/8_cts.clock.txt $tile_views

write_db  $out/8_cts.odb
write_def $out/8_cts.def
