# Floorplan identity of two databases
set paths [list $::env(IDENTITY_A) $::env(IDENTITY_B)]
set failed {}

proc microns {dbu values} {
  return [join [lmap value $values {format %.3f [expr {double($value) / $dbu}]}]]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Edges of the die that a pin shape touches
proc edges_of {shape die} {
  lassign $shape x0 y0 x1 y1
  lassign $die die_x0 die_y0 die_x1 die_y1
  set edges {}
  foreach edge {west south east north} touches [list [expr {$x0 == $die_x0}] [expr {$y0 == $die_y0}] \
      [expr {$x1 == $die_x1}] [expr {$y1 == $die_y1}]] {
    if {$touches} {
      lappend edges $edge
    }
  }
  return [expr {[llength $edges] ? [join $edges +] : "inside"}]
}

# Read one database into outline, macro and pin tables
proc describe {path} {
  if {![file readable $path]} {
    error "missing or unreadable"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "no block"
  }
  set block [$chip getBlock]
  set die [box_of [$block getDieArea]]
  set view [dict create name [$block getName] dbu [$block getDbUnitsPerMicron]]
  dict set view outline die $die
  dict set view outline core [box_of [$block getCoreArea]]

  dict set view macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set view macros [$inst getName] [dict create master [$master getName] \
        location [$inst getLocation] orientation [$inst getOrient] status [$inst getPlacementStatus]]
    }
  }

  dict set view pins {}
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set shape [box_of $box]
        lappend shapes [list [[$box getTechLayer] getName] {*}$shape [edges_of $shape $die]]
      }
    }
    dict set view pins [$bterm getName] [lsort $shapes]
  }
  return $view
}

# Read both databases
# A database that cannot be read fails the check, since nothing was compared.
set views {}
foreach path $paths side {A B} {
  if {[catch {describe $path} view]} {
    puts "floorplan_identity: $side from $path: $view"
    lappend failed read
    continue
  }
  puts "floorplan_identity: $side is [dict get $view name] from $path"
  lappend views $view
}
if {[llength $failed]} {
  puts "floorplan_identity: FAIL $failed"
  exit 1
}
lassign $views a b
set dbu [dict get $a dbu]

# Compare the outline
# Coordinates are compared in database units, so both must use the same one.
set differences 0
if {[dict get $a dbu] != [dict get $b dbu]} {
  puts "outline: database units [dict get $a dbu] in A, [dict get $b dbu] in B"
  incr differences
}
foreach name {die core} {
  set box_a [dict get $a outline $name]
  set box_b [dict get $b outline $name]
  if {$box_a ne $box_b} {
    puts "outline: $name ([microns $dbu $box_a]) in A, ([microns $dbu $box_b]) in B"
    incr differences
  }
}
puts "outline: die and core compared, $differences differ"
if {$differences} {
  lappend failed outline
}

# Compare the macros
set differences 0
set macros_a [dict get $a macros]
set macros_b [dict get $b macros]
foreach name [lsort -dictionary [dict keys $macros_a]] {
  if {![dict exists $macros_b $name]} {
    puts "macros: $name is missing from B"
    incr differences
    continue
  }
  foreach field {master location orientation status} {
    set value_a [dict get $macros_a $name $field]
    set value_b [dict get $macros_b $name $field]
    if {$field eq "location"} {
      set value_a "([microns $dbu $value_a])"
      set value_b "([microns $dbu $value_b])"
    }
    if {$value_a ne $value_b} {
      puts "macros: $name $field $value_a in A, $value_b in B"
      incr differences
    }
  }
}
foreach name [lsort -dictionary [dict keys $macros_b]] {
  if {![dict exists $macros_a $name]} {
    puts "macros: $name is missing from A"
    incr differences
  }
}
if {[dict size $macros_a] == 0} {
  puts "macros: A has no macro"
  incr differences
}
puts "macros: [dict size $macros_a] in A, [dict size $macros_b] in B, $differences differ"
if {$differences} {
  lappend failed macros
}

# Compare the pins, shape by shape
set differences 0
set shapes 0
set pins_a [dict get $a pins]
set pins_b [dict get $b pins]
foreach name [lsort -dictionary [dict keys $pins_a]] {
  set shapes_a [dict get $pins_a $name]
  incr shapes [llength $shapes_a]
  if {![dict exists $pins_b $name]} {
    puts "pins: $name is missing from B"
    incr differences
    continue
  }
  set shapes_b [dict get $pins_b $name]
  foreach shape $shapes_a {
    if {$shape ni $shapes_b} {
      puts "pins: $name shape [lindex $shape 0] ([microns $dbu [lrange $shape 1 4]]) on [lindex $shape 5] only in A"
      incr differences
    }
  }
  foreach shape $shapes_b {
    if {$shape ni $shapes_a} {
      puts "pins: $name shape [lindex $shape 0] ([microns $dbu [lrange $shape 1 4]]) on [lindex $shape 5] only in B"
      incr differences
    }
  }
}
foreach name [lsort -dictionary [dict keys $pins_b]] {
  if {![dict exists $pins_a $name]} {
    puts "pins: $name is missing from A"
    incr differences
  }
}
if {$shapes == 0} {
  puts "pins: A has no pin shape"
  incr differences
}
puts "pins: [dict size $pins_a] in A with $shapes shapes, [dict size $pins_b] in B, $differences differ"
if {$differences} {
  lappend failed pins
}

if {[llength $failed]} {
  puts "floorplan_identity: FAIL $failed"
  exit 1
}
puts "floorplan_identity: PASS"
