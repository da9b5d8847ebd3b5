# Shift-mode checks between clk and cfg_clk
set odb $::env(CROSSINGS_ODB)
set corner $::env(CROSSINGS_CORNER)
set spef $::env(CROSSINGS_SPEF)
set sdc $::env(SDC_SHIFT)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set_thread_count $::env(THREADS)
set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

proc finish {} {
  global failures corner
  if {$failures} {
    puts "shift_crossings: $corner: FAIL ($failures)"
    exit 1
  }
  puts "shift_crossings: $corner: PASS"
  exit 0
}

# Hold-checked endpoints of every path from one clock to the other
proc hold_ends {from to} {
  set ends {}
  foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
      -group_path_count 100000 -endpoint_path_count 1] {
    dict set ends [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]
  }
  return $ends
}

# Read the corner's views
puts "shift_crossings: $corner, $odb, $sdc"
source $platform/liberty_suppressions.tcl
if {[catch {
  foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach family {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
      read_liberty $lib_dir/asap7sc7p5t_[format $family $vt $corner].lib.gz
    }
  }
  foreach master {fakeram7_256x256 fakeram7_2048x39 fakeram_256x128} {
    read_liberty $lib_dir/$master.lib
  }
  read_db $odb
  if {$spef ne ""} {
    read_spef $spef
  }
} message]} {
  fail "$corner: $message"
  finish
}
if {$spef eq ""} {
  puts "shift_crossings: no SPEF, so the slacks below leave out the wires"
}

# Find every crossing endpoint with the clocks alone
# Both clocks at the shift rate, scan_en high with the clock gates open, and
# no exception: each endpoint reached from the other clock is a crossing,
# split into the D pins of scan flops and the rest.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set_case_analysis 1 [get_ports scan_en]
source [file dirname [info script]]/../flow/shift_gates.tcl
set crossing_d {}
set crossing_other {}
foreach {from to} {clk cfg_clk cfg_clk clk} {
  dict for {pin slack} [hold_ends $from $to] {
    set pin_object [get_pins $pin]
    set cell [get_cells -of_objects $pin_object]
    if {[get_property $pin_object lib_pin_name] eq "D" && [llength [get_pins -quiet [get_full_name $cell]/SI]]} {
      dict set crossing_d $pin $from
    } else {
      dict set crossing_other $pin $from
    }
  }
}
puts "shift_crossings: [dict size $crossing_d] crossing D pins and [dict size $crossing_other] other crossing endpoints"
foreach latch {scan_lockup_into_cfg_clk scan_lockup_into_clk} {
  if {![llength [get_cells -quiet $latch]]} {
    fail "lockup latch $latch is missing"
  }
}
if {![dict size $crossing_d] || ![dict size $crossing_other]} {
  fail "no crossing found on one side"
  finish
}

# Read the shift constraints
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc: $message"
  finish
}

# The exceptions name exactly the crossing D pins
# The constraints are written back by the timer, and the pins of every
# false path are compared with the crossing D pins. The cut from scan_en that
# opens the clock gates is left out.
close [file tempfile written .sdc]
write_sdc -no_timestamp $written
set file [open $written]
set text [read $file]
close $file
file delete $written
set excepted {}
foreach statement [regexp -all -inline {set_false_path[^\n]*(?:\\\n[^\n]*)*} $text] {
  set statement [regsub -all {\\\n\s*} $statement " "]
  if {[string match {*-from \[get_ports {scan_en}\]*} $statement]} {
    continue
  }
  if {![string match "*-hold*" $statement] || ![string match "*get_pins*" $statement]} {
    fail "a false path that does not name pins for hold alone: [string range $statement 0 120]"
    continue
  }
  foreach {-> names} [regexp -all -inline {get_pins \{([^\}]*)\}} $statement] {
    foreach name $names {
      dict set excepted $name 1
    }
  }
}
foreach pin [dict keys $excepted] {
  if {![dict exists $crossing_d $pin]} {
    fail "the exceptions name $pin, which is no crossing D pin"
  }
}
foreach pin [dict keys $crossing_d] {
  if {![dict exists $excepted $pin]} {
    fail "crossing D pin $pin is not named by the exceptions"
  }
}
puts "shift_crossings: the hold false paths name [dict size $excepted] pins"

# Open the clock gates again, as after the clocks alone
source [file dirname [info script]]/../flow/shift_gates.tcl

# The D pins lose their hold check, and every other crossing keeps it
set checked {}
foreach {from to} {clk cfg_clk cfg_clk clk} {
  set checked [dict merge $checked [hold_ends $from $to]]
}
dict for {pin from} $crossing_d {
  if {[dict exists $checked $pin]} {
    fail "crossing D pin $pin from $from still has a hold check"
  }
}
dict for {pin from} $crossing_other {
  if {![dict exists $checked $pin]} {
    fail "crossing endpoint $pin from $from has no hold check"
  } else {
    puts [format "shift_crossings: hold at %s from %s: %.2f ps" $pin $from [dict get $checked $pin]]
  }
}

# Show the hops through the lockup latches
# The hold check at each latch's D, from the last flop of the launching
# domain, is on one clock and was timed before too, so it is only printed.
foreach latch {scan_lockup_into_cfg_clk scan_lockup_into_clk} {
  foreach end [find_timing_paths -to [get_pins $latch/D] -path_delay min] {
    puts [format "shift_crossings: hold at %s/D from %s: %.2f ps" $latch \
      [get_full_name [[[$end path] start_path] pin]] [expr {[$end slack] * 1e12}]]
  }
  set paths [find_timing_paths -through [get_pins $latch/Q] -path_delay min]
  if {![llength $paths] || ![[lindex $paths 0] is_check]} {
    fail "no hold check through $latch"
    continue
  }
  report_checks -through [get_pins $latch/Q] -path_delay min -format full_clock_expanded
}
finish
