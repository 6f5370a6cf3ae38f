# own checks

include tools/sim.mk

CHECKS := build/checks
SCAN_STAGE ?= 4_place
CASE_LEVEL ?= pme_tile
SCAN_CASES := $(basename $(notdir $(wildcard tests/cases/scan_*.tcl)))
RESET_CASES := $(basename $(notdir $(wildcard tests/cases/reset_*.patch)))

# gate models
# the kit ships no Verilog for its cells, so they are written from the typical Liberty of every flavour into the build folder
model_libs := $(foreach kind,AO INVBUF OA SIMPLE SEQ,$(foreach vt,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_TT_nldm_*.lib*)))
scan_models = $(CHECKS)/cells.v $(sort $(wildcard tb/macros/ICG*.sv)) $(sort $(wildcard tb/macros/fake*.sv))

$(CHECKS)/cells.v: tools/sim.mk scripts/checks.mk
	@mkdir -p $(@D)
	@test -n "$(model_libs)" || { echo "no cell Liberty under $(FLOW_HOME)/platforms/asap7"; exit 1; }
	@$(call cell_models,$(model_libs),$@) > $(CHECKS)/cells.log 2>&1

# scan shift
# level, output folder and an optional bad case
define scan_trace
tclsh scripts/scan_shift.tcl -level $(1) -netlist build/$(1)/$(SCAN_STAGE).v -out $(2) -models "$(scan_models)" \
  -blocks "$(foreach block,$(BLOCKS_$(1)),$(block)=build/$(block)/$(SCAN_STAGE).v)" $(if $(3),-case $(3))
endef

define scan_rules
$(1)-scan: build/$(1)/$(SCAN_STAGE).odb $(foreach block,$(BLOCKS_$(1)),build/$(block)/$(SCAN_STAGE).odb) $(CHECKS)/cells.v
	@rm -rf $(CHECKS)/$(1)-scan
	@mkdir -p $(CHECKS)/$(1)-scan
	@start=$$$$(date +%s); \
	  $(call scan_trace,$(1),$(CHECKS)/$(1)-scan) | tee $(CHECKS)/$(1)-scan/scan.log; \
	  $(call simulate_gates,$(CHECKS)/$(1)-scan/scan.f,scan_shift_tb) > $(CHECKS)/$(1)-scan/sim.log 2>&1 || true; \
	  grep -E '^(chain|scan shift)' $(CHECKS)/$(1)-scan/sim.log | tee -a $(CHECKS)/$(1)-scan/scan.log || true; \
	  echo "$(1) $(SCAN_STAGE) scan shift $$$$(( $$$$(date +%s) - start )) s"
	@grep -q '^scan shift PASS' $(CHECKS)/$(1)-scan/scan.log || { tail -20 $(CHECKS)/$(1)-scan/sim.log; exit 1; }

.PHONY: $(1)-scan
endef

$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))

check-scan: $(foreach level,$(LEVELS),$(level)-scan)

# each bad case must fail on exactly the chains that it breaks
# a case runs at CASE_LEVEL unless it names its own level with case_level
scan_case_level = $(or $(shell sed -n 's/^set case_level //p' tests/cases/$(1).tcl),$(CASE_LEVEL))

define scan_case_rules
scan-case-$(1): build/$(2)/$(SCAN_STAGE).odb $(foreach block,$(BLOCKS_$(2)),build/$(block)/$(SCAN_STAGE).odb) $(CHECKS)/cells.v tests/cases/$(1).tcl
	@rm -rf $(CHECKS)/$(1)
	@mkdir -p $(CHECKS)/$(1)
	@if { $(call scan_trace,$(2),$(CHECKS)/$(1),tests/cases/$(1).tcl) && \
	    $(call simulate_gates,$(CHECKS)/$(1)/scan.f,scan_shift_tb); } > $(CHECKS)/$(1)/scan.log 2>&1; then \
	  echo "$(1): the scan check passed a broken netlist"; exit 1; fi
	@grep -E '^(case|FAIL|([a-z_]+ )?chain .*FAIL)' $(CHECKS)/$(1)/scan.log
	@expected=$$$$(sed -n 's/^case: expected to fail on chains\? //p' $(CHECKS)/$(1)/scan.log); \
	  failed=$$$$(sed -n 's/^chain \([0-9]*\)[ :].*FAIL.*/\1/p' $(CHECKS)/$(1)/scan.log | sort -un | paste -sd, | sed 's/,/, /g'); \
	  test -n "$$$$expected" && test "$$$$failed" = "$$$$expected" || \
	  { echo "$(1): failed on chain $$$${failed:-none}, not on chain $$$${expected:-?}"; exit 1; }
	@echo "$(1): failed as expected"

.PHONY: scan-case-$(1)
endef

$(foreach case,$(SCAN_CASES),$(eval $(call scan_case_rules,$(case),$(call scan_case_level,$(case)))))

check-scan-cases: $(addprefix scan-case-,$(SCAN_CASES))

# four-state reset
reset_models = $(sort $(wildcard tb/macros/*.sv))

check-reset:
	@rm -rf $(CHECKS)/reset
	@mkdir -p $(CHECKS)/reset
	@start=$$(date +%s); \
	  $(call simulate,$(RTL) $(reset_models) scripts/reset_check.sv,reset_check_tb) > $(CHECKS)/reset/sim.log 2>&1 || true; \
	  grep -E '^(FAIL|reset check)' $(CHECKS)/reset/sim.log || true; \
	  echo "reset check $$(( $$(date +%s) - start )) s"
	@grep -q '^reset check PASS' $(CHECKS)/reset/sim.log || { tail -20 $(CHECKS)/reset/sim.log; exit 1; }

# each patch takes one reset out of a copy of the RTL, and the check must name the output that it leaves unknown
reset-case-%: tests/cases/%.patch
	@rm -rf $(CHECKS)/$*
	@mkdir -p $(CHECKS)/$*
	@cp -r rtl $(CHECKS)/$*/rtl
	patch -p1 -d $(CHECKS)/$* < tests/cases/$*.patch
	@if $(call simulate,$(addprefix $(CHECKS)/$*/,$(RTL)) $(reset_models) scripts/reset_check.sv,reset_check_tb) \
	    > $(CHECKS)/$*/sim.log 2>&1; then \
	  echo "$*: the reset check passed a design without the reset"; exit 1; fi
	@grep -E '^(FAIL|reset check)' $(CHECKS)/$*/sim.log
	@grep -q "^FAIL $$(sed -n 's/^# unknown after reset: //p' tests/cases/$*.patch) " $(CHECKS)/$*/sim.log
	@echo "$*: failed as expected"

check-reset-cases: $(addprefix reset-case-,$(RESET_CASES))

check-cases: check-scan-cases check-reset-cases

.PHONY: check-scan check-scan-cases check-reset check-reset-cases check-cases

# floorplan and scan targets of the placed levels
check-floorplan:
	$(VIEWER) scripts/check_floorplan.tcl

.PHONY: check-floorplan

# flat timing across both levels with extracted parasitics
# FLAT_SOURCE=signoff reads the whole sign-off runs' netlists and parasitics, FLAT_SOURCE=flow the flow's own
# FLAT_VARIANT=eco times the engine with the anchored-literal ECO (the ECO tile and the ECO top)
FLAT_SOURCE ?= signoff
FLAT_VARIANT ?= frozen

check-flat-timing:
	FLAT_SOURCE=$(FLAT_SOURCE) FLAT_VARIANT=$(FLAT_VARIANT) $(TIMER) scripts/flat_timing.tcl

# the bad case leaves the core clock no room, and the check must fail on setup paths inside the engine
check-flat-timing-case: build/pme_engine/6_final.odb
	@rm -rf $(CHECKS)/flat_case
	@mkdir -p $(CHECKS)
	@if FLAT_SOURCE=flow FLAT_CASE=tests/cases/flat_clock_budget.sdc FLAT_OUT=$(CHECKS)/flat_case \
	    $(TIMER) scripts/flat_timing.tcl > $(CHECKS)/flat_case.log 2>&1; then \
	  echo "flat_clock_budget: the flat timing check passed a clock with no room"; exit 1; fi
	@grep '^flat' $(CHECKS)/flat_case.log
	@grep -Eq '^flat func ss setup_wns -.* setup_misses [0-9]+/[1-9][0-9]* .* FAIL$$' $(CHECKS)/flat_case.log
	@echo "flat_clock_budget: failed as expected"

.PHONY: check-flat-timing check-flat-timing-case

# the engine's unit bench: the ports in and around both resets and the ring station's first slots after each
check-engine-unit:
	@mkdir -p $(CHECKS)
	@$(call simulate,$(RTL) $(sort $(wildcard tb/macros/*.sv)) tb/unit/pme_engine_unit_tb.sv,pme_engine_unit_tb) \
	  > $(CHECKS)/engine_unit.log 2>&1 || { tail -20 $(CHECKS)/engine_unit.log; exit 1; }
	@echo "engine unit bench: PASS"

.PHONY: check-engine-unit

# a hand-off constraints file read with the sign-off installation hidden, in a mount namespace of its own, on the
# netlist and parasitics of the level's whole sign-off run; the bad case gives it the source constraints, which
# source the installation's helpers, and the read must fail
HANDOFF_FILE ?= build/handoff/frozen/pme_tile/pme_tile.func.ss.sdc
HANDOFF_LEVEL ?= pme_tile
HANDOFF_READ_MODE ?= func
HANDOFF_CORNER ?= ss
HANDOFF_SIGNOFF ?= build/signoff/pme_tile
HANDOFF_BLOCKS ?= $(if $(filter pme_engine,$(HANDOFF_LEVEL)),pme_tile pme_collector)

define handoff_read
unshare --mount sh -c 'mount -t tmpfs none /opt/signoff && test ! -e /opt/signoff/sdc.tcl && exec "$$@"' handoff \
  env LEVEL=$(HANDOFF_LEVEL) BUILD_DIR=build/$(HANDOFF_LEVEL) BLOCKS="$(HANDOFF_BLOCKS)" CORNER=$(HANDOFF_CORNER) \
  HANDOFF_MODE=$(HANDOFF_READ_MODE) HANDOFF_RUN=$(HANDOFF_SIGNOFF) HANDOFF_READ=$(1) $(TIMER) scripts/handoff_sdc.tcl
endef

check-handoff-read:
	@mkdir -p $(CHECKS)
	$(call handoff_read,$(HANDOFF_FILE)) 2>&1 | tee $(CHECKS)/handoff_read.log
	@grep -q '^handoff read .* setup ' $(CHECKS)/handoff_read.log && ! grep -q '^handoff read .*FAIL' $(CHECKS)/handoff_read.log

check-handoff-read-case:
	@mkdir -p $(CHECKS)
	@if $(call handoff_read,constraints/$(HANDOFF_LEVEL).$(HANDOFF_READ_MODE).sdc) > $(CHECKS)/handoff_read_case.log 2>&1; then \
	  echo "handoff read: the source constraints read without the installation"; exit 1; fi
	@grep '^handoff read' $(CHECKS)/handoff_read_case.log
	@grep -q '^handoff read .*FAIL' $(CHECKS)/handoff_read_case.log
	@echo "handoff read case: failed as expected"

.PHONY: check-handoff-read check-handoff-read-case

# static drop of the top with each partition's current spread along its supply straps, on the whole sign-off run's
# layout and power; both rails side by side
IR_SOURCE ?= signoff/pme_engine.toml

define ir_rail
IR_NET=$(1) IR_OUT=$(2) IR_SOURCES=$(3) IR_STAGE=prepare $(VIEWER) scripts/ir_partitions.tcl > $(2)/$(1).prepare.log 2>&1 && \
  IR_NET=$(1) IR_OUT=$(2) IR_SOURCES=$(3) IR_STAGE=solve $(VIEWER) scripts/ir_partitions.tcl > $(2)/$(1).log 2>&1
endef

check-ir-partitions:
	@rm -rf $(CHECKS)/ir_partitions
	@mkdir -p $(CHECKS)/ir_partitions
	@status=0; \
	  { $(call ir_rail,VDD,$(CHECKS)/ir_partitions,$(IR_SOURCE)); } & vdd=$$!; \
	  { $(call ir_rail,VSS,$(CHECKS)/ir_partitions,$(IR_SOURCE)); } & vss=$$!; \
	  wait $$vdd || status=1; wait $$vss || status=1; \
	  grep -h '^ir ' $(CHECKS)/ir_partitions/VDD.log $(CHECKS)/ir_partitions/VSS.log || status=1; \
	  exit $$status

# the bad case feeds each rail from four bumps at the die's corners, and the check must fail on both rails
check-ir-partitions-case:
	@rm -rf $(CHECKS)/ir_corner_bumps
	@mkdir -p $(CHECKS)/ir_corner_bumps
	@{ $(call ir_rail,VDD,$(CHECKS)/ir_corner_bumps,tests/cases/ir_corner_bumps.toml); } & vdd=$$!; \
	  { $(call ir_rail,VSS,$(CHECKS)/ir_corner_bumps,tests/cases/ir_corner_bumps.toml); } & vss=$$!; \
	  wait $$vdd || true; wait $$vss || true
	@grep -h '^ir ' $(CHECKS)/ir_corner_bumps/VDD.log $(CHECKS)/ir_corner_bumps/VSS.log
	@test "$$(cat $(CHECKS)/ir_corner_bumps/VDD.log $(CHECKS)/ir_corner_bumps/VSS.log | grep -c '^ir V[DS][DS] worst .* FAIL$$')" = 2 || \
	  { echo "ir_corner_bumps: the drop check passed a grid fed only at the corners"; exit 1; }
	@echo "ir_corner_bumps: failed as expected"

.PHONY: check-ir-partitions check-ir-partitions-case

# clock insertion delay and skew at every level and across both levels, against the specification's targets
CLOCK_SOURCE ?= signoff
CLOCK_VARIANT ?= frozen

check-clock-tree:
	CLOCK_SOURCE=$(CLOCK_SOURCE) CLOCK_VARIANT=$(CLOCK_VARIANT) $(TIMER) scripts/clock_tree.tcl

# the bad case asks for a register skew that no tree meets, and the check must fail on it at the tile
check-clock-tree-case:
	@rm -rf $(CHECKS)/clock_tree_case
	@mkdir -p $(CHECKS)
	@if CLOCK_SOURCE=$(CLOCK_SOURCE) CLOCK_CASE=tests/cases/clock_skew_target.tcl CLOCK_OUT=$(CHECKS)/clock_tree_case \
	    CLOCK_LEVELS=pme_tile CLOCK_MODES=func CLOCK_CORNERS=ss $(TIMER) scripts/clock_tree.tcl > $(CHECKS)/clock_tree_case.log 2>&1; then \
	  echo "clock_skew_target: the clock tree check passed a skew target that the tile cannot meet"; exit 1; fi
	@grep '^FAIL' $(CHECKS)/clock_tree_case.log
	@grep -q '^FAIL pme_tile func ss clk registers skew ' $(CHECKS)/clock_tree_case.log
	@echo "clock_skew_target: failed as expected"

.PHONY: check-clock-tree check-clock-tree-case

# changed RTL at the ports
# each patch changes a copy of one level's RTL, and its header says whether the change shows at the level's ports;
# a header may also name macro models to read as logic, a lemma, and the registers that may differ (all others
# must then stay equal)
# a header line 'source: eco' takes the anchored-literal ECO's patched copy (build/eco/rtl) in place of rtl/
# the induction must see one cycle less than the bounded search, which covers its start
MUTANT_CASES := $(basename $(notdir $(wildcard tests/cases/mutant_*.patch)))
MUTANT_FRAMES ?= 3
MUTANT_DEPTH ?= 2
MUTANT_BUDGET ?= 3600

mutant_field = $(shell sed -n 's/^# $(2): //p' tests/cases/$(1).patch)

define mutant_rules
mutant-proof-$(1): tests/cases/$(1).patch scripts/mutant_read.tcl scripts/mutant_product.py scripts/mutant_miter.tcl $(5) $(if $(filter eco,$(7)),eco-sources)
	@rm -rf $(CHECKS)/$(1)
	@mkdir -p $(CHECKS)/$(1)
	@test -n "$(2)" -a -n "$(3)" || { echo "$(1): the patch names no level or no expected result"; exit 1; }
	@cp -r $(if $(filter eco,$(7)),build/eco/rtl,rtl) $(CHECKS)/$(1)/rtl
	@patch -s -p1 -d $(CHECKS)/$(1) < tests/cases/$(1).patch
	@start=$$$$(date +%s); \
	  export MUTANT_LEVEL=$(2) MUTANT_MODELS="$(4)" MUTANT_BOXES="$(filter-out $(4),$(wildcard tb/macros/*.sv))"; \
	  MUTANT_SOURCES="$(if $(filter eco,$(7)),$$(ECO_RTL),$$(RTL))" MUTANT_JSON=$(CHECKS)/$(1)/gold.json \
	    $$(call formal,scripts/mutant_read.tcl,$(CHECKS)/$(1)/gold.log) > /dev/null 2>&1 || { grep -m 3 ERROR $(CHECKS)/$(1)/gold.log; exit 1; }; \
	  MUTANT_SOURCES="$$(addprefix $(CHECKS)/$(1)/,$$(RTL))" MUTANT_JSON=$(CHECKS)/$(1)/gate.json \
	    $$(call formal,scripts/mutant_read.tcl,$(CHECKS)/$(1)/gate.log) > /dev/null 2>&1 || { grep -m 3 ERROR $(CHECKS)/$(1)/gate.log; exit 1; }; \
	  python3 scripts/mutant_product.py $(CHECKS)/$(1)/gold.json $(CHECKS)/$(1)/gate.json --top $(2) \
	    $(if $(5),--lemma $(5)) $(if $(6),--differ '$(6)') \
	    --product $(CHECKS)/$(1)/product.json --miter $(CHECKS)/$(1)/miter.sv | tee $(CHECKS)/$(1)/proof.txt; \
	  MUTANT_PRODUCT=$(CHECKS)/$(1)/product.json MUTANT_WRAPPER=$(CHECKS)/$(1)/miter.sv MUTANT_LEMMA="$(5)" \
	    MUTANT_AIGER=$(CHECKS)/$(1)/miter.aig $$(call formal,scripts/mutant_miter.tcl,$(CHECKS)/$(1)/miter.log) > /dev/null 2>&1 || { grep -m 3 ERROR $(CHECKS)/$(1)/miter.log; exit 1; }; \
	  $$(call induct_miter,$(CHECKS)/$(1)/miter.aig,$(CHECKS)/$(1)/reduced.aig,$$(MUTANT_FRAMES),$$(MUTANT_DEPTH)) \
	    > $(CHECKS)/$(1)/induct.log 2>&1 || true; \
	  if ! grep -q 'was asserted' $(CHECKS)/$(1)/induct.log && ! grep -q 'Networks are equivalent' $(CHECKS)/$(1)/induct.log; then \
	    $$(call prove_miter,$(CHECKS)/$(1)/reduced.aig,$$(MUTANT_BUDGET)) > $(CHECKS)/$(1)/prove.log 2>&1 || true; fi; \
	  echo "$(1) proof $$$$(( $$$$(date +%s) - start )) s" | tee -a $(CHECKS)/$(1)/proof.txt
	@touch $(CHECKS)/$(1)/prove.log
	@grep -hE 'lat =|asserted|Networks are|Property|[Tt]imeout' $(CHECKS)/$(1)/induct.log $(CHECKS)/$(1)/prove.log \
	  | sed 's/\x1b\[[0-9;]*m//g' | tee -a $(CHECKS)/$(1)/proof.txt
	@if grep -q 'was asserted in frame' $(CHECKS)/$(1)/induct.log $(CHECKS)/$(1)/prove.log; then verdict=different; \
	  elif grep -q 'No output asserted' $(CHECKS)/$(1)/induct.log && grep -q 'Networks are equivalent' $(CHECKS)/$(1)/induct.log; then verdict=equivalent; \
	  elif grep -q 'Property proved' $(CHECKS)/$(1)/prove.log; then verdict=equivalent; \
	  else verdict=undecided; fi; \
	  echo "$(1): $$$$verdict, expected $(3)" | tee -a $(CHECKS)/$(1)/proof.txt; \
	  test "$$$$verdict" = "$(3)"

.PHONY: mutant-proof-$(1)
endef

$(foreach case,$(MUTANT_CASES),$(eval $(call mutant_rules,$(case),$(call mutant_field,$(case),level),$(call mutant_field,$(case),expected),$(call mutant_field,$(case),models),$(call mutant_field,$(case),lemma),$(call mutant_field,$(case),differ),$(call mutant_field,$(case),source))))

check-mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_CASES))

.PHONY: check-mutant-proofs
