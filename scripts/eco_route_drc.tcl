# Checks the layout rules of a database in boxes with the detailed router's own checker, for the
# eco route's record: run it on the database before the eco and after it, over the windows the
# eco route worked in, and compare the markers. A marker in the second that the first does not
# have came with the eco.
# Run with: openroad -exit -threads N scripts/eco_route_drc.tcl
# (reads ECO_DRC_DB and ECO_DRC_BOXES, a box in database units a line; writes ECO_DRC_OUT, the
# markers of every box, each line "type layer x1 y1 x2 y2 nets"). The checker's memory grows
# with every box (8 GB after about 15 of the eco-route windows), so give a session a few boxes.
foreach name {ECO_DRC_DB ECO_DRC_BOXES ECO_DRC_OUT} {
  if {![info exists ::env($name)]} {
    puts stderr "eco_route_drc: $name is required"
    exit 1
  }
}
read_db $::env(ECO_DRC_DB)
set handle [open $::env(ECO_DRC_BOXES)]
set boxes [split [string trim [read $handle]] "\n"]
close $handle

set out [open $::env(ECO_DRC_OUT) w]
set index 0
foreach box $boxes {
  set report $::env(ECO_DRC_OUT).box$index
  drt::check_drc -box $box -output_file $report
  set handle [open $report]
  set type ""
  set nets ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      continue
    }
    if {[regexp {srcs: (.*)$} $line -> nets]} {
      continue
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      puts $out "[string map {" " _} $type] $layer $x1 $y1 $x2 $y2 [lsort $nets]"
    }
  }
  close $handle
  flush $out
  file delete $report
  incr index
}
close $out
puts "eco_route_drc: $index boxes checked"
