# Clock tree
source [file dirname [info script]]/corners.tcl
read_db $run/8_scan_stitch.odb

# Keep the padding of detailed placement
set_placement_padding -global -left 1 -right 1
set_dont_use $dont_use_cells
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Estimate clock wires as M5, where the tree is routed, and not at the
# platform's average of all layers, which is 2.7 times as resistive
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the macros off the clock nets
# The tree builder would put all 22 macros on a macro tree of their own and
# clock them well before their registers. They are hung on the register tree
# once it is built.
set hung {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict set hung $inst [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# Split each clock gate by the places of its registers
# A gate of a 144-bit register drives flops across the band. The registers
# are halved along the longer side until no group holds more than 24, and
# each group gets its own copy of the gate, an LVT ICGx2 near them. Its
# subtree is then two buffers deep, and the tree builder balances the gated
# registers against the ungated ones.
set group_size 24
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
proc split_groups {sinks} {
  global group_size
  if {[llength $sinks] <= $group_size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] [split_groups [lrange $sorted $half end]]]
}

set copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set index 0
  foreach group [split_groups $sinks] {
    set copy $gate
    if {$index > 0} {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy_$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_copy_$index"]
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
      incr copies
    }
    $copy swapMaster $gate_master
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "cts: $copies clock gate copies"

# Buffer the enables of the copies and legalize them
# scan_en is freed for the repair, since the copies' SE pins hang on its
# net and repair leaves a constant net unbuffered.
global_connect
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement {60 60}

# Build the trees of clk and cfg_clk
# LVT buffers keep the insertion delay down. Small leaf clusters keep the
# clock pins within the clock slew limit.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 20 -repair_clock_nets

# Find the leaf nets of a tree, below its root through buffers only
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        # Dummy loads that balance the tree drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[regexp {^(SDFH|DFF|DHL|DLL)} [$master getName]]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Hang each macro on the nearest leaf of the register tree
# Every leaf of the tree is balanced to the register arrival, so the macro is
# clocked with the registers that launch its inputs and capture its outputs.
set leaves {}
dict for {inst entry} $hung {
  lassign $entry pin root
  if {![dict exists $leaves $root]} {
    dict set leaves $root [leaf_nets $root]
  }
  lassign [pin_center $pin] x y
  set best $root
  set best_distance -1
  foreach net [dict get $leaves $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [pin_center $driver] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "cts: %s on %s, %.1f um from its driver" [$inst getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Legalize the tree
estimate_parasitics -placement
detailed_placement -max_displacement {60 60}

# Time against the built tree
# The SDC counts the port budgets from the mean register arrival once the
# tree is built, so it is read again here.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Nets of the clk tree with the place and arrival of their driver
set root [[$block findBTerm clk] getNet]
set tree {}
set tree_nets [list $root]
set pending [list $root]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
        lappend tree_nets [$output getNet]
        lassign [$output getAvgXY] found x y
        lappend tree [list [$output getNet] $x $y [arrival $output]]
      }
    }
  }
}

# Mean arrival at the registers of clk
set times {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend times [get_property $pin arrival_max_rise]
  }
}
set target [mean_of $times]
puts [format "cts: %d registers of clk arrive at %.1f ps on average, from %.1f to %.1f ps" [llength $times] $target \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]

# Macro clock pins to trim and the pins whose arrival they set
set trimmed {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set clock_pin [$inst findITerm clk]
    dict set trimmed $inst [list $clock_pin [list $clock_pin] 0]
  }
}

proc measure {inst} {
  global trimmed
  return [mean_of [lmap iterm [lindex [dict get $trimmed $inst] 1] {arrival $iterm}]]
}

# Buffer the long stubs of the macros
# A macro whose clock pin lies far from its leaf, such as a check-byte
# strip's, gets a buffer of its own beside the pin, so that the long wire is
# driven by a strong cell.
set tolerance 10.0
set stub_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach inst $macros {
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found x y
  lassign [[[$clock_pin getNet] getFirstOutput] getAvgXY] found driver_x driver_y
  if {abs([arrival $clock_pin] - $target) > $tolerance && abs($driver_x - $x) + abs($driver_y - $y) > 30 * $dbu} {
    set stub [odb::dbInst_create $block $stub_master "[$inst getName]_clock_buffer"]
    $stub setLocation $x $y
    $stub setPlacementStatus PLACED
    set stub_net [odb::dbNet_create $block "[$inst getName]_clock"]
    $stub_net setSigType CLOCK
    set source_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $stub_net
    [$stub findITerm Y] connect $stub_net
    [$stub findITerm A] connect $source_net
    dict set trimmed $inst [list [$stub findITerm A] [list $clock_pin] 0]
  }
}
estimate_parasitics -placement

# Bring the macros to the register mean
# In rounds, each macro that is still off the mean moves to the untried net
# of the tree whose predicted arrival is nearest, and a move that measures
# worse is taken back. The prediction adds the wire from the net's driver at
# the rate seen on the present connection.
set tried {}
for {set round 1} {$round <= 4} {incr round} {
  set moves {}
  dict for {inst entry} $trimmed {
    lassign $entry sink registers reach
    set measured [measure $inst]
    if {abs($measured - $target) <= $tolerance} {
      continue
    }
    lassign [$sink getAvgXY] found x y
    set driver [[$sink getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set length [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    set driver_arrival [arrival $driver]
    set rate [expr {$length > 0 ? max(0.0, ([arrival $sink] - $driver_arrival) / $length) : 0.0}]
    set best ""
    set best_error [expr {abs($measured - $target)}]
    foreach candidate $tree {
      lassign $candidate net net_x net_y net_arrival
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {($reach > 0 && $distance > $reach) || ([dict exists $tried $inst] && $net in [dict get $tried $inst])} {
        continue
      }
      set predicted [expr {$measured - $driver_arrival + $net_arrival + $rate * ($distance - $length)}]
      if {abs($predicted - $target) < $best_error} {
        set best $net
        set best_error [expr {abs($predicted - $target)}]
      }
    }
    if {$best ne ""} {
      dict lappend tried $inst $best
      lappend moves [list $inst [$sink getNet] [expr {abs($measured - $target)}]]
      $sink disconnect
      $sink connect $best
    }
  }
  if {![llength $moves]} {
    break
  }
  estimate_parasitics -placement

  # Take back the moves that measure worse
  set undone 0
  foreach move $moves {
    lassign $move inst previous error
    if {abs([measure $inst] - $target) > $error} {
      set sink [lindex [dict get $trimmed $inst] 0]
      $sink disconnect
      $sink connect $previous
      incr undone
    }
  }
  if {$undone} {
    estimate_parasitics -placement
  }
  puts "cts: round $round, [llength $moves] macros moved, $undone moves taken back"
}

# Report what is still off the mean
set off 0
dict for {inst entry} $trimmed {
  set late [expr {[measure $inst] - $target}]
  if {abs($late) > $tolerance} {
    incr off
  }
  if {[lsearch -exact $macros $inst] >= 0} {
    puts [format "cts: %s clock %.1f ps from the mean" [$inst getName] $late]
  }
}
puts "cts: $off of [dict size $trimmed] macros more than $tolerance ps from the mean"

# Legalize the stub buffers and keep the tree
detailed_placement -max_displacement {60 60}
global_connect
write_db $run/9_cts_tree.odb
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup with scan held off, then hold with scan_en free
# Leaving scan_en free times the shift paths from each flop's QN to the next
# SI in the same session, at both corners, so that they get hold repair too.
# Sign-off holds scan_en by case analysis in each mode.
repair_timing -setup -repair_tns 0 -skip_last_gasp -max_passes 2
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement {60 60}
check_placement -verbose
global_connect

write_db $run/9_cts.odb

# Report the tree and the timing after repair
estimate_parasitics -placement
utl::redirectFileBegin $run/reports/cts.txt
report_clock_skew
report_clock_latency
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes ss -group_path_count 5 -format end
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
report_tns -min
report_checks -path_delay min -scenes ff -group_path_count 5 -format end
utl::redirectFileEnd
puts [exec cat $run/reports/cts.txt]
