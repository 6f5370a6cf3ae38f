# flops and clock gates that end failing paths take the low threshold flavour of the same cell, which setup
# repair leaves as it is
set swapped_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^((SDFH|ICG)\w+_ASAP7_75t_)R$} [[$inst getMaster] getName] -> stem]} {
    continue
  }
  set worst {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm isClocked] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst ne "" && $worst < 0} {
    replace_cell [get_cells [$inst getName]] ${stem}L
    incr swapped_flops
  }
}
puts "flops and clock gates on failing paths to low threshold: $swapped_flops"
