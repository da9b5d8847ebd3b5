# Clock gates open in shift mode
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves every register behind a clock gate unclocked in the shift mode (9
# of the 16 scan inputs had no check on the routed tile). The constant is
# moved from scan_en to the scan flops' own SE pins, and scan_en is cut off
# from the clock gates, so that every gate passes the clock, as scan_en high
# makes it do.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
set_false_path -from [get_ports scan_en]
