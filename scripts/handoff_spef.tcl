set handoff_step handoff_spef
source [file join [file dirname [info script]] handoff_common.tcl]

set odb_file [handoff_file HANDOFF_ODB]
set out [handoff_setting HANDOFF_OUT]
if {$out eq ""} {
  handoff_fail "HANDOFF_OUT is not set"
}
set rules [handoff_setting RCX_RULES [file join $handoff_platform rcx_patterns.rules]]
if {![file exists $rules]} {
  handoff_fail "RC rules $rules are missing"
}

# the database is only read here, since extract_parasitics drops the router's patches from it
read_db $odb_file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $out
if {![file exists $out] || [file size $out] == 0} {
  handoff_fail "$out was not written"
}
puts "$handoff_step: PASS [file tail $out] from [file tail $rules]"
