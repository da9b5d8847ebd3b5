# Timing ECO on the routed tile
source [file dirname [info script]]/corners.tcl

# Start from the route, or from the round before
# Extraction in a session spoils the router's reading of the wires (see
# detail_route.tcl), so each round is a session of its own that starts from
# the database and SPEF that the one before wrote.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round == 1} {
  set source_db $run/11_route.odb
  set source_spef $run/11_route.spef
  set source_markers $run/reports/route_drc.rpt
} else {
  set source_db $run/12_eco_[expr {$round - 1}].odb
  set source_spef $run/12_eco_[expr {$round - 1}].spef
  set source_markers $run/reports/eco_drc_[expr {$round - 1}].rpt
}
set eco_db $run/12_eco_$round.odb
set eco_spef $run/12_eco_$round.spef
set eco_markers $run/reports/eco_drc_$round.rpt
puts "eco: round $round from $source_db"
read_db $source_db

# Keep the padding of detailed placement
set_placement_padding -global -left 1 -right 1
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pass the routed tile on unchanged, with ECO_REPAIR=0
if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "0"} {
  puts "eco: no edits, ECO_REPAIR=0"
  write_db $eco_db
  file copy -force $source_spef $eco_spef
  if {[file exists $source_markers]} {
    file copy -force $source_markers $eco_markers
  }
  set file [open $run/12_eco_$round.status w]
  puts $file "stop"
  close $file
  exit
}
remove_fillers

# Time both corners on the extracted wires of the route stage
# Every net is estimated from placement first, so that a net that repair
# changes gets an estimate while every other net keeps its extracted
# parasitics. The estimate from global routes served a small block, but on
# the routed tile the guides no longer reach every pin of the scan-enable
# nets after detailed routing (EST-0026), and repair_design then stops on
# such a net (RSZ-0074). The database must not be extracted in this session
# before the router runs (see detail_route.tcl).
estimate_parasitics -placement
read_spef -corner ss $source_spef
read_spef -corner ff $source_spef

# Sign-off's two modes, on the functional constraints
# Sign-off holds scan_en at 0 in the functional mode and at 1 in the shift
# mode, so the paths from scan_en to the scan-enable pins are never timed.
# With scan_en free, hold repair spent itself on those pins (RSZ-0064) and
# left 91 input port paths at -18.09 ps on the tile of e0f03c9; with the
# modes apart it met every hold check of the same tile. The shift mode is the
# one of the hand-off views (shift_gates.tcl): OpenSTA passes no clock through
# a clock gate whose SE is held at 1, so the constant goes on the scan flops'
# SE pins instead.
proc func_mode {} {
  set_case_analysis 0 [get_ports scan_en]
}
proc shift_mode {} {
  source [file join $::flow_dir shift_gates.tcl]
}
proc leave_shift_mode {} {
  unset_case_analysis [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
  func_mode
}
set ::flow_dir [file dirname [info script]]
proc report_slack {title} {
  puts "eco: $title"
  report_worst_slack -max
  report_tns -max
  puts "eco: hold in the functional mode"
  report_worst_slack -min
  report_tns -min
  shift_mode
  puts "eco: hold in the shift mode"
  report_worst_slack -min
  report_tns -min
  leave_shift_mode
}
# Repair hold in each mode, with the input port nets held as in the stages
# before (repair_hold in corners.tcl)
proc repair_mode_hold {margin} {
  global hold_cells
  set port_nets [get_nets -quiet [lmap port [all_inputs -no_clocks] {get_full_name $port}]]
  set_dont_touch $port_nets
  unset_dont_use $hold_cells
  func_mode
  repair_timing -hold -hold_margin $margin
  shift_mode
  repair_timing -hold -hold_margin $margin
  leave_shift_mode
  set_dont_use $hold_cells
  unset_dont_touch $port_nets
}
report_slack "before the edits"

# Record each net's pins and each cell's master and place before the edits
# A pin counts as changed when its cell takes another master as well, since
# the new master's pin shapes need not meet the old wire.
proc net_pins {} {
  global block
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}
set pins_before [net_pins]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair slew, setup and hold
# The incremental router must be running before any edit, or a changed net
# crashes it (signal 11 in addDirtyNet). Its layer capacity is the route
# stage's.
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.50
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.10
global_route -start_incremental

# Clock pin slew
# Sign-off limits the clock pins' slew to 60 ps at TT. On the tile of e0f03c9
# it read 63.19 ps at TT where this session read 83.26 ps at SS on the same
# pin, behind a clock gate copy that drives 18 registers, and eight drivers
# had a pin over 74 ps at SS. A driver with a pin over ECO_CLOCK_SLEW ps at
# SS takes the next stronger cell of its family, at most three times; a
# driver with no stronger cell is named and left.
set clock_slew_limit [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 74}]
set drive_steps {
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC}
  {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
}
proc stronger_master {master} {
  global drive_steps
  if {![regexp {^(.*)_(ASAP7_75t_[A-Z]+)$} $master -> base flavor]} {
    return ""
  }
  foreach steps $drive_steps {
    set index [lsearch -exact $steps $base]
    for {set next [expr {$index + 1}]} {$index >= 0 && $next < [llength $steps]} {incr next} {
      set name [lindex $steps $next]_$flavor
      if {[llength [get_lib_cells -quiet */$name]]} {
        return $name
      }
    }
  }
  return ""
}
for {set pass 1} {$pass <= 3} {incr pass} {
  set slow {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $clock_slew_limit} {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set cell [get_full_name [get_cells -of_objects $driver]]
        if {![dict exists $slow $cell] || [dict get $slow $cell] < $slew} {
          dict set slow $cell $slew
        }
      }
    }
  }
  puts "eco: clock pass $pass, [dict size $slow] clock drivers with a pin over $clock_slew_limit ps"
  set changed 0
  dict for {name slew} $slow {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set next [stronger_master $master]
    if {$next eq ""} {
      puts "eco: clock driver $name ($master, [format %.1f $slew] ps) has no stronger cell"
      continue
    }
    puts "eco: clock driver $name from $master to $next ([format %.1f $slew] ps)"
    replace_cell $cell $next
    incr changed
  }
  if {!$changed} {
    break
  }
  # replace_cell bypasses the parasitics' bookkeeping, and repair_design then
  # stops (EST-0104), so the wires are estimated and read again.
  estimate_parasitics -placement
  read_spef -corner ss $source_spef
  read_spef -corner ff $source_spef
}

# Legalize only the new and resized cells
# Every other cell is locked meanwhile, so that its wires stay valid. Where
# the rows near an edited cell have no gap left, the unchanged cells in its
# 3 um square and then in the eight squares around it may move as well, and
# their nets are routed again. Each step of the list frees the unchanged
# cells within reach squares of an edited cell (-1 frees none) and bounds the
# displacement to limit um along and across the rows (no bound when empty);
# the first step that legalizes every cell ends the search.
# The nets of every cell that moved take new estimates, since a moved cell's
# net otherwise keeps the wire of its old place, or the extraction of the
# route stage.
proc legalize_edits {steps} {
  global block cells_before dbu
  set edited {}
  set unchanged {}
  set places {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set places $name [$inst getLocation]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend unchanged $inst
      }
    } else {
      lappend edited $inst
    }
  }
  puts "eco: [llength $edited] new or resized cells"
  set bin [expr {3 * $dbu}]
  set near {}
  foreach inst $edited {
    set box [$inst getBBox]
    dict set near [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] 1
  }
  set placed 0
  foreach {reach limit} $steps {
    if {$placed} {
      continue
    }
    set freed 0
    foreach inst $unchanged {
      set box [$inst getBBox]
      set x [expr {[$box xMin] / $bin}]
      set y [expr {[$box yMin] / $bin}]
      set free 0
      for {set dx [expr {-$reach}]} {$dx <= $reach && !$free} {incr dx} {
        for {set dy [expr {-$reach}]} {$dy <= $reach && !$free} {incr dy} {
          set free [dict exists $near [expr {$x + $dx}],[expr {$y + $dy}]]
        }
      }
      $inst setPlacementStatus [expr {$free ? "PLACED" : "LOCKED"}]
      incr freed $free
    }
    set limit_args [expr {[llength $limit] ? [list -max_displacement $limit] : {}}]
    puts "eco: legalizing with $freed unchanged cells free to move, displacement limit [expr {[llength $limit] ? $limit : {none}}]"
    set placed [expr {![catch {detailed_placement {*}$limit_args} message]}]
    if {!$placed} {
      puts "eco: $message"
    }
  }
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  if {!$placed} {
    error "eco: the new and resized cells could not be legalized"
  }
  set nets {}
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
      continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
  foreach name [dict keys $nets] {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
      error "eco: net $name of a moved cell is not found in the timing graph"
    }
    est::estimate_parasitic_net $net
  }
  puts "eco: $moved cells moved, [dict size $nets] of their nets estimated again"
}

# Count the new cells whose middle stands off every row
# Slew repair puts its buffers at points of a net's Steiner tree, and on a
# net from the core to a pin of the north row's macros or a north port such
# a point can lie over a macro. In the first ECO of d08518b, legalization
# moved such buffers up to 43 um after setup and hold repair had judged them
# where they stood (runs/mend_4.rst). A dry run of this script to its
# legalization on the same tile counted 88 of the 225 buffers of slew repair
# off the rows, up to 34 um from one, and a hold buffer on the net of one of
# them 33 um from one (runs/mend_5.rst).
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc off_row_cells {} {
  global block cells_before row_boxes
  set off {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside 0
    foreach row $row_boxes {
      lassign $row x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend off $inst
    }
  }
  return $off
}

# Slew with scan_en free, since sign-off judges the slew of the scan-enable
# pins in both modes. Sign-off read 0.395 ns at the read mux's A2 pins where
# this session read 0.320 ns on the same wires (a BUFx10 that drives 186
# select pins along a 40 um column, tile of e0f03c9), so repair aims
# ECO_SLEW_MARGIN percent under the limit. At 20% it added 233 buffers in 240
# nets on that tile.
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 20}]
# Wide buffers are left out of every repair. In the first ECO of the tile of
# e0f03c9, 63 of the 117 new cells that legalization moved over 10 um were
# BUFx12f and BUFx16f, and their long new wires cost up to 570 ps.
set_dont_use [get_lib_cells {*/BUFx12_* */BUFx12f_* */BUFx16f_* */BUFx24_*}]
unset_case_analysis [get_ports scan_en]
# Buffers that stand off the rows are legalized at once, with every other
# new or resized cell, so that the next pass of slew repair and the setup and
# hold repairs judge them where they will stand; three passes at most.
for {set pass 1} {$pass <= 3} {incr pass} {
  repair_design -slew_margin $slew_margin -cap_margin 10
  set off [off_row_cells]
  puts "eco: slew pass $pass, [llength $off] new cells off the rows"
  if {![llength $off]} {
    break
  }
  legalize_edits {-1 {} 1 {}}
}
func_mode

# Setup by sizing alone
# A changed net falls from extracted parasitics to an estimate, and pin swaps
# judged that way lost slack on a small block. On the tile of e0f03c9 sizing
# took the estimate from -59.52 ps to -25.13 ps. A buffering pass after it
# gained 2.7 ps once and stopped the incremental global router (GRT-0703) in
# b3e29e8, so useful skew takes the rest.
repair_timing -setup -repair_tns 100 -skip_last_gasp -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal

# Useful skew for the setup misses that sizing leaves
# The worst misses of the tile of e0f03c9 are clock arrivals: the path into
# u_tag_pipeline.s2_victim_address[17] (-59.52 ps) starts at a register that
# its clock reaches 100 ps after the capturing one, and the misses that
# sizing left (-25.13 ps) end at the miss queue's state and link 3's route
# registers. A failing register whose own paths out have the slack to give,
# and whose input has the hold slack to give, gets a clock buffer ahead of
# its clock pin, which delays its capture edge. A register on a port path
# takes one only while it stays near the mean arrival of the port registers,
# since sign-off holds those within 50 ps of the mean. Each pass adds at most
# one buffer a register, three passes at most; hold repair follows.
set skew_cell BUFx4f_ASAP7_75t_L
# get_property gives slack in ps. A buffer delays the clock by about
# skew_step ps at SS, and a register takes one when its paths out and its
# input's hold both keep skew_margin beyond that.
set skew_step 20.0
set skew_margin 5.0
set port_inputs [get_ports -quiet [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_full_name $port}] {^(scan_en|scan_in.*)$}]]
set port_registers {}
foreach path [find_timing_paths -from $port_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_cells -of_objects [get_property $path endpoint]]
  dict set port_registers [get_full_name $cell] $cell
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 50 -unique_paths_to_endpoint] {
  set start [get_property $path startpoint]
  if {[get_property $start direction] ne "input" || ![llength [get_ports -quiet [get_full_name $start]]]} {
    set cell [get_cells -of_objects $start]
    dict set port_registers [get_full_name $cell] $cell
  }
}

# The mean clock arrival of clk's port registers at SS and FF
# A port register may take a buffer too while its arrival stays within
# port_window ps above the mean at both corners (sign-off allows 50 ps).
set port_window 30.0
proc clock_arrivals {cell} {
  set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
  if {![llength $pin] || "clk" ni [lmap clock [get_property $pin clocks] {get_property $clock name}]} {
    return {}
  }
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
set sum_ss 0.0
set sum_ff 0.0
set count 0
dict for {name cell} $port_registers {
  set arrivals [clock_arrivals $cell]
  if {[llength $arrivals]} {
    set sum_ss [expr {$sum_ss + [lindex $arrivals 0]}]
    set sum_ff [expr {$sum_ff + [lindex $arrivals 1]}]
    incr count
  }
}
set mean_ss [expr {$sum_ss / max($count, 1)}]
set mean_ff [expr {$sum_ff / max($count, 1)}]
puts "eco: [dict size $port_registers] registers on port paths, $count of clk with a mean arrival of [format %.1f $mean_ss] ps at SS and [format %.1f $mean_ff] ps at FF"
set skew_buffers 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set groups {}
  # The paths are read out first, since each later search frees them
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    lappend ends [get_property $path endpoint] [get_property $path slack]
  }
  foreach {end_pin slack} $ends {
    set cell [get_cells -of_objects $end_pin]
    set name [get_full_name $cell]
    set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    if {![llength $clock_pin] || ![string match SDF* [get_property $cell ref_name]]} {
      continue
    }
    if {[dict exists $port_registers $name]} {
      set arrivals [clock_arrivals $cell]
      if {![llength $arrivals] || [lindex $arrivals 0] + $skew_step > $mean_ss + $port_window || [lindex $arrivals 1] + $skew_step > $mean_ff + $port_window} {
        puts "eco: $name is on a port path and keeps its clock (arrival $arrivals)"
        continue
      }
    }
    set out_slack [get_property [get_pins -of_objects $cell -filter "lib_pin_name == QN"] slack_max]
    set hold_slack [get_property $end_pin slack_min]
    if {$out_slack < $skew_step + $skew_margin || $hold_slack < $skew_step + $skew_margin} {
      puts "eco: $name keeps its clock ($slack ps, out $out_slack ps, hold $hold_slack ps)"
      continue
    }
    set net [get_full_name [get_nets -of_objects $clock_pin]]
    dict lappend groups $net $clock_pin
  }
  if {![dict size $groups]} {
    break
  }
  dict for {net pins} $groups {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set x [expr {$x / [llength $pins] / $dbu}]
    set y [expr {$y / [llength $pins] / $dbu}]
    incr skew_buffers
    insert_buffer -buffer_cell $skew_cell -load_pins $pins -location [list $x $y] -buffer_name eco_skew_${round}_$skew_buffers -net_name eco_skew_net_${round}_$skew_buffers
    puts "eco: pass $pass, eco_skew_${round}_$skew_buffers delays the clock of [llength $pins] registers on $net"
  }
}
puts "eco: $skew_buffers clock buffers for useful skew"
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
repair_mode_hold $hold_margin

# Take each new cell that stands off the rows to the middle of the pins that
# it drives, where legalization finds it a place. Hold repair puts a buffer
# at a point between its driver and its loads: in the first ECO of d08518b a
# hold buffer between a driver in a west macro channel and three link input
# registers 73 um east stood over a data macro, and legalization took it
# 34 um west to the driver, so that it drove a 70 um wire to the registers
# (runs/mend_4.rst).
set taken 0
foreach inst [off_row_cells] {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lassign [$load getAvgXY] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    foreach port [$net getBTerms] {
      lassign [$port getFirstPinLocation] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    puts "eco: [$inst getName] stands off the rows and drives no placed pin"
    continue
  }
  set box [$inst getBBox]
  set x [expr {round(([tcl::mathop::+ {*}$xs] / double([llength $xs])) - ([$box xMax] - [$box xMin]) / 2.0)}]
  set y [expr {round(([tcl::mathop::+ {*}$ys] / double([llength $ys])) - ([$box yMax] - [$box yMin]) / 2.0)}]
  $inst setLocation $x $y
  incr taken
}
puts "eco: $taken new cells off the rows taken to the middle of their loads"

# A new or resized cell may move 10 um along its row and 5 um across rows
# (185 sites and 18 rows) at first. The dry run of this script on the tile of e0f03c9 legalized with
# every unchanged cell locked and moved a cell 45.2 um, so the unchanged
# cells nearby are freed before the limit is lifted.
set edited_places {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    dict set edited_places $name [$inst getLocation]
  }
}
legalize_edits {-1 {10 5} 0 {10 5} 1 {10 5} 1 {}}
set far 0
dict for {name place} $edited_places {
  set inst [$block findInst $name]
  lassign $place x0 y0
  lassign [$inst getLocation] x1 y1
  set moved [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  if {$moved > 5} {
    puts "eco: [$inst getName] ([[$inst getMaster] getName]) moved [format %.1f $moved] um"
    incr far
  }
}
puts "eco: $far new or resized cells moved over 5 um"
check_placement -verbose
report_slack "after legalization, new wires estimated"

# Find the cells that abut a new, resized or moved cell in its row
# Their pin access is chosen together with the edited cell's, and a pin of
# an untouched net there can lose its access point, which stops the router
# with DRT-1231. Their nets are routed again as well.
set left_edges {}
set right_edges {}
set changed {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    dict set left_edges [$box yMin],[$box xMin] $inst
    dict set right_edges [$box yMin],[$box xMax] $inst
  } else {
    lappend changed $inst
  }
}
set neighbours {}
foreach inst $changed {
  set box [$inst getBBox]
  foreach key [list [$box yMin],[$box xMin] [$box yMin],[$box xMax]] edges [list $right_edges $left_edges] {
    if {[dict exists $edges $key]} {
      lappend neighbours [dict get $edges $key]
    }
  }
}
set neighbour_nets {}
foreach inst $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set neighbour_nets [$net getName] 1
    }
  }
}
puts "eco: [llength $changed] cells changed or moved, [llength $neighbours] cells beside them"

# Find the nets of the markers that the route left
# The router can end with a marker or two that its last passes move about
# without removing, so those nets are routed again here as well.
set marker_nets {}
if {[file exists $source_markers]} {
  set file [open $source_markers]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources] " "] {
        if {[regsub {^net:} $source {} name]} {
          dict set marker_nets $name 1
        }
      }
    }
  }
  close $file
}
puts "eco: [dict size $marker_nets] nets with a marker from the route"

# Take the wires off every net whose pins changed or moved, the nets of the
# cells beside them, and the nets with a marker
set rerouted {}
dict for {name entries} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $entries && ![dict exists $neighbour_nets $name] && ![dict exists $marker_nets $name]} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
# Give the changed nets new guides, with the layer assignment of the route
# stage, which weighs each net's resistance
# Without it a new net of the data macros' write data took 345 guide boxes
# on M1 to M7 and 330 ps of wire on the tile of e0f03c9 (runs/eco_3.rst). A
# probe that buffered the same net took guides of 252 um without it and
# 169 um with it, and the slew at the far buffer fell from 146 ps to 88 ps.
# Routing the whole tile globally again instead gave every net new guides,
# and the tile routed on them read -114.43 ps of setup against -11.69 ps
# estimated after legalization (runs/eco_4.rst).
# The congestion iterations are bounded, and the detailed router takes what
# overflow is left. On the revision's tile of f49ac55 the changed nets alone
# overflowed nine GCells, and this step took 628 s, and over 700 s without
# -resistance_aware. It took 110 s on the base's tile, with no overflow
# (runs/mend_2.rst).
global_route -end_incremental -resistance_aware -congestion_iterations 10 -allow_congestion \
  -congestion_report_file $run/reports/congestion_eco.rpt
puts "eco: [llength $rerouted] nets with new guides"

# Take the wires off every other signal net as well, with ECO_ROUTE=full
# Routed from their old wires, the changed nets of the tile of e0f03c9 held
# 329 and 483 markers for about 60 passes in two rounds (runs/eco_1.rst,
# runs/eco_2.rst), where the route stage takes the whole tile from its guides
# to no marker in about 40 minutes. Every net keeps its guides, so the router
# starts the whole tile afresh on the old guides and the ECO's new ones.
# The clock nets whose pins did not change keep their wires, so that the
# clock arrivals on which the repairs were judged hold after the route. With
# them routed again, the first round on the base's tile of d08518b moved the
# clock of the data macros 4 and 6 by +48.8 ps at SS and +38.1 ps at FF, and
# hold repair's -0.28 ps after legalization read -38.51 ps at their address
# pins on the routed tile (runs/mend_5.rst).
set eco_route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "full"}]
if {$eco_route eq "full" && [llength $rerouted]} {
  set kept 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      if {[$net getSigType] eq "CLOCK"} {
        incr kept
        continue
      }
      odb::dbWire_destroy [$net getWire]
      lappend rerouted [$net getName]
    }
  }
  set rerouted [lsort -unique $rerouted]
  puts "eco: $kept clock nets keep their wires"
} elseif {$eco_route ni {full changed}} {
  error "eco: ECO_ROUTE is $eco_route, not full or changed"
}
puts "eco: [llength $rerouted] nets to route again ($eco_route)"

# Route the changed nets
# The edited database is kept, so that the route can be tried again alone.
write_db $run/12_eco_${round}_edits.odb
file delete -force {*}[glob -nocomplain $eco_markers*]
set eco_args {}
if {[info exists ::env(ECO_END_ITER)] && $::env(ECO_END_ITER) ne ""} {
  lappend eco_args -droute_end_iter $::env(ECO_END_ITER)
}
# The router can stop with DRT-1231 on a pin of a net that the ECO did not
# touch, as on the tile of e0f03c9 twenty minutes in. The wires of each such
# pin's net are taken off as well, and the route starts again, three times
# at most. The router's output is collected to find the pins, and printed.
if {[llength $rerouted]} {
  # Wait for the route lock
  # One detailed route of either revision runs at a time, since two at
  # twelve threads do not fit the machine's memory, while the repairs and the
  # global route run beside the other's route. The lock is held by a flock
  # child that ends when this session exits: the session keeps the router's
  # memory after the route, and a revision's route that started beside the
  # extraction in 8c80838 ran the machine out of memory.
  if {[info exists ::env(ROUTE_LOCK)] && $::env(ROUTE_LOCK) ne ""} {
    puts "eco: waiting for the route lock $::env(ROUTE_LOCK)"
    set route_lock [open "|flock $::env(ROUTE_LOCK) sh -c {echo locked; exec cat}" r+]
    gets $route_lock
    puts "eco: route lock taken"
  }
  set start [clock seconds]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $eco_markers -verbose 1 {*}$eco_args} message]
    set output [utl::redirectStringEnd]
    puts $output
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $output]
    if {![llength $pins] || $attempt == 3} {
      error "eco: detailed route failed: $message"
    }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted [$net getName]
      puts "eco: $pin has no access point, its net [$net getName] is routed again"
    }
  }
  puts "eco: detailed route took [expr {[clock seconds] - $start}] s"
  check_antennas -report_file $run/reports/antenna_eco.txt
} else {
  puts "eco: no net to route again"
}
global_connect
write_db $eco_db

# Count the markers, and those on the nets routed again
# The ECO fails when a net that it edited has a marker, or when the tile has
# more markers than the route stage left. A net that had a marker before
# counts only in the total.
proc count_markers {report nets} {
  set total 0
  set own 0
  if {[file exists $report]} {
    set file [open $report]
    while {[gets $file line] >= 0} {
      if {[regexp {^violation type} $line]} {
        incr total
      } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        foreach source [split [string trim $sources] " "] {
          if {[dict exists $nets [regsub {^net:} $source {}]]} {
            incr own
            break
          }
        }
      }
    }
    close $file
  }
  return [list $total $own]
}
set routed_again {}
foreach name $rerouted {
  if {![dict exists $marker_nets $name]} {
    dict set routed_again $name 1
  }
}
lassign [count_markers $source_markers {}] before
set after $before
set own 0
if {[llength $rerouted]} {
  lassign [count_markers $eco_markers $routed_again] after own
} elseif {[file exists $source_markers]} {
  file copy -force $source_markers $eco_markers
}
puts "eco: $after markers after the ECO, $own of them on its own nets, $before after the route stage"

# Time the result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_spef
read_spef -corner ss $eco_spef
read_spef -corner ff $eco_spef
report_slack "after the edits"

# Ask for another round while setup or hold fails in either mode
func_mode
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
shift_mode
set hold_slack [expr {min($hold_slack, [sta::worst_slack_cmd min])}]
leave_shift_mode
puts "eco: setup [format %.2f [expr {$setup_slack * 1e12}]] ps, hold [format %.2f [expr {$hold_slack * 1e12}]] ps in the two modes"
set file [open $run/12_eco_$round.status w]
puts $file [expr {$setup_slack < 0 || $hold_slack < 0 ? "again" : "stop"}]
close $file

if {$own > 0 || $after > $before} {
  error "eco: $own markers on the nets routed again, $after in all against $before before"
}
