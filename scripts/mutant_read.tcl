# run by yosys -c, with the level, its sources and the output named in the environment
set level $::env(MUTANT_LEVEL)
set sources $::env(MUTANT_SOURCES)
set models $::env(MUTANT_MODELS)
set boxes $::env(MUTANT_BOXES)
set output $::env(MUTANT_JSON)

# macros and clock gates without a model stay black boxes
if {$boxes ne ""} {
  yosys read_verilog -sv -lib {*}$boxes
}
yosys read_slang --top $level --single-unit --ignore-timing --ignore-assertions --unroll-limit 100000 {*}$sources {*}$models
yosys hierarchy -top $level

yosys proc
yosys flatten
yosys memory -nomap
yosys memory_map
yosys opt_clean

# an x in a branch that no enable selects is read as either input of its mux
yosys opt_expr -mux_undef -mux_bool
yosys opt -fast
yosys dffunmap
yosys opt_clean

yosys tee -o [file rootname $output].stat stat
yosys write_json $output
