# Clock tree clean-up
# The clock tree stage's script for both revisions: flow/cts.tcl, then four
# steps that give back area and room in the band. With flow/cts.tcl alone the
# class-of-service revision read 50.6% utilization, 60.7% band density and a
# densest band window of 77.3% at global routing, and the base's routed tile
# a densest band window of 74.3%.
#
# 0. Clock gate copies with few registers join a neighbouring copy of the
#    same gate where the two still form a leaf group of the tree of flow/cts.tcl.
# 1. The scan enable gets a tree of its own. Repair of slew and load had
#    buffered it as a string of 661 BUFx16f, 35 levels deep, about 210 um2,
#    for a net that sign-off holds constant in both modes, so that only its
#    slew counts.
# 2. The chains are put in clock order. Each stretch of a chain between
#    lockup latches keeps its flops, but the flops behind one leaf driver
#    (a clock gate copy or a leaf buffer) follow each other, the leaf drivers
#    in the order of the mean place of their flops on the chain, and the
#    flops of each from the one nearest the last. Of the 13,000 shift paths of the chains
#    in curve order, 8,900 crossed from one leaf driver to another, and hold
#    repair put 1,094 delay cells on them.
# 3. Cells in the densest windows of the band get wider padding and are
#    legalized again, which moves some of them out of those windows.
#
# Hold is then repaired again, as in flow/cts.tcl, and the stage writes
# the clock tree database and its chain table afresh.
source [file dirname [info script]]/cts.tcl

proc tidy_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  return [expr {$area / 1e6}]
}
proc tidy_master {inst} {
  return [[$inst getMaster] getName]
}
proc tidy_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc tidy_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc tidy_remove {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
}
puts [format "cts_tidy: cell area %.1f um2 after the tree of flow/cts.tcl" [tidy_area]]

# 0. Small clock gate copies
# Halving a gate's registers by place leaves copies with few registers where
# they spread. A copy with fewer than 8 hands them to the copy of the same
# gate with which they form the smallest group that is still a leaf group
# (at most 20 clock pins within 24 um), that copy moves to the middle of its
# group, and clock cells left without a load go.
proc tidy_sinks {inst} {
  set items {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [pin_item $iterm]
    }
  }
  return $items
}
proc tidy_prune {net} {
  while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [tidy_driver $net]
    if {$driver eq ""} {
      return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm [expr {[string match ICG* [tidy_master $inst]] ? "CLK" : "A"}]] getNet]
    tidy_remove $inst
    odb::dbNet_destroy $net
    set net $input
  }
}
set families {}
foreach inst [$block getInsts] {
  if {[string match ICG* [tidy_master $inst]]} {
    dict lappend families [[[$inst findITerm ENA] getNet] getName] $inst
  }
}
set merged 0
set copies_before 0
dict for {enable members} $families {
  incr copies_before [llength $members]
  set sinks {}
  foreach inst $members {
    dict set sinks $inst [tidy_sinks $inst]
  }
  while {1} {
    set small [lsort -integer -index 1 [lmap inst [dict keys $sinks] {list $inst [llength [dict get $sinks $inst]]}]]
    set done 1
    foreach pair $small {
      lassign $pair inst count
      if {$count >= 8} {
        break
      }
      set best ""
      set best_span -1
      dict for {other items} $sinks {
        if {$other eq $inst || [llength $items] + $count > $group_size} {
          continue
        }
        set union [concat $items [dict get $sinks $inst]]
        set union_span [tcl::mathfunc::max {*}[span_of $union]]
        if {$union_span <= $group_span && ($best_span < 0 || $union_span < $best_span)} {
          set best $other
          set best_span $union_span
        }
      }
      if {$best eq ""} {
        continue
      }
      set items [dict get $sinks $inst]
      move_pins $items [[$best findITerm GCLK] getNet]
      set union [concat [dict get $sinks $best] $items]
      place_at $best {*}[middle_of $union]
      dict set sinks $best $union
      dict unset sinks $inst
      set clock_net [[$inst findITerm CLK] getNet]
      set gated [[$inst findITerm GCLK] getNet]
      tidy_remove $inst
      odb::dbNet_destroy $gated
      tidy_prune $clock_net
      incr merged
      set done 0
      break
    }
    if {$done} {
      break
    }
  }
}
puts "cts_tidy: $merged of $copies_before clock gates and copies merged into a neighbouring copy"

# 1. Scan enable tree
# Every buffer that repair put on the scan enable goes; the port buffer that
# scan stitching gave the scan output gates stays. Its loads are split
# into groups of at most 48 pins within 28 um, each driven by a BUFx4f at the
# middle of its group, and the drivers of each level are grouped again, by 8
# within 60 um under a BUFx8 and by 8 within 200 um under a BUFx12f, until
# at most four drivers hang on the port's net. Slew is then repaired
# as in the other stages.
set se_top [[$block findBTerm scan_en] getNet]
set se_port_buffer [$block findInst scan_en_buffer]
if {$se_port_buffer eq "NULL" || [[[$se_port_buffer findITerm A] getNet] getName] ne [$se_top getName]} {
  error "cts_tidy: scan_en has no port buffer"
}
set se_sinks {}
set se_buffers {}
set queue [list $se_top]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$inst eq $se_port_buffer} {
      continue
    }
    if {[string match BUF* [tidy_master $inst]]} {
      lappend se_buffers $inst
      lappend queue [[$inst findITerm Y] getNet]
    } else {
      lappend se_sinks $iterm
    }
  }
}
foreach iterm $se_sinks {
  $iterm disconnect
}
set se_removed_area 0.0
foreach inst $se_buffers {
  set master [$inst getMaster]
  set se_removed_area [expr {$se_removed_area + [$master getWidth] * [$master getHeight] / 1e6}]
  set out [[$inst findITerm Y] getNet]
  tidy_remove $inst
  if {$out ne $se_top} {
    odb::dbNet_destroy $out
  }
}
puts [format "cts_tidy: scan enable: %d buffers removed (%.1f um2), %d loads" \
  [llength $se_buffers] $se_removed_area [llength $se_sinks]]

set se_levels {
  {BUFx4f_ASAP7_75t_L 48 28}
  {BUFx8_ASAP7_75t_L 8 60}
  {BUFx12f_ASAP7_75t_L 8 200}
}
set items [lmap iterm $se_sinks {pin_item $iterm}]
set level 0
set se_added 0
set se_added_area 0.0
while {[llength $items] > 4} {
  lassign [lindex $se_levels [expr {min($level, [llength $se_levels] - 1)}]] name size span
  set group_size $size
  set group_span [expr {$span * $dbu}]
  set master [$db findMaster $name]
  set drivers {}
  set index 0
  foreach group [leaf_groups $items] {
    set buffer [odb::dbInst_create $block $master "scan_en_tree_${level}_$index"]
    place_at $buffer {*}[middle_of $group]
    set net [odb::dbNet_create $block "scan_en_tree_${level}_${index}_net"]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      [lindex $item 0] connect $net
    }
    lappend drivers [pin_item [$buffer findITerm A]]
    incr index
    incr se_added
    set se_added_area [expr {$se_added_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  puts "cts_tidy: scan enable level $level: $index $name drivers"
  set items $drivers
  incr level
}
foreach item $items {
  [lindex $item 0] connect $se_top
}
set group_size 20
set group_span [expr {24 * $dbu}]
puts [format "cts_tidy: scan enable: %d buffers added (%.1f um2) in %d levels" $se_added $se_added_area $level]
global_connect
detailed_placement -max_displacement {60 60}

# 2. Chains in clock order
# A scan path's source is the net before any delay cell or buffer that serves
# that path alone; a port buffer stays, and so does a delay cell that a
# functional path shares. The new paths start at the flops' outputs.
proc tidy_scan_source {pin} {
  set cells {}
  set net [$pin getNet]
  while {1} {
    set driver [tidy_driver $net]
    if {$driver eq "" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(HB|BUF)} [tidy_master $inst]]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    if {[llength [$input getBTerms]]} {
      break
    }
    lappend cells $inst
    set net $input
  }
  return [list $net $cells]
}
# The net before every delay cell and buffer on the way back from a net
proc tidy_origin {net} {
  while {1} {
    set driver [tidy_driver $net]
    if {$driver eq "" || ![regexp {^(HB|BUF)} [tidy_master [$driver getInst]]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
proc tidy_leaf_driver {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

# The chain table of scan stitching (its copy, which the Makefile keeps) is
# read, checked against the database on every path, and written anew.
set table_path $run/scan_chains.tsv
set file [open $run/scan_chains_stitch.tsv]
set header [gets $file]
set rows {}
set element_clock {}
while {[gets $file line] >= 0} {
  lassign [split $line \t] chain position name cell clock inverting
  dict lappend rows $chain [list $name $clock $inverting]
  dict set element_clock $name $clock
}
close $file

set stripped {}
set stripped_count 0
set crossings_before 0
set crossings_after 0
set table {}
dict for {chain elements} $rows {
  # Units: one flop, or a synchronizer's first stage with the flop after it
  set units {}
  for {set index 0} {$index < [llength $elements]} {incr index} {
    lassign [lindex $elements $index] name clock inverting
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "cts_tidy: $name of chain $chain is not in the database"
    }
    if {[string match DLL* [tidy_master $inst]] || $clock ne "clk"} {
      lappend units [list fixed [list $inst]]
    } elseif {[string match *first_stage* $name]} {
      set next [$block findInst [lindex $elements [expr {$index + 1}] 0]]
      lappend units [list move [list $inst $next]]
      incr index
    } else {
      lappend units [list move [list $inst]]
    }
  }
  # Stretches of movable units, each with the pin after it
  set order {}
  set stretch {}
  lappend units [list end {}]
  foreach unit $units {
    lassign $unit kind members
    if {$kind eq "move"} {
      lappend stretch $members
      continue
    }
    if {[llength $stretch] > 1} {
      if {$kind eq "end"} {
        set exit [[$block findInst "scan_out_gate_$chain"] findITerm A]
      } else {
        set head [lindex $members 0]
        set exit [$head findITerm [expr {[string match DLL* [tidy_master $head]] ? "D" : "SI"}]]
      }
      # Leaf drivers in the order of the mean place of their flops on the
      # stretch, and the flops of each from the one nearest the last
      set groups {}
      set ranks {}
      set rank 0
      foreach members_here $stretch {
        set leaf [tidy_leaf_driver [lindex $members_here end]]
        dict lappend groups $leaf $members_here
        dict lappend ranks $leaf $rank
        incr rank
      }
      set keyed {}
      dict for {leaf ranks_here} $ranks {
        lappend keyed [list [expr {[tcl::mathop::+ {*}$ranks_here] / double([llength $ranks_here])}] $leaf]
      }
      set sorted {}
      set at [tidy_point [lindex $stretch 0 0]]
      foreach pair [lsort -real -index 0 $keyed] {
        set left [dict get $groups [lindex $pair 1]]
        while {[llength $left]} {
          set best 0
          set best_distance -1
          for {set i 0} {$i < [llength $left]} {incr i} {
            lassign [tidy_point [lindex $left $i 0]] x y
            set distance [expr {abs($x - [lindex $at 0]) + abs($y - [lindex $at 1])}]
            if {$best_distance < 0 || $distance < $best_distance} {
              set best $i
              set best_distance $distance
            }
          }
          set unit [lindex $left $best]
          lappend sorted $unit
          set at [tidy_point [lindex $unit end]]
          set left [lreplace $left $best $best]
        }
      }
      # Count the shift paths that cross leaf drivers, before and after
      foreach list [list $stretch $sorted] counter {crossings_before crossings_after} {
        for {set i 1} {$i < [llength $list]} {incr i} {
          if {[tidy_leaf_driver [lindex $list $i 0]] ne [tidy_leaf_driver [lindex $list [expr {$i - 1}] end]]} {
            incr $counter
          }
        }
      }
      # Sources of the stretch's scan inputs and of its exit
      set pins [lmap members_here $stretch {[lindex $members_here 0] findITerm SI}]
      lappend pins $exit
      lassign [tidy_scan_source [lindex $pins 0]] entry cells
      lappend stripped {*}$cells
      foreach pin [lrange $pins 1 end] members_here $stretch {
        lassign [tidy_scan_source $pin] source cells
        set last [lindex $members_here end]
        if {[tidy_origin $source] ne [[$last findITerm QN] getNet]} {
          error "cts_tidy: the scan path into [[$pin getInst] getName] does not start at [$last getName]"
        }
        lappend stripped {*}$cells
      }
      foreach inst $stripped {
        set out [[$inst findITerm Y] getNet]
        tidy_remove $inst
        odb::dbNet_destroy $out
      }
      incr stripped_count [llength $stripped]
      set stripped {}
      # Connect the stretch in its new order
      set net $entry
      foreach members_here $sorted {
        set pin [[lindex $members_here 0] findITerm SI]
        $pin disconnect
        $pin connect $net
        set net [[[lindex $members_here end] findITerm QN] getNet]
      }
      $exit disconnect
      $exit connect $net
      lappend order {*}$sorted
    } else {
      lappend order {*}$stretch
    }
    set stretch {}
    if {$kind eq "fixed"} {
      lappend order $members
    }
  }
  set position 0
  foreach members_here $order {
    foreach inst $members_here {
      set latch [string match DLL* [tidy_master $inst]]
      set clock [dict get $element_clock [$inst getName]]
      lappend table [list $chain $position $inst $clock [expr {$latch ? 0 : 1}]]
      incr position
    }
  }
  if {$position != [llength $elements]} {
    error "cts_tidy: chain $chain has $position elements after ordering, [llength $elements] before"
  }
}
puts "cts_tidy: chains in clock order: $crossings_before shift paths crossed leaf drivers, $crossings_after now;\
  $stripped_count delay cells and buffers on the old paths removed"
set file [open $table_path w]
puts $file $header
foreach row $table {
  lassign $row chain position inst clock inverting
  puts $file "$chain\t$position\t[$inst getName]\t[tidy_master $inst]\t$clock\t$inverting"
}
close $file

# Repair the new wires and the scan enable's slew, with scan_en free
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement {60 60}

# 3. Room in the densest windows
# The band's windows are measured as scripts/check_floorplan.tcl measures
# them: cell area by cell center in 2 um bins, over the row area of each
# 20 by 20 um window of the band that is at least half rows. The cells of
# every window above 70% get three sites of padding on each side instead of
# one, and detailed placement moves those that no longer fit, in up to three
# rounds. With two sites the densest window stayed at 75.1%, since the
# flops that fill it widen by only a sixth; with three it fell to 70.9%, for
# 0.5% more wire, and with five to 71.9%, as cells then crowded in from
# further off.
proc tidy_band {} {
  global block core
  set low [$core yMin]
  set high [$core yMax]
  set middle [expr {($low + $high) / 2}]
  foreach inst [$block getInsts] {
    if {[tidy_master $inst] eq "fakeram7_256x256"} {
      set box [$inst getBBox]
      if {[$box yMin] > $middle} {
        set high [expr {min($high, [$box yMin])}]
      } else {
        set low [expr {max($low, [$box yMax])}]
      }
    }
  }
  return [list $low $high]
}
proc tidy_dense {limit} {
  global block core dbu
  lassign [tidy_band] band_low band_high
  set bin [expr {round(2.0 * $dbu)}]
  set span 10
  set row_bins {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set line [expr {([$box yMin] - [$core yMin]) / $bin}]
    set height [expr {double([$box yMax] - [$box yMin]) / $dbu}]
    for {set column [expr {([$box xMin] - [$core xMin]) / $bin}]} {[$core xMin] + $column * $bin < [$box xMax]} {incr column} {
      set low [expr {max([$box xMin], [$core xMin] + $column * $bin)}]
      set high [expr {min([$box xMax], [$core xMin] + ($column + 1) * $bin)}]
      set area [expr {($high - $low) / double($dbu) * $height}]
      dict set row_bins $line,$column [expr {([dict exists $row_bins $line,$column] ? [dict get $row_bins $line,$column] : 0.0) + $area}]
    }
  }
  set cell_bins {}
  set bin_cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    lassign [tidy_point $inst] x y
    set key [expr {($y - [$core yMin]) / $bin}],[expr {($x - [$core xMin]) / $bin}]
    dict set cell_bins $key [expr {([dict exists $cell_bins $key] ? [dict get $cell_bins $key] : 0.0) \
      + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    dict lappend bin_cells $key $inst
  }
  set lines [expr {([$core yMax] - [$core yMin]) / $bin}]
  set columns [expr {([$core xMax] - [$core xMin]) / $bin}]
  set dense {}
  set densest 0.0
  for {set line 0} {$line + $span <= $lines} {incr line} {
    set bottom [expr {[$core yMin] + $line * $bin}]
    if {$bottom < $band_low || $bottom + $span * $bin > $band_high} {
      continue
    }
    for {set column 0} {$column + $span <= $columns} {incr column} {
      set rows 0.0
      set cells 0.0
      for {set l $line} {$l < $line + $span} {incr l} {
        for {set c $column} {$c < $column + $span} {incr c} {
          if {[dict exists $row_bins $l,$c]} {
            set rows [expr {$rows + [dict get $row_bins $l,$c]}]
          }
          if {[dict exists $cell_bins $l,$c]} {
            set cells [expr {$cells + [dict get $cell_bins $l,$c]}]
          }
        }
      }
      if {$rows < 200.0} {
        continue
      }
      set density [expr {100.0 * $cells / $rows}]
      set densest [expr {max($densest, $density)}]
      if {$density > $limit} {
        for {set l $line} {$l < $line + $span} {incr l} {
          for {set c $column} {$c < $column + $span} {incr c} {
            if {[dict exists $bin_cells $l,$c]} {
              foreach inst [dict get $bin_cells $l,$c] {
                dict set dense $inst 1
              }
            }
          }
        }
      }
    }
  }
  return [list $densest [dict keys $dense]]
}
set padded {}
for {set round 1} {$round <= 3} {incr round} {
  lassign [tidy_dense 70.0] densest cells
  puts [format "cts_tidy: densest band window %.1f%%, %d cells in windows above 70%%" $densest [llength $cells]]
  if {![llength $cells]} {
    break
  }
  foreach inst $cells {
    if {![dict exists $padded $inst] && ![$inst isFixed]} {
      dpl::set_padding_inst $inst 3 3
      dict set padded $inst 1
    }
  }
  detailed_placement -max_displacement {30 20}
}
lassign [tidy_dense 70.0] densest cells
puts [format "cts_tidy: densest band window %.1f%% after %d padded cells were legalized" $densest [dict size $padded]]

# Hold, as in the base's stage, and the database
# The constraints are read again on the changed tree's wire estimate, since
# the port budgets count from the mean register arrival.
estimate_parasitics -placement
read_sdc $::env(SDC_FUNC)
repair_hold 10
detailed_placement -max_displacement {60 60}
check_placement -verbose
global_connect
write_db $run/9_cts.odb
puts [format "cts_tidy: cell area %.1f um2" [tidy_area]]

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance
set_case_analysis 0 [get_ports scan_en]
