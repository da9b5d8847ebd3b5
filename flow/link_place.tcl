# Link registers at their pins
# Each link's control registers and output registers are placed at the band's
# edge next to that link's pins before the timing-driven placement, and held
# there while it runs, so that the logic between them and the pins gathers
# there too. Without this the placer pulled the whole router east of the
# band's center (its registers at x = 250 to 300 um), because the crossbar and
# the allocator tie a link's registers to each other far more than the pins
# tie them to their edge. The west link's pins are at x = 0, so its route
# computation, a logic cone from the pins to the entry registers, drew 280 um
# of wire across the tag group, and its output registers drew as much to the
# west_out pins: -193 ps of setup at global routing, and the -124 ps output
# budget miss of the first sign-off.
#
# The registers placed are those that the pins reach through logic (the
# entry state, routes and queue heads of the input unit, the credit state of
# the output unit) and the output registers named after the link's ports. The
# 576 entry flit registers of each input unit are left to the placer: the
# pins reach them through a two-input mux only, and they feed the crossbar.
# Clock gates are left too, since the clock tree copies them next to their
# registers. Paths that leave the group go register to register through the
# allocator and the crossbar, with the whole cycle.
#
# The registers fill a box at a density of 0.35, at a fixed depth into the
# band from its edge next to the pins and centered on the pins along that
# edge. At 0.5 the placer filled the east box's gaps, and the densest 20 um
# window of the band reached 70.9% at global placement (budget 70%); with
# the east box 8.64 um deep instead of 12 um it read 71.1%.
# The west box stands at the top of the band just east of the tag group, 12 um
# deep so that it ends short of the north box, and not at the west edge: the allocator loop runs from every input unit's queue
# heads through arbitration back to them in one cycle, and with the west box
# in the corner above the west strip, 200 um from the allocator, that loop
# missed by 490 ps at global routing before repair. They stand on whole
# sites of the box's rows, two sites apart, and are legalized with the rest at
# detailed placement. Gated placement regions (exclusive fences) were tried
# first: the placer's density penalty in each fence grew without bound with
# 40% overflow left, and placement stopped (GPL-0305).
#
# Sourced by global placement once the pins are placed, before the
# timing-driven pass. link_place_release hands the registers back to the
# placer's later steps.

set link_block [ord::get_db_block]
set link_dbu [$link_block getDbUnitsPerMicron]
set link_density 0.35
set link_keep_out 1.08
set link_gap 0.54

proc link_um {value} {
  global link_dbu
  return [expr {$value / double($link_dbu)}]
}

# Band edges and the west strip, from the macros
set link_core [$link_block getCoreArea]
set link_band_low [link_um [$link_core yMin]]
set link_band_high [link_um [$link_core yMax]]
set link_middle_y [link_um [expr {([$link_core yMin] + [$link_core yMax]) / 2}]]
set link_east_limit [link_um [$link_core xMax]]
set link_tag_east [link_um [$link_core xMin]]
foreach inst [$link_block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "fakeram7_256x256"} {
    if {[link_um [$box yMin]] > $link_middle_y} {
      set link_band_high [expr {min($link_band_high, [link_um [$box yMin]])}]
    } else {
      set link_band_low [expr {max($link_band_low, [link_um [$box yMax]])}]
    }
  } elseif {$master eq "fakeram7_2048x39"} {
    if {[link_um [$box xMin]] > [link_um [$link_core xMin]] + 1} {
      set link_east_limit [link_um [$box xMin]]
    }
  } elseif {$master eq "fakeram_256x128"} {
    set link_tag_east [expr {max($link_tag_east, [link_um [$box xMax]])}]
  }
}

# Pins of a link: the center of their boxes
proc link_pin_center {direction} {
  global link_block
  set xs {}
  set ys {}
  foreach bterm [$link_block getBTerms] {
    if {[string match "${direction}_*" [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend xs [link_um [expr {([$box xMin] + [$box xMax]) / 2}]]
      lappend ys [link_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $xs] == 0} {
    error "link_place: no pins for the $direction link"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Registers of a link, in name order
proc link_members {link direction} {
  global link_block
  set members {}
  foreach inst [$link_block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[string match "*.u_gate.*" $name]} {
      continue
    }
    set input "u_router.g_link\[$link\].u_input."
    set output "u_router.g_link\[$link\].u_output."
    if {[string first $input $name] == 0} {
      if {[string first "${input}entry_flit" $name] == 0} {
        continue
      }
      lappend members [list $name $inst]
    } elseif {[string first $output $name] == 0 || [string match "${direction}_out_*" $name]} {
      lappend members [list $name $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $members] {lindex $pair 1}]
}

proc link_area {members} {
  global link_dbu
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $link_dbu / $link_dbu}]
  }
  return $area
}

# Place the registers on the rows inside a box, row after row from the edge
# next to the pins, two sites between neighbours
proc link_fill {name box members from_top} {
  global link_block link_dbu
  lassign $box x0 y0 x1 y1
  set rows {}
  foreach row [$link_block getRows] {
    set row_box [$row getBBox]
    set ry0 [link_um [$row_box yMin]]
    set ry1 [link_um [$row_box yMax]]
    if {$ry0 >= $y0 && $ry1 <= $y1 && [link_um [$row_box xMin]] <= $x0 && [link_um [$row_box xMax]] >= $x1} {
      lappend rows [list $ry0 $row]
    }
  }
  set rows [lsort -real -index 0 {*}[expr {$from_top ? "-decreasing" : ""}] $rows]
  set left [expr {round($x0 * $link_dbu)}]
  set right [expr {round($x1 * $link_dbu)}]
  set queue $members
  foreach pair $rows {
    set row [lindex $pair 1]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set x [expr {$origin + int(ceil(($left - $origin) / double($site))) * $site}]
    while {[llength $queue] > 0} {
      set inst [lindex $queue 0]
      set width [[$inst getMaster] getWidth]
      if {$x + $width > $right} {
        break
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x [lindex [$row getOrigin] 1]
      $inst setPlacementStatus FIRM
      set queue [lrange $queue 1 end]
      set x [expr {$x + $width + 2 * $site}]
    }
  }
  if {[llength $queue] > 0} {
    error "link_place: [llength $queue] registers of $name do not fit in its box"
  }
  puts [format "link_place: %s, %d registers in %.2f %.2f %.2f %.2f (%.1f um2)" \
    $name [llength $members] $x0 $y0 $x1 $y1 [expr {($x1 - $x0) * ($y1 - $y0)}]]
}

# The links, their depth into the band, and their edge
set link_placed {}
set link_boxes {}
foreach {link direction depth} {0 north 8.64 1 south 8.64 2 east 12.0 3 west 12.0} {
  set members [link_members $link $direction]
  if {[llength $members] == 0} {
    error "link_place: no registers for the $direction link"
  }
  set area [expr {[link_area $members] / $link_density}]
  set span [expr {$area / $depth}]
  lassign [link_pin_center $direction] pin_x pin_y
  set from_top 0
  switch $direction {
    north {
      set y1 [expr {$link_band_high - $link_keep_out - $link_gap}]
      set box [list [expr {$pin_x - $span / 2}] [expr {$y1 - $depth}] [expr {$pin_x + $span / 2}] $y1]
      set from_top 1
    }
    south {
      set y0 [expr {$link_band_low + $link_keep_out + $link_gap}]
      set box [list [expr {$pin_x - $span / 2}] $y0 [expr {$pin_x + $span / 2}] [expr {$y0 + $depth}]]
    }
    east {
      set x1 [expr {$link_east_limit - $link_keep_out - $link_gap}]
      set box [list [expr {$x1 - $depth}] [expr {$pin_y - $span / 2}] $x1 [expr {$pin_y + $span / 2}]]
    }
    west {
      # East of the tag group, at the top of the band
      set y1 [expr {$link_band_high - $link_keep_out - $link_gap}]
      set x0 [expr {$link_tag_east + $link_keep_out + $link_gap}]
      set box [list $x0 [expr {$y1 - $depth}] [expr {$x0 + $span}] $y1]
      set from_top 1
    }
  }
  foreach {other other_box} $link_boxes {
    lassign $box x0 y0 x1 y1
    lassign $other_box ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      error "link_place: the $direction box overlaps the $other box"
    }
  }
  lappend link_boxes $direction $box
  link_fill $direction $box $members $from_top
  lappend link_placed {*}$members
}

proc link_place_release {} {
  global link_placed
  foreach inst $link_placed {
    $inst setPlacementStatus PLACED
  }
  puts "link_place: [llength $link_placed] registers released to the placer"
}
