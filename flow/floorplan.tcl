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
# The core holds 57,080 um2 of macros and the placed cells at 44% of the rest.
# The frozen RTL places 12,700 um2 of cells, so the core is
# 57,080 + 12,700 / 0.44 = 85,944 um2. At the aspect limit of 1.2 the height
# is 267.84 um (992 rows, rounded up), and the width is the area over the
# height rounded up to whole sites, 320.922 um (5,943 sites).
set core_width 320.922
set core_height 267.84
set margin 2.16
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
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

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

# Place a macro on whole sites, rounded down so that a macro at the east edge
# stays inside the core, then move it up or down by less than an M4 pitch so
# that its pins sit on M4 tracks
proc place_macro_at {inst x y orient shift_y} {
  global block tech dbu core_x0 site_width
  set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set pin [[$inst findITerm clk] getBBox]
  set grid [$block findTrackGrid [$tech findLayer M4]]
  set lines [$grid getGridY]
  set origin [lindex $lines 0]
  set step [expr {[lindex $lines 1] - $origin}]
  set offset [expr {(([$pin yMin] + [$pin yMax]) / 2 - $origin) % $step}]
  if {$offset != 0} {
    lassign [$inst getLocation] x_dbu y_dbu
    set shift [expr {$shift_y > 0 ? $step - $offset : -$offset}]
    $inst setLocation $x_dbu [expr {$y_dbu + $shift}]
  }
  $inst setPlacementStatus FIRM
}

proc width_of {master} {
  global dbu
  return [expr {[[[ord::get_db] findMaster $master] getWidth] / double($dbu)}]
}

proc height_of {master} {
  global dbu
  return [expr {[[[ord::get_db] findMaster $master] getHeight] / double($dbu)}]
}

# Sizes
# A check-byte strip is taller than the logic band, so each strip stands at
# one end of the core and spans its own data row and most of the band. The
# strip of macro 1, which serves the south row, stands at the west edge from
# the south edge up, and that of macro 0 at the east edge from the north edge
# down. Each row then holds its eight macros in the core width less one strip,
# and the five pin channels of a row (four slots and the strip's) share what
# is left. Macro widths are rounded up to whole sites, so that every macro
# starts on a site and macros standing back to back never overlap.
set data [macros_of fakeram7_256x256]
set data_width [width_of fakeram7_256x256]
set data_height [height_of fakeram7_256x256]
set check [macros_of fakeram7_2048x39]
set check_width [width_of fakeram7_2048x39]
set check_height [height_of fakeram7_2048x39]
set data_step [expr {ceil($data_width / $site_width - 1e-6) * $site_width}]
set channel [expr {floor(($core_x1 - $core_x0 - $check_width - 8 * $data_step) / 5 / $site_width) * $site_width}]
set slot_pitch [expr {2 * $data_step + $channel}]
puts [format "floorplan: core %.3f x %.3f um, pin channels %.3f um" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $channel]

# Data macros
# Way w has macros 2w (segments 0 and 1) in the north row and 2w+1 (segments
# 2 and 3) in the south row. Ways 2k and 2k+1 face each other across the pin
# channel of slot k, west to east, and neighbouring slots stand back to back.
# The north row starts at the west edge and the south row ends at the east
# edge. The north row is mirrored top to bottom, so that the address and
# control pins of both rows lie towards the logic band.
set orientations {north {R180 MX} south {MY R0}}
foreach inst $data {
  set index [lsearch $data $inst]
  set way [expr {$index / 2}]
  set slot [expr {$way / 2}]
  set side [expr {$way % 2}]
  if {$index % 2 == 0} {
    set x [expr {$core_x0 + $slot * $slot_pitch + $side * ($data_step + $channel)}]
    place_macro_at $inst $x [expr {$core_y1 - $data_height}] [lindex [dict get $orientations north] $side] -1
  } else {
    set x [expr {$core_x1 - (4 - $slot) * $slot_pitch + $side * ($data_step + $channel)}]
    place_macro_at $inst $x $core_y0 [lindex [dict get $orientations south] $side] 1
  }
}

# Logic band between the rows
set band_y0 $core_y0
set band_y1 $core_y1
foreach inst $data {
  set box [$inst getBBox]
  if {[lsearch $data $inst] % 2 == 0} {
    set band_y1 [expr {min($band_y1, [$box yMin] / double($dbu))}]
  } else {
    set band_y0 [expr {max($band_y0, [$box yMax] / double($dbu))}]
  }
}

# Check-byte strips
# Both face the core. The rd_out pins lie on the lower 67.6 um of an upright
# strip, so the west strip is turned by 180 degrees to bring them up from its
# data row into the band, and the east strip stays upright with them already
# low in the band. The 32 check bits of a read then leave each strip inside
# the band.
place_macro_at [lindex $check 1] $core_x0 $core_y0 R180 1
place_macro_at [lindex $check 0] [expr {$core_x1 - $check_width}] [expr {$core_y1 - $check_height}] R0 -1

# Tag macros
# The four stand together in the west half of the band as two facing pairs,
# 0 with 1 and 2 with 3, centered in the band's height. Two tags at each end
# of the band made stage 1 of the tag pipeline cross the band twice. The
# group starts one channel east of the west strip, which holds the strip's
# read pin buffers. Over a tag macro only M6 runs horizontally, so any wider
# gap there fills with logic whose wires cross the whole group (1,411 of the
# global-route overflow of the first frozen run). The tag pipeline and the
# network interface fill the band from the group to the router at the center.
set tags [macros_of fakeram_256x128]
set tag_width [width_of fakeram_256x128]
set tag_height [height_of fakeram_256x128]
set tag_step [expr {ceil($tag_width / $site_width - 1e-6) * $site_width}]
set tag_x [expr {$core_x0 + floor(($check_width + $channel) / $site_width) * $site_width}]
set tag_y [expr {($band_y0 + $band_y1 - $tag_height) / 2}]
foreach inst $tags orient {MY R0 MY R0} offset {0 1 2 3} {
  set pair [expr {$offset / 2}]
  set x [expr {$tag_x + $pair * (2 * $tag_step + $channel) + ($offset % 2) * ($tag_step + $channel)}]
  place_macro_at $inst $x $tag_y $orient 1
}

# Keep rows clear around the macros
# The keep-out leaves room for the pin escapes on M4. A pin channel leaves
# 4.644 um of rows between its keep-outs, which hold the enable stage and the
# pin buffers of its macros, so rows down to that width are kept. The M5
# strap pairs of the power grid stand close enough that each such row gets one.
# cut_rows drops a row unless it is two sites longer than its minimum width,
# hence 4.536.
set keep_out 1.08
cut_rows -halo_width_x $keep_out -halo_width_y $keep_out -row_min_width 4.536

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
