#!/usr/bin/env tclsh

set options [dict create -blocks {} -case {}]
foreach {key value} $argv {
  dict set options $key $value
}
foreach key {-level -netlist -out -models} {
  if {![dict exists $options $key]} {
    puts stderr "usage: scan_shift.tcl -level NAME -netlist FILE -out FOLDER -models FILES \[-blocks NAME=FILE...\] \[-case FILE\]"
    exit 2
  }
}
set level [dict get $options -level]
set out [dict get $options -out]
file mkdir $out

proc fail {message} {
  puts "FAIL $message"
  puts "scan shift FAIL"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc parse_netlist {text} {
  set module ""
  set ports {}
  set instances [dict create]
  set assigns {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^module\s+(\S+)\s*\(} $statement -> name]} {
      if {$module ne ""} {
        fail "the netlist holds more than one module"
      }
      set module $name
      continue
    }
    regsub {^endmodule\s*} $statement {} statement
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$} $statement -> direction msb lsb name]} {
      lappend ports [list $direction $name $msb $lsb]
      continue
    }
    if {[regexp {^(wire|reg|supply0|supply1)\s} $statement]} {
      continue
    }
    if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> target source]} {
      lappend assigns [list [string trim $target] [string trim $source]]
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
      fail "cannot read the statement: [string range $statement 0 80]"
    }
    # escaped names keep their backslash and lose the closing space
    set pins [dict create]
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
      dict set pins $pin [string trim $net]
    }
    dict set instances $name [list $master $pins]
  }
  if {$module eq ""} {
    fail "no module in the netlist"
  }
  return [list $module $ports $instances $assigns]
}

# netlist
set netlist [dict get $options -netlist]
set text [read_text $netlist]
lassign [parse_netlist $text] module ports instances assigns
if {$module ne $level} {
  fail "$netlist holds $module, not $level"
}

# chains and their clocks, as the layout flow stitches them
set settings flow/$level/settings.tcl
if {![file readable $settings]} {
  fail "cannot read $settings"
}
set reader [interp create]
if {[catch {interp eval $reader [list source $settings]} message] || [catch {interp eval $reader {set scan_chains}} scan_chains]} {
  fail "no scan_chains from $settings"
}
interp delete $reader
set chain_clock [dict create]
dict for {clock indexes} $scan_chains {
  foreach index $indexes {
    dict set chain_clock $index $clock
  }
}

# loads and drivers of each net
proc build_maps {} {
  global instances assigns loads drivers
  set loads [dict create]
  set drivers [dict create]
  dict for {name instance} $instances {
    lassign $instance master pins
    dict for {pin net} $pins {
      if {$net eq ""} {
        continue
      }
      if {$pin in {Y QN Q GCLK H L}} {
        dict set drivers $net [list $name $pin]
      } else {
        dict lappend loads $net [list $name $pin]
      }
    }
  }
  foreach pair $assigns {
    lassign $pair target source
    dict lappend loads $source [list = $target]
    dict set drivers $target [list = $source]
  }
}

proc is_scan_flop {master} {
  return [string match SDF* $master]
}

# scan inputs and scan outputs that a net reaches through buffers, inverters and assignments
proc reach {net parity {visited {}}} {
  global instances loads
  set found {}
  if {[regexp {^scan_out\[(\d+)\]$} $net -> index]} {
    lappend found [list port $index $parity]
  }
  if {![dict exists $loads $net] || $net in $visited} {
    return $found
  }
  lappend visited $net
  foreach load [dict get $loads $net] {
    lassign $load name pin
    if {$name eq "="} {
      lappend found {*}[reach $pin $parity $visited]
      continue
    }
    lassign [dict get $instances $name] master pins
    if {[is_scan_flop $master] && $pin eq "SI"} {
      lappend found [list flop $name $parity]
    } elseif {$pin eq "A" && [regexp {^(BUF|HB|CKBUF)} $master] && [dict exists $pins Y]} {
      lappend found {*}[reach [dict get $pins Y] $parity $visited]
    } elseif {$pin eq "A" && [regexp {^(INV|CKINV)} $master] && [dict exists $pins Y]} {
      lappend found {*}[reach [dict get $pins Y] [expr {!$parity}] $visited]
    }
  }
  return $found
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  global instances drivers
  for {set depth 0} {$depth < 64} {incr depth} {
    if {![dict exists $drivers $net]} {
      return $net
    }
    lassign [dict get $drivers $net] name pin
    if {$name eq "="} {
      set net $pin
      continue
    }
    lassign [dict get $instances $name] master pins
    if {[dict exists $pins CLK] && [string match ICG* $master]} {
      set net [dict get $pins CLK]
    } elseif {[dict exists $pins A] && [regexp {^(BUF|HB|CKBUF|INV|CKINV)} $master]} {
      set net [dict get $pins A]
    } else {
      return "$name/$pin"
    }
  }
  return $net
}

# the bad case cuts or ties one pin of one flop, picked by chain and position
build_maps
if {[dict get $options -case] ne ""} {
  source [dict get $options -case]
  set net "scan_in\[$case_chain\]"
  set parity 0
  for {set position 1} {$position <= $case_position} {incr position} {
    set next [lsearch -inline -index 0 [reach $net $parity] flop]
    if {$next eq ""} {
      fail "case: chain $case_chain is shorter than $case_position flops"
    }
    lassign $next -> flop parity
    set net [dict get [lindex [dict get $instances $flop] 1] QN]
  }
  set pattern "(\\s[regsub -all {\W} $flop {\\&}]\\s*\\(\[^;\]*?\\.$case_pin\\()(\[^()\]*)(\\))"
  if {[regsub $pattern $text "\\1$case_net\\3" text] != 1} {
    fail "case: no pin $case_pin on $flop"
  }
  puts "case: pin $case_pin of $flop, flop $case_position of chain $case_chain, set to '$case_net'"
  set netlist $out/netlist.v
  write_text $netlist $text
  lassign [parse_netlist $text] module ports instances assigns
  build_maps
}

# trace each chain from its scan input to its scan output
set on_chain [dict create]
set chains {}
set failed 0
foreach index [lsort -integer [dict keys $chain_clock]] {
  set clock [dict get $chain_clock $index]
  set net "scan_in\[$index\]"
  set parity 0
  set flops {}
  set problem ""
  while {$problem eq ""} {
    set found [reach $net $parity]
    if {[llength $found] == 0} {
      set last [expr {[llength $flops] ? "flop [llength $flops] ([lindex $flops end])" : "the scan input"}]
      set problem "the chain stops after $last: net $net reaches no scan input and no scan output"
      break
    }
    if {[llength $found] > 1} {
      set problem "net $net after flop [llength $flops] forks to [llength $found] scan pins"
      break
    }
    lassign [lindex $found 0] kind target parity
    if {$kind eq "port"} {
      if {$target != $index} {
        set problem "the chain ends at scan_out\[$target\]"
      }
      break
    }
    if {[dict exists $on_chain $target]} {
      set problem "flop $target is already on chain [dict get $on_chain $target]"
      break
    }
    dict set on_chain $target $index
    lappend flops $target
    lassign [dict get $instances $target] master pins
    set root [clock_root [dict get $pins CLK]]
    if {$root ne $clock} {
      set problem "flop [llength $flops] ($target) is clocked from $root, not $clock"
      break
    }
    set parity [expr {!$parity}]
    if {![dict exists $pins QN]} {
      set problem "flop $target has no QN connection"
      break
    }
    set net [dict get $pins QN]
  }
  set inversion [expr {$parity ? "inverting" : "non-inverting"}]
  if {$problem ne ""} {
    puts "chain $index scan_in\[$index\] on $clock: FAIL ($problem)"
    incr failed
  } else {
    lappend chains [list $index [llength $flops] $parity $clock]
    puts "chain $index scan_in\[$index\] -> scan_out\[$index\] on $clock: [llength $flops] flops, $inversion"
  }
}

# every scan flop of this level belongs to one chain
set scan_flops 0
dict for {name instance} $instances {
  if {[is_scan_flop [lindex $instance 0]]} {
    incr scan_flops
  }
}
set missing [expr {$scan_flops - [dict size $on_chain]}]
if {$missing > 0} {
  puts "FAIL $missing of $scan_flops scan flops are on no chain"
  incr failed
}
if {$failed} {
  puts "scan shift FAIL"
  exit 1
}

# models: kit cells from their Liberty, macros from the testbench, hardened blocks as empty shells
set modeled {}
foreach file [dict get $options -models] {
  foreach {-> name} [regexp -all -inline -line {^\s*module\s+(\w+)} [read_text $file]] {
    lappend modeled $name
  }
}
set blocks [dict create]
foreach pair [dict get $options -blocks] {
  lassign [split $pair =] name path
  dict set blocks $name $path
}
set used [dict create]
dict for {name instance} $instances {
  lassign $instance master pins
  if {[dict size $pins] > 0 || ![dict exists $used $master]} {
    dict set used $master [dict size $pins]
  }
}
set shells ""
dict for {master pin_count} $used {
  if {$master in $modeled} {
    continue
  }
  if {[dict exists $blocks $master]} {
    lassign [parse_netlist [read_text [dict get $blocks $master]]] block_module block_ports
    set declarations {}
    foreach port $block_ports {
      lassign $port direction name msb lsb
      lappend declarations [expr {$msb eq "" ? "$direction $name" : "$direction \[$msb:$lsb\] $name"}]
    }
    append shells "module $master ([join [lmap port $block_ports {lindex $port 1}] {, }]);\n"
    foreach declaration $declarations {
      append shells "  $declaration;\n"
    }
    append shells "endmodule\n\n"
  } elseif {$pin_count == 0} {
    append shells "module $master;\nendmodule\n\n"
  } else {
    fail "no simulation model for $master"
  }
}
write_text $out/shells.v $shells

# testbench
set clocks [lsort -unique [lmap chain $chains {lindex $chain 3}]]
set longest [tcl::mathfunc::max {*}[lmap chain $chains {lindex $chain 1}]]
set tb "`timescale 1ns / 1ps\n\nmodule scan_shift_tb;\n\n"
set connections {}
foreach port $ports {
  lassign $port direction name msb lsb
  set range [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]
  if {$direction eq "input"} {
    set value [expr {$name eq "scan_en" ? "'1" : "'0"}]
    append tb "  logic $range$name = $value;\n"
  } else {
    append tb "  wire $range$name;\n"
  }
  lappend connections "    .${name}(${name})"
}
append tb "\n  $level dut (\n[join $connections ",\n"]\n  );\n\n"
append tb "  // shift clocks in phase at 10 ns\n"
foreach clock $clocks {
  append tb "  always #5 $clock = !$clock;\n"
}
set count [llength $chains]
append tb "
  localparam int CHAINS = $count;
  localparam int CYCLES = [expr {$longest + 128}];
  localparam int INDEX \[CHAINS\] = '{[join [lmap chain $chains {lindex $chain 0}] {, }]};
  localparam int LENGTH \[CHAINS\] = '{[join [lmap chain $chains {lindex $chain 1}] {, }]};
  localparam bit INVERT \[CHAINS\] = '{[join [lmap chain $chains {lindex $chain 2}] {, }]};

  function automatic logic pattern(int chain, int cycle);
    logic \[31:0\] mix;
    mix = 32'(cycle) * 32'h9e3779b1 + 32'(chain) * 32'h7f4a7c15;
    mix = mix ^ (mix >> 16);
    mix = mix * 32'h85ebca6b;
    mix = mix ^ (mix >> 13);
    return mix\[7\];
  endfunction

  int errors \[CHAINS\];
  int first_error \[CHAINS\];
  logic expected;
  logic seen;
  int failed;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors\[chain\] = 0;
      first_error\[chain\] = -1;
      scan_in\[INDEX\[chain\]\] = pattern(chain, 0);
    end

    // bit n enters at rising edge n+1 and is due at the scan output after LENGTH edges
    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      @(negedge [lindex $clocks 0]);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH\[chain\]) begin
          expected = pattern(chain, cycle - LENGTH\[chain\]) ^ INVERT\[chain\];
          seen = scan_out\[INDEX\[chain\]\];
          if (seen !== expected) begin
            if (errors\[chain\] == 0) begin
              first_error\[chain\] = cycle;
            end
            errors\[chain\]++;
          end
        end
        scan_in\[INDEX\[chain\]\] = pattern(chain, cycle);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors\[chain\] == 0) begin
        \$display(\"chain %0d: %0d flops, %0d bits shifted through, PASS\", INDEX\[chain\], LENGTH\[chain\], CYCLES - LENGTH\[chain\]);
      end else begin
        \$display(\"chain %0d: FAIL (%0d of %0d bits wrong, first after edge %0d)\", INDEX\[chain\], errors\[chain\], CYCLES - LENGTH\[chain\], first_error\[chain\]);
        failed++;
      end
    end
    if (failed != 0) begin
      \$error(\"scan shift FAIL\");
    end else begin
      \$display(\"scan shift PASS\");
    end
    \$finish;
  end

endmodule
"
write_text $out/scan_tb.sv $tb

set files [dict get $options -models]
lappend files $out/shells.v $netlist $out/scan_tb.sv
write_text $out/scan.f "[join $files \n]\n"
puts "testbench for $count chains, [dict size $on_chain] flops, written to $out"
