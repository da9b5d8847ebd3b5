# Hand-off view checks
set views $::env(VIEWS_DIR)
set odb $::env(VIEWS_ODB)
set part $::env(VIEWS_CHECK)
set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

proc finish {} {
  global part failures
  if {$failures} {
    puts "check_views: $part: FAIL ($failures)"
    exit 1
  }
  puts "check_views: $part: PASS"
  exit 0
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Abstract against the routed database
if {$part eq "abstract"} {
  set lef $views/llc_tile.lef
  puts "check_views: abstract $lef against $odb"
  if {[catch {
    read_db $odb
    set text [read_text $lef]
  } message]} {
    fail "abstract: $message"
    finish
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  # Read the macro's size and its pin shapes in database units
  # Every line of the macro must be understood, so that a shape in a form
  # that is not compared (a polygon, a via) fails instead of passing unseen.
  set lef_pins {}
  set size {}
  set origin {0 0}
  set macro ""
  set pin ""
  set layer ""
  set in_obstruction 0
  set number 0
  foreach line [split $text \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    if {$macro eq ""} {
      regexp {^MACRO\s+(\S+)} $line -> macro
      continue
    }
    if {$in_obstruction} {
      if {$line eq "END"} {
        set in_obstruction 0
      }
      continue
    }
    if {$pin eq ""} {
      if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
        set size [list [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
      } elseif {[regexp {^ORIGIN\s+(\S+)\s+(\S+)\s*;} $line -> x y]} {
        set origin [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
      } elseif {[regexp {^PIN\s+(\S+)} $line -> pin]} {
        dict set lef_pins $pin {}
      } elseif {$line eq "OBS"} {
        set in_obstruction 1
      } elseif {[regexp "^END\\s+[string map {\[ \\\[ \] \\\]} $macro]\$" $line]} {
        break
      } elseif {![regexp {^(CLASS|FOREIGN|SYMMETRY|SITE)\s} $line]} {
        fail "abstract: line $number not understood: $line"
      }
      continue
    }
    if {[regexp {^LAYER\s+(\S+)\s*;} $line -> layer]} {
      continue
    }
    if {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      dict lappend lef_pins $pin [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
    } elseif {$line eq "END $pin"} {
      set pin ""
    } elseif {![regexp {^(DIRECTION|USE|SHAPE|PORT|END|ANTENNA\S*)(\s|$)} $line]} {
      fail "abstract: line $number of pin $pin not understood: $line"
    }
  }
  if {$macro ne "llc_tile"} {
    fail "abstract: macro llc_tile not found (found '$macro')"
    finish
  }

  # Compare the size with the die
  set die_size [list [$die dx] [$die dy]]
  if {$size ne $die_size} {
    fail "abstract: SIZE $size dbu, die $die_size dbu"
  } else {
    puts "abstract: SIZE equals the die, [expr {[$die dx] / double($dbu)}] by [expr {[$die dy] / double($dbu)}] um"
  }

  # Compare every pin shape, to one database unit
  set block_pins {}
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] \
          [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
          [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
      }
    }
    dict set block_pins [$bterm getName] $shapes
  }
  set compared 0
  set worst 0
  foreach name [lsort -dictionary [dict keys $block_pins]] {
    if {![dict exists $lef_pins $name]} {
      fail "abstract: pin $name is missing from the abstract"
      continue
    }
    set remaining [lmap shape [dict get $lef_pins $name] {
      lassign $shape layer x0 y0 x1 y1
      list $layer [expr {$x0 + [lindex $origin 0]}] [expr {$y0 + [lindex $origin 1]}] \
        [expr {$x1 + [lindex $origin 0]}] [expr {$y1 + [lindex $origin 1]}]
    }]
    foreach shape [dict get $block_pins $name] {
      set match -1
      set index 0
      foreach candidate $remaining {
        if {[lindex $candidate 0] eq [lindex $shape 0]} {
          set offset [tcl::mathfunc::max {*}[lmap a [lrange $candidate 1 4] b [lrange $shape 1 4] {expr {abs($a - $b)}}]]
          if {$offset <= 1} {
            set match $index
            set worst [expr {max($worst, $offset)}]
            break
          }
        }
        incr index
      }
      if {$match < 0} {
        fail "abstract: pin $name shape $shape (dbu) of the database is not in the abstract"
      } else {
        set remaining [lreplace $remaining $match $match]
        incr compared
      }
    }
    foreach shape $remaining {
      fail "abstract: pin $name shape $shape (dbu) of the abstract is not in the database"
    }
  }
  foreach name [dict keys $lef_pins] {
    if {![dict exists $block_pins $name]} {
      fail "abstract: pin $name of the abstract is not a port of the block"
    }
  }
  puts "abstract: [dict size $block_pins] block pins, [dict size $lef_pins] abstract pins, $compared shapes compared, largest offset $worst dbu"
  finish
}

# Kept M7 tracks of the abstract
if {$part eq "tracks"} {
  set lef $views/llc_tile.lef
  puts "check_views: kept M7 tracks of $lef against $odb"
  if {[catch {
    read_db $odb
    set text [read_text $lef]
  } message]} {
    fail "tracks: $message"
    finish
  }
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set m7 [$tech findLayer M7]
  set half_width [expr {[$m7 getWidth] / 2}]
  set spacing [$m7 getSpacing]

  # Read every M7 rectangle of the abstract, pins and obstructions alike
  set origin {0 0}
  set layer ""
  set rects {}
  set number 0
  foreach line [split $text \n] {
    incr number
    set line [string trim $line]
    if {[regexp {^ORIGIN\s+(\S+)\s+(\S+)\s*;} $line -> x y]} {
      set origin [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    } elseif {[regexp {^LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {[regexp {^(END|PIN|OBS|MACRO)(\s|$)} $line]} {
      set layer ""
    } elseif {$layer eq "M7"} {
      if {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        lassign $origin dx dy
        lappend rects [list [expr {round($x0 * $dbu) + $dx + [$die xMin]}] [expr {round($y0 * $dbu) + $dy + [$die yMin]}] \
          [expr {round($x1 * $dbu) + $dx + [$die xMin]}] [expr {round($y1 * $dbu) + $dy + [$die yMin]}]]
      } elseif {![regexp {^(PORT|DIRECTION|USE|SHAPE)(\s|$)} $line]} {
        fail "tracks: line $number on M7 not understood: $line"
      }
    }
  }

  # Kept tracks of the database
  # A track is kept when its whole wire width lies under a full-height M7
  # obstruction of the floorplan.
  set keeps {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      lappend keeps [list [$box xMin] [$box xMax]]
    }
  }
  set kept {}
  foreach x [[$block findTrackGrid $m7] getGridX] {
    foreach span $keeps {
      if {$x - $half_width >= [lindex $span 0] && $x + $half_width <= [lindex $span 1]} {
        lappend kept $x
        break
      }
    }
  }
  if {![llength $kept]} {
    fail "tracks: no M7 track of $odb lies under a full-height M7 obstruction"
    finish
  }

  # The tile's own M7 shapes: signal wires with their via enclosures, special
  # wires, pins and cells with M7 geometry
  set shapes {}
  proc via_boxes {via x y layer} {
    set boxes {}
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
    return $boxes
  }
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $path_iterator begin $wire
      while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            lappend shapes {*}[via_boxes $via {*}[$shape getViaXY] $m7]
          } elseif {[$shape getTechLayer] eq $m7} {
            lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
          lappend shapes {*}[via_boxes $via {*}[$sbox getViaXY] $m7]
        } elseif {[$sbox getTechLayer] eq $m7} {
          lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m7} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set m7_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set boxes [$master getObstructions]
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          lappend boxes {*}[$mpin getGeometry]
        }
      }
      foreach box $boxes {
        if {[$box getTechLayer] eq $m7} {
          lappend m7_masters $master
          break
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getMaster] in $m7_masters} {
      set outline [$inst getBBox]
      lappend shapes [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
    }
  }
  set shapes [lsort -unique $shapes]

  # Tracks that a rectangle takes: those whose wire, widened by the minimum
  # spacing on each side, it overlaps
  proc taken_tracks {x0 x1} {
    global kept half_width spacing
    set reach [expr {$half_width + $spacing}]
    set first [expr {[lsearch -sorted -integer -bisect $kept [expr {$x0 - $reach}]] + 1}]
    set last [lsearch -sorted -integer -bisect $kept [expr {$x1 + $reach - 1}]]
    return [lrange $kept $first $last]
  }

  # Every kept track that the tile leaves free must be free in the abstract
  set by_tile {}
  foreach shape $shapes {
    foreach x [taken_tracks [lindex $shape 0] [lindex $shape 2]] {
      dict set by_tile $x 1
    }
  }
  set by_abstract {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set wrong {}
    foreach x [taken_tracks $x0 $x1] {
      dict set by_abstract $x 1
      if {![dict exists $by_tile $x]} {
        lappend wrong $x
      }
    }
    if {[llength $wrong]} {
      fail [format "tracks: M7 rectangle %s (dbu) of the abstract covers %d kept tracks that the tile leaves free, the first at x = %.3f um" \
        $rect [llength $wrong] [expr {[lindex $wrong 0] / double($dbu)}]]
    }
  }

  # Every M7 shape of the tile must lie under an M7 rectangle of the abstract
  set uncovered 0
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    set covered 0
    foreach rect $rects {
      if {$x0 >= [lindex $rect 0] - 1 && $y0 >= [lindex $rect 1] - 1 && $x1 <= [lindex $rect 2] + 1 && $y1 <= [lindex $rect 3] + 1} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      incr uncovered
      if {$uncovered <= 10} {
        fail "tracks: M7 shape $shape (dbu) of the tile is not covered by the abstract"
      }
    }
  }
  if {$uncovered > 10} {
    fail "tracks: [expr {$uncovered - 10}] more M7 shapes of the tile are not covered by the abstract"
  }
  set free [expr {[llength $kept] - [dict size $by_abstract]}]
  puts [format "tracks: %d kept M7 tracks, %d free in the abstract, %d taken by the tile's own shapes; %d M7 shapes of the tile, %d M7 rectangles in the abstract" \
    [llength $kept] $free [dict size $by_tile] [llength $shapes] [llength $rects]]
  finish
}

# Timing model of one mode and corner against the block
if {![regexp {^(func|shift)/(SS|TT|FF)$} $part -> mode corner]} {
  fail "no check named $part"
  finish
}
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set liberty $views/llc_tile_${mode}_[string tolower $corner].lib
set spef $views/llc_tile_$corner.spef
set_thread_count $::env(THREADS)
puts "check_views: $part model $liberty against $odb with $spef"

# Margins in ps
# The model's setup, hold and clock insertion are the block's own figures,
# written to 0.00001 ps, so 1 ps leaves room for rounding alone. Its clock to
# output is a table of the output driver's delay against load, shifted to
# pass through the block's arrival. On the long output wires that anchor lies
# 2 fF (SS) to 5 fF (FF) above the load that a top presents (the port's load
# with the model's pin capacitance), which puts the model up to 7.2 ps below
# the block at south_out_flit[82] at FF, so the clock to output has 8 ps.
set margins {setup 1.0 hold 1.0 clock_tree 1.0 clock_to_output 8.0}

# Read a timing model into its units, cell name and pins
# The reader takes one statement or group opening per line, as
# write_timing_model writes them, and fails on any other form.
proc read_model {path} {
  set text [read_text $path]
  regsub -all {/\*.*?\*/} $text "" text
  regsub -all {\\\n} $text " " text
  set units {}
  set cell ""
  set pins {}
  set stack {}
  set number 0
  foreach line [split $text \n] {
    incr number
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    set group [lindex $stack end 0]
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> opened name]} {
      switch $opened {
        cell {
          set cell $name
        }
        pin {
          set pin $name
          set record [dict create direction "" capacitance 0.0 arcs {}]
        }
        timing {
          set arc [dict create related_pin "" timing_type "" tables {}]
        }
        default {
          set table [dict create index {} values {}]
        }
      }
      lappend stack [list $opened $name]
      continue
    }
    if {$line eq "\}"} {
      if {![llength $stack]} {
        error "$path line $number: unmatched brace"
      }
      set stack [lrange $stack 0 end-1]
      set parent [lindex $stack end 0]
      if {$group eq "pin"} {
        dict set pins $pin $record
      } elseif {$group eq "timing"} {
        dict lappend record arcs $arc
      } elseif {$parent eq "timing"} {
        dict set arc tables $group $table
      }
      continue
    }
    if {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $line -> key value]} {
      if {$group eq "library" && $key eq "time_unit"} {
        dict set units time $value
      } elseif {$group eq "pin" && $key in {direction capacitance}} {
        dict set record $key $value
      } elseif {$group eq "timing" && $key in {related_pin timing_type}} {
        dict set arc $key $value
      }
      continue
    }
    if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> key arguments]} {
      if {$group eq "library" && $key eq "capacitive_load_unit"} {
        dict set units capacitance [string map {" " ""} $arguments]
      } elseif {[lindex $stack end-1 0] eq "timing"} {
        set numbers [string trim [regsub -all {[",\s]+} $arguments " "]]
        switch $key {
          index_1 {
            dict set table index $numbers
          }
          values {
            dict set table values $numbers
          }
          default {
            error "$path line $number: $key in a timing table is not compared"
          }
        }
      }
      continue
    }
    error "$path line $number not understood: $line"
  }
  if {[llength $stack]} {
    error "$path ends inside [lindex $stack end 0]"
  }
  return [list $units $cell $pins]
}

# Value of a table at one index, linear between its points and beyond its ends
proc table_value {table x} {
  set index [dict get $table index]
  set values [dict get $table values]
  if {![llength $index]} {
    if {[llength $values] != 1} {
      error "a scalar table holds [llength $values] values"
    }
    return [lindex $values 0]
  }
  if {[llength $index] != [llength $values] || [llength $index] < 2} {
    error "a table has [llength $index] indices and [llength $values] values"
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Read the corner's views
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
  set ::clock_tree_built 1
  set ::timing_model_view 1
  read_sdc [dict get [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
  if {$mode eq "shift"} {
    source [file dirname [info script]]/../flow/shift_gates.tcl
  }
  read_spef $spef
  lassign [read_model $liberty] units cell model_pins
} message]} {
  fail "$part: $message"
  finish
}
if {$cell ne "llc_tile" || [lsort -stride 2 $units] ne {capacitance 1,fF time 1ps}} {
  fail "$part: expected cell llc_tile in ps and fF, found cell '$cell' with units '$units'"
  finish
}

# Time the block without derates
# The model carries nominal timing, and the top applies its own derates.
unset_timing_derate

# Arcs of the model by pin, clock pin, timing type and table
set model {}
set unread {}
foreach pin [dict keys $model_pins] {
  foreach arc [dict get $model_pins $pin arcs] {
    set type [dict get $arc timing_type]
    dict for {name table} [dict get $arc tables] {
      dict set model $pin [dict get $arc related_pin] $type $name $table
      if {$name in {rise_transition fall_transition}} {
        dict incr unread "$type $name"
      }
    }
  }
}

# Compare the ports
set ports [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]]
foreach port $ports {
  if {![dict exists $model_pins $port]} {
    fail "$part: port $port has no pin in the model"
  }
}
foreach pin [dict keys $model_pins] {
  if {$pin ni $ports} {
    fail "$part: model pin $pin is not a port of the block"
  }
}

# Record a comparison and keep the largest difference of each kind
set largest {}
set counts {}
proc compare {kind port label block modelled} {
  global part margins largest counts
  set difference [expr {$modelled - $block}]
  dict incr counts $kind
  if {![dict exists $largest $kind] || abs($difference) > abs([lindex [dict get $largest $kind] 0])} {
    dict set largest $kind [list $difference $port $label]
  }
  if {abs($difference) > [dict get $margins $kind]} {
    fail [format "%s: %s %s %s: model %.2f ps, block %.2f ps, difference %.2f ps" $part $kind $port $label $modelled $block $difference]
  }
}

# Mark a model arc as compared, and fail on one that is missing
set compared {}
proc model_arc {port related type table block} {
  global model compared part
  dict set compared [list $port $related $type $table] 1
  if {![dict exists $model $port $related $type $table]} {
    fail [format "%s: %s has no %s %s %s arc in the model, block %.2f ps" $part $port $related $type $table $block]
    return ""
  }
  return [dict get $model $port $related $type $table]
}

proc clock_port {clock} {
  return [get_full_name [lindex [$clock sources] 0]]
}

# Clock to output
# The model gives the late arrival only, read at the load that a top
# presents: the SDC's load on the port and the model's pin capacitance.
set early_gap {0.0 ""}
foreach clock [all_clocks] {
  set source [clock_port $clock]
  foreach edge {rise fall} {
    set edge_time [$clock time $edge]
    set type [expr {$edge eq "rise" ? "rising_edge" : "falling_edge"}]
    foreach transition {rise fall} {
      set early {}
      set late {}
      foreach end [find_timing_paths -${edge}_from $clock -${transition}_to [all_outputs] -path_delay min_max \
          -group_path_count 100000 -endpoint_path_count 1 -unconstrained] {
        set port [get_full_name [$end pin]]
        set arrival [expr {([$end data_arrival_time] - $edge_time) * 1e12}]
        if {[$end min_max] eq "min"} {
          dict set early $port $arrival
          continue
        }
        dict set late $port $arrival
        set table [model_arc $port $source $type cell_$transition $arrival]
        if {$table ne ""} {
          set load [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e15 + [dict get $model_pins $port capacitance]}]
          compare clock_to_output $port "$source $type cell_$transition" $arrival [table_value $table $load]
        }
      }
      dict for {port arrival} $late {
        if {[dict exists $early $port] && $arrival - [dict get $early $port] > [lindex $early_gap 0]} {
          set early_gap [list [expr {$arrival - [dict get $early $port]}] $port]
        }
      }
    }
  }
}

# Setup and hold at the inputs
# The model's figure for an input, clock and data transition is the largest
# over the registers that the input reaches: data delay from the port less
# the capture clock's latency plus setup, and for hold the latency less the
# delay plus hold. The worst paths from the port give the same figure.
set path_delays {}
set outputs_reached {}
proc input_checks {port_object transition} {
  global path_delays outputs_reached
  set worst {}
  foreach end [find_timing_paths -${transition}_from $port_object -path_delay min_max \
      -group_path_count 8 -endpoint_path_count 8] {
    if {![$end is_check]} {
      if {[$end is_path_delay]} {
        dict set path_delays [get_full_name $port_object] 1
      } elseif {[$end is_output_delay]} {
        dict set outputs_reached [get_full_name $port_object] 1
      }
      continue
    }
    set start [[$end path] start_path]
    set data [expr {([$end data_arrival_time] - [$start arrival]) * 1e12}]
    set latency [expr {[$end target_clk_delay] * 1e12}]
    set check [expr {[$end margin] * 1e12}]
    set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
    if {[$end min_max] eq "max"} {
      set type setup_$edge
      set value [expr {$data - $latency + $check}]
    } else {
      set type hold_$edge
      set value [expr {$latency - $data + $check}]
    }
    set key [list [clock_port [$end target_clk]] $type]
    if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
      dict set worst $key $value
    }
  }
  return $worst
}

set sources [lmap clock [all_clocks] {clock_port $clock}]
set started [clock seconds]
foreach port_object [all_inputs] {
  set port [get_full_name $port_object]
  if {$port in $sources} {
    continue
  }
  foreach transition {rise fall} {
    dict for {key value} [input_checks $port_object $transition] {
      lassign $key related type
      set table [model_arc $port $related $type ${transition}_constraint $value]
      if {$table ne ""} {
        compare [lindex [split $type _] 0] $port "$related $type ${transition}_constraint" $value [table_value $table 0]
      }
    }
  }
}
puts "check_views: $part inputs timed in [expr {[clock seconds] - $started}] s"

# Clock insertion
# The model gives the earliest and latest clock arrival over every register
# and macro clock pin.
foreach clock [all_clocks] {
  set source [clock_port $clock]
  foreach edge {rise fall} {
    set earliest {}
    set latest {}
    foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
      set vertex [lindex [$pin vertices] 0]
      set early [sta::vertex_worst_arrival_path_rf $vertex $edge min]
      set late [sta::vertex_worst_arrival_path_rf $vertex $edge max]
      if {$early ne "NULL"} {
        lappend earliest [expr {([$early arrival] - [$clock time $edge]) * 1e12}]
      }
      if {$late ne "NULL"} {
        lappend latest [expr {([$late arrival] - [$clock time $edge]) * 1e12}]
      }
    }
    foreach type {min_clock_tree_path max_clock_tree_path} arrivals [list $earliest $latest] function {min max} {
      if {![llength $arrivals]} {
        fail "$part: no register of $source has a clock arrival"
        continue
      }
      set block [tcl::mathfunc::$function {*}$arrivals]
      set table [model_arc $source "" $type cell_$edge $block]
      if {$table ne ""} {
        compare clock_tree $source "$type cell_$edge" $block [table_value $table 0]
      }
    }
  }
}

# Model arcs that no comparison reached
dict for {port arcs} $model {
  dict for {related types} $arcs {
    dict for {type tables} $types {
      foreach table [dict keys $tables] {
        if {$table ni {rise_transition fall_transition} && ![dict exists $compared [list $port $related $type $table]]} {
          fail "$part: model arc $related $type $table of $port has no path in the block"
        }
      }
    }
  }
}

# Summary
foreach kind {clock_to_output setup hold clock_tree} {
  if {![dict exists $counts $kind]} {
    fail "$part: no $kind arc compared"
    continue
  }
  lassign [dict get $largest $kind] difference port label
  puts [format "check_views: %s %s: %d arcs, largest difference %.3f ps at %s %s, margin %.1f ps" \
    $part $kind [dict get $counts $kind] $difference $port $label [dict get $margins $kind]]
}
dict for {label count} $unread {
  puts "check_views: $part not compared: $count $label tables"
}
puts [format "check_views: %s not compared: the model has no early clock to output, which lies up to %.1f ps below the late one (%s)" \
  $part {*}$early_gap]
if {[dict size $path_delays] || [dict size $outputs_reached]} {
  puts "check_views: $part not compared: [dict size $path_delays] inputs with a path delay, [dict size $outputs_reached] inputs that reach an output"
}
finish
