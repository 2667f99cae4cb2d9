# ============================================================================
# scan_stitch.tcl -- four chains stitched by location
# ============================================================================

source flow/common/setup.tcl
source flow/tile/settings.tcl
load_stage $::env(TILE_OUT)/5_global_place.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set top   [[$block getDieArea] yMax]
set band  [expr {round($scan_band * $units)}]

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Flops by place
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]

# Chains in columns, equal in length. Each runs from its scan_in pin on the
# north edge to its scan_out pin on the south edge, snaking across bands.
set count [llength $flops]
set report {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last  [expr {($chain + 1) * $count / $scan_chains - 1}]
  set members {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst x y
    set row [expr {($top - $y) / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend members [list $inst $row $key]
  }
  # lsort is stable, so the second sort keeps the snake order in each band
  set members [lsort -integer -index 2 $members]
  set members [lsort -integer -index 1 $members]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach member $members {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst QN]
  }

  # The RTL ties scan_out low: drop the tie and hand the port to the chain
  set port [$block findBTerm "scan_out\[$chain\]"]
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

  lappend report [format "chain %d %5d flops  %s .. %s" $chain [llength $members] \
    [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
}

set chain_file [open $::env(TILE_OUT)/scan_chains.txt w]
puts $chain_file [join $report \n]
close $chain_file
puts [join $report \n]

write_db $::env(TILE_OUT)/6_scan_stitch.odb
