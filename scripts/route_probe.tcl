# Routing probe on a window
# Keeps the cells of PROBE_ODB whose centers lie in PROBE_WINDOW (x0 y0 x1 y1
# in um) and the macros that overlap it, drops every other cell and port,
# routes what is left globally with the flow's layer adjustments and runs the
# detailed router's first pass. The pass's time and markers judge a
# placement's routability in minutes, where the whole tile takes over an hour.
# Nets that cross the window's edge are cut there, so the figures compare
# placements of the same window and are no prediction of the whole tile.
source [file dirname [info script]]/../flow/corners.tcl
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $::env(PROBE_WINDOW) {expr {round($value * $dbu)}}] x0 y0 x1 y1

# Drop the cells outside the window
set kept 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set inside [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
  } else {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
  }
  if {$inside} {
    incr kept
  } else {
    odb::dbInst_destroy $inst
  }
}

# Drop the ports and the nets left with fewer than two pins
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    odb::dbBTerm_destroy $bterm
  }
}
set nets 0
set ruled 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] < 2} {
    odb::dbNet_destroy $net
    continue
  }
  incr nets
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr ruled
  }
}
puts "route_probe: $kept cells and $nets nets in the window, $ruled nets with a non-default rule"

# Route as the flow does
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.50
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.10
global_route -allow_congestion
set start [clock seconds]
detailed_route -output_drc $::env(PROBE_REPORT) -droute_end_iter 0 -verbose 1
set markers [regexp -all -line {^violation type} [exec cat $::env(PROBE_REPORT)]]
puts "route_probe: first pass took [expr {[clock seconds] - $start}] s at $::env(THREADS) threads, $markers markers"
