source flow/corners.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
read_db $build/5_shift.odb

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

# PARASITICS
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $::env(PDN_M8_RES)
set_layer_rc -layer M9 -resistance $::env(PDN_M9_RES)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(PLACE_DONT_USE)

# GLOBAL ROUTE
# M2 loses the most tracks to cell pins and rails, so it keeps more in reserve than the layers above.
foreach {layers adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $reports/6_grt_congestion_markers.rpt
estimate_parasitics -global_routing

# REPAIR AT GLOBAL ROUTE
# Extracted slews came out up to 12% over the global-route estimate at SS (route_hub) and up to 35%
# at FF on nets of many densely placed loads (release_1_0), so the slew limit is repaired with a
# margin of its own at this stage.
repair_design -slew_margin $::env(GRT_SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose

write_db $build/6_grt_func.odb

# REPORTS
source flow/report_timing.tcl
report_stage 6_grt_func
