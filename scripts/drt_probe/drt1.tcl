read_db $::env(GRT)
set_thread_count 6
set options [expr {[info exists ::env(DRT_OPTIONS)] ? $::env(DRT_OPTIONS) : ""}]
detailed_route -output_drc $::env(OUT).drc -verbose 1 -single_step_dr {*}$options
drt::step_dr {*}[expr {[info exists ::env(FIRST_PASS)] ? $::env(FIRST_PASS) : "7 0 3 8 0 8 0.95 1 1"}]
drt::step_end
write_db $::env(OUT).odb
