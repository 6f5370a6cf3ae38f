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
  # a routed netlist holds millions of fillers and taps without pins, so they are counted line by line
  # before the statements are split
  set empty [dict create]
  set kept {}
  foreach line [split $text \n] {
    if {[string match {*();} $line] && [scan $line { %s %s ()%c} master name end] == 3 && $master ne "module"} {
      dict incr empty $master
    } else {
      lappend kept $line
    }
  }

  set module ""
  set ports {}
  set instances [dict create]
  set assigns {}
  foreach statement [split [join $kept \n] ";"] {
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
  return [list $module $ports $instances $assigns $empty]
}

proc load_netlist {name path text} {
  global ports instances assigns empty
  lassign [parse_netlist $text] module ports($name) instances($name) assigns($name) empty($name)
  if {$module ne $name} {
    fail "$path holds $module, not $name"
  }
}

# bits of a port, most significant first
proc port_bits {module name} {
  global ports
  set port [lsearch -inline -index 1 $ports($module) $name]
  if {$port eq ""} {
    return {}
  }
  lassign $port direction name msb lsb
  if {$msb eq ""} {
    return [list [list $name $direction]]
  }
  set step [expr {$msb >= $lsb ? -1 : 1}]
  set bits {}
  for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
    lappend bits [list "$name\[$bit\]" $direction]
  }
  return $bits
}

# one net per pin bit of a partition instance, from its concatenations
proc partition_pins {name master pins} {
  set bit_pins {}
  dict for {pin net} $pins {
    set bits [port_bits $master $pin]
    if {[llength $bits] == 0} {
      fail "$name ($master) has no port $pin"
    }
    if {[regexp {^\{(.*)\}$} $net -> list]} {
      set nets [lmap element [split $list ,] {string trim $element}]
    } elseif {[llength $bits] == 1} {
      set nets [list $net]
    } else {
      fail "cannot read the connection of $name/$pin: $net"
    }
    if {[llength $nets] != [llength $bits]} {
      fail "$name/$pin has [llength $bits] bits but [llength $nets] nets"
    }
    foreach bit $bits bit_net $nets {
      if {$bit_net ne "" && ![regexp {^(\\\S+|[\w$]+(\[\d+\])?|\d*'[bh][0-9a-fA-F]+)$} $bit_net]} {
        fail "cannot read the connection of $name/$pin: $bit_net"
      }
      lappend bit_pins {*}$bit $bit_net
    }
  }
  return $bit_pins
}

# loads and drivers of each net
proc build_maps {module} {
  global instances assigns loads drivers blocks partition_nets
  set module_loads [dict create]
  set module_drivers [dict create]
  dict for {name instance} $instances($module) {
    lassign $instance master pins
    if {[dict exists $blocks $master]} {
      set nets [dict create]
      foreach {pin direction net} [partition_pins $name $master $pins] {
        dict set nets $pin $net
        if {$net eq ""} {
          continue
        }
        if {$direction eq "output"} {
          dict set module_drivers $net [list $name $pin]
        } else {
          dict lappend module_loads $net [list $name $pin]
        }
      }
      set partition_nets($module,$name) $nets
      continue
    }
    dict for {pin net} $pins {
      if {$net eq ""} {
        continue
      }
      if {$pin in {Y QN Q GCLK H L}} {
        dict set module_drivers $net [list $name $pin]
      } else {
        dict lappend module_loads $net [list $name $pin]
      }
    }
  }
  foreach pair $assigns($module) {
    lassign $pair target source
    dict lappend module_loads $source [list = $target]
    dict set module_drivers $target [list = $source]
  }
  set loads($module) $module_loads
  set drivers($module) $module_drivers
}

proc is_scan_flop {master} {
  return [string match SDF* $master]
}

# scan inputs, partition scan inputs and scan outputs that a net reaches through buffers, inverters and assignments
proc reach {module net parity {visited {}}} {
  global instances loads blocks
  set found {}
  if {[regexp {^scan_out\[(\d+)\]$} $net -> index]} {
    lappend found [list port $index $parity]
  }
  if {![dict exists $loads($module) $net] || $net in $visited} {
    return $found
  }
  lappend visited $net
  foreach load [dict get $loads($module) $net] {
    lassign $load name pin
    if {$name eq "="} {
      lappend found {*}[reach $module $pin $parity $visited]
      continue
    }
    lassign [dict get $instances($module) $name] master pins
    if {[dict exists $blocks $master]} {
      if {[regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        lappend found [list partition $name $parity $bit]
      }
    } elseif {[is_scan_flop $master] && $pin eq "SI"} {
      lappend found [list flop $name $parity]
    } elseif {$pin eq "A" && [regexp {^(BUF|HB|CKBUF)} $master] && [dict exists $pins Y]} {
      lappend found {*}[reach $module [dict get $pins Y] $parity $visited]
    } elseif {$pin eq "A" && [regexp {^(INV|CKINV)} $master] && [dict exists $pins Y]} {
      lappend found {*}[reach $module [dict get $pins Y] [expr {!$parity}] $visited]
    }
  }
  return $found
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {module net} {
  global instances drivers
  for {set depth 0} {$depth < 64} {incr depth} {
    if {![dict exists $drivers($module) $net]} {
      return $net
    }
    lassign [dict get $drivers($module) $net] name pin
    if {$name eq "="} {
      set net $pin
      continue
    }
    lassign [dict get $instances($module) $name] master pins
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

# chains and their clocks, as the layout flow stitches them
proc chain_clocks {module} {
  set settings flow/$module/settings.tcl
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
  return $chain_clock
}

# trace each chain from its scan input to its scan output, through the partitions traced before
# a chain that this level does not stitch takes its clock from the first flop or partition on it
proc trace_level {module} {
  global instances blocks traces partition_nets
  set chain_clock [chain_clocks $module]
  set indexes {}
  foreach bit [port_bits $module scan_in] {
    if {![regexp {\[(\d+)\]$} [lindex $bit 0] -> index]} {
      fail "$module has a scan_in port without bits"
    }
    lappend indexes $index
  }
  foreach index [dict keys $chain_clock] {
    if {$index ni $indexes} {
      fail "$module has no scan_in\[$index\] for its chain $index"
    }
  }

  set on_chain [dict create]
  set entered [dict create]
  set chains [dict create]
  foreach index [lsort -integer $indexes] {
    set clock [expr {[dict exists $chain_clock $index] ? [dict get $chain_clock $index] : ""}]
    set net "scan_in\[$index\]"
    set parity 0
    set steps {}
    set flops 0
    set own 0
    set problem ""
    while {$problem eq ""} {
      set found [reach $module $net $parity]
      if {[llength $steps] == 0} {
        set last "the scan input"
      } elseif {[lindex $steps end 0] eq "partition"} {
        set last "flop $flops ([lindex $steps end 1] chain [lindex $steps end 2])"
      } else {
        set last "flop $flops ([lindex $steps end 1])"
      }
      if {[llength $found] == 0} {
        set problem "the chain stops after $last: net $net reaches no scan input and no scan output"
        break
      }
      if {[llength $found] > 1} {
        set problem "net $net after $last forks to [llength $found] scan pins"
        break
      }
      lassign [lindex $found 0] kind target parity bit
      if {$kind eq "port"} {
        if {$target != $index} {
          set problem "the chain ends at scan_out\[$target\]"
        } elseif {![dict exists $chain_clock $index] && [lsearch -index 0 $steps partition] < 0} {
          set problem "$module does not stitch chain $index and the chain enters no partition"
        }
        break
      }

      if {$kind eq "partition"} {
        set master [lindex [dict get $instances($module) $target] 0]
        set nets $partition_nets($module,$target)
        if {[dict exists $entered "$target $bit"]} {
          set problem "$target chain $bit is already on chain [dict get $entered "$target $bit"]"
          break
        }
        dict set entered "$target $bit" $index
        if {![dict exists $traces($master) $bit]} {
          set problem "$target ($master) has no chain $bit"
          break
        }
        set inner [dict get $traces($master) $bit]
        set port [dict get $inner clock]
        set root [expr {[dict exists $nets $port] ? [clock_root $module [dict get $nets $port]] : "an open pin"}]
        if {$clock eq ""} {
          set clock $root
        }
        if {$root ne $clock} {
          set problem "$target chain $bit is clocked from $root, not $clock"
          break
        }
        if {[dict get $inner problem] ne ""} {
          set problem "$target chain $bit is broken inside $master"
          break
        }
        lappend steps [list partition $target $bit [dict get $inner flops]]
        incr flops [dict get $inner flops]
        set parity [expr {$parity ^ [dict get $inner parity]}]
        set net [expr {[dict exists $nets "scan_out\[$bit\]"] ? [dict get $nets "scan_out\[$bit\]"] : ""}]
        if {$net eq ""} {
          set problem "$target/scan_out\[$bit\] is open"
        }
        continue
      }

      if {[dict exists $on_chain $target]} {
        set problem "flop $target is already on chain [dict get $on_chain $target]"
        break
      }
      dict set on_chain $target $index
      lappend steps [list flop $target]
      incr flops
      incr own
      lassign [dict get $instances($module) $target] master pins
      set root [clock_root $module [dict get $pins CLK]]
      if {$clock eq ""} {
        set clock $root
      }
      if {$root ne $clock} {
        set problem "flop $flops ($target) is clocked from $root, not $clock"
        break
      }
      set parity [expr {!$parity}]
      if {![dict exists $pins QN]} {
        set problem "flop $target has no QN connection"
        break
      }
      set net [dict get $pins QN]
    }
    dict set chains $index [dict create clock $clock flops $flops own $own parity $parity steps $steps problem $problem]
  }

  # every scan flop of this level belongs to one chain, and every partition chain to one chain of this level
  set scan_flops 0
  set open {}
  dict for {name instance} $instances($module) {
    set master [lindex $instance 0]
    if {[is_scan_flop $master]} {
      incr scan_flops
    } elseif {[dict exists $blocks $master]} {
      foreach bit [dict keys $traces($master)] {
        if {![dict exists $entered "$name $bit"]} {
          lappend open "$name chain $bit"
        }
      }
    }
  }
  set missing [expr {$scan_flops - [dict size $on_chain]}]
  set unreached {}
  if {$missing > 0} {
    lappend unreached "$missing of $scan_flops scan flops are on no chain"
  }
  if {[llength $open]} {
    lappend unreached "[join [lsort -dictionary $open] {, }] on no chain"
  }
  return [list $chains $unreached]
}

proc report_level {module prefix chains unreached} {
  set failed 0
  dict for {index chain} $chains {
    dict with chain {
      set inversion [expr {$parity ? "inverting" : "non-inverting"}]
      set path "scan_in\[$index\]"
      set split {}
      foreach step $steps {
        if {[lindex $step 0] eq "partition"} {
          lassign $step -> name bit count
          append path " -> $name chain $bit"
          lappend split "$name $count"
        }
      }
      if {$problem ne ""} {
        puts "${prefix}chain $index $path[expr {$clock eq "" ? "" : " on $clock"}]: FAIL ($problem)"
        incr failed
      } elseif {[llength $split]} {
        puts "${prefix}chain $index $path -> scan_out\[$index\] on $clock: $flops flops (top $own, [join $split {, }]), $inversion"
      } else {
        puts "${prefix}chain $index $path -> scan_out\[$index\] on $clock: $flops flops, $inversion"
      }
    }
  }
  foreach message $unreached {
    puts "FAIL $prefix$message"
    incr failed
  }
  return $failed
}

# netlists, partitions first
set blocks [dict create]
foreach pair [dict get $options -blocks] {
  lassign [split $pair =] name path
  if {$name eq "" || $path eq ""} {
    fail "cannot read the block '$pair'"
  }
  dict set blocks $name $path
}
set files [dict merge $blocks [dict create $level [dict get $options -netlist]]]
dict for {name path} $files {
  set texts($name) [read_text $path]
  load_netlist $name $path $texts($name)
}
dict for {name path} $files {
  build_maps $name
}

proc trace_all {} {
  global blocks level traces reports
  foreach name [concat [dict keys $blocks] [list $level]] {
    lassign [trace_level $name] traces($name) reports($name)
  }
}

# the bad case cuts or ties one pin of one flop, picked by chain and position
# a flop inside a partition is changed in the partition's netlist, so every instance of it is broken
if {[dict get $options -case] ne ""} {
  source [dict get $options -case]
  if {[info exists case_level] && $case_level ne $level} {
    fail "case: written for $case_level, not $level"
  }
  trace_all
  if {![dict exists $traces($level) $case_chain]} {
    fail "case: no chain $case_chain"
  }
  set remaining $case_position
  set module ""
  foreach step [dict get $traces($level) $case_chain steps] {
    if {[lindex $step 0] eq "flop"} {
      if {[incr remaining -1] == 0} {
        set module $level
        set flop [lindex $step 1]
        set place ""
        set expected [list $case_chain]
        break
      }
      continue
    }
    lassign $step -> name bit count
    if {$remaining <= $count} {
      set module [lindex [dict get $instances($level) $name] 0]
      set flop [lindex [dict get $traces($module) $bit steps] $remaining-1 1]
      set place " in $module"
      set expected {}
      dict for {index chain} $traces($level) {
        foreach other [dict get $chain steps] {
          if {[lindex $other 0] eq "partition" && [lindex $other 2] == $bit
              && [lindex [dict get $instances($level) [lindex $other 1]] 0] eq $module} {
            lappend expected $index
          }
        }
      }
      break
    }
    incr remaining -$count
  }
  if {$module eq ""} {
    fail "case: chain $case_chain is shorter than $case_position flops"
  }
  set pattern "(\\s[regsub -all {\W} $flop {\\&}]\\s*\\(\[^;\]*?\\.$case_pin\\()(\[^()\]*)(\\))"
  if {[regsub $pattern $texts($module) "\\1$case_net\\3" texts($module)] != 1} {
    fail "case: no pin $case_pin on $flop"
  }
  puts "case: pin $case_pin of $flop$place, flop $case_position of chain $case_chain, set to '$case_net'"
  puts "case: expected to fail on chain[expr {[llength $expected] > 1 ? "s" : ""}] [join [lsort -integer $expected] {, }]"
  dict set files $module $out/$module.v
  write_text $out/$module.v $texts($module)
  load_netlist $module $out/$module.v $texts($module)
  build_maps $module
}
trace_all

set failed 0
foreach name [dict keys $blocks] {
  incr failed [report_level $name "$name " $traces($name) $reports($name)]
}
incr failed [report_level $level "" $traces($level) $reports($level)]
if {$failed} {
  puts "scan shift FAIL"
  exit 1
}
set chains {}
dict for {index chain} $traces($level) {
  lappend chains [list $index [dict get $chain flops] [dict get $chain parity] [dict get $chain clock]]
}

# models: kit cells from their Liberty, macros from the testbench, partitions from their netlists,
# cells without pins as empty modules
set modeled {}
foreach file [dict get $options -models] {
  foreach {-> name} [regexp -all -inline -line {^\s*module\s+(\w+)} [read_text $file]] {
    lappend modeled $name
  }
}
set used [dict create]
dict for {module path} $files {
  dict for {master count} $empty($module) {
    if {![dict exists $used $master]} {
      dict set used $master 0
    }
  }
  dict for {name instance} $instances($module) {
    lassign $instance master pins
    if {[dict size $pins] > 0 || ![dict exists $used $master]} {
      dict set used $master [dict size $pins]
    }
  }
}
set shells ""
dict for {master pin_count} $used {
  if {$master in $modeled || [dict exists $blocks $master]} {
    continue
  }
  if {$pin_count > 0} {
    fail "no simulation model for $master"
  }
  append shells "module $master;\nendmodule\n\n"
}
write_text $out/shells.v $shells

# testbench
set clocks [lsort -unique [lmap chain $chains {lindex $chain 3}]]
set longest [tcl::mathfunc::max {*}[lmap chain $chains {lindex $chain 1}]]
set tb "`timescale 1ns / 1ps\n\nmodule scan_shift_tb;\n\n"
set connections {}
foreach port $ports($level) {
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

set sources [dict get $options -models]
lappend sources $out/shells.v {*}[dict values $files] $out/scan_tb.sv
write_text $out/scan.f "[join $sources \n]\n"
set total [::tcl::mathop::+ {*}[lmap chain $chains {lindex $chain 1}]]
puts "testbench for $count chains, $total flops, written to $out"
