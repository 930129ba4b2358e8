# supply via stacks from the M5 straps to the M8 mesh, shortened to what the layout rules allow
# flow/pdn.tcl lands M8 on M5 through stacked vias across the full 1.6 um of the M8 strap. the M6
# pads of that stack then run 1.5 um across M6's direction, over the layer's maximum width of
# 640 nm (rule M6.W.2), and the V7 cuts at the ends of the column sit flush with their M7 pad
# (rule V7.M7.EN.1: 11 nm on two opposite sides). each such via is replaced, at the same place, by
# one with PBCH_PDN_STACK_ROWS rows of cuts (7: 522 nm of M6) and 11 nm of pad beyond the end
# cuts. the new vias lie inside the old ones, so no wire around them comes closer to a supply.
# it runs on the routed database (flow/eco_cells.tcl), since it changes no signal wire.

set pdn_block [[[ord::get_db] getChip] getBlock]
set pdn_rows [expr {[info exists ::env(PBCH_PDN_STACK_ROWS)] ? $::env(PBCH_PDN_STACK_ROWS) : 7}]
set pdn_enclosure 11

# new vias for every generated via of the stack with more rows than allowed
set pdn_replace [dict create]
foreach via [$pdn_block getVias] {
  if {![$via hasParams]} {
    continue
  }
  set params [$via getViaParams]
  if {[[$params getCutLayer] getName] ni {V5 V6 V7}} {
    continue
  }
  if {[$params getNumCutCols] != 1 || [$params getNumCutRows] <= $pdn_rows} {
    continue
  }
  if {[$params getXOrigin] != 0 || [$params getYOrigin] != 0 || [$params getXBottomOffset] != 0
      || [$params getYBottomOffset] != 0 || [$params getXTopOffset] != 0 || [$params getYTopOffset] != 0} {
    utl::error FLW 940 "pdn_vias: via [$via getName] is not centred on its origin"
  }
  $params setNumCutRows $pdn_rows
  # a pad no wider than its cut needs the enclosure beyond the column's end cuts
  if {[$params getXBottomEnclosure] < $pdn_enclosure && [$params getYBottomEnclosure] < $pdn_enclosure} {
    $params setYBottomEnclosure $pdn_enclosure
  }
  if {[$params getXTopEnclosure] < $pdn_enclosure && [$params getYTopEnclosure] < $pdn_enclosure} {
    $params setYTopEnclosure $pdn_enclosure
  }
  set name "[$via getName]_r$pdn_rows"
  # a database that has been through this step already holds the new via
  set new [$pdn_block findVia $name]
  if {$new == "NULL"} {
    set new [odb::dbVia_create $pdn_block $name]
    $new setViaParams $params
  }
  dict set pdn_replace [$via getName] $new
  utl::report "pdn_vias: [$via getName] ([[$params getCutLayer] getName]) becomes $name"
}

# every supply shape that places one of them takes the new via at the same centre
set pdn_count 0
foreach net [$pdn_block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via == "NULL" || ![dict exists $pdn_replace [$via getName]]} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      set type [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      set made [odb::dbSBox_create $swire [dict get $pdn_replace [$via getName]] $x $y $type]
      if {$made == "NULL"} {
        utl::error FLW 942 "pdn_vias: via at $x $y on [$net getName] could not be placed again"
      }
      incr pdn_count
    }
  }
}
utl::report "pdn_vias: $pdn_count supply vias shortened to $pdn_rows rows"

# pdngen also draws an M6 bar of the stack's full length at each of these stacks. it is cut to the
# height of the new vias' pads, about the same centre.
set pdn_centres [dict create]
set pdn_half 0
foreach net [$pdn_block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via == "NULL" || ![string match "*_r$pdn_rows" [$via getName]]} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      dict set pdn_centres "[$net getName] $x $y" 1
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          set pdn_half [expr {max($pdn_half, [$box yMax])}]
        }
      }
    }
  }
}
if {[dict size $pdn_centres] == 0} {
  utl::error FLW 941 "pdn_vias: no shortened supply via stack found"
}
set pdn_bars 0
foreach net [$pdn_block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M6"} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {![dict exists $pdn_centres "[$net getName] $x $y"] || [$sbox getDY] <= 2 * $pdn_half} {
        continue
      }
      set layer [$sbox getTechLayer]
      set type [$sbox getWireShapeType]
      set x1 [$sbox xMin]
      set x2 [$sbox xMax]
      odb::dbSBox_destroy $sbox
      set made [odb::dbSBox_create $swire $layer $x1 [expr {$y - $pdn_half}] $x2 [expr {$y + $pdn_half}] $type]
      if {$made == "NULL"} {
        utl::error FLW 943 "pdn_vias: M6 bar at $x $y on [$net getName] could not be drawn again"
      }
      incr pdn_bars
    }
  }
}
utl::report "pdn_vias: $pdn_bars M6 bars at the stacks cut to [expr {2 * $pdn_half}] nm"
