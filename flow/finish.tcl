# Fill and final reports
source [file dirname [info script]]/corners.tcl
read_db $run/11_detail_route.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl

# Fill the rows
# Filler cells carry only the rails. The decap cells have M1 shapes of their
# own, which can break spacing to the pin-access wires that are already
# routed, and the supply limit is on static drop, which decap does not lower.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect

write_db $run/12_finish.odb

# Extract the wires and time both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run/12_finish.spef
read_spef -corner ss $run/12_finish.spef
read_spef -corner ff $run/12_finish.spef

utl::redirectFileBegin $run/reports/finish.txt
report_design_area
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes ss -group_path_count 10 -format end
report_checks -path_delay max -scenes ss -fields {fanout cap slew}
report_worst_slack -min
report_tns -min
report_checks -path_delay min -scenes ff -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
puts [exec cat $run/reports/finish.txt]
