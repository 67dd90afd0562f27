source flow/libraries.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
read_db $build/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN NETS
set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "port $::env(SCAN_ENABLE_PORT) has no net"
}
set enable_net [$enable_port getNet]

# Every scan input hangs on one tie net until the chains are stitched after placement.
set tie_tag [lindex [split [lindex $::env(SYNTH_VT) 0] V] 0]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$tie_tag]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# SWAP
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match DFFHQN* $name]} {
    if {[string match DFF* $name]} {
      lappend kept [list [$inst getName] $name]
    }
    continue
  }
  set twin [$db findMaster [string map {DFFHQN SDFH} $name]]
  set inst_name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}
global_connect

# REPORT
set report [open $reports/3_scan.rpt w]
puts $report "scan flops swapped in  $swapped"
puts $report "flops left as they are [llength $kept]"
foreach entry $kept {
  puts $report "  [lindex $entry 1]  [lindex $entry 0]"
}
close $report
puts "scan: $swapped flops swapped, [llength $kept] left as they are"

write_db $build/3_scan.odb
