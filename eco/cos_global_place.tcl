# Class-of-service global placement
# Run the base's global placement with the pins held where the base has
# them. The base places its pins between its two placement passes, and fixed
# pins would only block their own slots there, so that step is left out.
rename place_pins base_place_pins
proc place_pins {args} {
  puts "cos_global_place: pins kept from the base"
}
source [file dirname [info script]]/../flow/global_place.tcl
