# deliberate test bug: the clk pin of the abstract stands 0.1 um east of
# where the routed database has it, and scripts/check_views.tcl must fail on
# the abstract. Without FAULT_LEF_OUT the fault damages the abstract in
# place, so that the check reads it without a rebuild of the views.
set source [expr {[info exists ::env(FAULT_LEF)] ? $::env(FAULT_LEF) : "build/llc_tile/views/llc_tile.lef"}]
set target [expr {[info exists ::env(FAULT_LEF_OUT)] ? $::env(FAULT_LEF_OUT) : $source}]
set file [open $source]
set lines [split [read $file] \n]
close $file

# Shift every rectangle of the pin
set in_pin 0
set shifted 0
set output {}
foreach line $lines {
  if {[regexp {^\s*PIN clk\s*$} $line]} {
    set in_pin 1
  } elseif {$in_pin && [regexp {^\s*END clk\s*$} $line]} {
    set in_pin 0
  } elseif {$in_pin && [regexp {^(\s*RECT\s+)(\S+)(\s+\S+\s+)(\S+)(.*)$} $line -> head x0 middle x1 tail]} {
    set line [format "%s%.3f%s%.3f%s" $head [expr {$x0 + 0.1}] $middle [expr {$x1 + 0.1}] $tail]
    incr shifted
  }
  lappend output $line
}
if {!$shifted} {
  puts "shift_lef_pin: no rectangle of clk in $source"
  exit 1
}
set file [open $target w]
puts -nonewline $file [join $output \n]
close $file
puts "shift_lef_pin: $shifted rectangles of clk moved 0.1 um east in $target"
