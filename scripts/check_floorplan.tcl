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
# revision lands near 48% in the same outline. The band's budget is the
# placement density target.
set utilization_range {40.0 50.0}
set band_budget 70.0
set keep_out 1.08
set link_span 40.0
set m7_share_min [expr {1.0 / 3}]

# Misses that stand in the pending list, a row each: check_floorplan.ITEM and the reason
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] \n] {
    if {[regexp {^check_floorplan\.(\S+)\s+(.*)$} $line -> item reason]} {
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
# Each link lies on its own edge within the stated span of its middle, and
# every other signal pin on the south edge. The supply pins are the M7 straps.
set misplaced {}
set count 0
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
  if {![regexp {^(north|south|east|west)_} $name -> wanted]} {
    set wanted south
  }
  set offset [expr {$wanted in {north south} ? $x - ([$die xMin] + [$die xMax]) / 2.0 : $y - ([$die yMin] + [$die yMax]) / 2.0}]
  if {$edges ne $wanted || ([regexp {^(north|south|east|west)_} $name] && abs($offset) > $link_span * $dbu)} {
    lappend misplaced "$name on [expr {$edges eq "" ? "no edge" : $edges}]"
  }
  incr count
}
verdict pin_edges [expr {$count > 0 && ![llength $misplaced]}] \
  "$count pins, [llength $misplaced] misplaced[expr {[llength $misplaced] ? ", first [lindex $misplaced 0]" : ""}]"

# Macro orientations and pin sides
# Way w holds data macros 2w in the north row and 2w+1 in the south row, in
# slot w/2 from west to east. Each macro's pins face its channel, the
# check-byte strips' pins and the tag macros' pins face the middle of the band.
set wrong {}
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst $data {
  set index [lsearch $data $inst]
  set way [expr {$index / 2}]
  set row [expr {$index % 2 == 0 ? "north" : "south"}]
  set orient [lindex [dict get {north {R180 MX} south {MY R0}} $row] [expr {$way % 2}]]
  set side [expr {$way % 2 ? "west" : "east"}]
  set box [$inst getBBox]
  set in_row [expr {$row eq "north" ? [$box yMin] > $middle : [$box yMax] < $middle}]
  set slot [expr {int((([$box xMin] + [$box xMax]) / 2 - [$core xMin]) * 4 / ([$core xMax] - [$core xMin]))}]
  if {[$inst getOrient] ne $orient || [pin_side $inst] ne $side || !$in_row || $slot != $way / 2} {
    lappend wrong "[$inst getName] [$inst getOrient] pins [pin_side $inst]"
  }
}
foreach inst [macros_of fakeram7_2048x39] orient {R90 R270} side {south north} {
  if {[$inst getOrient] ne $orient || [pin_side $inst] ne $side} {
    lappend wrong "[$inst getName] [$inst getOrient] pins [pin_side $inst]"
  }
}
foreach inst [macros_of fakeram_256x128] orient {MY MY R0 R0} side {east east west west} {
  set west [expr {[[$inst getBBox] xMax] < $center_x}]
  if {[$inst getOrient] ne $orient || [pin_side $inst] ne $side || $west != ($side eq "east")} {
    lappend wrong "[$inst getName] [$inst getOrient] pins [pin_side $inst]"
  }
}
verdict macro_orientations [expr {[llength $macros] == 22 && ![llength $wrong]}] \
  "[expr {22 - [llength $wrong]}] of 22 as planned[expr {[llength $wrong] ? ", first [lindex $wrong 0]" : ""}]"

# Routing layers
# Signals route on M1 to M7, and nothing of the tile's own lies above M7.
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set high {}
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
# and a kept track must carry none of the tile's straps.
set m7 [$tech findLayer M7]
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
set share [expr {double($kept_tracks) / [llength $tracks]}]
verdict m7_share [expr {$share >= $m7_share_min && !$crossing}] \
  [format "%d of %d tracks kept (%.1f%%), %d straps in them" $kept_tracks [llength $tracks] [expr {100 * $share}] $crossing]

puts "check_floorplan: $failures failed, $open_items pending"
exit [expr {$failures ? 1 : 0}]
