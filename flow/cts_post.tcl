# srams on the register tree
# each sram clock pin joins the nearest leaf net that clocks ungated registers from the sram's own
# clock net, so that the macros are timed with the registers during repair. the leaves can lie far
# from a macro, so sram_clock.tcl gives each macro a buffer of its own before routing.
set block [ord::get_db_block]

proc leaf_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match CLKBUF* $master]} {
      return ""
    }
    set input [$inst findITerm A]
    set net [$input getNet]
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK" && [$net getSigType] != "SIGNAL"} {
    continue
  }
  set registers 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] == "CLK" && [[[$iterm getInst] getMaster] isSequential]
              && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers == 0 || $driver == "NULL"} {
    continue
  }
  set root [leaf_root $net]
  if {$root == ""} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  lappend leaves [list [$net getName] $root $x $y]
}

foreach entry $::sram_clock_pins {
  lassign $entry name root
  set inst [$block findInst $name]
  set iterm [$inst findITerm clk]
  set pin_box [$iterm getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set best ""
  set best_distance -1
  foreach leaf $leaves {
    lassign $leaf leaf_name leaf_root x y
    if {$leaf_root != $root} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf_name
      set best_distance $distance
    }
  }
  if {$best == ""} {
    utl::error FLW 922 "no leaf net of $root for $name"
  }
  $iterm connect [$block findNet $best]
  utl::report [format "cts: %s clock on %s, driver %.1f um away" $name $best \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# the tree before repair, for its own analysis
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
if {[info exists ::env(PBCH_CTS_TREE_ONLY)] && $::env(PBCH_CTS_TREE_ONLY)} {
  return
}

# timing repair on the built tree
# port budgets follow the tree's mean arrival, so the constraints are read again once it exists
set ::clock_tree_built 1
source [file join $::env(PBCH_CONSTRAINTS) flow.sdc]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
