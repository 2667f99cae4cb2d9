# ============================================================================
# scan_stitch.tcl -- the top's own chains stitched along the L
# ============================================================================

source flow/engine/setup.tcl
source flow/engine/settings.tcl
source $::env(ENGINE_OUT)/floorplan_places.tcl
load_stage $::env(ENGINE_OUT)/5_global_place.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign $array_box array_x1 array_y1 array_x2 array_y2
set corner_x [expr {round($array_x1 * $units)}]
set corner_y [expr {round($array_y2 * $units)}]
set die_top  [[$block getDieArea] yMax]

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Flops along the L
# The path runs up the west arm to the north-west corner, then east along
# the north arm: along is the distance from the corner on that path, which
# is negative in the west arm, and across is the distance from the die edge.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y > $corner_y} {
    lappend flops [list $inst $x [expr {$die_top - $y}]]
  } else {
    lappend flops [list $inst [expr {$y - $corner_y}] $x]
  }
}
set flops [lsort -integer -index 1 $flops]

# Equal chains, each a stretch of the L. Every chain starts and ends at the
# stretch's end nearest the corner, where its ports are: it runs out along
# the outer half of the arm and back along the inner half.
set count [llength $flops]
set report {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last  [expr {($chain + 1) * $count / $scan_chains - 1}]
  set stretch [lrange $flops $first $last]
  set middle [lindex [lsort -integer [lmap flop $stretch {lindex $flop 2}]] [expr {[llength $stretch] / 2}]]
  set outward {}
  set inward {}
  foreach flop $stretch {
    lassign $flop inst along across
    set distance [expr {abs($along)}]
    if {$across < $middle} {
      lappend outward [list $inst $distance]
    } else {
      lappend inward [list $inst $distance]
    }
  }
  set members [concat [lsort -integer -index 1 $outward] [lsort -integer -decreasing -index 1 $inward]]

  set port_index [expr {$scan_first_chain + $chain}]
  set previous [[$block findBTerm "scan_in\[$port_index\]"] getNet]
  foreach member $members {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst QN]
  }

  # The RTL ties the top's scan outputs low: the chain takes the port over
  set port [$block findBTerm "scan_out\[$port_index\]"]
  set tied [$port getNet]
  foreach iterm [$tied getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$inst getMaster] getName]]} {
      set used 0
      foreach other [$inst getITerms] {
        if {[[$other getMTerm] getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $inst
      }
    }
  }
  $port disconnect
  odb::dbNet_destroy $tied
  $port connect $previous

  lappend report [format "chain %d %5d flops  %s .. %s" $port_index [llength $members] \
    [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
}

set chain_file [open $::env(ENGINE_OUT)/scan_chains.txt w]
puts $chain_file [join $report \n]
close $chain_file
puts [join $report \n]

write_db $::env(ENGINE_OUT)/6_scan_stitch.odb
