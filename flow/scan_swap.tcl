set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# plain flops become scan flops of the same size and flavour, with their enable on scan_en
# the masters differ in pin count, which dbInst swapMaster refuses, so each flop is made anew under its own name
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"
