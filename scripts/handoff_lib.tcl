set handoff_step handoff_lib
source [file join [file dirname [info script]] handoff_common.tcl]

set odb_file [handoff_file HANDOFF_ODB]
set sdc_file [handoff_file HANDOFF_SDC]
set spef [handoff_setting HANDOFF_SPEF]
set corner [handoff_setting HANDOFF_CORNER]
set out [handoff_setting HANDOFF_OUT]
if {$out eq "" || $spef eq "" || [llength $corner] != 1} {
  handoff_fail "HANDOFF_OUT, HANDOFF_SPEF and one HANDOFF_CORNER must be set"
}

# one corner a session: with several loaded, the fast view takes the slow clock-to-output
read_db $odb_file
handoff_read_libraries $corner
handoff_read_parasitics $spef $corner

# constraints without the input drivers
# write_timing_model counts the driving cell of the clock port into every arc, so the view is
# written as if every input were ideal. the integrating level adds its own drivers.
set handle [open $sdc_file]
set kept {}
set dropped 0
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    if {[regexp {\\\s*$} $line]} {
      handoff_fail "a set_driving_cell in [file tail $sdc_file] runs on to the next line"
    }
    incr dropped
    continue
  }
  lappend kept $line
}
close $handle
set view_sdc [file join [handoff_setting TMPDIR /tmp] handoff_view_[pid].sdc]
set handle [open $view_sdc w]
puts $handle [join $kept \n]
close $handle
read_sdc $view_sdc
file delete $view_sdc

# the model would hold any source latency, which is the integrating level's own
set_clock_latency -source 0 [all_clocks]
set library [file rootname [file tail $out]]
write_timing_model -library_name $library -cell_name [[ord::get_db_block] getName] $out
if {![file exists $out] || [file size $out] == 0} {
  handoff_fail "$out was not written"
}
puts "$handoff_step: PASS [file tail $out] at $corner from [file tail $sdc_file], $dropped driving cell lines left out"
