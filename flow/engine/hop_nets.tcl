# ============================================================================
# hop_nets.tcl -- tile-to-tile nets kept as bare wires
# ============================================================================

# Nets from tile to tile stay bare wires across their channel, on the
# layer and track of their pins: repair may neither buffer nor reroute
# them away from it. Placement holds them too, because its timing-driven
# repair buffered 444 hops behind the tile's output delay cells although
# they had over 700 ps of setup slack.
proc hold_hop_nets {} {
  set hops 0
  foreach net [[ord::get_db_block] getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength [$net getBTerms]]} {
      continue
    }
    set tiles_only 1
    foreach iterm $iterms {
      if {[[[$iterm getInst] getMaster] getName] ne "gemm_tile"} {
        set tiles_only 0
        break
      }
    }
    if {$tiles_only} {
      set_dont_touch [get_nets [$net getName]]
      incr hops
    }
  }
  puts "hops: $hops nets from tile to tile kept as bare wires"
}
