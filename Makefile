include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

LEVELS := pme_tile pme_collector pme_engine
LEVEL ?= pme_tile
STAGES := synth floorplan pdn place groute cts route final eco views early

RTL ?= $(sort $(filter %_pkg.sv,$(wildcard rtl/*.sv))) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
BLOCKS_pme_engine := pme_tile pme_collector

# database that a level's views are written from
VIEWS_FROM_pme_tile := 6_final
VIEWS_FROM_pme_collector := 6_final
VIEWS_FROM_pme_engine := 6_final

help:
	@echo "make pme_tile-place | make place LEVEL=pme_tile | stages: $(STAGES) | levels: $(LEVELS) | make flow"

# hash stamps
# a stage is redone when the content of one of its inputs changes, whatever the dates on a fresh checkout say
# several makes may check one stamp at once, so each writes its own temporary file and moves it in whole
# the placement, groute, tree and route stages of a level with partitions time them by their views, so those views are
# inputs of theirs as well as of the floorplan
define stamp
@mkdir -p $(@D)
@new=$@.$$$$; md5sum $(filter-out FORCE,$^) > $$new; if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

define run_stage
@mkdir -p build/$(1)/logs build/$(1)/reports
@start=$$(date +%s); \
  LEVEL=$(1) BUILD_DIR=build/$(1) BLOCKS="$(BLOCKS_$(1))" $(2) > build/$(1)/logs/$(3).log 2>&1 || { tail -40 build/$(1)/logs/$(3).log; exit 1; }; \
  echo "$(3) $$(( $$(date +%s) - start )) s" >> build/$(1)/reports/runtimes.txt
@echo "$(1) $(3) done"
endef

define picture
@printf '%s\n' 'set skip_platform_read 1' 'source flow/common.tcl' 'read_lef $$tech_lef' \
  'foreach lef [concat $$cell_lefs $$memory_lefs $$block_lefs] { read_lef $$lef }' \
  'read_def build/$(1)/$(2)' $(4) > build/$(1)/logs/$(3).tcl
@LEVEL=$(1) BUILD_DIR=build/$(1) BLOCKS="$(BLOCKS_$(1))" $(VIEWER) build/$(1)/logs/$(3).tcl > build/$(1)/logs/$(3).log 2>&1
@test -s build/$(1)/$(3)
endef

placement_view = 'gui::show {' 'gui::fit' 'gui::set_display_controls "Nets/Power" visible false' \
  'gui::set_display_controls "Nets/Ground" visible false' 'save_image -resolution 0.2 build/$(1)/4_place.png' '} false'

# congestion markers from the router's own report over the placed cells
congestion_view = 'set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion build/$(1)/reports/congestion.rpt]' \
  'gui::show {' 'gui::select_marker_category $$category' 'gui::fit' \
  'gui::set_display_controls "Nets/Power" visible false' 'gui::set_display_controls "Nets/Ground" visible false' \
  'gui::set_display_controls "Instances/StdCells/*" visible false' 'save_image -resolution 0.2 build/$(1)/5_groute.png' '} false'

layout_view = 'gui::show {' 'gui::fit' 'gui::set_display_controls "Nets/Power" visible false' \
  'gui::set_display_controls "Nets/Ground" visible false' 'gui::set_display_controls "Instances/Physical/*" visible false' \
  'save_image -resolution 0.2 build/$(1)/6_final.png' '} false'

FORCE:

define level_rules
build/$(1)/stamps/synth.md5: $$(RTL) tools/synth.tcl tools/tools.mk flow/common.tcl constraints/$(1).func.sdc FORCE
	$$(stamp)
build/$(1)/1_synth.v: build/$(1)/stamps/synth.md5
	$$(call run_stage,$(1),$$(SYNTH) $$(SYNTH_SCRIPT) $$(RTL),1_synth)

build/$(1)/stamps/floorplan.md5: build/$(1)/1_synth.v flow/common.tcl flow/floorplan.tcl flow/$(1)/settings.tcl flow/$(1)/floorplan.tcl constraints/$(1).func.sdc $(foreach b,$(BLOCKS_$(1)),build/$(b)/views/$(b).lef build/$(b)/views/$(b)_ss.lib) FORCE
	$$(stamp)
build/$(1)/2_floorplan.odb: build/$(1)/stamps/floorplan.md5
	$$(call run_stage,$(1),$$(PNR) flow/floorplan.tcl,2_floorplan)

build/$(1)/stamps/pdn.md5: build/$(1)/2_floorplan.odb flow/common.tcl flow/pdn.tcl flow/$(1)/settings.tcl flow/$(1)/pdn.tcl FORCE
	$$(stamp)
build/$(1)/3_pdn.odb: build/$(1)/stamps/pdn.md5
	$$(call run_stage,$(1),$$(PNR) flow/pdn.tcl,3_pdn)

build/$(1)/stamps/place.md5: build/$(1)/3_pdn.odb flow/common.tcl flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/$(1)/settings.tcl $(wildcard flow/$(1)/place.tcl) constraints/$(1).func.sdc $(foreach b,$(BLOCKS_$(1)),build/$(b)/views/$(b)_ss.lib build/$(b)/views/$(b)_ff.lib) FORCE
	$$(stamp)
build/$(1)/4_place.odb: build/$(1)/stamps/place.md5
	$$(call run_stage,$(1),$$(PNR) flow/place.tcl,4_place)
build/$(1)/4_place.png: build/$(1)/4_place.odb
	$$(call picture,$(1),4_place.def,4_place.png,$$(call placement_view,$(1)))

build/$(1)/stamps/groute.md5: build/$(1)/4_place.odb flow/common.tcl flow/groute.tcl flow/$(1)/settings.tcl constraints/$(1).func.sdc $(foreach b,$(BLOCKS_$(1)),build/$(b)/views/$(b)_ss.lib build/$(b)/views/$(b)_ff.lib) FORCE
	$$(stamp)
build/$(1)/5_groute.odb: build/$(1)/stamps/groute.md5
	$$(call run_stage,$(1),$$(PNR) flow/groute.tcl,5_groute)
build/$(1)/5_groute.png: build/$(1)/5_groute.odb
	$$(call picture,$(1),4_place.def,5_groute.png,$$(call congestion_view,$(1)))

build/$(1)/stamps/cts.md5: build/$(1)/4_place.odb flow/common.tcl flow/cts.tcl flow/scan_reorder.tcl flow/port_clocks.tcl flow/flop_vt.tcl flow/$(1)/settings.tcl $(wildcard flow/$(1)/cts.tcl) constraints/$(1).func.sdc $(foreach b,$(BLOCKS_$(1)),build/$(b)/views/$(b)_ss.lib build/$(b)/views/$(b)_ff.lib) FORCE
	$$(stamp)
build/$(1)/4_cts.odb: build/$(1)/stamps/cts.md5
	$$(call run_stage,$(1),$$(PNR) flow/cts.tcl,4_cts)

build/$(1)/stamps/route.md5: build/$(1)/4_cts.odb flow/common.tcl flow/route.tcl flow/flop_vt.tcl flow/port_buffers.tcl flow/$(1)/settings.tcl $(wildcard flow/$(1)/route_early.tcl flow/$(1)/route.tcl) constraints/$(1).func.sdc $(foreach b,$(BLOCKS_$(1)),build/$(b)/views/$(b)_ss.lib build/$(b)/views/$(b)_ff.lib) FORCE
	$$(stamp)
build/$(1)/5_route.odb: build/$(1)/stamps/route.md5
	$$(call run_stage,$(1),$$(PNR) flow/route.tcl,5_route)

build/$(1)/stamps/final.md5: build/$(1)/5_route.odb flow/common.tcl flow/final.tcl flow/gds_merge.py constraints/$(1).func.sdc FORCE
	$$(stamp)
build/$(1)/6_final.odb: build/$(1)/stamps/final.md5
	$$(call run_stage,$(1),$$(PNR) flow/final.tcl,6_final)
build/$(1)/6_final.def build/$(1)/6_final.gds build/$(1)/6_final.v build/$(1)/6_final.spef: build/$(1)/6_final.odb
build/$(1)/6_final.png: build/$(1)/6_final.odb
	$$(call picture,$(1),6_final.def,6_final.png,$$(call layout_view,$(1)))

build/$(1)/stamps/eco.md5: build/$(1)/6_final.odb flow/common.tcl flow/eco.tcl flow/flop_vt.tcl flow/port_buffers.tcl flow/$(1)/settings.tcl constraints/$(1).func.sdc FORCE
	$$(stamp)
build/$(1)/7_eco.odb: build/$(1)/stamps/eco.md5
	$$(call run_stage,$(1),$$(PNR) flow/eco.tcl,7_eco)

build/$(1)/stamps/views.md5: build/$(1)/$$(or $$(VIEWS_FROM_$(1)),4_place).odb flow/common.tcl flow/views.tcl constraints/$(1).func.sdc FORCE
	$$(stamp)
build/$(1)/views/$(1).lef: build/$(1)/stamps/views.md5
	$$(call run_stage,$(1),env VIEW_DB=$$(or $$(VIEWS_FROM_$(1)),4_place) $$(PNR) flow/views.tcl,views_lef)
	$$(call run_stage,$(1),env VIEW_DB=$$(or $$(VIEWS_FROM_$(1)),4_place) CORNER=ss $$(PNR) flow/views.tcl,views_ss)
	$$(call run_stage,$(1),env VIEW_DB=$$(or $$(VIEWS_FROM_$(1)),4_place) CORNER=tt $$(PNR) flow/views.tcl,views_tt)
	$$(call run_stage,$(1),env VIEW_DB=$$(or $$(VIEWS_FROM_$(1)),4_place) CORNER=ff $$(PNR) flow/views.tcl,views_ff)
build/$(1)/views/$(1)_ss.lib build/$(1)/views/$(1)_tt.lib build/$(1)/views/$(1)_ff.lib: build/$(1)/views/$(1).lef

$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-pdn: build/$(1)/3_pdn.odb
$(1)-place: build/$(1)/4_place.odb build/$(1)/4_place.png
$(1)-groute: $(1)-place build/$(1)/5_groute.odb build/$(1)/5_groute.png
$(1)-cts: build/$(1)/4_cts.odb
$(1)-route: build/$(1)/5_route.odb
$(1)-final: build/$(1)/6_final.odb build/$(1)/6_final.png
$(1)-eco: build/$(1)/7_eco.odb
$(1)-views: build/$(1)/views/$(1).lef
$(1)-early: build/$(1)/4_place.odb
	@mkdir -p build/$(1)/early
	$$(SIGNOFF) run signoff/$(1).toml -j $$(THREADS) --early build/$(1)/4_place.def --out build/$(1)/early 2>&1 | tee build/$(1)/logs/early.log
$(1)-clean:
	rm -rf build/$(1)

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-groute $(1)-cts $(1)-route $(1)-final $(1)-eco $(1)-views $(1)-early $(1)-clean
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

$(STAGES): %: $(LEVEL)-%

flow: pme_tile-groute pme_tile-views pme_collector-place pme_collector-views pme_engine-place

ci:
	scripts/ci.sh

.PHONY: help flow ci FORCE $(STAGES)
include scripts/checks.mk
include tools/equiv.mk
include eco/eco.mk

# small layout pictures for the documents, drawn from each level's final database
doc_view = 'gui::show {' 'gui::fit' 'gui::set_display_controls "Nets/Power" visible false' \
  'gui::set_display_controls "Nets/Ground" visible false' 'gui::set_display_controls "Instances/Physical/*" visible false' \
  'save_image -resolution $(2) doc/images/$(1).png' '} false'

doc/images/%.png: build/%/6_final.odb
	@mkdir -p doc/images
	@printf '%s\n' 'set skip_platform_read 1' 'source flow/common.tcl' 'read_lef $$tech_lef' \
	  'foreach lef [concat $$cell_lefs $$memory_lefs $$block_lefs] { read_lef $$lef }' \
	  'read_def build/$*/6_final.def' $(call doc_view,$*,$(DOC_RESOLUTION_$*)) > build/$*/logs/doc_image.tcl
	@LEVEL=$* BUILD_DIR=build/$* BLOCKS="$(BLOCKS_$*)" $(VIEWER) build/$*/logs/doc_image.tcl > build/$*/logs/doc_image.log 2>&1
	@test -s $@

DOC_RESOLUTION_pme_engine := 1.2
DOC_RESOLUTION_pme_tile := 0.6
DOC_RESOLUTION_pme_collector := 0.6

doc-images: $(LEVELS:%=doc/images/%.png)

.PHONY: doc-images

# every level from a clean checkout to GDS, the ECO's levels too, then each level's whole sign-off run, one at a
# time, and the own checks; a failing run does not stop the next. SIGNOFF_LEVELS=frozen or eco takes one half
# (flat timing of each half needs its three levels' runs), and every verdict goes into the runs table by --record
SIGNOFF_LEVELS ?= all
SIGNOFF_THREADS ?= 12
SIGNOFF_FLAGS ?= --record
signoff_frozen := pme_tile pme_collector pme_engine
signoff_eco := pme_tile_eco pme_engine_eco
signoff_levels := $(if $(filter all,$(SIGNOFF_LEVELS)),$(signoff_frozen) $(signoff_eco),$(if $(filter frozen,$(SIGNOFF_LEVELS)),$(signoff_frozen),$(if $(filter eco,$(SIGNOFF_LEVELS)),$(signoff_eco),$(SIGNOFF_LEVELS))))
signoff_builds := $(if $(filter $(signoff_frozen),$(signoff_levels)),pme_tile-final pme_tile-views pme_collector-final pme_collector-views pme_engine-final) \
  $(if $(filter $(signoff_eco),$(signoff_levels)),eco-sources pme_tile_eco-final pme_tile_eco-views pme_engine_eco-final)

signoff: $(signoff_builds)
	status=0; \
	  for level in $(signoff_levels); do \
	    $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	  done; \
	  $(if $(filter $(signoff_frozen),$(signoff_levels)),$(MAKE) check-flat-timing FLAT_SOURCE=signoff || status=1; \
	    $(MAKE) check-ir-partitions check-clock-tree || status=1; \
	    $(MAKE) check-scan SCAN_STAGE=6_final || status=1; \
	    $(MAKE) check-equiv EQUIV_STAGE=6_final || status=1; \
	    $(MAKE) check-reset check-floorplan check-cases check-equiv-cases check-flat-timing-case || status=1;) \
	  $(if $(filter $(signoff_eco),$(signoff_levels)),$(MAKE) check-flat-timing FLAT_SOURCE=signoff FLAT_VARIANT=eco || status=1; \
	    $(MAKE) check-clock-tree CLOCK_VARIANT=eco || status=1;) \
	  exit $$status

.PHONY: signoff

# hand-off set of the engine and its partitions, frozen and ECO, with a manifest of sources, sums and sign-off runs
handoff: pme_tile-views pme_collector-views pme_engine-final pme_engine-views pme_tile_eco-views pme_engine_eco-final pme_engine_eco-views
	HANDOFF_TIMER="$(TIMER)" HANDOFF_WRITER="$(DB_TIMER)" python3 scripts/handoff.py build/handoff

.PHONY: handoff
