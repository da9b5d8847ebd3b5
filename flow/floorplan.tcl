# Floorplan
source [file dirname [info script]]/kit.tcl

# Read the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
read_verilog $run/1_synth.v
link_design llc_tile
set_dont_use $dont_use_cells
read_sdc $::env(SDC_FUNC)

# Size the outline
# The core is the trial one of 300 by 255 um, snapped to whole sites and rows.
set margin 2.16
set core_width 300.0
set core_height 255.0
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Find the macros of one master, in the order of their index in the RTL
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Place a macro and move it by less than a pitch, so that its pins sit on M4
# tracks, and for a macro on its side also on the M5 tracks that reach them
proc place_macro_at {inst x y orient shift_x shift_y} {
  global block tech dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set pin [[$inst findITerm clk] getBBox]
  set box [$inst getBBox]
  snap_axis $inst y M4 [expr {([$pin yMin] + [$pin yMax]) / 2}] $shift_y
  if {[$pin yMin] == [$box yMin] || [$pin yMax] == [$box yMax]} {
    snap_axis $inst x M5 [expr {([$pin xMin] + [$pin xMax]) / 2}] $shift_x
  }
  $inst setPlacementStatus FIRM
}

proc snap_axis {inst axis layer center direction} {
  global block tech
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set origin [lindex $lines 0]
  set step [expr {[lindex $lines 1] - $origin}]
  set offset [expr {($center - $origin) % $step}]
  if {$offset == 0} {
    return
  }
  set shift [expr {$direction > 0 ? $step - $offset : -$offset}]
  lassign [$inst getLocation] x y
  if {$axis eq "x"} {
    $inst setLocation [expr {$x + $shift}] $y
  } else {
    $inst setLocation $x [expr {$y + $shift}]
  }
}

proc width_of {master} {
  global dbu
  return [expr {[[[ord::get_db] findMaster $master] getWidth] / double($dbu)}]
}

proc height_of {master} {
  global dbu
  return [expr {[[[ord::get_db] findMaster $master] getHeight] / double($dbu)}]
}

# Data macros
# Way w has macros 2w (segments 0 and 1) and 2w+1 (segments 2 and 3). Every
# way's macro 2w stands in the north row and its macro 2w+1 in the south row,
# so that each row's read and write buses carry 256 bits each and not 512.
# Ways 2k and 2k+1 face each other across the pin channel of slot k, west to
# east, and neighbouring slots stand back to back. The north row is mirrored
# top to bottom, so that the address and control pins of both rows lie
# towards the logic band.
set data [macros_of fakeram7_256x256]
set data_width [width_of fakeram7_256x256]
set data_height [height_of fakeram7_256x256]
set way_pitch [expr {($core_x1 - $core_x0) / 4}]
set orientations {north {R180 MX} south {MY R0}}
foreach inst $data {
  set index [lsearch $data $inst]
  set way [expr {$index / 2}]
  set row [expr {$index % 2 == 0 ? "north" : "south"}]
  set slot [expr {$way / 2}]
  set side [expr {$way % 2}]
  set x [expr {$side == 0 ? $core_x0 + $slot * $way_pitch : $core_x0 + ($slot + 1) * $way_pitch - $data_width}]
  if {$row eq "north"} {
    place_macro_at $inst $x [expr {$core_y1 - $data_height}] [lindex [dict get $orientations north] $side] 1 -1
  } else {
    place_macro_at $inst $x $core_y0 [lindex [dict get $orientations south] $side] 1 1
  }
}

# Logic band between the rows
set band_y0 [expr {$core_y0 + $data_height}]
set band_y1 $core_y1
foreach inst $data {
  set box [$inst getBBox]
  if {[$box yMin] / double($dbu) > ($core_y0 + $core_y1) / 2} {
    set band_y1 [expr {min($band_y1, [$box yMin] / double($dbu))}]
  }
}

# Check-byte strips
# They lie on their side over the middle third of the band, against the data
# rows, with their pins towards the router: macro 0 under the north row with
# its pins down, macro 1 over the south row with its pins up. On its side a
# strip's rd_out[0] lies 24 nm from the end of a VSS bar, where the router
# finds no access point, so that bit must stay unread.
set check [macros_of fakeram7_2048x39]
set check_length [height_of fakeram7_2048x39]
set check_depth [width_of fakeram7_2048x39]
set check_x [expr {($core_x0 + $core_x1 - $check_length) / 2}]
place_macro_at [lindex $check 0] $check_x [expr {$band_y1 - $check_depth}] R90 1 -1
place_macro_at [lindex $check 1] $check_x $band_y0 R270 1 1

# Tag macros
# Two stand at each end of the band, with their pins towards the center. The
# outer macro's pins face the back of the inner one across a narrow channel.
set tags [macros_of fakeram_256x128]
set tag_width [width_of fakeram_256x128]
set tag_height [height_of fakeram_256x128]
set tag_channel 6.48
set tag_y [expr {($band_y0 + $band_y1 - $tag_height) / 2}]
place_macro_at [lindex $tags 0] $core_x0 $tag_y MY 1 1
place_macro_at [lindex $tags 1] [expr {$core_x0 + $tag_width + $tag_channel}] $tag_y MY 1 1
place_macro_at [lindex $tags 2] [expr {$core_x1 - 2 * $tag_width - $tag_channel}] $tag_y R0 -1 1
place_macro_at [lindex $tags 3] [expr {$core_x1 - $tag_width}] $tag_y R0 -1 1

# Keep rows clear around the macros
# The keep-out leaves room for the pin escapes on M4 and for the well taps at
# the row ends. Rows shorter than a tap spacing would hold only end caps.
set keep_out 1.08
cut_rows -halo_width_x $keep_out -halo_width_y $keep_out -row_min_width 5.4

# Reserve a third of M7 for the top
# Full-height obstructions, each 100 tracks wide, keep the tracks under them
# free of the tile's own wires and straps, so the top can cross the tile there.
set m7 [$tech findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_count [llength $m7_tracks]
set m7_step [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set reserved_width 100
set reserved_count [expr {int(ceil($m7_count / 3.0 / $reserved_width))}]
set reserved_pitch [expr {$m7_count / $reserved_count}]
set first [expr {($m7_count - ($reserved_count - 1) * $reserved_pitch - $reserved_width) / 2}]
set die [$block getDieArea]
for {set stripe 0} {$stripe < $reserved_count} {incr stripe} {
  set low [expr {$first + $stripe * $reserved_pitch}]
  set x0 [expr {[lindex $m7_tracks $low] - $m7_step / 2}]
  set x1 [expr {[lindex $m7_tracks [expr {$low + $reserved_width - 1}]] + $m7_step / 2}]
  odb::dbObstruction_create $block $m7 $x0 [$die yMin] $x1 [$die yMax]
}

# Pins
source [file dirname [info script]]/pins.tcl

# Scan flops
source [file dirname [info script]]/scan_swap.tcl

write_db $run/2_floorplan.odb
