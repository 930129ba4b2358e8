# sram clock buffers
# the tree stage hangs each sram on the nearest ungated leaf, which can lie 100 um away, so the macro
# clock pin arrives late behind a long wire and every macro input needs hold buffers. before routing,
# each sram gets a clock buffer of its own beside its clock pin, driven from the tree two levels above
# the ungated leaves, so that it is clocked a little ahead of the registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc tree_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      return [$net getName]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# parents of ungated leaf nets, with their drivers' places
set parents [dict create]
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] == "CLK" && [$master isSequential] && ![string match ICG* [$master getName]]} {
      incr registers
    }
  }
  if {$registers == 0} {
    continue
  }
  # two levels up, since the macros' inputs need hold and their outputs feed long paths
  set parent [[[$driver getInst] findITerm A] getNet]
  set parent_driver [net_driver $parent]
  if {$parent_driver != "NULL" && [string match BUF* [[[$parent_driver getInst] getMaster] getName]]} {
    set parent [[[$parent_driver getInst] findITerm A] getNet]
    set parent_driver [net_driver $parent]
  }
  if {$parent_driver == "NULL" || [dict exists $parents [$parent getName]]} {
    continue
  }
  set root [tree_root $parent]
  if {$root == ""} {
    continue
  }
  lassign [[$parent_driver getInst] getLocation] x y
  dict set parents [$parent getName] [list $root $x $y]
}

set buffer_master [[ord::get_db] findMaster $::env(PBCH_CLOCK_BUFFER)]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set iterm [$inst findITerm clk]
  set root [tree_root [$iterm getNet]]
  $iterm disconnect
  set pin_box [$iterm getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set best ""
  set best_distance -1
  dict for {parent place} $parents {
    lassign $place parent_root x y
    if {$parent_root != $root} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $parent
      set best_distance $distance
    }
  }
  if {$best == ""} {
    utl::error FLW 922 "no tree net of $root for $name"
  }
  set buffer_name "clkbuf_sram_[string map {. _} $name]"
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  set clock_net [odb::dbNet_create $block "${buffer_name}_net"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $best]
  [$buffer findITerm Y] connect $clock_net
  $iterm connect $clock_net
  $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth] - 2 * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  utl::report [format "cts: %s clock from %s through %s, %.1f um from its driver" $name $best $buffer_name \
    [expr {double($best_distance) / $dbu}]]
}
global_connect
detailed_placement
check_placement -verbose
