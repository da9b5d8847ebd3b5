# deliberate test bug: the abstract gets an M7 obstruction one wire wide and
# 1 um tall in the middle of the widest range that its M7 obstructions leave
# open, where the tile has no shape, and scripts/check_views.tcl must fail on
# the kept tracks. Without FAULT_LEF_OUT the fault damages the abstract in
# place.
set source [expr {[info exists ::env(FAULT_LEF)] ? $::env(FAULT_LEF) : "build/llc_tile/views/llc_tile.lef"}]
set target [expr {[info exists ::env(FAULT_LEF_OUT)] ? $::env(FAULT_LEF_OUT) : $source}]
set file [open $source]
set lines [split [read $file] \n]
close $file

# Find the M7 obstructions and their height
set section ""
set spans {}
set height 0
foreach line $lines {
  set line [string trim $line]
  if {$line eq "OBS"} {
    set section obstruction
  } elseif {$section ne "" && [regexp {^LAYER\s+(\S+)\s*;} $line -> layer]} {
    set section [expr {$layer eq "M7" ? "m7" : "obstruction"}]
  } elseif {$section eq "m7" && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    lappend spans [list $x0 $x1]
    set height [expr {max($height, $y1)}]
  } elseif {$line eq "END"} {
    set section ""
  }
}
if {[llength $spans] < 2} {
  puts "block_kept_track: fewer than two M7 obstructions in $source"
  exit 1
}

# Pick the widest open range between them
set widest {0 0}
set reached ""
foreach span [lsort -real -index 0 $spans] {
  lassign $span x0 x1
  if {$reached ne "" && $x0 - $reached > [lindex $widest 1] - [lindex $widest 0]} {
    set widest [list $reached $x0]
  }
  set reached [expr {$reached eq "" ? $x1 : max($reached, $x1)}]
}
set middle [expr {([lindex $widest 0] + [lindex $widest 1]) / 2.0}]
set y [expr {$height / 2.0}]
set rect [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$middle - 0.016}] [expr {$y - 0.5}] [expr {$middle + 0.016}] [expr {$y + 0.5}]]

# Add the obstruction to the M7 layer of OBS
set section ""
set output {}
set added 0
foreach line $lines {
  lappend output $line
  set trimmed [string trim $line]
  if {$trimmed eq "OBS"} {
    set section obstruction
  } elseif {$section eq "obstruction" && $trimmed eq "LAYER M7 ;" && !$added} {
    lappend output $rect
    set added 1
  }
}
set file [open $target w]
puts -nonewline $file [join $output \n]
close $file
puts [format "block_kept_track: M7 obstruction at x = %.3f um, y = %.3f um, in the open range %.3f to %.3f um, written to %s" \
  $middle $y {*}$widest $target]
