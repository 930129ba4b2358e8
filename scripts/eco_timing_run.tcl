# timing stage of a late change: revision A's post-route eco (flow/eco.tcl, flavour swaps alone)
# on the revision's eco-routed database. the flavours of a cell share footprint and pins, so no
# wire, cell place, grid or clock tree shape changes. run by eco/eco.mk through the flow's 'run'
# target in the revision's copy, which gives the platform, both corners and NUM_CORES.
source $::env(SCRIPTS_DIR)/load.tcl

# constraints: the base's routed ones, without the leaf loop's implementation bound. that bound kept
# 80 ps at SS for late change 1, which spends it, so a revision is timed at the period as signed off.
set sdc_in [open [file join $::env(RESULTS_DIR) 6_1_fill.sdc]]
set lines [split [read $sdc_in] \n]
close $sdc_in
set kept {}
set dropped 0
set index 0
while {$index < [llength $lines]} {
  set line [lindex $lines $index]
  if {$line eq "set_max_delay\\" && [string match {*-to \[list \[get_pins \{u_dec.*} [lindex $lines [expr {$index + 1}]]]} {
    set block {}
    while {[string index $line end] eq "\\"} {
      lappend block $line
      incr index
      set line [lindex $lines $index]
    }
    lappend block $line
    foreach pin [regexp -all -inline {get_pins \{[^\}]+\}} [join $block]] {
      if {![regexp {^get_pins \{u_dec\.(cand_metric|metric|penalty|u_sort\.beats_q)\[} $pin]} {
        utl::error FLW 990 "eco_timing: the leaf loop bound names $pin, outside the leaf loop"
      }
    }
    incr dropped
    incr index
    continue
  }
  lappend kept $line
  incr index
}
if {$dropped != 1} {
  utl::error FLW 991 "eco_timing: $dropped leaf loop bounds found in 6_1_fill.sdc, not one"
}
set sdc_out [open [file join $::env(RESULTS_DIR) 6_1_eco_timing.sdc] w]
puts -nonewline $sdc_out [join $kept \n]
close $sdc_out
utl::report "eco_timing: constraints of 6_1_fill.sdc without the leaf loop bound"

load_design 6_1_eco_routed.odb 6_1_eco_timing.sdc
set ::env(PBCH_ECO_SWAPS_ONLY) 1
source [file join [file dirname [file dirname [file normalize [info script]]]] flow eco.tcl]

# the stage's temporary files go; the swapped database is its output
file delete -force [file join $::env(RESULTS_DIR) 5_3_eco_swapped.odb] [file join $::env(RESULTS_DIR) 5_3_eco.spef] \
  [file join $::env(RESULTS_DIR) 5_3_eco_rcx.tcl] [file join $::env(RESULTS_DIR) 6_1_eco_timing.sdc]
write_db [file join $::env(RESULTS_DIR) 6_1_eco_timing.odb]
utl::report "eco_timing: wrote 6_1_eco_timing.odb"
