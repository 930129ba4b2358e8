read_db $::env(CUT)
set_thread_count 6
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 [expr {[info exists ::env(M2_ADJUSTMENT)] ? $::env(M2_ADJUSTMENT) : 0.50}]
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1 -min_distance 2 -min_distance_in_tracks
pin_access
global_route -congestion_report_file $::env(OUT).congestion.rpt
write_db $::env(OUT).odb
