# Landing checks on the globally placed design
source [file dirname [info script]]/kit.tcl
read_db $run/5_global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
  global failures
  puts [format "%-4s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# Read the mode's constraints, failing on any warning
# A constraint whose object matches nothing gives only a warning, so the
# reading is captured and searched for one.
set mode $::env(CHECK_MODE)
set sdc [expr {$mode eq "shift" ? $::env(SDC_SHIFT) : $::env(SDC_FUNC)}]
utl::redirectStringBegin
set code [catch {read_sdc $sdc} message]
set text [utl::redirectStringEnd]
puts -nonewline $text
set warnings [regexp -all -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $text]
verdict "constraints [file tail $sdc]" [expr {$code == 0 && $warnings == 0}] \
  "[expr {$code ? $message : "read"}], $warnings warnings"

# Check the timing setup of the functional mode
# The shift mode is left to signoff, because OpenSTA stops the clock at a
# gate whose SE is held high and leaves its registers unclocked.
if {$mode eq "func"} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set text [string trim [utl::redirectStringEnd]]
  puts $text
  verdict "timing setup" [expr {$text eq ""}] [expr {$text eq "" ? "clean" : "[llength [split $text \n]] report lines"}]
}

# Macros must be fixed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[$inst getName] not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend bad "[$inst getName] off the manufacturing grid"
  }
  foreach other [lrange $macros [expr {[lsearch $macros $inst] + 1}] end] {
    set one [$other getBBox]
    if {[$one xMin] < [$box xMax] && [$box xMin] < [$one xMax] && [$one yMin] < [$box yMax] && [$box yMin] < [$one yMax]} {
      lappend bad "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict "macros legal" [expr {[llength $macros] == 22 && ![llength $bad]}] "[llength $macros] macros[expr {[llength $bad] ? ", [join $bad {, }]" : ""}]"

# Every supply pin must be on its net, and each net must reach its pins
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict "supply pins" [expr {![llength $open]}] "[llength $open] unconnected[expr {[llength $open] ? ", first [lindex $open 0]" : ""}]"
# Cells not yet legalized sit off the rails, so the grid is checked from its
# pins to the macros and taps.
foreach net {VDD VSS} {
  set code [catch {check_power_grid -net $net -floorplanning} message]
  verdict "power grid $net" [expr {$code == 0}] [expr {$code ? $message : "connected"}]
}

puts "ci_checks $mode: $failures failed"
if {$failures} {
  exit 1
}
