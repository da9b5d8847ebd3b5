# Power grid
source [file dirname [info script]]/kit.tcl
read_db $run/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the pin channels of the north row
set dbu_um [expr {double($dbu)}]
set north {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set box [$inst getBBox]
    if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
      lappend north [list [$box xMin] [$box xMax]]
    }
  }
}
set north [lsort -integer -index 0 $north]
set channels {}
foreach west [lrange $north 0 end-1] east [lrange $north 1 end] {
  if {[lindex $east 0] - [lindex $west 1] > 1000} {
    lappend channels [expr {([lindex $west 1] + [lindex $east 0]) / 2.0 / $dbu_um}]
  }
}
set slot_pitch [expr {[lindex $channels 1] - [lindex $channels 0]}]

# M5 pitch between the macros
# Each M5 pair stacks vias down to every M2 rail it crosses, and those stacks
# take pin access and M3 and M4 tracks from the cells below. The pitch is the
# slot pitch over eight, about 9.2 um, which puts a pair at the center of
# every pin channel of the north row and within 0.25 um of the center of
# every one of the south row, whose channels lie three eighths of a slot
# away. The band's M2 rails then reach a pair within 4.6 um.
set m5_pair [expr {2 * 0.12 + 0.072}]
set m5_pitch [expr {round($slot_pitch / 8 / 0.054) * 0.054}]
set core_x0 [expr {[$core xMin] / $dbu_um}]
set m5_offset [expr {fmod([lindex $channels 0] - $core_x0 - $m5_pair / 2, $m5_pitch)}]

# Add a pair to the rows that no pair crosses
# Rows beside the check-byte strips and between tag macros are narrower than
# the pitch.
set extra {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {[$box xMin] / $dbu_um}]
  set x1 [expr {[$box xMax] / $dbu_um}]
  set first [expr {ceil(($x0 - $core_x0 - $m5_offset) / $m5_pitch)}]
  set crossed [expr {$core_x0 + $m5_offset + $first * $m5_pitch + $m5_pair <= $x1}]
  foreach center $extra {
    if {$center - $m5_pair / 2 >= $x0 && $center + $m5_pair / 2 <= $x1} {
      set crossed 1
    }
  }
  if {!$crossed} {
    lappend extra [expr {round(($x0 + $x1) / 2 / 0.054) * 0.054}]
  }
}
puts [format "pdn: M5 pairs every %.3f um, %d narrow row groups with a pair of their own at x %s" \
  $m5_pitch [llength $extra] [join [lmap x $extra {format %.2f $x}] {, }]]

# Rails, straps and the M7 supply pins
# The M6 straps cross the macros, and the M7 straps, which are the block's
# supply pins, sit in the middle of the free tracks between the obstructions
# kept for the top.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
foreach center $extra {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch \
    -offset [expr {$center - $core_x0 - $m5_pair / 2}] -number_of_straps 1
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Put the M7 straps between the kept tracks
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend reserved [list [$box xMin] [$box xMax]]
  }
}
set reserved [lsort -integer -index 0 $reserved]
set reserved_pitch [expr {[lindex $reserved 1 0] - [lindex $reserved 0 0]}]
set m7_width 0.544
set m7_spacing 0.64
set pair_width [expr {2 * $m7_width + $m7_spacing}]
set free_middle [expr {([lindex $reserved 0 1] + [lindex $reserved 1 0]) / 2.0}]
set m7_pitch [expr {$reserved_pitch / double($dbu)}]
set m7_offset [expr {fmod(($free_middle - [$core xMin]) / double($dbu) - $pair_width / 2, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset

# Vias
# The cut pitches keep the via arrays within the kit deck's cut spacing,
# 45 nm on V6 for 32 nm cuts.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Macros, joined from their M4 supply bars to M5 straps of their own
# A data macro draws 11.4 mA through its M4 bars, and with only the band's
# pairs over it, every 9.2 um, the drop at its bars doubled. Its own pairs
# stand every 4.32 um, as the whole core's did before.
define_pdn_grid -name macros -macro -cells $macro_masters -orient {R0 R180 MX MY} -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

write_db $run/3_pdn.odb
