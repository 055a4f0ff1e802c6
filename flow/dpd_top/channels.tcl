# dpd_top channel route

source flow/dpd_top/setup.tcl
source flow/common/stage.tcl
open_stage [expr {[info exists ::env(TOP_CHANNEL_STAGE)] ? $::env(TOP_CHANNEL_STAGE) : "2_pdn"}]

# Route globally with the channels at full capacity
# No layer is derated, so the channels keep every track.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers 0.0
file delete -force $results/congestion.rpt
global_route -congestion_report_file $results/congestion.rpt -allow_congestion -verbose

write_guides $results/channels.guides
save_stage channels
