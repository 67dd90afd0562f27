source flow/eco_route.tcl

# BYPASS PATCH ON THE ROUTED BASE
# The patch is applied inside an incremental global route, so that every net that it changed gets
# guides, and the database is left for the ECO route sessions of flow/eco.tcl (ECO_PHASE route) as
# ${ECO_STAGE}_repair.odb with its guides saved beside it.
set build $::env(BUILD_DIR)
set stage $::env(ECO_STAGE)
set log [open $build/reports/${stage}.rpt w]
read_db $::env(ECO_BASE_ODB)
eco_mark $log "read_db $::env(ECO_BASE_ODB)"
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layers adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental
set ::eco_stage $stage
source eco/bypass_eco.tcl
global_route -end_incremental -allow_congestion
puts $log "nets changed by the patch: [dict size $changed], with wires removed: $unwired"
puts $log "nets left without guides by the incremental global route, given guides over their pins: [eco_guide_bare_nets $block]"
eco_save_guides $block $build/${stage}_guides.txt
write_db $build/${stage}_repair.odb
eco_mark $log "patch written"
close $log
