# deliberate test bug: the clock to output of cfg_ack in the slow-corner
# timing model is 5% longer than the block's, as a late derate would make it,
# and scripts/check_views.tcl must fail on that arc. Without
# FAULT_LIBERTY_OUT the fault damages the model in place, so that the check
# reads it without a rebuild of the views.
set source [expr {[info exists ::env(FAULT_LIBERTY)] ? $::env(FAULT_LIBERTY) : "build/llc_tile/views/llc_tile_func_ss.lib"}]
set target [expr {[info exists ::env(FAULT_LIBERTY_OUT)] ? $::env(FAULT_LIBERTY_OUT) : $source}]
set file [open $source]
set lines [split [read $file] \n]
close $file

# Scale the values of the first rising delay table under the pin
set state pin
set scaled 0
set output {}
foreach line $lines {
  if {$state eq "pin" && [regexp {^\s*pin\("cfg_ack"\)} $line]} {
    set state table
  } elseif {$state eq "table" && [regexp {^\s*cell_rise\(} $line]} {
    set state values
  } elseif {$state eq "values" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
    set numbers [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] * 1.05}]}]
    set line "$head[join $numbers ,]$tail"
    set state done
    incr scaled
  }
  lappend output $line
}
if {!$scaled} {
  puts "scale_liberty_arc: no cell_rise table of cfg_ack in $source"
  exit 1
}
set file [open $target w]
puts -nonewline $file [join $output \n]
close $file
puts "scale_liberty_arc: cfg_ack cell_rise scaled by 1.05 in $target"
