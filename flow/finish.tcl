# Fill and final views
source [file dirname [info script]]/corners.tcl
read_db $run/12_eco.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl

# Fill the rows
# A gap takes the filler of its neighbours' threshold voltage, so each
# voltage needs its own (DPL-0050 otherwise). Filler cells carry only the
# rails. The decap cells have M1 shapes of their own, which can break spacing
# to the pin-access wires that are already routed, and the supply limit is on
# static drop, which decap does not lower.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db $run/final.odb
write_def $run/final.def

# Leave the fill and the taps out of the netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $run/final.v

# Extract the wires and time both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run/final.spef
read_spef -corner ss $run/final.spef
read_spef -corner ff $run/final.spef

utl::redirectFileBegin $run/reports/finish.txt
report_design_area
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes ss -group_path_count 10 -format end
report_checks -path_delay max -scenes ss -fields {fanout cap slew}
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
report_tns -min
report_checks -path_delay min -scenes ff -group_path_count 10 -format end
set_case_analysis 0 [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
puts [exec cat $run/reports/finish.txt]
