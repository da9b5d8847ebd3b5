# Scan chain taps and netlist check

lassign $argv netlist_path table_path include_path
set errors 0

proc mismatch {message} {
  global errors
  puts "scan_shift: netlist: $message"
  incr errors
}

# Table names escape brackets, netlist names are Verilog escaped identifiers
proc plain {name} {
  string map {\\ ""} [string trim $name]
}

# Read the chain table
set table [open $table_path]
set header [gets $table]
if {$header ne "chain\tposition\tinstance\tcell\tclock\tinverting"} {
  puts "scan_shift: $table_path has an unexpected header: $header"
  exit 2
}
set chains {}
while {[gets $table line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] chain position instance cell clock inverting
  dict lappend chains $chain [list $position [plain $instance] $cell $clock $inverting]
}
close $table

# Read the netlist instances and their pin connections
# The netlist is read line by line as write_verilog lays it out, one pin a line.
set cell_of [dict create]
set scan_width 0
set file [open $netlist_path]
set lines [split [read $file] \n]
close $file
set instance ""
foreach line $lines {
  if {[string match "    .*" $line]} {
    set text [string range $line 4 end]
  } elseif {[regexp {^ (\w+) (\\\S+ |[A-Za-z_][\w$]*)\s*\((.*)$} $line -> cell name text]} {
    set instance [plain $name]
    dict set cell_of $instance $cell
  } elseif {[regexp {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;} $line -> left right]} {
    set alias([plain $left]) [plain $right]
    continue
  } else {
    regexp {^\s*input\s+\[(\d+):0\]\s+scan_in\s*;} $line -> scan_msb
    continue
  }

  # Split ".PIN(NET)," or ".PIN(NET));" into pin and net
  set text [string range $text 0 end-[expr {[string index $text end] eq ";" ? 2 : 1}]]
  set open [string first ( $text]
  if {$open < 0 || [string index $text end] ne ")"} {
    continue
  }
  set pin [string range $text 1 $open-1]
  set net [plain [string range $text $open+1 end-1]]
  set connection($instance,$pin) $net
  if {$pin in {Y Q QN GCLK H L CON SN}} {
    set driver($net) [list $instance $pin]
  }
}
if {[info exists scan_msb]} {
  set scan_width [expr {$scan_msb + 1}]
}
puts "scan_shift: netlist has [dict size $cell_of] instances and $scan_width scan inputs, table has [dict size $chains] chains"

# Number the chains as the scan ports do
set chain_count $scan_width
dict for {chain elements} $chains {
  if {![string is integer -strict $chain] || $chain < 0 || $chain >= $chain_count} {
    mismatch "the table has chain $chain, the netlist scan_in\[[expr {$chain_count - 1}]:0\]"
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $chains $chain]} {
    mismatch "chain $chain is not in the table"
    dict set chains $chain {}
  }
}
set chains [dict filter $chains script {chain elements} {
  expr {[string is integer -strict $chain] && $chain >= 0 && $chain < $chain_count}
}]
set chains [lsort -integer -stride 2 -index 0 $chains]

# Follow a net back through buffers and inverters to its source
proc source_of {net} {
  global driver connection cell_of alias
  set inversions 0
  while {[info exists alias($net)]} {
    set net $alias($net)
  }
  while {[info exists driver($net)]} {
    lassign $driver($net) instance pin
    set cell [dict get $cell_of $instance]
    if {![regexp {^(BUF|HB|INV)} $cell]} {
      return [list "$instance/$pin" $inversions]
    }
    if {![info exists connection($instance,A)]} {
      return [list "$instance/A (open)" $inversions]
    }
    set net $connection($instance,A)
    if {[string match INV* $cell]} {
      incr inversions
    }
    while {[info exists alias($net)]} {
      set net $alias($net)
    }
  }
  return [list $net $inversions]
}

# Follow a scan output back through its scan_en gate to the chain's end
proc scan_out_source {chain} {
  global driver connection cell_of
  lassign [source_of "scan_out\[$chain\]"] gate_pin inversions
  lassign [split $gate_pin /] instance pin
  if {![dict exists $cell_of $instance] || ![string match AND2* [dict get $cell_of $instance]]} {
    return [list "$gate_pin, not a scan_en gate" $inversions]
  }
  lassign [source_of $connection($instance,B)] enable
  if {$enable ne "scan_en"} {
    return [list "$gate_pin, gated by $enable and not scan_en" $inversions]
  }
  lassign [source_of $connection($instance,A)] source more
  return [list $source [expr {$inversions + $more}]]
}

# Follow a clock pin back through the tree and its gates to a port
proc clock_of {net} {
  global driver connection cell_of
  while {[info exists driver($net)]} {
    lassign $driver($net) instance pin
    set cell [dict get $cell_of $instance]
    if {[regexp {^(BUF|HB)} $cell]} {
      set net $connection($instance,A)
    } elseif {[regexp {^ICG} $cell]} {
      set net $connection($instance,CLK)
    } else {
      return "$instance/$pin"
    }
  }
  return $net
}

proc output_pin {instance} {
  global connection
  expr {[info exists connection($instance,QN)] ? "QN" : "Q"}
}

proc input_pin {instance} {
  global connection
  expr {[info exists connection($instance,SI)] ? "SI" : "D"}
}

# Check each chain link against the netlist
# An odd number of inverters between two elements would change the predicted
# bits without a row in the table, so it counts as a mismatch.
set tabled {}
set depth 1
dict for {chain elements} $chains {
  set expected_source "scan_in\[$chain\]"
  set flops 0
  set latches 0
  set links 0
  set chain_errors $errors
  foreach element [lsort -integer -index 0 $elements] {
    lassign $element position instance cell clock inverting
    if {$position != $links} {
      mismatch "chain $chain has position $position where $links was expected"
    }
    incr links
    dict incr tabled $instance
    if {![dict exists $cell_of $instance]} {
      mismatch "chain $chain position $position: $instance is not in the netlist"
      set expected_source "(missing $instance)"
      continue
    }
    # Compare cell types without their drive strength, which repair may change
    set family {x[0-9p]+(DC)?_ASAP7}
    if {[regsub $family [dict get $cell_of $instance] ""] ne [regsub $family $cell ""]} {
      mismatch "chain $chain position $position: $instance is [dict get $cell_of $instance], the table says $cell"
    }
    set pin [input_pin $instance]
    if {[info exists connection($instance,$pin)]} {
      lassign [source_of $connection($instance,$pin)] source inversions
    } else {
      lassign [list "nothing" 0] source inversions
    }
    if {$source ne $expected_source || $inversions % 2} {
      mismatch "chain $chain position $position: $pin of $instance is driven by $source through $inversions inverters, the table says $expected_source"
    }
    if {[info exists connection($instance,CLK)]} {
      set port [clock_of $connection($instance,CLK)]
      if {$port ne $clock} {
        mismatch "chain $chain position $position: $instance is clocked from $port, the table says $clock"
      }
    }
    if {[string match SDF* $cell]} {
      incr flops
    } else {
      incr latches
    }
    set expected_source "$instance/[output_pin $instance]"
  }
  lassign [scan_out_source $chain] source inversions
  if {$source ne $expected_source || $inversions % 2} {
    mismatch "chain $chain: scan_out\[$chain\] is driven by $source through $inversions inverters, the table ends on $expected_source"
  }
  set depth [expr {max($depth, $flops)}]
  set verdict [expr {$errors == $chain_errors ? "netlist agrees" : "[expr {$errors - $chain_errors}] mismatches"}]
  puts "scan_shift: chain $chain: $flops flops, $latches lockup latches, $verdict"
}

# Every scan flop and lockup latch must sit on exactly one chain
set unchained 0
dict for {instance cell} $cell_of {
  if {([string match SDF* $cell] || [string match DLL* $cell]) && ![dict exists $tabled $instance]} {
    incr unchained
    if {$unchained <= 10} {
      mismatch "$instance ($cell) is on no chain of the table"
    }
  }
}
if {$unchained > 10} {
  mismatch "[expr {$unchained - 10}] more scan elements are on no chain"
}
dict for {instance count} $tabled {
  if {$count > 1} {
    mismatch "$instance is listed $count times"
  }
}

# Write the taps, the predicted inversions and the labels
set out [open $include_path w]
puts $out "localparam int CHAIN_COUNT = $chain_count;"
puts $out "localparam int DEPTH = $depth;"
set flop_counts {}
set parities {}
set latch_rows {}
set tap_cases {}
set labels {}
dict for {chain elements} $chains {
  set parity 0
  set flop 0
  set bits [lrepeat $depth 0]
  set references {}
  foreach element [lsort -integer -index 0 $elements] {
    lassign $element position instance cell clock inverting
    set parity [expr {$parity ^ ($inverting ? 1 : 0)}]
    set reference [expr {[dict exists $cell_of $instance] ? "dut.\\$instance .[output_pin $instance]" : "1'bx"}]
    if {[string match SDF* $cell]} {
      lset bits $flop $parity
      lappend references $reference
      lappend labels "flop_label\[[expr {$chain * $depth + $flop}]\] = \"position $position ($instance)\";"
      incr flop
    } else {
      lappend latch_rows [list $chain [expr {$flop - 1}] $parity $reference "position $position ($instance)"]
    }
  }
  if {$flop < $depth} {
    lappend references "[expr {$depth - $flop}]'b0"
  }
  lappend tap_cases "    $chain: flop_values = {\n      [join [lreverse $references] ",\n      "]};"
  lappend flop_counts $flop
  lappend parities "${depth}'b[join [lreverse $bits] {}]"
}
puts $out "int flop_count \[CHAIN_COUNT\] = '{[join $flop_counts {, }]};"
puts $out "logic \[DEPTH-1:0\] flop_parity \[CHAIN_COUNT\] = '{\n  [join $parities ",\n  "]};"
puts $out "string flop_label \[CHAIN_COUNT*DEPTH\];"
puts $out "function automatic logic \[DEPTH-1:0\] flop_values(int chain);\n  case (chain)"
puts $out [join $tap_cases \n]
puts $out "    default: flop_values = 'x;\n  endcase\nendfunction"

# Lockup latches, with one unused slot when there are none
set latch_count [llength $latch_rows]
set slots [expr {max(1, $latch_count)}]
puts $out "localparam int LATCH_COUNT = $latch_count;"
set columns {{} {} {}}
foreach row $latch_rows {
  foreach index {0 1 2} {
    lset columns $index [list {*}[lindex $columns $index] [lindex $row $index]]
  }
}
if {$latch_count == 0} {
  set columns {0 0 0}
}
puts $out "int latch_chain \[$slots\] = '{[join [lindex $columns 0] {, }]};"
puts $out "int latch_source \[$slots\] = '{[join [lindex $columns 1] {, }]};"
puts $out "logic latch_parity \[$slots\] = '{[join [lindex $columns 2] {, }]};"
puts $out "string latch_label \[$slots\];"
puts $out "function automatic logic latch_value(int latch);\n  case (latch)"
set index 0
foreach row $latch_rows {
  puts $out "    $index: latch_value = [lindex $row 3];"
  lappend labels "latch_label\[$index\] = \"[lindex $row 4]\";"
  incr index
}
puts $out "    default: latch_value = 1'bx;\n  endcase\nendfunction"
puts $out "initial begin\n  [join $labels "\n  "]\nend"
close $out

puts "scan_shift: netlist check found $errors mismatches"
exit [expr {$errors ? 1 : 0}]
