# Scan chains
source [file dirname [info script]]/kit.tcl
read_db $run/7_detail_place.odb

# Keep the padding of detailed placement
set_placement_padding -global -left 1 -right 1
set_dont_use $dont_use_cells
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]

# Find the clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distance along a Hilbert curve of 1024 by 1024 steps over the die
# Cells that lie close on the curve lie close on the die, so that a piece of
# the curve is a compact region and its order is a short path through it.
set die [$block getDieArea]
set curve_size 1024
set curve_step [expr {max([$die dx], [$die dy]) / double($curve_size)}]
proc curve_index {point} {
  global curve_size curve_step
  set x [expr {min($curve_size - 1, int([lindex $point 0] / $curve_step))}]
  set y [expr {min($curve_size - 1, int([lindex $point 1] / $curve_step))}]
  set index 0
  for {set s [expr {$curve_size / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$curve_size - 1 - $x}]
        set y [expr {$curve_size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Collect the scan flops by clock domain
set flops {}
set unchained {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port in {clk cfg_clk}} {
    dict lappend flops $port $inst
  } else {
    lappend unchained [list [$inst getName] "clock not traced to clk or cfg_clk"]
  }
}
puts "scan_stitch: [llength [dict get $flops clk]] clk flops, [llength [dict get $flops cfg_clk]] cfg_clk flops"

# Find the flop that a synchronizer's first stage feeds, through buffers and inverters
proc second_stage {first} {
  set found {}
  set pending [list [[$first findITerm QN] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV)} $master] && [$iterm isInputSignal]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

# Keep each synchronizer's first stage right before its second stage
# The first stage then feeds only the next flop, and no chain ends on it.
proc units_of {insts} {
  set seconds {}
  foreach inst $insts {
    if {[string match *first_stage* [$inst getName]]} {
      set second [second_stage $inst]
      if {$second eq ""} {
        error "scan_stitch: [$inst getName] feeds no single flop"
      }
      dict set seconds $inst $second
    }
  }
  set followers [dict values $seconds]
  set units {}
  foreach inst $insts {
    if {$inst in $followers} {
      continue
    }
    set members [list $inst]
    if {[dict exists $seconds $inst]} {
      lappend members [dict get $seconds $inst]
    }
    lappend units [list [curve_index [center_of $inst]] $members]
  }
  return [lsort -integer -index 0 $units]
}

# Order the cfg_clk flops into one block
# The block sits inside a chain between two lockup latches, so that no chain
# starts or ends in the cfg_clk domain. The scan ports are timed against clk,
# and a cfg_clk register at a chain's end would meet them only across the
# crossing's maximum delay.
set cfg_members {}
set cfg_x 0
set cfg_y 0
foreach unit [units_of [dict get $flops cfg_clk]] {
  foreach inst [lindex $unit 1] {
    lappend cfg_members $inst
    lassign [center_of $inst] x y
    set cfg_x [expr {$cfg_x + $x}]
    set cfg_y [expr {$cfg_y + $y}]
  }
}
set cfg_center [list [expr {$cfg_x / [llength $cfg_members]}] [expr {$cfg_y / [llength $cfg_members]}]]

# Order all units along the curve, with the cfg_clk block at its centroid
set units [units_of [dict get $flops clk]]
lappend units [list [curve_index $cfg_center] $cfg_members cfg_block]
set units [lsort -integer -index 0 $units]
set total 0
foreach unit $units {
  incr total [llength [lindex $unit 1]]
}

# Cut the curve into chains of nearly equal length
set chains {}
set chain {}
set count 0
set target [expr {double($total) / $chain_count}]
foreach unit $units {
  lappend chain $unit
  incr count [llength [lindex $unit 1]]
  if {[llength $chains] < $chain_count - 1 && $count >= round($target * ([llength $chains] + 1))} {
    lappend chains $chain
    set chain {}
  }
}
lappend chains $chain

# Swap the cfg_clk block inward where it would start or end a chain
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  if {[lindex $chain 0 2] eq "cfg_block"} {
    set chain [list [lindex $chain 1] [lindex $chain 0] {*}[lrange $chain 2 end]]
  }
  if {[lindex $chain end 2] eq "cfg_block"} {
    set chain [list {*}[lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
  }
  lset chains $index $chain
}

# Find the net that a scan input reaches through its port buffers
proc input_net {port {follow 1}} {
  global block buffer_master dbu
  set net [[$block findBTerm $port] getNet]
  while {$follow} {
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    } else {
      break
    }
  }

  # Give a port that has no buffer yet one of its own beside the pin
  # The new names leave out the port's brackets, because the parasitics of an
  # instance named scan_in[0]_buffer were not matched to it on reading back.
  if {[llength [$net getBTerms]]} {
    set pin [[$block findBTerm $port] getBBox]
    set base [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block $buffer_master "${base}_buffer"]
    $buffer setLocation [$pin xMin] [expr {[$pin yMax] + $dbu}]
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block "${base}_buffered"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set net $buffered
  }
  return $net
}

# Find the pin that a tied scan output reaches back to, and free it
proc output_pin {port} {
  global block
  set load [[$block findBTerm $port] getNet]
  set net $load
  set pin NULL
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan_stitch: $port is not driven through a buffer from a tie cell"
    }
    set inst [$driver getInst]
    if {[string match TIE* [[$inst getMaster] getName]] && $pin ne "NULL"} {
      $pin disconnect
      if {[llength [$net getITerms]] <= 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
      return $pin
    }
    set pin [$inst findITerm A]
    set net [$pin getNet]
  }
}

proc output_of {inst} {
  set pin [$inst findITerm QN]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm Q]
  }
  return [$pin getNet]
}

proc input_of {inst} {
  set pin [$inst findITerm SI]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm D]
  }
  return $pin
}

# Add a lockup latch on the launching clock after a crossing
proc lockup_after {launch name} {
  global block lockup_master
  set latch [odb::dbInst_create $block $lockup_master $name]
  lassign [$launch getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  [$latch findITerm D] connect [output_of $launch]
  [$latch findITerm Q] connect [odb::dbNet_create $block "${name}_out"]
  return $latch
}

proc distance {from to} {
  global dbu
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
}

proc port_center {port} {
  global block
  set box [[$block findBTerm $port] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Stitch each chain from its scan input to its scan output
# scan_en always takes a port buffer of its own for the scan output gates,
# because the clock tree clean-up rebuilds every other buffer of its tree
# from that one. Repair can leave a single wire buffer on the port's net,
# and following it would leave the port without one.
set scan_enable [input_net scan_en 0]
set table_rows {}
set report {}
set lockups {}
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_in "scan_in\[$index\]"
  set scan_out "scan_out\[$index\]"

  # Run the chain in the direction that needs the shorter wires to its pins
  set members {}
  foreach unit [lindex $chains $index] {
    lappend members {*}[lindex $unit 1]
  }
  set forward [expr {[distance [port_center $scan_in] [center_of [lindex $members 0]]] + \
    [distance [center_of [lindex $members end]] [port_center $scan_out]]}]
  set backward [expr {[distance [port_center $scan_in] [center_of [lindex $members end]]] + \
    [distance [center_of [lindex $members 0]] [port_center $scan_out]]}]
  set chain [lindex $chains $index]
  if {$backward < $forward} {
    set chain [lreverse $chain]
  }

  # List the elements, with a lockup latch at each change of clock
  set elements {}
  set clock clk
  foreach unit $chain {
    set unit_clock [expr {[lindex $unit 2] eq "cfg_block" ? "cfg_clk" : "clk"}]
    set unit_members [lindex $unit 1]
    if {$unit_clock ne $clock} {
      set name "scan_lockup_into_$unit_clock"
      lappend elements [list lockup $name $clock]
      set clock $unit_clock
    }
    foreach inst $unit_members {
      lappend elements [list flop $inst $clock]
    }
  }

  # Connect the elements in order
  set net [input_net $scan_in]
  set previous [port_center $scan_in]
  set length 0.0
  set position 0
  set flop_count 0
  set latch_count 0
  set launch NULL
  foreach element $elements {
    lassign $element kind item element_clock
    if {$kind eq "lockup"} {
      set inst [lockup_after $launch $item]
      lappend lockups $item
      incr latch_count
    } else {
      set inst $item
      set pin [input_of $inst]
      $pin disconnect
      $pin connect $net
      incr flop_count
    }
    set length [expr {$length + [distance $previous [center_of $inst]]}]
    set previous [center_of $inst]
    set net [output_of $inst]
    set inverting [expr {$kind eq "flop" ? 1 : 0}]
    lappend table_rows [list $index $position $inst $element_clock $inverting]
    incr position
    set launch $inst
  }

  # Gate the scan output with scan_en
  # The last flop of a chain may have no reset, so the gate holds scan_out low
  # outside shift, as the RTL ties it, and no unknown leaves the tile.
  set pin [output_pin $scan_out]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  $gate setLocation {*}[[$pin getInst] getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm Y] connect $gated
  $pin connect $gated
  set length [expr {$length + [distance $previous [port_center $scan_out]]}]
  lappend report [list $index $flop_count $latch_count $flop_count $length]
}
# Every scan flop must now take its scan input from another element
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    lappend unchained [list [$inst getName] "scan input still on its own output"]
  }
}

# Repair the new wires, then legalize the latches and port buffers
# scan_en is freed for the repair, which leaves a constant net unbuffered.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement {60 60}
check_placement -verbose
global_connect

write_db $run/8_scan_stitch.odb

# Write the chain table with the cells as repaired
set table [open $run/scan_chains.tsv w]
puts $table "chain\tposition\tinstance\tcell\tclock\tinverting"
foreach row $table_rows {
  lassign $row index position inst element_clock inverting
  puts $table "$index\t$position\t[$inst getName]\t[[$inst getMaster] getName]\t$element_clock\t$inverting"
}
close $table

# Report the chains
set file [open $run/reports/scan_chains.txt w]
puts $file [format "%-5s %6s %7s %10s %12s" chain flops latches inversions "wire (um)"]
foreach row $report {
  puts $file [format "%-5d %6d %7d %10d %12.0f" {*}$row]
}
set lengths [lmap row $report {lindex $row 1}]
puts $file "flops on chains [tcl::mathop::+ {*}$lengths], shortest [tcl::mathfunc::min {*}$lengths], longest [tcl::mathfunc::max {*}$lengths]"
puts $file "lockup latches: [join $lockups {, }]"
puts $file "flops not on a chain: [llength $unchained]"
foreach item $unchained {
  puts $file "  [join $item {: }]"
}
close $file
puts [exec cat $run/reports/scan_chains.txt]
if {[llength $unchained]} {
  error "scan_stitch: [llength $unchained] scan flops are not on a chain"
}
