# outline, macros, cells, signal nets, clock tree cells and pins of a database, for layout_picture.py
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_BOXES) w]

proc put_box {out kind box {name ""}} {
  puts $out [string trimright "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name"]
}

put_box $out die [$block getDieArea]
put_box $out core [$block getCoreArea]

# cells are numbered in the order written, and net lines list those numbers
set numbers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {[$master isBlock]} {
    put_box $out macro [$inst getBBox] [$inst getName]
  } elseif {![string match clktree_* [$inst getName]]} {
    dict set numbers [$inst getName] [dict size $numbers]
    put_box $out cell [$inst getBBox] [$inst getName]
  }
}

# nets of more than 64 pins are resets, scan enables and the like, which say nothing of a cell's unit
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] > 64} {
    continue
  }
  set members {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[dict exists $numbers $name]} {
      lappend members [dict get $numbers $name]
    }
  }
  if {[llength $members] > 1} {
    puts $out "net [lsort -integer -unique $members]"
  }
}

# each tree cell with its nearest tree cell upstream, through any buffer that repair put between them
proc tree_parent {inst} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
      return none
    }
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return port:[$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    if {[string match clktree_* [$driver getName]]} {
      return [$driver getName]
    }
    set inst $driver
  }
  return none
}

foreach inst [$block getInsts] {
  if {[string match clktree_* [$inst getName]] && [$inst isPlaced]} {
    set box [$inst getBBox]
    puts $out "tree [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [tree_parent $inst]"
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      put_box $out pin $box [$bterm getName]
    }
  }
}

close $out
