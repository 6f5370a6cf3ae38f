# run by yosys -c: the miter of scripts/mutant_product.py as one AIGER file
set product $::env(MUTANT_PRODUCT)
set wrapper $::env(MUTANT_WRAPPER)
set lemma $::env(MUTANT_LEMMA)
set output $::env(MUTANT_AIGER)

yosys read_json $product
yosys read_verilog -sv $wrapper {*}$lemma
yosys hierarchy -top miter
yosys proc
yosys flatten
yosys opt_clean

# in the original RTL, x is left only in selects out of range behind a guard and in hold branches behind an
# enable, and both copies read every x as 0
yosys setundef -zero

yosys async2sync
yosys dffunmap
yosys techmap
yosys opt -fast
yosys dffunmap
yosys aigmap
yosys opt_clean
yosys tee -o [file rootname $output].stat stat
yosys write_aiger -zinit -map [file rootname $output].map -ywmap [file rootname $output].ywmap $output
