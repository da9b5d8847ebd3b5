# Floorplan check
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

# Bars
# The outline is set for 44% at the base RTL freeze, and the class-of-service
# revision lands near 48% in the same outline. The band is held to 60% on
# average and to 73.5% in any 20 by 20 um window, the densest window of a
# tile that routed clean.
set utilization_range {40.0 50.0}
set band_budget 60.0
set window_budget 73.5
set window 20.0
set keep_out 1.08
set link_span 64.0
set m7_share_min [expr {1.0 / 3}]

# Misses that stand in the pending list, a row each: check_floorplan.ITEM and
# the reason for the placed design, check_floorplan_routed.ITEM for the
# routed one, since an item can pass at placement and miss after routing.
# CHECK_REVISION names the revision's prefix of its rows ("cos-" for the
# class-of-service revision, empty for the base), since both revisions' tiles
# are named llc_tile and an item can miss in one and pass in the other.
set routed_checks [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED) eq "1"}]
set revision_prefix [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : ""}]
set pending_prefix $revision_prefix[expr {$routed_checks ? "check_floorplan_routed" : "check_floorplan"}]
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] \n] {
    if {[regexp "^${pending_prefix}\\.(\\S+)\\s+(.*)\$" $line -> item reason]} {
      dict set pending $item $reason
    }
  }
  close $file
}
set open_items 0

proc verdict {item ok detail} {
  global failures pending open_items
  set listed [dict exists $pending $item]
  puts [format "%-4s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {$ok && $listed} {
    puts "FAIL $item: passes but stands in the pending list"
    incr failures
  } elseif {!$ok && $listed} {
    puts "     $item is pending: [dict get $pending $item]"
    incr open_items
  } elseif {!$ok} {
    incr failures
  }
}

# Items that need a routed database say N/A on an unrouted one, and fail
# there only when the routed checks are asked for (CHECK_ROUTED=1)
set unmeasured 0

proc not_measured {item detail} {
  global routed_checks unmeasured
  if {$routed_checks} {
    verdict $item 0 $detail
  } else {
    puts [format "%-4s %s: %s" N/A $item $detail]
    incr unmeasured
  }
}

proc area_of {box} {
  global dbu
  return [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Side of a macro that its pins lie on
proc pin_side {inst} {
  set pin [[$inst findITerm clk] getBBox]
  set box [$inst getBBox]
  if {[$pin xMin] == [$box xMin]} {
    return west
  }
  if {[$pin xMax] == [$box xMax]} {
    return east
  }
  if {[$pin yMin] == [$box yMin]} {
    return south
  }
  return north
}

puts "check_floorplan: [$block getName] from $::env(CHECK_ODB)"

# Outline
# Die and core are rectangles no longer than 1.2 to 1.
set outline_ok [[$block getDieAreaPolygon] isRect]
set outline_detail {}
foreach name {die core} box [list $die $core] {
  set long [expr {max([$box dx], [$box dy])}]
  set short [expr {min([$box dx], [$box dy])}]
  if {$short <= 0 || 5 * $long > 6 * $short} {
    set outline_ok 0
  }
  lappend outline_detail [format "%s %.3f x %.3f um (%.3f:1)" $name [expr {[$box dx] / $dbu}] [expr {[$box dy] / $dbu}] \
    [expr {$short > 0 ? double($long) / $short : 0.0}]]
}
verdict outline $outline_ok "[join $outline_detail {, }][expr {[[$block getDieAreaPolygon] isRect] ? "" : ", die not a rectangle"}], limit 1.2:1"

# Utilization
# Placed cells with taps, fill and decap left out, over the core less the macros
set cell_area 0.0
set macro_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [area_of [$inst getBBox]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set free_area [expr {[area_of $core] - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
lassign $utilization_range low high
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% (%.0f of %.0f um2), bar %.0f to %.0f%%" $utilization $cell_area $free_area $low $high]

# SLVT share
# Every standard cell with a signal pin counts, tie cells too. Taps, fill and
# decap are left out because they carry no logic and their number follows the
# white space, not the netlist.
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {$signal} {
    incr logic_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
set slvt_share [expr {$logic_cells ? 100.0 * $slvt_cells / $logic_cells : 100.0}]
verdict slvt_share [expr {$logic_cells > 0 && $slvt_share <= 25.0}] \
  [format "%d of %d cells SLVT (%.2f%%), limit 25%%" $slvt_cells $logic_cells $slvt_share]

# Density of the logic band
# The band lies between the two rows of data macros, over the full width.
set data [macros_of fakeram7_256x256]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_low [$core yMin]
set band_high [$core yMax]
foreach inst $data {
  set box [$inst getBBox]
  if {[$box yMin] > $middle} {
    set band_high [expr {min($band_high, [$box yMin])}]
  } else {
    set band_low [expr {max($band_low, [$box yMax])}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $band_low && [$box yMax] <= $band_high} {
    set row_area [expr {$row_area + [area_of $box]}]
  }
}
set band_cells 0.0
foreach inst $cells {
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= $band_low && $y < $band_high} {
    set band_cells [expr {$band_cells + [area_of $box]}]
  }
}
set band_density [expr {$row_area > 0 ? 100.0 * $band_cells / $row_area : 100.0}]
verdict band_density [expr {$band_density <= $band_budget}] \
  [format "%.1f%% (%.0f of %.0f um2 of rows from y %.1f to %.1f), budget %.0f%%" \
     $band_density $band_cells $row_area [expr {$band_low / $dbu}] [expr {$band_high / $dbu}] $band_budget]

# Densest window of the band
# Row and cell areas are binned on a 2 um grid, and every window of 20 by 20 um
# that lies within the band's height and is at least half rows is measured.
set bin [expr {round(2.0 * $dbu)}]
set columns [expr {([$core xMax] - [$core xMin] + $bin - 1) / $bin}]
set lines [expr {([$core yMax] - [$core yMin] + $bin - 1) / $bin}]
set row_bins [lrepeat [expr {$columns * $lines}] 0.0]
set cell_bins [lrepeat [expr {$columns * $lines}] 0.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set line [expr {([$box yMin] - [$core yMin]) / $bin}]
  set height [expr {([$box yMax] - [$box yMin]) / $dbu}]
  for {set column [expr {([$box xMin] - [$core xMin]) / $bin}]} {$column < $columns} {incr column} {
    set low [expr {max([$box xMin], [$core xMin] + $column * $bin)}]
    set high [expr {min([$box xMax], [$core xMin] + ($column + 1) * $bin)}]
    if {$high <= $low} {
      break
    }
    set index [expr {$line * $columns + $column}]
    lset row_bins $index [expr {[lindex $row_bins $index] + ($high - $low) / $dbu * $height}]
  }
}
foreach inst $cells {
  set box [$inst getBBox]
  set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin}]
  set line [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin}]
  if {$column >= 0 && $column < $columns && $line >= 0 && $line < $lines} {
    set index [expr {$line * $columns + $column}]
    lset cell_bins $index [expr {[lindex $cell_bins $index] + [area_of $box]}]
  }
}
proc prefix_sums {values columns lines} {
  set sums [lrepeat [expr {($columns + 1) * ($lines + 1)}] 0.0]
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set here [expr {($line + 1) * ($columns + 1) + $column + 1}]
      lset sums $here [expr {[lindex $values [expr {$line * $columns + $column}]]
        + [lindex $sums [expr {$here - 1}]] + [lindex $sums [expr {$here - $columns - 1}]]
        - [lindex $sums [expr {$here - $columns - 2}]]}]
    }
  }
  return $sums
}
proc window_sum {sums columns column line span} {
  set width [expr {$columns + 1}]
  return [expr {[lindex $sums [expr {($line + $span) * $width + $column + $span}]]
    - [lindex $sums [expr {$line * $width + $column + $span}]]
    - [lindex $sums [expr {($line + $span) * $width + $column}]]
    + [lindex $sums [expr {$line * $width + $column}]]}]
}
set row_sums [prefix_sums $row_bins $columns $lines]
set cell_sums [prefix_sums $cell_bins $columns $lines]
set span [expr {round($window * $dbu / $bin)}]
set densest 0.0
set densest_at {}
for {set line 0} {$line + $span <= $lines} {incr line} {
  set window_low [expr {[$core yMin] + $line * $bin}]
  if {$window_low < $band_low || $window_low + $span * $bin > $band_high} {
    continue
  }
  for {set column 0} {$column + $span <= $columns} {incr column} {
    set rows_here [window_sum $row_sums $columns $column $line $span]
    if {$rows_here < $window * $window / 2} {
      continue
    }
    set density [expr {100.0 * [window_sum $cell_sums $columns $column $line $span] / $rows_here}]
    if {$density > $densest} {
      set densest $density
      set densest_at [list [expr {([$core xMin] + $column * $bin) / $dbu}] [expr {([$core yMin] + $line * $bin) / $dbu}]]
    }
  }
}
verdict band_window [expr {$densest <= $window_budget}] \
  [format "%.1f%% in the densest %.0f um window of the band, at x %.0f y %.0f, budget %.1f%%" \
     $densest $window {*}[expr {[llength $densest_at] ? $densest_at : {0 0}}] $window_budget]

# Keep-outs
# No row may come within the keep-out of a macro.
set margin [expr {round($keep_out * $dbu) - 1}]
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set rect [$row getBBox]
    if {[$rect xMin] < [$box xMax] + $margin && [$rect xMax] > [$box xMin] - $margin
        && [$rect yMin] < [$box yMax] + $margin && [$rect yMax] > [$box yMin] - $margin} {
      lappend intruders "[$row getName] at [$inst getName]"
    }
  }
}
verdict keep_outs [expr {[llength $macros] == 22 && ![llength $intruders]}] \
  "[llength $macros] macros, [llength $intruders] rows within $keep_out um[expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}]"

# Pin edges
# Each link lies on its own edge, bundled within the stated span, and every
# other signal pin on the south edge. The supply pins are the M7 straps.
set misplaced {}
set count 0
set link_extent {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set edges {}
  if {[$box yMax] == [$die yMax]} {
    lappend edges north
  }
  if {[$box yMin] == [$die yMin]} {
    lappend edges south
  }
  if {[$box xMax] == [$die xMax]} {
    lappend edges east
  }
  if {[$box xMin] == [$die xMin]} {
    lappend edges west
  }
  if {[regexp {^(north|south|east|west)_} $name -> wanted]} {
    dict lappend link_extent $wanted [expr {$wanted in {north south} ? $x : $y}]
  } else {
    set wanted south
  }
  if {$edges ne $wanted} {
    lappend misplaced "$name on [expr {$edges eq "" ? "no edge" : $edges}]"
  }
  incr count
}
foreach link {north south east west} {
  if {![dict exists $link_extent $link]} {
    lappend misplaced "no $link link pin"
    continue
  }
  set places [dict get $link_extent $link]
  set extent [expr {([tcl::mathfunc::max {*}$places] - [tcl::mathfunc::min {*}$places]) / $dbu}]
  if {$extent > $link_span} {
    lappend misplaced [format "%s link spread over %.1f um" $link $extent]
  }
}
verdict pin_edges [expr {$count > 0 && ![llength $misplaced]}] \
  "$count pins, [llength $misplaced] misplaced[expr {[llength $misplaced] ? ", first [lindex $misplaced 0]" : ""}]"

# Upright macros
# ASAP7 has one gate and fin direction, so a macro may only be flipped or
# turned by 180 degrees, never laid on its side.
set turned {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
verdict macro_upright [expr {[llength $macros] == 22 && ![llength $turned]}] \
  "[expr {[llength $macros] - [llength $turned]}] of [llength $macros] upright[expr {[llength $turned] ? ", first [lindex $turned 0]" : ""}]"

# Pin channels
# Every macro's pins must face rows, which hold its pin buffers and, in a data
# row, the enable stage. Rows must start within the keep-out and a site of the
# pin edge and cover at least 90% of its length.
set reach [expr {round(($keep_out + 0.108) * $dbu)}]
set row_boxes [lmap row [$block getRows] {$row getBBox}]
set blocked {}
foreach inst $macros {
  set box [$inst getBBox]
  set side [pin_side $inst]
  set covered 0
  foreach rect $row_boxes {
    switch $side {
      east {set near [expr {[$rect xMin] >= [$box xMax] && [$rect xMin] <= [$box xMax] + $reach}]}
      west {set near [expr {[$rect xMax] <= [$box xMin] && [$rect xMax] >= [$box xMin] - $reach}]}
      default {set near 0}
    }
    if {$near} {
      incr covered [expr {max(0, min([$rect yMax], [$box yMax]) - max([$rect yMin], [$box yMin]))}]
    }
  }
  set share [expr {double($covered) / ([$box yMax] - [$box yMin])}]
  if {$share < 0.9} {
    lappend blocked [format "%s pins %s, %.0f%% faced by rows" [$inst getName] $side [expr {100 * $share}]]
  }
}
verdict pin_channels [expr {[llength $macros] == 22 && ![llength $blocked]}] \
  "[llength $macros] macros, [llength $blocked] without rows in front of their pins[expr {[llength $blocked] ? ", first [lindex $blocked 0]" : ""}]"

# Macro orientations and places
# Way w holds data macro 2w in the north row and 2w+1 in the south row, and
# each row holds its macros in way order from west to east, ways 2k and 2k+1
# facing each other. The check-byte strips stand at the ends of the core,
# macro 0 at the east edge from the north edge down and macro 1 at the west
# edge from the south edge up, with their pins towards the core and their
# read data pins within the band. The tag macros stand in the band, as two
# facing pairs on one side of the center.
set wrong {}
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
foreach row {north south} parity {0 1} orients {{R180 MX} {MY R0}} {
  set members {}
  foreach inst $data {
    if {[lsearch $data $inst] % 2 == $parity} {
      lappend members [list [[$inst getBBox] xMin] $inst]
    }
  }
  set order [lmap pair [lsort -integer -index 0 $members] {lindex $pair 1}]
  foreach inst $order {
    set way [expr {[lsearch $data $inst] / 2}]
    set position [lsearch $order $inst]
    set box [$inst getBBox]
    set in_row [expr {$row eq "north" ? [$box yMin] >= $band_high : [$box yMax] <= $band_low}]
    set side [expr {$way % 2 ? "west" : "east"}]
    if {$position != $way || !$in_row || [$inst getOrient] ne [lindex $orients [expr {$way % 2}]]
        || [pin_side $inst] ne $side} {
      lappend wrong "[$inst getName] [$inst getOrient] pins [pin_side $inst]"
    }
  }
}
foreach inst [macros_of fakeram7_2048x39] orient {R0 R180} side {west east} edge {east west} {
  if {$inst eq ""} {
    lappend wrong "check-byte macro missing"
    continue
  }
  set box [$inst getBBox]
  set at_edge [expr {$edge eq "east" ? [$core xMax] - [$box xMax] < $keep_out * $dbu && [$core yMax] - [$box yMax] < $keep_out * $dbu
                     : [$box xMin] - [$core xMin] < $keep_out * $dbu && [$box yMin] - [$core yMin] < $keep_out * $dbu}]
  set read_low [$die yMax]
  set read_high [$die yMin]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[string match {rd_out*} [$mterm getName]]} {
      set pin [[$inst findITerm [$mterm getName]] getBBox]
      set read_low [expr {min($read_low, [$pin yMin])}]
      set read_high [expr {max($read_high, [$pin yMax])}]
    }
  }
  set in_band [expr {$read_low < $read_high && $read_low >= $band_low && $read_high <= $band_high}]
  if {[$inst getOrient] ne $orient || [pin_side $inst] ne $side || !$at_edge || !$in_band} {
    lappend wrong [format "%s %s pins %s, read pins from y %.1f to %.1f" [$inst getName] [$inst getOrient] \
      [pin_side $inst] [expr {$read_low / $dbu}] [expr {$read_high / $dbu}]]
  }
}
set tags [macros_of fakeram_256x128]
set tag_sides {}
foreach inst $tags orient {MY R0 MY R0} side {east west east west} {
  if {$inst eq ""} {
    lappend wrong "tag macro missing"
    continue
  }
  set box [$inst getBBox]
  lappend tag_sides [expr {[$box xMax] <= $center_x ? "west" : ([$box xMin] >= $center_x ? "east" : "center")}]
  set in_band [expr {[$box yMin] >= $band_low && [$box yMax] <= $band_high}]
  if {[$inst getOrient] ne $orient || [pin_side $inst] ne $side || !$in_band} {
    lappend wrong "[$inst getName] [$inst getOrient] pins [pin_side $inst]"
  }
}
foreach {first second} $tags {
  if {$second ne "" && [[$second getBBox] xMin] <= [[$first getBBox] xMax]} {
    lappend wrong "[$second getName] not east of [$first getName]"
  }
}
if {[llength [lsort -unique $tag_sides]] != 1 || "center" in $tag_sides} {
  lappend wrong "tag macros on sides $tag_sides of the center"
}
verdict macro_orientations [expr {[llength $macros] == 22 && ![llength $wrong]}] \
  "[expr {[llength $wrong] ? "[llength $wrong] misplaced, first [lindex $wrong 0]" : "22 of 22 as planned"}]"

# Routed wires
# Walk every signal wire once. Keep the nets that reach above M7 and the x
# span of every M7 shape, via enclosures included.
set m7 [$tech findLayer M7]
set m7_spans {}
set wired_high {}
set routed_nets 0
set unrouted_nets 0
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

proc via_spans {via x layer} {
  set spans {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      lappend spans [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
    }
  }
  return $spans
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted_nets
    }
    continue
  }
  incr routed_nets
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        if {[[$via getTopLayer] getRoutingLevel] > 7} {
          lappend wired_high [$net getName]
        }
        lappend m7_spans {*}[via_spans $via [lindex [$shape getViaXY] 0] $m7]
      } elseif {[$shape getTechLayer] eq $m7} {
        lappend m7_spans [list [$shape xMin] [$shape xMax]]
      } elseif {[[$shape getTechLayer] getRoutingLevel] > 7} {
        lappend wired_high [$net getName]
      }
    }
  }
}

# Routing layers
# Signals route on M1 to M7, and nothing of the tile's own lies above M7.
set top_level [$block getMaxRoutingLayer]
if {$top_level < 1} {
  # A database from before placement carries no routing layers yet
  set top_layer "unset"
} else {
  set top_layer [[$tech findRoutingLayer $top_level] getName]
}
set high $wired_high
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getRoutingLevel] > 7} {
        lappend high [$net getName]
      }
    }
  }
}
verdict routing_layers [expr {$top_layer eq "M7" && [$block getMinRoutingLayer] >= 1 && ![llength $high]}] \
  "M[$block getMinRoutingLayer] to $top_layer, [llength [lsort -unique $high]] nets or pins above M7"

# Share of M7 left to the top
# A track counts as kept when its whole wire width lies in an M7 obstruction,
# and a kept track must carry none of the tile's straps or signal wires.
set half_width [expr {[$m7 getWidth] / 2}]
set kept {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend kept [list [$box xMin] [$box xMax]]
  }
}
set tracks [[$block findTrackGrid $m7] getGridX]
set kept_tracks 0
foreach x $tracks {
  foreach span $kept {
    if {$x - $half_width >= [lindex $span 0] && $x + $half_width <= [lindex $span 1]} {
      incr kept_tracks
      break
    }
  }
}
set crossing 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m7} {
        continue
      }
      foreach span $kept {
        if {[$sbox xMin] < [lindex $span 1] && [$sbox xMax] > [lindex $span 0]} {
          incr crossing
        }
      }
    }
  }
}
set wired 0
foreach span $m7_spans {
  foreach kept_span $kept {
    if {[lindex $span 0] < [lindex $kept_span 1] && [lindex $span 1] > [lindex $kept_span 0]} {
      incr wired
    }
  }
}
set share [expr {double($kept_tracks) / [llength $tracks]}]
verdict m7_share [expr {$share >= $m7_share_min && !$crossing && !$wired}] \
  [format "%d of %d tracks kept (%.1f%%), %d straps and %d signal wire crossings in them" \
     $kept_tracks [llength $tracks] [expr {100 * $share}] $crossing $wired]

# M7 tracks free of the tile's own shapes
# A track over the core is free when no shape of the tile on M7 (signal wire,
# via enclosure, strap, pin) overlaps its wire width anywhere along the tile.
# A cell with M7 geometry of its own blocks every track over it.
foreach swire_net [$block getNets] {
  foreach swire [$swire_net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        lappend m7_spans {*}[via_spans $via [lindex [$sbox getViaXY] 0] $m7]
      } elseif {[$sbox getTechLayer] eq $m7} {
        lappend m7_spans [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        lappend m7_spans [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set m7_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      if {[$box getTechLayer] eq $m7} {
        lappend m7_masters $master
        break
      }
    }
  }
}
if {[llength $m7_masters]} {
  foreach inst [$block getInsts] {
    if {[$inst getMaster] in $m7_masters} {
      set box [$inst getBBox]
      lappend m7_spans [list [$box xMin] [$box xMax]]
    }
  }
}

# Mark the tracks that each span overlaps
set core_tracks {}
foreach x $tracks {
  if {$x >= [$core xMin] && $x <= [$core xMax]} {
    lappend core_tracks $x
  }
}
set taken [lrepeat [llength $core_tracks] 0]
foreach span $m7_spans {
  lassign $span low high
  set first [expr {[lsearch -sorted -integer -bisect $core_tracks [expr {$low - $half_width}]] + 1}]
  set last [lsearch -sorted -integer -bisect $core_tracks [expr {$high + $half_width - 1}]]
  for {set index $first} {$index <= $last} {incr index} {
    lset taken $index 1
  }
}
set free_tracks [expr {[llength $core_tracks] - [tcl::mathop::+ 0 {*}$taken]}]
set free_share [expr {[llength $core_tracks] ? double($free_tracks) / [llength $core_tracks] : 0.0}]
set free_detail [format "%d of %d tracks over the core free (%.1f%%), %d routed nets, %d nets unrouted" \
  $free_tracks [llength $core_tracks] [expr {100 * $free_share}] $routed_nets $unrouted_nets]
if {!$routed_nets} {
  not_measured m7_tracks [format "no signal net is routed, and the straps alone leave %d of %d tracks free" \
    $free_tracks [llength $core_tracks]]
} elseif {$routed_checks && $unrouted_nets} {
  verdict m7_tracks 0 $free_detail
} else {
  verdict m7_tracks [expr {$free_share >= $m7_share_min}] $free_detail
}

puts "check_floorplan: $failures failed, $open_items pending, $unmeasured not measured"
exit [expr {$failures ? 1 : 0}]
