# Abstract of the routed tile
set run $::env(RUN)
set views $run/views
file mkdir $views
read_db $run/final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]

# Find the kept M7 tracks
# A track is kept when its whole wire width lies under one of the
# full-height M7 obstructions of the floorplan.
set half_width [expr {[$m7 getWidth] / 2}]
set keeps {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend keeps [list [$box xMin] [$box xMax]]
  }
}
set tracks [[$block findTrackGrid $m7] getGridX]
set kept_count 0
set own_runs {}
set run_start ""
set previous ""
foreach x $tracks {
  set kept 0
  foreach span $keeps {
    if {$x - $half_width >= [lindex $span 0] && $x + $half_width <= [lindex $span 1]} {
      set kept 1
      break
    }
  }
  if {$kept} {
    incr kept_count
    if {$run_start ne ""} {
      lappend own_runs [list $run_start [expr {$previous + $half_width}]]
      set run_start ""
    }
  } elseif {$run_start eq ""} {
    set run_start [expr {$x - $half_width}]
  }
  set previous $x
}
if {$run_start ne ""} {
  lappend own_runs [list $run_start [expr {$previous + $half_width}]]
}
if {!$kept_count} {
  error "views: no M7 track of $run/final.odb lies under a full-height M7 obstruction"
}

# Stretch the outer runs to the die edges
lset own_runs 0 0 [$die xMin]
lset own_runs end 1 [$die xMax]

# Collect the tile's own M7 shapes
# Signal wires, via enclosures, straps and pins, and every cell with M7
# geometry over its whole outline.
set shapes {}
proc via_boxes {via x y layer} {
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          lappend shapes {*}[via_boxes $via {*}[$shape getViaXY] $m7]
        } elseif {[$shape getTechLayer] eq $m7} {
          lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        lappend shapes {*}[via_boxes $via {*}[$sbox getViaXY] $m7]
      } elseif {[$sbox getTechLayer] eq $m7} {
        lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
foreach inst [$block getInsts] {
  if {[$inst getMaster] in $m7_masters} {
    set box [$inst getBBox]
    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Keep the shapes that reach beyond the tile's own tracks
set crossing {}
foreach shape [lsort -unique $shapes] {
  lassign $shape x0 y0 x1 y1
  set inside 0
  foreach span $own_runs {
    if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    lappend crossing $shape
  }
}

# Write the abstract
# The occupied layers are covered whole, since the top routes over the tile
# on M7 alone. The M7 cover that write_abstract_lef writes is then replaced:
# it takes the tile's own tracks to the outer edges of their outermost wires,
# so that a top wire on the first kept track keeps exactly the minimum
# spacing, and in the kept ranges only the tile's real shapes.
set full $views/llc_tile.lef.full
write_abstract_lef -bloat_occupied_layers $full
set file [open $full]
set lines [split [read $file] \n]
close $file
file delete $full

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
set cover [list "    LAYER M7 ;"]
foreach span $own_runs {
  lappend cover "     RECT  [microns [expr {[lindex $span 0] - [$die xMin]}]] 0 [microns [expr {[lindex $span 1] - [$die xMin]}]] [microns [$die dy]] ;"
}
foreach shape $crossing {
  lassign $shape x0 y0 x1 y1
  lappend cover "     RECT  [microns [expr {$x0 - [$die xMin]}]] [microns [expr {$y0 - [$die yMin]}]] [microns [expr {$x1 - [$die xMin]}]] [microns [expr {$y1 - [$die yMin]}]] ;"
}

set output {}
set section ""
set replaced 0
foreach line $lines {
  set word [lindex [string trim $line] 0]
  if {$section eq "" && $word eq "OBS"} {
    set section obstruction
  } elseif {$section ne "" && $word eq "LAYER"} {
    set section [expr {[string trim $line] eq "LAYER M7 ;" ? "m7" : "obstruction"}]
  } elseif {$section ne "" && [string trim $line] eq "END"} {
    lappend output {*}$cover
    set section ""
    set replaced 1
  }
  if {$section ne "m7"} {
    lappend output $line
  }
}
if {!$replaced} {
  error "views: no OBS section in the abstract of write_abstract_lef"
}
set file [open $views/llc_tile.lef w]
puts -nonewline $file [join $output \n]
close $file
puts [format "views: abstract with %d of %d M7 tracks kept for the top, %d own M7 ranges and %d tile shapes reaching into the kept ranges" \
  $kept_count [llength $tracks] [llength $own_runs] [llength $crossing]]
