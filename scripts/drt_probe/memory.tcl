read_db $::env(GRT)
set_thread_count $::env(THREADS)
set options [expr {[info exists ::env(DRT_OPTIONS)] ? $::env(DRT_OPTIONS) : ""}]
detailed_route -output_drc $::env(OUT).drc -droute_end_iter 1 -verbose 1 {*}$options
