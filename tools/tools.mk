THREADS := 4
export THREADS

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

PNR := laypnr -exit -no_init -no_splash -threads $(THREADS)

# the ECO stage on a routed tile reads the tool's own repair settings from tools/eco_settings.tcl
ECO_PNR := env ECO_TOOL_SETTINGS=tools/eco_settings.tcl $(PNR)

VIEWER := env QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS)

# flat timing runs in OpenSTA, whose delays match the sign-off timing's
TIMER := sta -no_init -no_splash -threads $(THREADS) -exit

# the hand-off writes its constraints in OpenROAD's timer on the sign-off run's database, which names cells as the
# sign-off timing does
DB_TIMER := openroad -exit -no_init -no_splash -threads $(THREADS)

SIGNOFF := signoff

# equivalence of a changed RTL copy at the ports runs in Yosys and ABC, because eqcheck gave no answer on it
# $(call formal,SCRIPT,LOG) runs a Tcl script of Yosys commands
# $(call induct_miter,AIGER,REDUCED,FRAMES,DEPTH) merges the registers that stay equal, joins the outputs into one,
# writes what is left, and tries a bounded search over FRAMES cycles and induction over DEPTH cycles
# $(call prove_miter,AIGER,SECONDS) runs PDR
formal = yosys -q -l $(2) -c $(1)
induct_miter = yosys-abc -c "read_aiger $(1); print_stats; &get; &scorr; &put; orpos; print_stats; write_aiger $(2); bmc3 -F $(3); ind -F $(4)"
prove_miter = yosys-abc -c "read_aiger $(1); pdr -T $(2)"
