source flow/corners.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
read_db $build/6_grt_func.odb

# CONSTRAINTS
# Shift mode alone, as in the shift stage, now on the global-route estimate and after the
# functional repair. Scan enable is freed, because with it held at 1 the clock gates pass no clock
# and every flop behind them drops out of the hold repair (route_shift).
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
source flow/report_timing.tcl
source flow/clock_check.tcl
require_clocked_registers 6_grt_shift

# PARASITICS
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $::env(PDN_M8_RES)
set_layer_rc -layer M9 -resistance $::env(PDN_M9_RES)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(PLACE_DONT_USE)
foreach {layers adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 100
estimate_parasitics -global_routing

# SHIFT-MODE HOLD
set log [open $reports/6_grt_shift_repair.rpt w]
foreach scene {slow fast} {
  slack_summary $log $scene min
}
set before [llength [get_cells -quiet hold*]]
repair_timing -hold -hold_margin $::env(GRT_SHIFT_HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose
puts $log "repair with a hold margin of $::env(GRT_SHIFT_HOLD_MARGIN) ps added [expr {[llength [get_cells -quiet hold*]] - $before}] hold buffers"

source flow/port_hold.tcl
repair_port_min_paths $log $::env(PORT_HOLD_MARGIN) $::env(PORT_DELAY_BUFFER) 3 1
check_placement -verbose
foreach scene {slow fast} {
  slack_summary $log $scene min
}
close $log

write_db $build/6_grt.odb
