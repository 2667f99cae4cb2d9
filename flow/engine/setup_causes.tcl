# ============================================================================
# setup_causes.tcl -- setup repair cells by endpoint and prior slack
# ============================================================================

# CAUSES_STEP cells lists each setup repair cell of the routed top with the
# endpoints that its output reaches; CAUSES_STEP slack reads those
# endpoints' setup slack in a database saved ahead of the repair.
source flow/engine/corners.tcl
source flow/engine/settings.tcl
source $::env(PNR_ANALYSIS_HOOK)
set out  $::env(CAUSES_OUT)
set step $::env(CAUSES_STEP)
load_clocked_stage $::env(CAUSES_DATABASE)

set block [ord::get_db_block]
set repair_pattern {^(remap|gate_clone|clone|sizeup|swap)\d+$}

# Endpoints ahead of a net through logic: register data and scan pins,
# clock gate enables, macro pins and output ports
proc endpoints_ahead {net} {
  set found {}
  set frontier [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $frontier]} {
    set following {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found "PORT/[$bterm getName]"
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
          lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
          continue
        }
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal]} {
            continue
          }
          set next [$output getNet]
          if {$next ne "NULL" && $next ne "" && ![dict exists $seen [$next getName]]} {
            dict set seen [$next getName] 1
            lappend following $next
          }
        }
      }
    }
    set frontier $following
  }
  return [lsort -unique $found]
}

if {$step eq "cells"} {
  set table [open $out/setup_cells.tsv w]
  puts $table "cell\tmaster\tendpoints"
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp $repair_pattern [$inst getName]]} {
      continue
    }
    set endpoints {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set endpoints [concat $endpoints [endpoints_ahead [$iterm getNet]]]
      }
    }
    if {![llength $endpoints]} {
      error "setup_causes: [$inst getName] reaches no endpoint"
    }
    puts $table "[$inst getName]\t[[$inst getMaster] getName]\t[join [lsort -unique $endpoints] { }]"
    incr count
  }
  close $table
  puts "setup_causes: $count setup repair cells"
} elseif {$step eq "slack"} {
  estimate_parasitics -placement
  set endpoints {}
  set source [open $out/setup_cells.tsv]
  gets $source
  while {[gets $source line] >= 0} {
    foreach endpoint [split [lindex [split $line \t] 2] " "] {
      dict set endpoints $endpoint 1
    }
  }
  close $source
  set table [open $out/endpoint_slack.tsv w]
  puts $table "endpoint\tslack_ps"
  foreach endpoint [dict keys $endpoints] {
    if {[string match PORT/* $endpoint]} {
      set pin [get_ports -quiet [string range $endpoint 5 end]]
    } else {
      set pin [get_pins -quiet $endpoint]
    }
    if {$pin eq ""} {
      error "setup_causes: endpoint $endpoint not found ahead of the repair"
    }
    set slack [get_property $pin slack_max]
    puts $table "$endpoint\t$slack"
  }
  close $table
  puts "setup_causes: [dict size $endpoints] endpoints read"
} else {
  error "setup_causes: unknown step $step"
}
