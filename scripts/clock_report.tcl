# Clock arrival report
# Run once for each corner (CLOCK_CORNER = SS, TT or FF).
set run $::env(RUN)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corner $::env(CLOCK_CORNER)
set_thread_count $::env(THREADS)
set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

proc finish {} {
  global corner failures
  puts "clock_report: corner $corner, $failures failed"
  exit [expr {$failures ? 1 : 0}]
}

# Read the corner's views
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach family {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[format $family $vt $corner].lib.gz
  }
}
set macro_masters {fakeram7_256x256 fakeram7_2048x39 fakeram_256x128}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

# Read the database and the functional constraints
set ::clock_tree_built 1
if {[catch {
  read_db $::env(CLOCK_ODB)
  read_sdc $::env(SDC_FUNC)
} message]} {
  fail "database or constraints: $message"
  finish
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
puts "clock_report: corner $corner, [[ord::get_db_block] getName] from $::env(CLOCK_ODB)"

# Annotate the wires as far as the database has them
# A routed tile is extracted. Before detailed routing, the global route's
# guides give the wire estimate, and before global routing the placement
# does, with clock wires on M5 as the flow estimates them.
set routed 0
set guided 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
  } elseif {[llength [$net getGuides]]} {
    incr guided
  }
}
file mkdir $run/reports
if {$routed} {
  set spef $run/reports/clock_report_$corner.spef
  define_process_corner -ext_model_index 0 X
  if {[catch {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
  } message]} {
    fail "extraction: $message"
    finish
  }
  file delete $spef
  puts "clock_report: $routed routed nets extracted"
} elseif {$guided} {
  set_wire_rc -clock -layer M5
  if {[catch {
    estimate_parasitics -global_routing
  } message]} {
    fail "global route estimate: $message"
    finish
  }
  puts "clock_report: no routed wires, $guided nets estimated from their global route"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "clock_report: no routed wires and no global route, nets estimated from the placement"
}

# Latency of a clock pin, midway between its early and late rising arrival
# Times count from the clock's edge at its source, the port's driving cell
# included. A missing or infinite arrival is left empty.
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    return {}
  }
  return [expr {($early + $late) / 2.0}]
}

# One line of the table: the pins' latencies, and the farthest from the
# reference, the clock's mean register arrival
proc summary {clock kind pins reference} {
  set times {}
  set slews {}
  set missing {}
  foreach pin $pins {
    set time [latency $pin]
    set slew [get_property $pin slew_max_rise]
    if {$time eq "" || ![string is double -strict $slew]} {
      lappend missing [get_full_name $pin]
      continue
    }
    lappend times $time
    lappend slews $slew
  }
  if {[llength $missing]} {
    fail "$clock $kind: no arrival at [llength $missing] of [llength $pins] clock pins, first [lindex $missing 0]"
  }
  if {![llength $times]} {
    return {}
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%-8s %-7s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $clock $kind [llength $times] $low $high $mean \
    [expr {$high - $low}] [tcl::mathfunc::max {*}$slews] [expr {max($high - $reference, $reference - $low)}]]
  return $mean
}

# Registers that a port reaches or that reach a port
# Ports held by case analysis (scan_en in the functional mode) start no
# timed path, so they are left out.
proc port_registers {} {
  set cells {}
  set limit 100000
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count $limit -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![catch {get_cells -of_objects $pin} cell]} {
      dict set cells [get_full_name $cell] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count $limit -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![catch {get_cells -of_objects $pin} cell]} {
      dict set cells [get_full_name $cell] 1
    }
  }
  return $cells
}

# Nets of a clock network, from the sinks' nets up through buffers and gates
proc network_nets {sinks} {
  set found {}
  set pending [get_nets -of_objects $sinks]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set name [get_full_name $net]
    if {[dict exists $found $name]} {
      continue
    }
    dict set found $name $net
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      set clock_inputs {}
      foreach pin $inputs {
        if {[get_property $pin is_clock]} {
          lappend clock_inputs $pin
        }
      }
      if {[llength $clock_inputs]} {
        set inputs $clock_inputs
      } elseif {[llength $inputs] != 1} {
        continue
      }
      lappend pending {*}[get_nets -quiet -of_objects $inputs]
    }
  }
  return [dict values $found]
}

# Report the flops, latches, port registers and macros of each clock apart
# The column off gives the pin farthest from the mean of the clock's flops
# and latches, which port budgets count from.
set on_ports [port_registers]
puts [format "%-8s %-7s %6s %8s %8s %8s %8s %8s %8s  (ps)" clock sinks count min max mean skew slew off]
foreach clock {clk cfg_clk} {
  set flops {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
      lappend macros $pin
    } else {
      lappend flops $pin
    }
  }
  set latches [all_registers -clock $clock -clock_pins -level_sensitive]
  if {![llength $flops]} {
    fail "$clock: no flops found"
  }

  # Check that a tree drives the sinks
  # A register clock pin whose net no cell drives hangs on the port itself.
  set driven {}
  set on_port 0
  foreach pin [concat $flops $macros $latches] {
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {![dict exists $driven $name]} {
      dict set driven $name [llength [get_pins -of_objects $net -filter "direction == output"]]
    }
    if {![dict get $driven $name]} {
      incr on_port
    }
  }
  if {$on_port} {
    fail "$clock: $on_port register clock pins hang on the port's net, so no clock tree is built"
  }

  # Check that every net of the clock network carries extracted parasitics
  # An estimate is not annotated, so the check needs a routed database.
  set nets [network_nets [concat $flops $macros $latches]]
  set bare {}
  foreach net [expr {$routed ? $nets : {}}] {
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {![llength $drivers]} {
      set drivers [get_property [get_clocks $clock] sources]
    }
    foreach driver $drivers {
      if {![sta::parasitics_annotated $driver [sta::cmd_scene]]} {
        lappend bare [get_full_name $net]
        break
      }
    }
  }
  if {[llength $bare]} {
    fail "$clock: [llength $bare] of [llength $nets] clock nets without parasitics, first [lindex $bare 0]"
  }

  set registers [concat $flops $latches]
  set times [lmap pin $registers {latency $pin}]
  set times [lsearch -all -inline -not -exact $times {}]
  set mean [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : 0.0}]
  summary $clock flops $flops $mean
  summary $clock latches $latches $mean
  set ports {}
  foreach pin $registers {
    if {[dict exists $on_ports [get_full_name [get_cells -of_objects $pin]]]} {
      lappend ports $pin
    }
  }
  summary $clock ports $ports $mean
  summary $clock macros $macros $mean

  # Count the cells that drive the clock network
  set kinds {}
  set area 0.0
  foreach net $nets {
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set master [$inst getMaster]
      dict incr kinds [expr {[string match ICG* [$master getName]] ? "gates" : "buffers"}]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  puts [format "%-8s tree cells: %s, %.1f um2" $clock [join [lmap {kind count} $kinds {list $count $kind}] ", "] $area]
}

finish
