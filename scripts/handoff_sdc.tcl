set handoff_step handoff_sdc
source [file join [file dirname [info script]] handoff_common.tcl]

set odb_file [handoff_file HANDOFF_ODB]
set mode_sdc [handoff_file HANDOFF_MODE_SDC]
set spef [handoff_setting HANDOFF_SPEF]
set out [handoff_setting HANDOFF_OUT]
set corners [handoff_setting HANDOFF_CORNERS "ss tt ff"]
if {$out eq "" || $spef eq ""} {
  handoff_fail "HANDOFF_OUT and HANDOFF_SPEF must be set"
}

read_db $odb_file
handoff_read_libraries $corners
handoff_read_parasitics $spef $corners

# the mode's constraints as sign-off reads them after the tree
set ::clock_tree_built 1
read_sdc $mode_sdc
if {[info commands at_mean_arrival] eq ""} {
  handoff_fail "[file tail $mode_sdc] defines no at_mean_arrival"
}

set handle [open $mode_sdc]
set text [read $handle]
close $handle

# reference pins
# each port budget counts from the register nearest the mean clock arrival at every corner
# loaded here. the pin is written out by name, so the delivered file needs no procedure.
set replacements {}
foreach {call clock} [regexp -all -inline {\[at_mean_arrival\s+([^\]\s]+)\]} $text] {
  set words [at_mean_arrival $clock]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    handoff_fail "clock $clock has no built tree here ($words)"
  }
  set pin [lindex $words [expr {$index + 1}]]
  set name [get_full_name $pin]
  set found [get_pins -quiet $name]
  if {[llength $found] != 1 || [get_full_name $found] ne $name} {
    handoff_fail "reference pin $name of $clock does not read back as one pin"
  }
  puts "$handoff_step: $clock counts from $name"
  dict set replacements $call "\[list -clock $clock -reference_pin \[get_pins {$name}\]\]"
}

# resolved copy
# the installed procedures are left out. what they did beyond the reference pin, propagating
# the clocks of the built tree, is written in their place.
set lines {}
foreach line [split [string trimright $text] \n] {
  if {[regexp {^\s*source\s+(\S+)} $line -> sourced]} {
    if {[file tail $sourced] ne "sdc.tcl"} {
      handoff_fail "[file tail $mode_sdc] sources $sourced, which has no resolved form"
    }
    lappend lines "set_propagated_clock \[all_clocks\]"
    continue
  }
  lappend lines [string map $replacements $line]
}
set resolved "# [file tail $mode_sdc] resolved on the final database of [[ord::get_db_block] getName]\n"
append resolved [join $lines \n] \n

# what the delivered file must not hold
foreach {pattern what} {
  {(^|\n)\s*source\s} "a source command"
  {at_mean_arrival|mean_clock_arrival} "an installed procedure"
  {(^|[\s\{\"\[])(/|~/)[A-Za-z0-9_.]} "an absolute path"
  {::env\(|\$env\(} "an environment variable"
} {
  if {[regexp $pattern $resolved]} {
    handoff_fail "the resolved constraints still hold $what"
  }
}

set handle [open $out w]
puts -nonewline $handle $resolved
close $handle
puts "$handoff_step: PASS [file tail $out] from [file tail $mode_sdc], [dict size $replacements] reference pins, corners $corners"
