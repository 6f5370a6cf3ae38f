#!/usr/bin/env tclsh
# usage: equiv_netlist.tcl SOURCE.v TARGET.v TOP [CASE.tcl]

lassign $argv source target top case

set file [open $source]
set text [read $file]
close $file

# physical cells
# fill, tap and decap cells have no pins and only slow the reader down
set physical [regsub -all -line {^ (FILLER|TAPCELL|DECAP)\w* \S+ \(\);\n} $text {} text]

# scan outputs
# the chain ends are dropped as ports but kept as nets, because the RTL ties them to 0 until the chains are stitched
set header "module $top ("
set start [string first $header $text]
if {$start < 0} {
  puts stderr "no module $top in $source"
  exit 1
}
set open [expr {$start + [string length $header]}]
set close [string first ");" $text $open]
set ports {}
foreach port [split [string range $text $open [expr {$close - 1}]] ,] {
  set port [string trim $port]
  if {$port ne "scan_out"} {
    lappend ports $port
  }
}
set text [string replace $text $open [expr {$close - 1}] [join $ports ",\n    "]]
if {![regsub -line {^ output (\[\d+:\d+\] )?scan_out;$} $text { wire \1scan_out;} text]} {
  puts stderr "no scan_out port in $top"
  exit 1
}

# bad case
# the case names a net and a cell, and the cell that drives the net through its Y pin takes that cell as its master
if {$case ne ""} {
  source $case
  set pin ".Y($case_net)"
  set at [string first $pin $text]
  if {$at < 0} {
    puts stderr "no cell drives $case_net in $source"
    exit 1
  }
  set line [string last "\n " $text $at]
  while {[string index $text [expr {$line + 2}]] eq " "} {
    set line [string last "\n " $text [expr {$line - 1}]]
  }
  incr line 2
  set space [string first " " $text $line]
  set master [string range $text $line [expr {$space - 1}]]
  set text [string replace $text $line [expr {$space - 1}] $case_cell]
  puts "driver of $case_net changed from $master to $case_cell"
}

set file [open $target w]
puts -nonewline $file $text
close $file
puts "$physical physical cells removed, scan_out taken off $top"
