# Scan flops
# Every DFFHQN becomes the SDFH of the same drive and Vt, with its scan enable
# on scan_en. SDFH has only QN, as DFFHQN, so the chains invert at every flop.
# Until the chains are stitched, each scan input takes its own flop's QN, so
# that none floats and no path is added between flops.
set scan_block [ord::get_db_block]
set scan_enable [[$scan_block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$scan_block getInsts] {
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([LRS]+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $scan_block [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan_swap: $swapped flops now scan flops"
