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

# Rails, straps and the M7 supply pins
# M5 and M6 straps cross the macros, whose supply pins are M4 bars across
# their full width. The M5 pairs stand 4.32 um apart, so that every row of a
# pin channel, 4.644 um or longer, holds a whole pair and its rails are
# joined. At 5.4 um some channel rows were left unconnected. The M7 straps,
# which are the block's supply pins, sit in the middle of the free tracks
# between the obstructions kept for the top.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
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

# Macros, joined from their M4 supply bars to the M5 straps
define_pdn_grid -name macros -macro -cells $macro_masters -orient {R0 R180 MX MY} -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $run/3_pdn.odb
