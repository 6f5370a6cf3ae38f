# gate models from Liberty: $(call cell_models,LIBERTY FILES,OUTPUT)
cell_models = gatesyn models $(foreach lib,$(1),--lib $(lib)) -o $(2)

# $(call simulate,SOURCES,TOP) for RTL, $(call simulate_gates,FILE LIST,TOP) for netlists without delays
simulate = poppy sim --threads $(THREADS) --timescale 1ns/1ps --top $(2) $(1)
simulate_gates = poppy sim --threads $(THREADS) --timescale 1ns/1ps -nospecify --top $(2) -f $(1)
