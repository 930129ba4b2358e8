# a list variable of the platform's config.mk, continuation lines included; empty when it is absent
proc platform_list {platform name} {
  set config [open [file join $platform config.mk]]
  set value ""
  set inside 0
  foreach line [split [read $config] \n] {
    if {[regexp "^export\\s+$name\\s*=(.*)\$" $line -> rest]} {
      set inside 1
      set line $rest
    }
    if {$inside} {
      append value " [string trimright $line \\]"
      if {![regexp {\\\s*$} $line]} {
        break
      }
    }
  }
  close $config
  return [string trim $value]
}

# one corner's Liberty files: the platform's template for each flavour in use, then the macros'
# views. standard cells come first, since the macros' views are in ns and the first library read
# sets the time unit.
proc platform_libs {platform template flavours macros} {
  set lib_dir [file join $platform lib NLDM]
  set libs {}
  foreach tag $flavours {
    foreach file $template {
      lappend libs [string map [list {$(LIB_DIR)} $lib_dir PLACEHOLDER $tag] $file]
    }
  }
  foreach master $macros {
    lappend libs [file join $lib_dir $master.lib]
  }
  return $libs
}
