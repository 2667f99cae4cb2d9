# ============================================================================
# patch_plan.tcl -- patch plan applied to the loaded top
# ============================================================================

set block [ord::get_db_block]

# ============================================================================
# Plan rows
# ============================================================================

set gates {}
set moves {}
set plan [open $::env(ECO_PLAN)]
while {[gets $plan line] >= 0} {
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} {
    continue
  }
  switch [lindex $line 0] {
    gate    { lappend gates [lrange $line 1 end] }
    move    { lappend moves [lrange $line 1 end] }
    default { error "patch: unknown row '$line'" }
  }
}
close $plan

# ============================================================================
# Spares by query
# ============================================================================

# A spare is free while its output is open and every input sits on a tie
# net of its island. Spares of one island and kind are taken in name order.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match spare_*_tie_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc take_spare {island kind} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_${island}_* [$inst getName]] && [[$inst getMaster] getName] eq $kind
        && ![dict exists $::taken [$inst getName]] && [spare_free $inst]} {
      lappend candidates [$inst getName]
    }
  }
  if {![llength $candidates]} {
    error "patch: no free $kind left in island $island"
  }
  set name [lindex [lsort -dictionary $candidates] 0]
  dict set ::taken $name 1
  return [[ord::get_db_block] findInst $name]
}

proc net_named {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    lappend ::new_nets $name
  }
  return $net
}

# Nets whose pins change, rerouted afterwards
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

set taken     {}
set touched   {}
set new_nets  {}
set used_rows {}

# The new nets come first, so that a gate may name the output of another
foreach gate $gates {
  foreach connection [lrange $gate 3 end] {
    lassign [split $connection =] pin name
    if {[string match eco_* $name]} {
      net_named $name
    }
  }
}

# ============================================================================
# Gates
# ============================================================================

# Each spare leaves its tie nets, which also change, and takes the plan's
# nets. It keeps its place and size, and stays dont_touch once wired.
foreach gate $gates {
  set connections [lassign $gate label island kind]
  set inst [take_spare $island $kind]
  $inst setDoNotTouch 0
  foreach connection $connections {
    lassign [split $connection =] pin name
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "patch: $kind has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      touch $old
      $iterm disconnect
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "patch: gate $label names a missing net $name"
    }
    $iterm connect $net
    touch $net
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getSigType] ni {POWER GROUND}
        && [string match spare_*_tie_* [[$iterm getNet] getName]]} {
      error "patch: gate $label leaves pin [[$iterm getMTerm] getName] tied"
    }
  }
  $inst setDoNotTouch 1
  lappend used_rows [format "%-10s %-12s %-22s %s" $label $island [$inst getName] $kind]
}

# ============================================================================
# Moved loads
# ============================================================================

foreach move $moves {
  lassign $move pin_name name
  set inst_name [join [lrange [split $pin_name /] 0 end-1] /]
  set pin [lindex [split $pin_name /] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "patch: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set net [$block findNet $name]
  if {$net eq "NULL" || $old eq "NULL"} {
    error "patch: move of $pin_name to $name finds no net"
  }
  touch $old
  touch $net
  $iterm disconnect
  $iterm connect $net
}

# The tie nets keep their dont_touch for the spares still on them
foreach name [dict keys $touched] {
  if {[string match spare_*_tie_* $name]} {
    [$block findNet $name] setDoNotTouch 1
  }
}

# ============================================================================
# Records
# ============================================================================

set record [open $::env(ECO_OUT)/spares_used.txt w]
puts $record [join $used_rows \n]
close $record

set record [open $::env(ECO_OUT)/spares_used.list w]
puts $record [join [lsort -dictionary [dict keys $taken]] \n]
close $record

set record [open $::env(ECO_OUT)/nets_touched.txt w]
puts $record [join [lsort -dictionary [dict keys $touched]] \n]
close $record

puts "patch: [llength $gates] spares taken, [llength $moves] loads moved, [dict size $touched] nets touched ([llength $new_nets] new)"
