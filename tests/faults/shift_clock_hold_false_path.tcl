# deliberate test bug: the shift-mode constraints take back the functional
# mode's hold false paths between the whole clocks, so that the lockup-latch
# hops of chain 0 lose their hold check, and
# scripts/check_shift_crossings.tcl must fail on them.
set source [expr {[info exists ::env(FAULT_SDC)] ? $::env(FAULT_SDC) : "constraints/llc_tile_shift.sdc"}]
set target $::env(FAULT_SDC_OUT)
set file [open $source]
set text [read $file]
close $file

# Append the clock-wide false paths
append text {
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
}
set file [open $target w]
puts -nonewline $file $text
close $file
puts "shift_clock_hold_false_path: clock-wide hold false paths added in $target"
