THREADS := 4
export THREADS

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

PNR := laypnr -exit -no_init -no_splash -threads $(THREADS)

VIEWER := env QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS)

# flat timing runs in OpenSTA, whose delays match the sign-off timing's
TIMER := sta -no_init -no_splash -threads $(THREADS) -exit

SIGNOFF := signoff
