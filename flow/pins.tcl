# Pin regions
# Each link sits on its own edge. The north and south links stand over the
# seam of two data macros that stand back to back near the middle, away from
# the pin channels, so that their port buffers go to the band and not into a
# channel, whose rows and M4 tracks the macro pins already fill. The west link
# stands over the north row's first macro, above the tag macros, so that its
# wires do not cross them on M6, and the east link over the east check-byte
# strip. The south edge also holds the register port to the west of its link
# and the clock, reset, position straps and scan to the east.
set die [[ord::get_db_block] getDieArea]
set die_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $die_dbu}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $die_dbu}]

proc pin_names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}

proc span {center from to} {
  return "[expr {$center + $from}]-[expr {$center + $to}]"
}

# Find the seam nearest the middle in the north or the south row
proc seam {row} {
  global middle_x middle_y die_dbu
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
      set box [$inst getBBox]
      set center_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $die_dbu}]
      if {($row eq "north") == ($center_y > $middle_y)} {
        lappend boxes [list [$box xMin] [$box xMax]]
      }
    }
  }
  set best {}
  foreach west $boxes {
    foreach east $boxes {
      set gap [expr {([lindex $east 0] - [lindex $west 1]) / double($die_dbu)}]
      if {$gap >= 0 && $gap < 0.1} {
        set x [expr {([lindex $west 1] + [lindex $east 0]) / 2.0 / $die_dbu}]
        if {$best eq {} || abs($x - $middle_x) < abs($best - $middle_x)} {
          set best $x
        }
      }
    }
  }
  return $best
}

# Find the top of the north row's first macro
proc north_row_bottom {} {
  global middle_y die_dbu
  set bottom {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
      set y [expr {[[$inst getBBox] yMin] / double($die_dbu)}]
      if {$y > $middle_y && ($bottom eq {} || $y < $bottom)} {
        set bottom $y
      }
    }
  }
  return $bottom
}

set_io_pin_constraint -pin_names [pin_names {north_*}] -region top:[span [seam north] -22 22]
set_io_pin_constraint -pin_names [pin_names {south_*}] -region bottom:[span [seam south] -22 22]
set_io_pin_constraint -pin_names [pin_names {east_*}] -region right:[span $middle_y -32 32]
set_io_pin_constraint -pin_names [pin_names {west_*}] -region left:[span [north_row_bottom] 4 68]
set_io_pin_constraint -pin_names [pin_names {cfg_*}] -region bottom:[span $middle_x -80 -36]
set_io_pin_constraint -pin_names [pin_names {clk rst_n node_* scan_*}] -region bottom:[span $middle_x 36 80]

# Place the pins on the layers that cross the macros
place_pins -hor_layers M6 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
