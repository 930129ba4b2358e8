proc handoff_fail {message} {
  puts "$::handoff_step: FAIL $message"
  exit 1
}

proc handoff_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc handoff_file {name} {
  set path [handoff_setting $name]
  if {$path eq "" || ![file exists $path]} {
    handoff_fail "$name '$path' is missing"
  }
  return $path
}

set handoff_platform [file join [handoff_setting FLOW_HOME /opt/orfs/flow] platforms asap7]

source [file join [file dirname [info script]] platform_libs.tcl]

# liberty
# one NLDM set per corner, for the flavours in use. the SRAMs have a typical view only, which
# serves every corner. standard cells are read ahead of the macros, whose views are in ns, so
# that the time unit stays at 1 ps.
set handoff_lists {ss WC_NLDM_LIB_FILES_T tt TC_NLDM_LIB_FILES_T ff BC_NLDM_LIB_FILES_T}

# clock gates
# the fall arc from CLK to GCLK of every ICG is conditioned on 'ENA + !ENA * SE'. with SE held at
# 1, as in shift, the timer then passes no rising edge through the gate, and every gated register
# loses its clock and its scan arcs. a run-time copy of the library without that condition is
# read in its place.
set handoff_copies [file join [handoff_setting TMPDIR /tmp] handoff_liberty_[pid]]

proc handoff_gate_copy {lib} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set gates [regexp -all {\n\s*cell\s*\(\s*"?ICG} $text]
  set pattern {(timing_type : combinational_fall;[ \t]*\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";[ \t]*\n}
  set changed [regsub -all $pattern $text {\1} text]
  if {$changed != $gates} {
    handoff_fail "[file tail $lib]: $changed clock gate arcs changed for $gates clock gates"
  }
  file mkdir $::handoff_copies
  set copy [file join $::handoff_copies [file tail $lib]]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}

proc handoff_read_libraries {corners} {
  set block [ord::get_db_block]
  set flavours {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> tag] && $tag ni $flavours} {
      lappend flavours $tag
    }
    if {[$master isBlock] && $name ni $macros} {
      lappend macros $name
    }
  }
  if {$flavours eq {}} {
    handoff_fail "the block uses no ASAP7 standard cells"
  }

  set suppressions [file join $::handoff_platform liberty_suppressions.tcl]
  if {[file exists $suppressions]} {
    source $suppressions
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {![dict exists $::handoff_lists $corner]} {
      handoff_fail "corner $corner is none of [dict keys $::handoff_lists]"
    }
    set name [dict get $::handoff_lists $corner]
    set template [platform_list $::handoff_platform $name]
    if {[llength $template] == 0} {
      handoff_fail "no $name in $::handoff_platform/config.mk"
    }
    set libs [platform_libs $::handoff_platform $template $flavours $macros]
    foreach lib $libs {
      if {![file exists $lib]} {
        handoff_fail "library $lib is missing"
      }
      if {[string match *_SEQ_* [file tail $lib]]} {
        set lib [handoff_gate_copy $lib]
      }
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
  file delete -force $::handoff_copies
  if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    handoff_fail "time unit is [sta::unit_scale time] s, not 1 ps"
  }
  puts "$::handoff_step: corners $corners, flavours $flavours, macros $macros"
}

# parasitics, one SPEF per corner (pbch_CORNER.spef) or one for all
proc handoff_read_parasitics {spef corners} {
  foreach corner $corners {
    set file [string map [list %c $corner] $spef]
    if {![file exists $file]} {
      handoff_fail "parasitics $file are missing"
    }
    if {[llength $corners] > 1} {
      read_spef -corner $corner $file
    } else {
      read_spef $file
    }
  }
}
