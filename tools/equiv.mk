# equivalence of each level's last netlist with the RTL

EQUIV := build/equiv
EQUIV_STAGE ?=
EQUIV_BUDGET ?= 1800
EQUIV_CASES := $(basename $(notdir $(wildcard tests/cases/equiv_*.tcl)))

# netlist under test
# 6_final.v where it is newer than every RTL file, else 4_place.v, unless EQUIV_STAGE names one
equiv_newest_rtl = $(firstword $(shell ls -t $(RTL)))
equiv_stage = $(or $(EQUIV_STAGE),$(shell [ build/$(1)/6_final.v -nt $(equiv_newest_rtl) ] && echo 6_final || echo 4_place))

# reference, stages and job
$(EQUIV)/%/in/ref.v: $(RTL) tools/synth.tcl tools/equiv.tcl flow/common.tcl constraints/%.func.sdc
	@rm -rf $(EQUIV)/$*
	@mkdir -p $(EQUIV)/$*/in
	@start=$$(date +%s); \
	  LEVEL=$* BUILD_DIR=$(EQUIV)/$*/in BLOCKS="$(BLOCKS_$*)" $(SYNTH) tools/equiv.tcl $(RTL) > $(EQUIV)/$*/reference.log 2>&1 \
	    || { tail -20 $(EQUIV)/$*/reference.log; exit 1; }; \
	  $(SYNTH) ref --top $* $$(sed 's/^/--lib /' $(EQUIV)/$*/in/libraries.txt) $(addprefix --blackbox ,$(BLOCKS_$*)) \
	    --remove-port scan_out --findings $(EQUIV)/$*/in/findings.txt -o $@ $(RTL) >> $(EQUIV)/$*/reference.log 2>&1 \
	    || { tail -20 $(EQUIV)/$*/reference.log; exit 1; }; \
	  echo "$* reference $$(( $$(date +%s) - start )) s" | tee -a $(EQUIV)/times.txt

# $(call equiv_run,FOLDER) runs the job in the real folder and leaves the exit code and seconds in status.txt
define equiv_run
@{ cat $(1)/in/job.txt; echo "threads: $(THREADS)"; echo "budget_wall_s: $(EQUIV_BUDGET)"; } > $(1)/job.yaml
@cd $$(realpath $(1)) && rm -f report.json eqcheck.log status.txt && start=$$(date +%s) && status=0 && \
  { eqcheck --config job.yaml > run.log 2>&1 || status=$$?; } && \
  echo "$$status $$(( $$(date +%s) - start ))" > status.txt
@grep -h 'Verdict:' $(1)/run.log || tail -5 $(1)/run.log
endef

# only exit 0 passes, and 2 (no answer within the budget) fails like a difference
$(LEVELS:%=%-equiv): %-equiv: $(EQUIV)/%/in/ref.v scripts/equiv_netlist.tcl
	@test -s build/$*/$(call equiv_stage,$*).v || { echo "$*: no netlist build/$*/$(call equiv_stage,$*).v"; exit 1; }
	@tclsh scripts/equiv_netlist.tcl build/$*/$(call equiv_stage,$*).v $(EQUIV)/$*/in/net.v $* > $(EQUIV)/$*/netlist.log
	$(call equiv_run,$(EQUIV)/$*)
	@read status seconds < $(EQUIV)/$*/status.txt; \
	  echo "$* $(call equiv_stage,$*) exit $$status $$seconds s" | tee -a $(EQUIV)/times.txt; \
	  test $$status -eq 0

check-equiv: $(LEVELS:%=%-equiv)

# bad cases
# each case changes one cell of a copy of the netlist, and the check must fail on the net that the case names
equiv_case_level = $(shell sed -n 's/^set case_level //p' tests/cases/$*.tcl)

equiv-case-%: tests/cases/%.tcl scripts/equiv_netlist.tcl
	@test -n "$(equiv_case_level)" || { echo "$*: the case names no level"; exit 1; }
	@$(MAKE) --no-print-directory $(EQUIV)/$(equiv_case_level)/in/ref.v
	@rm -rf $(EQUIV)/$*
	@mkdir -p $(EQUIV)/$*/in
	@cp -al $(addprefix $(EQUIV)/$(equiv_case_level)/in/,ref.v ref.v.boxes stages job.txt) $(EQUIV)/$*/in/
	tclsh scripts/equiv_netlist.tcl build/$(equiv_case_level)/$(call equiv_stage,$(equiv_case_level)).v \
	  $(EQUIV)/$*/in/net.v $(equiv_case_level) tests/cases/$*.tcl
	$(call equiv_run,$(EQUIV)/$*)
	@read status seconds < $(EQUIV)/$*/status.txt; \
	  echo "$* $(call equiv_stage,$(equiv_case_level)) exit $$status $$seconds s" | tee -a $(EQUIV)/times.txt; \
	  test $$status -eq 1 || { echo "$*: expected a difference (exit 1)"; exit 1; }
	@grep 'Found difference' $(EQUIV)/$*/run.log | grep -F -q '$(shell sed -n 's/^set case_net {\(.*\)}$$/\1/p' tests/cases/$*.tcl)' \
	  || { echo "$*: the difference is not at the net of the case"; exit 1; }
	@echo "$*: failed as expected"

check-equiv-cases: $(addprefix equiv-case-,$(EQUIV_CASES))

.PHONY: $(LEVELS:%=%-equiv) check-equiv check-equiv-cases
