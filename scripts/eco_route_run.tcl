# Runs the eco route (flow/eco_route.tcl) on a database outside the flow, as flow/eco_cells.tcl
# does after its global route: the nets without wires are routed, the antennas checked and the
# result written.
# Run with: openroad -exit scripts/eco_route_run.tcl
# (reads ECO_ROUTE_RUN_IN and writes ECO_ROUTE_RUN_OUT; RESULTS_DIR, REPORTS_DIR, OPENROAD_EXE
# and NUM_CORES as in the flow)
read_db $::env(ECO_ROUTE_RUN_IN)
source [file join [file dirname [info script]] .. flow eco_route.tcl]
check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas.log
write_db $::env(ECO_ROUTE_RUN_OUT)
