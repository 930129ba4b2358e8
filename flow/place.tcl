# crossbar density
# the detailed placer treats a partial blockage as a hard one and will not
# legalize into its rows. once global placement has spread the crossbar, the
# blockage is made soft, which keeps its density figure for the record but
# frees its rows for legalization, repair and hold buffers.
foreach blockage [[ord::get_db_block] getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0.0 && $density < 100.0} {
    $blockage setSoft
  }
}

# scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]

# supply pins of the port and repair buffers that placement added
source [file join [file dirname [info script]] supply.tcl]
