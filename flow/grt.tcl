# ----------------------------------------------------------------------------
# grt.tcl : global route and congestion
# ----------------------------------------------------------------------------

source flow/setup.tcl
load_stage place

# Routing capacity held back on every signal layer
set layer_adjustment 0.30

set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_macro_extension 2

global_route -congestion_iterations 100 -allow_congestion -verbose \
    -congestion_report_file $build/reports/grt_congestion.rpt

estimate_parasitics -global_routing
report_stage grt
save_stage grt
