# ============================================================================
# drop.tcl -- static drop estimate of a saved engine stage
# ============================================================================

source flow/engine/setup.tcl
source flow/engine/settings.tcl
load_stage $::env(DROP_STAGE)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# The kit's LEF gives M8 and M9 no resistance, which stops the analysis.
# They take M7's sheet resistance, the same metal in the kit's stack.
set sheet [[$tech findLayer M7] getResistance]
foreach layer {M8 M9 Pad} {
  [$tech findLayer $layer] setResistance $sheet
}

# ============================================================================
# Powers
# ============================================================================

# Cells at the powers of an earlier sign-off run of the same netlist, where
# one is given, else at a flat input activity. Each tile counts at its own
# sign-off power and the SRAM at its model's power plus 3 mW.
set powers [dict create]
if {$::env(DROP_POWERS) ne ""} {
  set file [open $::env(DROP_POWERS)]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    dict set powers [lindex $fields 0] [lindex $fields 5]
  }
  close $file
} else {
  set_power_activity -input -activity $drop_input_activity
}

set counted 0
set missing 0
foreach inst [$block getInsts] {
  set name   [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {$master eq "gemm_tile"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(DROP_TILE_MW) * 1e-3}]
  } elseif {$master eq $sram_name} {
    set own [expr {[dict exists $powers $name] ? [dict get $powers $name] : 0.0}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$own + $drop_sram_extra_w}]
  } elseif {[dict size $powers] > 0} {
    if {[dict exists $powers $name]} {
      set_pdnsim_inst_power -inst [$inst getName] -power [dict get $powers $name]
      incr counted
    } else {
      set_pdnsim_inst_power -inst [$inst getName] -power 0.0
      incr missing
    }
  }
}
puts "drop: tiles at $::env(DROP_TILE_MW) mW, $counted cells at recorded powers, $missing without one"

# ============================================================================
# Sources
# ============================================================================

# The supply pins become plain wires, so that only the bump points feed the
# nets, and not the whole length of every M9 strap.
foreach net_name {VDD VSS} {
  set net  [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
}

# ============================================================================
# Analysis
# ============================================================================

set out $::env(DROP_OUT)
set_pdnsim_net_voltage -net VDD -voltage $drop_supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD -vsrc $out/VDD.vsrc -voltage_file $out/VDD.voltage.csv
analyze_power_grid -net VSS -vsrc $out/VSS.vsrc -voltage_file $out/VSS.voltage.csv
