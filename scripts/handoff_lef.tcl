set handoff_step handoff_lef
source [file join [file dirname [info script]] handoff_common.tcl]

set odb_file [handoff_file HANDOFF_ODB]
set out [handoff_setting HANDOFF_OUT]
if {$out eq ""} {
  handoff_fail "HANDOFF_OUT is not set"
}
read_db $odb_file

# every routing layer in use is blocked whole over the block, so the top routes across it
# only on layers that the block leaves free
write_abstract_lef -bloat_occupied_layers $out
if {![file exists $out] || [file size $out] == 0} {
  handoff_fail "$out was not written"
}
puts "$handoff_step: PASS [file tail $out]"
