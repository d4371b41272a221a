SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

YOSYS := yosys -c
OPENROAD := openroad -no_init -exit
RTL := $(sort $(wildcard rtl/*.sv))
SLICE := build/slice
TOP := build/top
# The RTL's own UPDATE_INTERVAL and the other planned value, for the cell counts.
INTERVAL := $(shell sed -n 's/.*parameter int UPDATE_INTERVAL = \([0-9]*\).*/\1/p' rtl/npa_slice.sv)
OTHER_INTERVAL := $(if $(filter 2,$(INTERVAL)),4,2)
SLICE_OTHER := build/slice_interval_$(OTHER_INTERVAL)
OPENROAD_TCL := flow/platform.tcl flow/load.tcl flow/checks.tcl flow/reports.tcl

.PHONY: all slice top ci ci-flow cells check-floorplan check-floorplan-top check-floorplan-test clean-slice clean-top clean-eco FORCE \
	slice-synth slice-floorplan slice-global-place slice-place slice-cts slice-route slice-closure slice-abstract \
	top-synth top-floorplan top-global-place top-place top-cts top-route top-closure top-abstract top-place-picture handoff signoff

all: slice top
slice: slice-closure slice-abstract
top: top-closure top-abstract

# CONTENT STAMPS
# A stamp holds the checksums of a stage's inputs and is rewritten only when one of them changes,
# so a stage runs again after a change of content and never for a date alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage runs with its own log. When it fails, its output is removed and the log's end shown.
define run_stage
	@echo "$(1) $(2) ..."
	@start=$$(date +%s); \
	if DESIGN=$(1) BUILD_DIR=$(3) $(4) > $(3)/$(2).log 2>&1; then \
		echo "$(1) $(2) done in $$(( $$(date +%s) - start )) s" | tee -a $(3)/runs.log; \
	else \
		rm -f $@; tail -n 30 $(3)/$(2).log; echo "$(1) $(2) failed, see $(3)/$(2).log"; exit 1; \
	fi
endef

# SLICE
$(SLICE)/synth.stamp: $(RTL) flow/synth.tcl flow/platform.tcl flow/settings/npa_slice.tcl FORCE
	$(stamp)
$(SLICE)/synth.v: $(SLICE)/synth.stamp
	$(call run_stage,npa_slice,synth,$(SLICE),$(YOSYS) flow/synth.tcl)

$(SLICE)/floorplan.stamp: $(SLICE)/synth.v constraints/npa_slice.sdc flow/floorplan_slice.tcl \
		flow/pdn_slice.tcl flow/pins_slice.tcl flow/scan_replace.tcl flow/settings/npa_slice.tcl \
		$(OPENROAD_TCL) FORCE
	$(stamp)
$(SLICE)/floorplan.odb: $(SLICE)/floorplan.stamp
	$(call run_stage,npa_slice,floorplan,$(SLICE),$(OPENROAD) flow/floorplan_slice.tcl)

$(SLICE)/global_place.stamp: $(SLICE)/floorplan.odb flow/global_place.tcl flow/scan_chains.tcl \
		flow/pins_slice.tcl flow/settings/npa_slice.tcl constraints/npa_slice.sdc $(OPENROAD_TCL) FORCE
	$(stamp)
$(SLICE)/global_place.odb: $(SLICE)/global_place.stamp
	$(call run_stage,npa_slice,global_place,$(SLICE),$(OPENROAD) flow/global_place.tcl)

$(SLICE)/place.stamp: $(SLICE)/global_place.odb flow/place.tcl flow/scan_chains.tcl flow/settings/npa_slice.tcl \
		constraints/npa_slice.sdc $(OPENROAD_TCL) FORCE
	$(stamp)
$(SLICE)/place.odb: $(SLICE)/place.stamp
	$(call run_stage,npa_slice,place,$(SLICE),$(OPENROAD) flow/place.tcl)

$(SLICE)/cts.stamp: $(SLICE)/place.odb flow/cts.tcl flow/scan_enable.tcl flow/settings/npa_slice.tcl constraints/npa_slice.sdc \
		$(OPENROAD_TCL) FORCE
	$(stamp)
$(SLICE)/cts.odb: $(SLICE)/cts.stamp
	$(call run_stage,npa_slice,cts,$(SLICE),$(OPENROAD) flow/cts.tcl)

# The route stage runs on the eight threads that the settings give it.
$(SLICE)/route.stamp: $(SLICE)/cts.odb flow/route.tcl flow/scan_enable.tcl flow/settings/npa_slice.tcl constraints/npa_slice.sdc \
		$(OPENROAD_TCL) FORCE
	$(stamp)
$(SLICE)/final.odb: $(SLICE)/route.stamp
	$(call run_stage,npa_slice,route,$(SLICE),$(OPENROAD) flow/route.tcl)

$(SLICE)/final.gds $(SLICE)/final.def $(SLICE)/final.spef: $(SLICE)/final.odb
	@test -f $@

# CLOSURE
# The last setup, slew and hold misses are repaired on the routed database by threshold swaps, and
# clock sinks far from their leaf move to a nearer leaf of their tree, with only those leaves routed
# again.
$(SLICE)/closure.stamp: $(SLICE)/final.odb $(SLICE)/final.spef flow/closure.tcl flow/closure_write.tcl flow/closure_extract.tcl flow/closure_clock.tcl \
		flow/eco_route.tcl flow/route_full.tcl flow/stream.tcl flow/scan_enable.tcl \
		flow/settings/npa_slice.tcl constraints/npa_slice.sdc $(OPENROAD_TCL) FORCE
	$(stamp)
$(SLICE)/closed.odb: $(SLICE)/closure.stamp
	$(call run_stage,npa_slice,closure,$(SLICE),$(OPENROAD) flow/closure.tcl)
	@rm -f $(SLICE)/closure_clock_route.full_request
	$(call run_stage,npa_slice,closure_clock,$(SLICE),$(OPENROAD) flow/closure_clock.tcl)
	$(call run_stage,npa_slice,closure_clock_full,$(SLICE),ROUTE_PREFIX=closure_clock_route ROUTE_NAME=closed \
		ROUTE_REPORT=closure_clock ROUTE_GDS=1 $(OPENROAD) flow/route_full.tcl)

$(SLICE)/closed.gds $(SLICE)/closed.def $(SLICE)/closed.spef $(SLICE)/closed.v: $(SLICE)/closed.odb
	@test -f $@

$(SLICE)/abstract.stamp: $(SLICE)/closed.odb $(SLICE)/closed.spef flow/abstract.tcl flow/view_arcs.tcl constraints/npa_slice.sdc FORCE
	$(stamp)
# One session for each corner, since with several loaded every view gets the slow clock to output.
$(SLICE)/views/npa_slice.lef: $(SLICE)/abstract.stamp
	$(call run_stage,npa_slice,abstract_ss,$(SLICE),VIEW_CORNER=ss $(OPENROAD) flow/abstract.tcl)
	$(call run_stage,npa_slice,abstract_tt,$(SLICE),VIEW_CORNER=tt $(OPENROAD) flow/abstract.tcl)
	$(call run_stage,npa_slice,abstract_ff,$(SLICE),VIEW_CORNER=ff $(OPENROAD) flow/abstract.tcl)

$(SLICE)/views/npa_slice_slow.lib $(SLICE)/views/npa_slice_typical.lib $(SLICE)/views/npa_slice_fast.lib: \
		$(SLICE)/views/npa_slice.lef
	@test -f $@

slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/floorplan.odb
slice-global-place: $(SLICE)/global_place.odb
slice-place: $(SLICE)/place.odb
slice-cts: $(SLICE)/cts.odb
slice-route: $(SLICE)/final.odb $(SLICE)/final.gds
slice-closure: $(SLICE)/closed.odb $(SLICE)/closed.gds
slice-abstract: $(SLICE)/views/npa_slice.lef

# TOP
# Every stage from the floorplan on times the slices through their views, so the views are inputs
# of each stage's stamp. Run T8 placed on the first views of run 10 while these two stamps left
# them out.
TOP_VIEWS := $(SLICE)/views/npa_slice.lef $(SLICE)/views/npa_slice_slow.lib $(SLICE)/views/npa_slice_fast.lib
$(TOP)/synth.stamp: $(RTL) flow/synth.tcl flow/platform.tcl flow/settings/npa_top.tcl FORCE
	$(stamp)
$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call run_stage,npa_top,synth,$(TOP),$(YOSYS) flow/synth.tcl)

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(SLICE)/views/npa_slice.lef $(SLICE)/views/npa_slice_slow.lib $(SLICE)/views/npa_slice_fast.lib constraints/npa_top.sdc \
		flow/floorplan_top.tcl flow/pdn_top.tcl flow/pins_top.tcl flow/port_trees.tcl flow/scan_replace.tcl \
		flow/settings/npa_top.tcl $(OPENROAD_TCL) FORCE
	$(stamp)
$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call run_stage,npa_top,floorplan,$(TOP),$(OPENROAD) flow/floorplan_top.tcl)

$(TOP)/global_place.stamp: $(TOP)/floorplan.odb flow/global_place.tcl flow/scan_chains.tcl \
		flow/pins_top.tcl flow/settings/npa_top.tcl constraints/npa_top.sdc $(TOP_VIEWS) $(OPENROAD_TCL) FORCE
	$(stamp)
$(TOP)/global_place.odb: $(TOP)/global_place.stamp
	$(call run_stage,npa_top,global_place,$(TOP),$(OPENROAD) flow/global_place.tcl)

$(TOP)/place.stamp: $(TOP)/global_place.odb flow/place.tcl flow/scan_chains.tcl flow/settings/npa_top.tcl \
		constraints/npa_top.sdc $(TOP_VIEWS) $(OPENROAD_TCL) FORCE
	$(stamp)
$(TOP)/place.odb: $(TOP)/place.stamp
	$(call run_stage,npa_top,place,$(TOP),$(OPENROAD) flow/place.tcl)

# The top's tree is balanced to the slice's clock window in its slow and fast views, first on
# placement estimates and then on a trial global route.
$(TOP)/cts.stamp: $(TOP)/place.odb flow/cts.tcl flow/cts_top.tcl flow/scan_enable.tcl flow/block_clock.tcl flow/settings/npa_top.tcl constraints/npa_top.sdc \
		$(SLICE)/views/npa_slice_slow.lib $(SLICE)/views/npa_slice_fast.lib $(OPENROAD_TCL) FORCE
	$(stamp)
$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(call run_stage,npa_top,cts,$(TOP),$(OPENROAD) flow/cts_top.tcl)

$(TOP)/route.stamp: $(TOP)/cts.odb flow/route.tcl flow/scan_enable.tcl flow/settings/npa_top.tcl constraints/npa_top.sdc \
		$(TOP_VIEWS) $(SLICE)/closed.gds $(OPENROAD_TCL) FORCE
	$(stamp)
$(TOP)/final.odb: $(TOP)/route.stamp
	$(call run_stage,npa_top,route,$(TOP),$(OPENROAD) flow/route.tcl)

$(TOP)/final.gds $(TOP)/final.def $(TOP)/final.spef $(TOP)/final.v: $(TOP)/final.odb
	@test -f $@

# Hold misses that the swaps leave get buffers on the routed database, with incremental routing.
$(TOP)/closure.stamp: $(TOP)/final.odb $(TOP)/final.spef flow/closure.tcl flow/closure_write.tcl flow/closure_extract.tcl flow/closure_hold.tcl flow/closure_ports.tcl \
		flow/scan_ends.tcl flow/scan_chains.tcl flow/eco_route.tcl flow/route_full.tcl flow/stream.tcl flow/scan_enable.tcl flow/block_clock.tcl \
		flow/settings/npa_top.tcl constraints/npa_top.sdc $(TOP_VIEWS) $(SLICE)/closed.gds $(OPENROAD_TCL) FORCE
	$(stamp)
$(TOP)/closed.odb: $(TOP)/closure.stamp
	$(call run_stage,npa_top,closure,$(TOP),$(OPENROAD) flow/closure.tcl)
	$(call run_stage,npa_top,scan_ends,$(TOP),$(OPENROAD) flow/scan_ends.tcl)
	$(call run_stage,npa_top,scan_ends_full,$(TOP),ROUTE_PREFIX=scan_ends_route ROUTE_NAME=closed \
		ROUTE_REPORT=scan_ends ROUTE_GDS=1 $(OPENROAD) flow/route_full.tcl)
	@rm -f $(TOP)/closure_hold_route.full_request $(TOP)/closure_hold_route.full_done
	$(call run_stage,npa_top,closure_hold,$(TOP),$(OPENROAD) flow/closure_hold.tcl)
	$(call run_stage,npa_top,closure_hold_full,$(TOP),ROUTE_PREFIX=closure_hold_route ROUTE_NAME=closed \
		ROUTE_REPORT=closure_hold ROUTE_GDS=1 $(OPENROAD) flow/route_full.tcl)
	$(call run_stage,npa_top,closure_after_full,$(TOP),CLOSURE_SOURCE=closed $(OPENROAD) flow/closure.tcl)

$(TOP)/closed.gds $(TOP)/closed.def $(TOP)/closed.spef $(TOP)/closed.v: $(TOP)/closed.odb
	@test -f $@

$(TOP)/abstract.stamp: $(TOP)/closed.odb $(TOP)/closed.spef flow/abstract.tcl flow/view_arcs.tcl constraints/npa_top.sdc FORCE
	$(stamp)
$(TOP)/views/npa_top.lef: $(TOP)/abstract.stamp
	$(call run_stage,npa_top,abstract_ss,$(TOP),VIEW_CORNER=ss $(OPENROAD) flow/abstract.tcl)
	$(call run_stage,npa_top,abstract_tt,$(TOP),VIEW_CORNER=tt $(OPENROAD) flow/abstract.tcl)
	$(call run_stage,npa_top,abstract_ff,$(TOP),VIEW_CORNER=ff $(OPENROAD) flow/abstract.tcl)

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-global-place: $(TOP)/global_place.odb
top-place: $(TOP)/place.odb
top-cts: $(TOP)/cts.odb
top-route: $(TOP)/final.odb $(TOP)/final.gds
top-closure: $(TOP)/closed.odb $(TOP)/closed.gds

# The top's placement with its own cells drawn by kind, which the flow's layout images leave out.
$(TOP)/place_cells.png: $(TOP)/place.odb scripts/place_picture.tcl
	DESIGN=npa_top BUILD_DIR=$(TOP) PICTURE_DB=$< PICTURE_PNG=$@ $(OPENROAD) scripts/place_picture.tcl
top-place-picture: $(TOP)/place_cells.png
top-abstract: $(TOP)/views/npa_top.lef

# HAND-OFF
# The rules are in scripts/handoff.mk: the base revision from build/LEVEL and the ECO revision
# from build/eco/LEVEL once it has been built.
include scripts/handoff.mk

# SIGN-OFF
# Both levels of the base revision from a clean build, then the ECO revision on the closed base
# (eco/eco.mk), the sign-off command on each of the four, the project's own checks on both
# revisions, and the hand-off views of both. RECORD=--record renews runs/signoff.csv from the
# run, for the run whose figures are meant to stand.
# Each level starts as soon as what it reads exists: the ECO slice once the base slice is closed,
# while the base top is built; the base top's sign-off once the base slice's has written the report
# that its check 'levels' reads; the ECO top once the base top is closed and the ECO slice signed
# off, beside the base top's sign-off. Each writes its exit status, so that one failing level does
# not stop the others, and the run fails if any failed.
RECORD :=
SIGNOFF_STATUS := build/signoff_status
SIGNOFF_LEVELS := npa_slice npa_top npa_slice_eco npa_top_eco own own_eco
signoff: clean-slice clean-top clean-eco
	@rm -rf $(SIGNOFF_STATUS)
	$(MAKE) -j 6 signoff-slice signoff-top signoff-eco-slice signoff-eco-top signoff-own signoff-own-eco
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
		result=$$(cat $(SIGNOFF_STATUS)/$$level 2>/dev/null); \
		if [ "$$result" = 0 ]; then echo "$$level: passed"; else echo "$$level: did not pass ($${result:-no status})"; status=1; fi; \
	done; \
	$(MAKE) handoff || status=1; \
	exit $$status

.PHONY: signoff-slice signoff-top signoff-eco-slice signoff-eco-top signoff-own signoff-own-eco
signoff-slice: $(SLICE)/closed.gds $(SLICE)/views/npa_slice.lef
	@mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/npa_slice.toml -j 6 $(RECORD); echo $$? > $(SIGNOFF_STATUS)/npa_slice

signoff-top: $(TOP)/closed.gds $(TOP)/views/npa_top.lef | signoff-slice
	@mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/npa_top.toml -j 9 $(RECORD); echo $$? > $(SIGNOFF_STATUS)/npa_top

# The ECO stages read the base databases where the base flow leaves them and never build them,
# so these targets wait for them here.
signoff-eco-slice: $(SLICE)/closed.gds $(SLICE)/views/npa_slice.lef
	@mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) eco-slice-signoff ECO_THREADS=6 RECORD=$(RECORD); echo $$? > $(SIGNOFF_STATUS)/npa_slice_eco

signoff-eco-top: $(TOP)/closed.gds $(TOP)/views/npa_top.lef | signoff-eco-slice
	@mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) eco-top-signoff ECO_THREADS=6 RECORD=$(RECORD); echo $$? > $(SIGNOFF_STATUS)/npa_top_eco

signoff-own: | signoff-top
	@mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) check-own; echo $$? > $(SIGNOFF_STATUS)/own

signoff-own-eco: | signoff-eco-top
	@mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) eco-check; echo $$? > $(SIGNOFF_STATUS)/own_eco

# CI
# The README's test command: every check of a landing, with a closing count.
ci:
	bash scripts/ci.sh

ci-flow: slice-global-place check-floorplan

check-floorplan: $(SLICE)/global_place.odb
	CHECK_DB=$(SLICE)/global_place.odb CHECK_FLOORPLAN=$(SLICE)/floorplan.odb CHECK_SETTINGS=flow/settings/npa_slice.tcl \
		$(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-top: $(TOP)/global_place.odb
	CHECK_DB=$(TOP)/global_place.odb CHECK_FLOORPLAN=$(TOP)/floorplan.odb CHECK_SETTINGS=flow/settings/npa_top.tcl \
		$(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a slice whose taps macro is turned by a quarter.
check-floorplan-test: $(SLICE)/global_place.odb
	DESIGN=npa_slice BUILD_DIR=$(SLICE) $(OPENROAD) tests/cases/floorplan_rotated_macro.tcl
	if CHECK_DB=$(SLICE)/rotated_macro.odb CHECK_FLOORPLAN=$(SLICE)/floorplan.odb CHECK_SETTINGS=flow/settings/npa_slice.tcl \
		$(OPENROAD) scripts/check_floorplan.tcl; then echo "check_floorplan passed a rotated macro"; exit 1; fi

# CELL COUNTS
# The slice is synthesized at both update intervals. The copy of the RTL for the other interval
# differs only in the slice's parameter default.
$(SLICE_OTHER)/rtl.stamp: $(RTL) FORCE
	@mkdir -p $(SLICE_OTHER)/rtl
	@cp $(RTL) $(SLICE_OTHER)/rtl/
	@sed -i 's/parameter int UPDATE_INTERVAL = $(INTERVAL)/parameter int UPDATE_INTERVAL = $(OTHER_INTERVAL)/' $(SLICE_OTHER)/rtl/npa_slice.sv
	@grep -q 'parameter int UPDATE_INTERVAL = $(OTHER_INTERVAL)' $(SLICE_OTHER)/rtl/npa_slice.sv
	@sha256sum $(SLICE_OTHER)/rtl/*.sv flow/synth.tcl flow/settings/npa_slice.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(SLICE_OTHER)/synth.v: $(SLICE_OTHER)/rtl.stamp
	$(call run_stage,npa_slice,synth,$(SLICE_OTHER),RTL_FILES="$$(ls $(SLICE_OTHER)/rtl/*.sv)" $(YOSYS) flow/synth.tcl)

# Yosys's count of cells, less any hardened block that it holds.
cell_count = awk '$$NF == "cells" {total = $$1} $$NF == "$(2)" {blocks = $$1} END {print total - blocks}' $(1)

cells: $(SLICE)/synth.v $(SLICE_OTHER)/synth.v $(TOP)/synth.v
	@echo "slice, UPDATE_INTERVAL $(INTERVAL) (RTL default): $$($(call cell_count,$(SLICE)/synth_cells.rpt,none)) cells"
	@echo "slice, UPDATE_INTERVAL $(OTHER_INTERVAL): $$($(call cell_count,$(SLICE_OTHER)/synth_cells.rpt,none)) cells"
	@echo "top, own logic: $$($(call cell_count,$(TOP)/synth_cells.rpt,npa_slice)) cells"

clean-slice:
	rm -rf $(SLICE)/*.stamp $(SLICE)/*.odb $(SLICE)/synth.v $(SLICE)/final.* $(SLICE)/closed.* $(SLICE)/views
clean-top:
	rm -rf $(TOP)/*.stamp $(TOP)/*.odb $(TOP)/synth.v $(TOP)/final.* $(TOP)/closed.* $(TOP)/views
clean-eco:
	rm -rf build/eco
include scripts/checks.mk
include eco/eco.mk
