read_db $::env(GRT)
set_thread_count 6
set options [expr {[info exists ::env(DRT_OPTIONS)] ? $::env(DRT_OPTIONS) : ""}]
detailed_route -output_drc $::env(OUT).drc -droute_end_iter [expr {[info exists ::env(ITERS)] ? $::env(ITERS) : 1}] -verbose 1 {*}$options
write_db $::env(OUT).odb
