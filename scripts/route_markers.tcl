# Detailed-route marker map
# Bins the router's markers into 10 um squares, prints the densest squares
# and the counts by layer and type, and draws every marker in red over the
# macros in grey, at two pixels a micron.
set odb_file $::env(MARKER_ODB)
set report_file $::env(MARKER_REPORT)
set image_file $::env(MARKER_PNG)
if {![file exists $report_file]} {
  puts stderr "route_markers: no marker report $report_file"
  exit 1
}
read_db $odb_file

# Set up the image
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set scale 2.0
set width [expr {int(ceil([$die dx] * $scale / $dbu))}]
set height [expr {int(ceil([$die dy] * $scale / $dbu))}]
set pixels [lrepeat [expr {$width * $height}] {255 255 255}]
proc paint {x0 y0 x1 y1 color} {
  global pixels width height scale
  set left [expr {max(0, int($x0 * $scale))}]
  set right [expr {min($width - 1, int($x1 * $scale))}]
  set bottom [expr {max(0, int($y0 * $scale))}]
  set top [expr {min($height - 1, int($y1 * $scale))}]
  for {set y $bottom} {$y <= $top} {incr y} {
    set row [expr {($height - 1 - $y) * $width}]
    for {set x $left} {$x <= $right} {incr x} {
      lset pixels [expr {$row + $x}] $color
    }
  }
}

# Draw the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    paint [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] {200 200 200}
  }
}

# Read the markers
# A marker is a "violation type" line followed by its layer and box lines.
set report [open $report_file]
set type ""
set types 0
set markers 0
array set by_square {}
array set by_kind {}
while {[gets $report line] >= 0} {
  if {[regexp {^\s*violation type:\s*(.*\S)} $line -> type]} {
    incr types
    continue
  }
  if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
    incr markers
    paint $x0 $y0 [expr {max($x1, $x0 + 0.5)}] [expr {max($y1, $y0 + 0.5)}] {220 0 0}
    set square "[expr {int(($x0 + $x1) / 20.0) * 10}] [expr {int(($y0 + $y1) / 20.0) * 10}]"
    incr by_square($square)
    incr by_kind([list $layer $type])
  }
}
close $report
if {$markers != $types} {
  puts stderr "route_markers: $types violation types but $markers boxes in $report_file"
  exit 1
}
puts "route_markers: $markers markers in [file tail $report_file]"

# Print the counts
set kinds {}
foreach kind [array names by_kind] {
  lappend kinds [list $by_kind($kind) {*}$kind]
}
puts "route_markers: most frequent layer and type"
foreach entry [lrange [lsort -integer -decreasing -index 0 $kinds] 0 11] {
  puts [format "  %-4s %-20s %6d" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
}
set squares {}
foreach square [array names by_square] {
  lappend squares [list $by_square($square) {*}$square]
}
puts "route_markers: densest 10 um squares (lower left corner, um)"
foreach entry [lrange [lsort -integer -decreasing -index 0 $squares] 0 24] {
  puts [format "  x %5d y %5d %6d" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
}

# Write the image
set image [open $image_file.ppm wb]
puts -nonewline $image "P6 $width $height 255\n"
puts -nonewline $image [binary format c* [concat {*}$pixels]]
close $image
exec convert $image_file.ppm $image_file
file delete $image_file.ppm
puts "route_markers: map in $image_file"
