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

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Tree cells, all LVT
# A BUFx5 and an ICGx4 take the same 34 ps at TT into the 20 fF of a leaf
# group, so gated and ungated registers arrive together. The macro clock pin
# loads 25 fF, and a BUFx12f drives it in about the time of a leaf driver.
set root_master [$db findMaster BUFx16f_ASAP7_75t_L]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set leaf_master [$db findMaster BUFx5_ASAP7_75t_L]
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set macro_master [$db findMaster BUFx12f_ASAP7_75t_L]

# Leaf groups hold at most 20 clock pins within 24 um
set group_size 20
set group_span [expr {24 * $dbu}]

proc center_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc span_of {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Midpoint of the bounding box, which evens out the wires to the far pins
proc middle_of {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Halve a list of {pin x y} across its longer side, at the median
proc halve {items} {
  lassign [span_of $items] width height
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Split clock pins into groups of at most group_size within group_span
proc leaf_groups {items} {
  global group_size group_span
  lassign [span_of $items] width height
  if {[llength $items] <= $group_size && max($width, $height) <= $group_span} {
    return [list $items]
  }
  lassign [halve $items] first second
  return [concat [leaf_groups $first] [leaf_groups $second]]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc place_at {inst x y} {
  global core
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Add a clock cell at a point, with a clock net of its own on its output
proc clock_cell {master name x y} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  place_at $inst $x $y
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [output_pin $inst] connect $net
  return $inst
}

proc move_pins {items net} {
  foreach item $items {
    set pin [lindex $item 0]
    $pin disconnect
    $pin connect $net
  }
}

proc pin_item {pin} {
  lassign [center_of [[$pin getInst] getBBox]] x y
  return [list $pin $x $y]
}

# Find the free spot nearest a pin on the south edge
# A clock pin over a macro has rows in the pin channels on either side of the
# macro and in the band above it, and the root buffer takes the nearest.
proc beside_pin {x y} {
  global block dbu
  set spots [list [list $x $y]]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && $x >= [$box xMin] && $x <= [$box xMax] && $y <= [$box yMin] + $dbu} {
      set spots [list [list [expr {[$box xMin] - 2 * $dbu}] [expr {[$box yMin] + $dbu}]] \
        [list [expr {[$box xMax] + 2 * $dbu}] [expr {[$box yMin] + $dbu}]] [list $x [expr {[$box yMax] + $dbu}]]]
    }
  }
  set free {}
  foreach spot $spots {
    lassign $spot spot_x spot_y
    set covered 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock] && $spot_x >= [$box xMin] && $spot_x <= [$box xMax] && $spot_y >= [$box yMin] && $spot_y <= [$box yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend free [list [expr {abs($spot_x - $x) + abs($spot_y - $y)}] $spot_x $spot_y]
    }
  }
  return [lrange [lindex [lsort -integer -index 0 $free] 0] 1 2]
}

# Buffer a trunk from a root to a tap
# Repeaters stand every 60 um along the straight line between them, so that
# no trunk wire loads its driver with more than about 15 fF.
proc trunk {port root tap} {
  global trunk_master dbu
  lassign [center_of [$root getBBox]] x0 y0
  lassign [center_of [$tap getBBox]] x1 y1
  set count [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / (60.0 * $dbu))}]
  set driver $root
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set repeater [clock_cell $trunk_master ${port}_trunk_$index \
      [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]]
    [$repeater findITerm A] connect [[output_pin $driver] getNet]
    set driver $repeater
  }
  [$tap findITerm A] connect [[output_pin $driver] getNet]
  return $count
}

# Bring one clock from its port to a tap among its leaf drivers
# A root buffer stands beside the port, and its trunk runs to the tap in the
# middle of the leaf drivers, which then hang on the tap's net.
proc tap_clock {port items} {
  global block root_master trunk_master
  set tap [clock_cell $trunk_master ${port}_tap {*}[middle_of $items]]
  move_pins $items [[output_pin $tap] getNet]
  set pin [$block findBTerm $port]
  set root [clock_cell $root_master ${port}_root {*}[beside_pin {*}[center_of [$pin getBBox]]]]
  [$root findITerm A] connect [$pin getNet]
  set repeaters [trunk $port $root $tap]
  puts "cts: $port enters a root buffer beside its pin and reaches its tap through $repeaters trunk repeaters"
  return [[output_pin $tap] getNet]
}

# Take the macros off the clock
# Each macro gets a driver of its own beside its clock pin once the tree
# stands.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend macros $inst
  }
}

# Split each clock gate into copies beside their registers
# Every copy drives its group directly, so a gated register lies one gate
# below the tree, as an ungated one lies one leaf buffer below.
set leaves {}
set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set clock_net [[$gate findITerm CLK] getNet]
  set gated [[$gate findITerm GCLK] getNet]
  $gated setSigType CLOCK
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [pin_item $iterm]
    }
  }
  set index 0
  foreach group [leaf_groups $sinks] {
    if {$index == 0} {
      $gate swapMaster $gate_master
      set copy $gate
    } else {
      set copy [clock_cell $gate_master "[$gate getName]_copy_$index" 0 0]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      move_pins $group [[output_pin $copy] getNet]
      incr gate_copies
    }
    place_at $copy {*}[middle_of $group]
    dict lappend leaves [[lindex [$clock_net getBTerms] 0] getName] [pin_item [$copy findITerm CLK]]
    incr index
  }
}
puts "cts: $gate_copies clock gate copies"

# Give each group of ungated registers a leaf buffer
set leaf_count 0
foreach port {clk cfg_clk} {
  set net [[$block findBTerm $port] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [pin_item $iterm]
    }
  }
  foreach group [leaf_groups $sinks] {
    set buffer [clock_cell $leaf_master "${port}_leaf_$leaf_count" {*}[middle_of $group]]
    move_pins $group [[output_pin $buffer] getNet]
    dict lappend leaves $port [pin_item [$buffer findITerm A]]
    incr leaf_count
  }
}
puts "cts: $leaf_count leaf buffers"

# Build the branches from each tap to the leaf drivers
# The tree builder treats the gate copies' and leaf buffers' clock inputs as
# its sinks and balances them. It sees only the tap nets, so it leaves the
# trunk and the leaf groups as they are.
set tap_nets [lmap port {clk cfg_clk} {tap_clock $port [dict get $leaves $port]}]
global_connect
detailed_placement -max_displacement {60 60}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable -sink_clustering_size 12 \
  -sink_clustering_max_diameter 40 -apply_ndr none

# Give the trunk nets double spacing
# Only the trunks get a non-default rule. On the first tree 1,030 clock nets
# had one, and the detailed router's first pass on a window of the band took
# 2.8 times as long as without them.
create_ndr -name clock_trunk -spacing {*2} -width {*1}
foreach net [$block getNets] {
  if {[string match *_root_clk [$net getName]] || [string match *_trunk_*_clk [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# Split the long branch nets
# A branch net that spans more than 100 um (width plus height) gets a
# BUFx12f in the middle of each part of its sinks within 50 um. On the first
# tree one such net spread 8 leaf buffers over 108 x 83 um across the tag
# macros: its 79 ps of slew at SS grew to 298 ps with the global route's
# detours, which clocked tag macros 0 and 1 and 150 registers 110 ps late.
set split_span [expr {100 * $dbu}]
set split_count 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set items {}
  set ends {}
  foreach iterm [$net getITerms] {
    set item [pin_item $iterm]
    lappend ends $item
    if {[$iterm isInputSignal]} {
      lappend items $item
    }
  }
  lassign [span_of $ends] width height
  if {[llength $items] < 2 || $width + $height <= $split_span} {
    continue
  }
  set group_size 1000
  set group_span [expr {50 * $dbu}]
  set index 0
  foreach group [leaf_groups $items] {
    set buffer [clock_cell $trunk_master "[$net getName]_split_$index" {*}[middle_of $group]]
    move_pins $group [[output_pin $buffer] getNet]
    [$buffer findITerm A] connect $net
    incr index
  }
  incr split_count $index
}
set group_size 20
set group_span [expr {24 * $dbu}]
puts "cts: $split_count buffers split long branch nets"

# Give each macro a driver beside its clock pin
# The driver stands just outside the macro edge that holds the pin, and
# hangs first on the nearest net that drives leaf drivers. Its final net is
# chosen by arrival once the tree is estimated.
proc nearest_net {nets x y} {
  set best ""
  set best_distance -1
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [center_of [[$iterm getInst] getBBox]] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

set clk_leaves [lmap item [dict get $leaves clk] {lindex $item 0}]
set leaf_nets {}
foreach pin $clk_leaves {
  dict set leaf_nets [[$pin getNet] getName] [$pin getNet]
}
set leaf_nets [dict values $leaf_nets]
set macro_drivers {}
foreach macro $macros {
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] found x y
  set box [$macro getBBox]
  set gap [expr {$dbu + [$macro_master getWidth]}]
  if {abs($y - [$box yMax]) < $dbu} {
    set y [expr {[$box yMax] + $gap}]
  } elseif {abs($y - [$box yMin]) < $dbu} {
    set y [expr {[$box yMin] - $gap}]
  } elseif {abs($x - [$box xMax]) < $dbu} {
    set x [expr {[$box xMax] + $gap}]
  } else {
    set x [expr {[$box xMin] - $gap}]
  }
  set name [string map {\\ {} [ _ ] {} . _} [$macro getName]]
  set driver [clock_cell $macro_master ${name}_clock_driver $x $y]
  $pin connect [[output_pin $driver] getNet]
  [$driver findITerm A] connect [nearest_net $leaf_nets $x $y]
  dict set macro_drivers $macro $driver
}

# Legalize the tree
global_connect
detailed_placement -max_displacement {60 60}

# Estimate the tree
# An ideal clock net gets no wire estimate, so the clocks are propagated
# first.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc spread {label times} {
  puts [format "cts: %-28s %5d pins, %6.1f to %6.1f ps, mean %6.1f ps" $label [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean_of $times]]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Register clock pins below each leaf and macro driver of the clk tree
set below {}
foreach pin $clk_leaves {
  set pins {}
  foreach sink [[[output_pin [$pin getInst]] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      lappend pins [sta_pin $sink]
    }
  }
  dict set below leaf [$pin getInst] $pins
}
dict for {macro driver} $macro_drivers {
  dict set below macro $driver [list [sta_pin [$macro findITerm clk]]]
}

proc register_mean {} {
  global below
  set times {}
  dict for {inst pins} [dict get $below leaf] {
    foreach pin $pins {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  return [mean_of $times]
}

proc spread_of {kind} {
  global below
  set times {}
  dict for {inst pins} [dict get $below $kind] {
    foreach pin $pins {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean_of $times]]
}

# Rehook macro drivers by measured arrival
# The branch nets that the tree builder leaves spread by about 70 ps at SS,
# and the nearest one is often a late one. Every macro driver more than 10 ps
# off the register mean moves its input to the branch net within reach whose
# arrival brings the macro closest to the mean. A branch net takes at most
# three new drivers, so that its own arrival barely moves. Leaf drivers stay
# on the branches the tree builder gave them: rehooked as well, they moved
# by hundreds a round without settling, neighbouring groups landed on
# unrelated branches, and hold repair then added 3,670 delay cells.
proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc branch_nets {} {
  global clk_leaves
  set pins {}
  foreach pin $clk_leaves {
    dict lappend pins [[$pin getNet] getName] $pin
  }
  set branches {}
  dict for {name members} $pins {
    set net [[lindex $members 0] getNet]
    set points [lmap pin $members {lrange [pin_item $pin] 1 2}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend points [lrange [pin_item $iterm] 1 2]
      }
    }
    dict set branches $name [list $net [mean_of [lmap pin $members {arrival $pin}]] $points]
  }
  return $branches
}

proc rehook {kind reach} {
  global below dbu
  estimate_parasitics -placement
  set target [register_mean]
  set branches [branch_nets]
  set taken {}
  set moved 0
  dict for {inst pins} [dict get $below $kind] {
    set late [expr {[mean_of [lmap pin $pins {get_property $pin arrival_max_rise}]] - $target}]
    if {abs($late) <= 10.0} {
      continue
    }
    set input [clock_input $inst]
    set wanted [expr {[arrival $input] - $late}]
    lassign [center_of [$inst getBBox]] x y
    set best ""
    set best_error [expr {abs($late) - 5.0}]
    dict for {name branch} $branches {
      lassign $branch net time points
      if {$net eq [$input getNet] || ([dict exists $taken $name] && [dict get $taken $name] >= 3)} {
        continue
      }
      set distance [tcl::mathfunc::min {*}[lmap point $points {
        expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}}]]
      set error [expr {abs($time - $wanted)}]
      if {$distance <= $reach * $dbu && $error < $best_error} {
        set best $name
        set best_error $error
      }
    }
    if {$best ne ""} {
      $input disconnect
      $input connect [lindex [dict get $branches $best] 0]
      dict incr taken $best
      incr moved
    }
  }
  return $moved
}

# Size late drivers up towards the register mean
# A driver is only ever made larger. Shrunk to BUFx2 under twelve registers,
# the early groups of the first tree already had 79 ps of slew at SS, and
# with global-route wires they came out up to 140 ps late. Early groups are
# left to the rehook above.
set ladders {
  buffer {BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f}
  gate {ICGx4 ICGx5}
  macro {BUFx12f BUFx16f}
}
set tolerance 4.0
proc trim {kind} {
  global below ladders tolerance db
  estimate_parasitics -placement
  set target [register_mean]
  set moved 0
  dict for {inst pins} [dict get $below $kind] {
    set late [expr {[mean_of [lmap pin $pins {get_property $pin arrival_max_rise}]] - $target}]
    if {$late <= $tolerance} {
      continue
    }
    set master [[$inst getMaster] getName]
    set ladder [expr {$kind eq "macro" ? "macro" : ([string match ICG* $master] ? "gate" : "buffer")}]
    set sizes [dict get $ladders $ladder]
    set index [expr {[lsearch -exact $sizes [regsub {_ASAP7.*} $master {}]] + 1}]
    if {$index < 1 || $index >= [llength $sizes]} {
      continue
    }
    $inst swapMaster [$db findMaster [lindex $sizes $index]_ASAP7_75t_L]
    incr moved
  }
  return $moved
}

proc report_round {label moved} {
  estimate_parasitics -placement
  lassign [spread_of leaf] low high mean
  puts [format "cts: %s, %d drivers changed, registers %.1f to %.1f ps, mean %.1f ps" $label $moved $low $high $mean]
}

# Balance the leaf drivers, then the macro drivers
report_round "leaf trim 1" [trim leaf]
report_round "leaf trim 2" [trim leaf]
report_round "macro rehook" [rehook macro 50]
report_round "macro trim 1" [trim macro]
report_round "macro trim 2" [trim macro]

# Report the arrival at SS by kind of leaf driver
spread "leaf driver inputs" [lmap pin $clk_leaves {arrival $pin}]
set kinds {}
dict for {inst pins} [dict get $below leaf] {
  set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gated" : "ungated"}]
  dict lappend kinds $kind {*}[lmap pin $pins {get_property $pin arrival_max_rise}]
}
dict for {kind times} $kinds {
  spread "$kind registers" $times
}
set register_mean [register_mean]
dict for {macro driver} $macro_drivers {
  puts [format "cts: %s clock %.1f ps from the register mean" [$macro getName] [expr {[arrival [$macro findITerm clk]] - $register_mean}]]
}

# Legalize the resized drivers
detailed_placement -max_displacement {60 60}
estimate_parasitics -placement

# Buffer the enables of the gate copies and legalize
# scan_en is freed for the repair, since the copies' SE pins hang on its
# net and repair leaves a constant net unbuffered.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement {60 60}
global_connect
write_db $run/9_cts_tree.odb

# Time against the built tree
# The SDC counts the port budgets from the mean register arrival once the
# tree is built, so it is read again here, on the tree's wire estimate.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup with scan held off, then hold with scan_en free
# Leaving scan_en free times the shift paths from each flop's QN to the next
# SI, and the scan inputs to the first flops, in the same session at both
# corners, so that they get hold repair too. Sign-off holds scan_en by case
# analysis in each mode. Setup repair works on every failing endpoint: with
# the worst path only (two passes), setup fell from -32.8 ps at detailed
# placement to -89.5 ps here and -193.4 ps at global routing.
repair_timing -setup -repair_tns 100
repair_hold 10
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
