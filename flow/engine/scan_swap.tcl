# ============================================================================
# scan_swap.tcl -- control flops to SDFH scan flops
# ============================================================================

source flow/engine/setup.tcl
load_stage $::env(ENGINE_OUT)/3_pdn.odb

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# Swap by hand: SDFH has two more pins than DFFHQN, which rules out
# swapMaster. The new cell keeps the old name, so registers still pair
# with the RTL. Tiles carry their own scan and are left alone.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

# Every register of the top must now be a scan flop
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "scan_swap: [llength $plain] registers without scan, such as [lindex $plain 0]"
}
puts "scan_swap: $swapped flops swapped"

write_db $::env(ENGINE_OUT)/4_scan_swap.odb
