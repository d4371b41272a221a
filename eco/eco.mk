# ECO REVISION
# The ECO sources are the checkout with eco/*.patch applied, in build/eco/tree.
ECO_TREE := build/eco/tree
ECO_SIGNOFF_FUNC := lock,design,bench,mutants,coverage

.PHONY: eco eco-tree eco-bench eco-bench-top eco-bench-slice

eco: eco-slice-signoff eco-top-signoff eco-check

# A stamp over inputs that are read where the base flow leaves them. A missing one fails the
# stamp, and the base stages are never started from here.
define stamp_files
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

eco-tree:
	scripts/eco_tree.sh $(ECO_TREE)

eco-bench: eco-bench-top eco-bench-slice

eco-bench-top: eco-tree
	signoff run signoff/npa_top_eco.toml --only $(ECO_SIGNOFF_FUNC) --out build/eco/signoff_top_func

eco-bench-slice: eco-tree
	signoff run signoff/npa_slice_eco.toml --only $(ECO_SIGNOFF_FUNC) --out build/eco/signoff_slice_func

# SLICE LAYOUT
# The patch is computed from the base and ECO syntheses and applied to a copy of the base
# slice's closed database. The ECO synthesis reads its own copy of the patched sources, since
# eco-tree may rewrite build/eco/tree at any time. ECO_BASE_SLICE may name another folder
# that holds the base slice's closed.odb, closed.v, closed.spef, synth.v and scan_chains.rpt.
ECO_BASE_SLICE ?= $(SLICE)
ECO_SLICE_TREE := build/eco/phys_tree
ECO_SLICE := build/eco/slice
ECO_SLICE_START := build/eco/base_slice
ECO_PATCHES := eco/01_clamp.patch eco/02_flag.patch
# A command put in front of each tool session of the ECO (taskset, say), and the threads that
# the ECO stage and sign-off use.
ECO_LAUNCH ?=
ECO_THREADS ?= 3

.PHONY: eco-slice eco-slice-synth eco-slice-patch eco-slice-route eco-slice-views eco-slice-signoff

eco-slice: eco-slice-route eco-slice-views

$(ECO_SLICE)/synth.stamp: $(RTL) $(ECO_PATCHES) scripts/eco_tree.sh flow/synth.tcl flow/platform.tcl \
		flow/settings/npa_slice.tcl FORCE
	$(stamp)
$(ECO_SLICE)/synth.v: $(ECO_SLICE)/synth.stamp
	@scripts/eco_tree.sh $(ECO_SLICE_TREE) > /dev/null
	$(call run_stage,npa_slice,synth,$(ECO_SLICE),RTL_FILES="$$(ls $(ECO_SLICE_TREE)/rtl/*.sv)" $(ECO_LAUNCH) $(YOSYS) flow/synth.tcl)

# BASE DATABASE
ECO_SLICE_START_FILES := $(addprefix $(ECO_BASE_SLICE)/,closed.odb closed.v closed.spef synth.v scan_chains.rpt)
$(ECO_SLICE_START)/start.stamp: FORCE
	$(call stamp_files,$(ECO_SLICE_START_FILES))
$(ECO_SLICE_START)/closed.odb: $(ECO_SLICE_START)/start.stamp
	cp $(ECO_SLICE_START_FILES) $(ECO_SLICE_START)/

# PATCH
$(ECO_SLICE)/patch.tcl: $(ECO_SLICE)/synth.v $(ECO_SLICE_START)/closed.odb scripts/eco_patch.py
	$(ECO_LAUNCH) python3 scripts/eco_patch.py --base $(ECO_SLICE_START)/synth.v --routed $(ECO_SLICE_START)/closed.v \
		--new $(ECO_SLICE)/synth.v --tcl $@.new --report $(ECO_SLICE)/patch.rpt --budget 300
	@mv $@.new $@

# ECO STAGE
# The routed ECO then takes the base's closure, threshold swaps only on extracted parasitics.
$(ECO_SLICE)/eco.stamp: $(ECO_SLICE)/patch.tcl $(ECO_SLICE_START)/closed.odb flow/eco_slice.tcl flow/eco_crossing.tcl flow/eco_route.tcl \
		flow/route_full.tcl flow/scan_chains.tcl \
		flow/scan_enable.tcl flow/stream.tcl flow/closure.tcl flow/closure_write.tcl flow/closure_extract.tcl flow/checks.tcl \
		flow/settings/npa_slice.tcl constraints/npa_slice.sdc $(OPENROAD_TCL) FORCE
	$(stamp)
$(ECO_SLICE)/closed.odb: $(ECO_SLICE)/eco.stamp
	$(call run_stage,npa_slice,eco,$(ECO_SLICE),ECO_START=$(ECO_SLICE_START)/closed.odb ECO_PATCH=$(ECO_SLICE)/patch.tcl \
		ECO_THREADS=$(ECO_THREADS) $(ECO_LAUNCH) $(OPENROAD) flow/eco_slice.tcl)
	$(call run_stage,npa_slice,eco_full,$(ECO_SLICE),ROUTE_PREFIX=eco_route ROUTE_NAME=final ROUTE_REPORT=final ROUTE_GDS=0 \
		ROUTE_THREADS=$(ECO_THREADS) $(ECO_LAUNCH) $(OPENROAD) flow/route_full.tcl)
	$(call run_stage,npa_slice,eco_closure,$(ECO_SLICE),ECO_REVISION=1 $(ECO_LAUNCH) $(OPENROAD) flow/closure.tcl)
$(ECO_SLICE)/closed.gds $(ECO_SLICE)/closed.def $(ECO_SLICE)/closed.spef $(ECO_SLICE)/closed.v: $(ECO_SLICE)/closed.odb
	@test -f $@

# One session for each corner, as for the base slice.
$(ECO_SLICE)/abstract.stamp: $(ECO_SLICE)/closed.odb $(ECO_SLICE)/closed.spef flow/abstract.tcl flow/view_arcs.tcl constraints/npa_slice.sdc FORCE
	$(stamp)
$(ECO_SLICE)/views/npa_slice.lef: $(ECO_SLICE)/abstract.stamp
	$(call run_stage,npa_slice,abstract_ss,$(ECO_SLICE),VIEW_CORNER=ss $(ECO_LAUNCH) $(OPENROAD) flow/abstract.tcl)
	$(call run_stage,npa_slice,abstract_tt,$(ECO_SLICE),VIEW_CORNER=tt $(ECO_LAUNCH) $(OPENROAD) flow/abstract.tcl)
	$(call run_stage,npa_slice,abstract_ff,$(ECO_SLICE),VIEW_CORNER=ff $(ECO_LAUNCH) $(OPENROAD) flow/abstract.tcl)
$(ECO_SLICE)/views/npa_slice_slow.lib $(ECO_SLICE)/views/npa_slice_typical.lib $(ECO_SLICE)/views/npa_slice_fast.lib: \
		$(ECO_SLICE)/views/npa_slice.lef
	@test -f $@

eco-slice-synth: $(ECO_SLICE)/synth.v
eco-slice-patch: $(ECO_SLICE)/patch.tcl
eco-slice-route: $(ECO_SLICE)/closed.odb $(ECO_SLICE)/closed.gds
eco-slice-views: $(ECO_SLICE)/views/npa_slice.lef

# The sign-off configuration reads the patched sources in build/eco/tree.
eco-slice-signoff: eco-slice eco-tree
	signoff run signoff/npa_slice_eco.toml -j $(ECO_THREADS) $(RECORD) --out build/eco/signoff_slice

# PROJECT CHECKS
# The checks of scripts/checks.mk on the ECO revision, with the ECO databases in place of the base
# ones. As there, the inputs are read where the ECO stages leave them and are never rebuilt from
# here. ECO_CHECK_TOP_DB may name another top for the SLVT and outline checks while the ECO top
# is not built. The S7 reserve is a budget of the base revision for the clamp, and in the ECO
# revision the clamp's paths are timed by sign-off's slack check like any other.
ECO_CHECKS_DIR := build/eco/checks
ECO_CHECK_TOP_DB ?= $(ECO_TOP)/closed.odb
ECO_CHECK_VARS = CHECKS_DIR=$(ECO_CHECKS_DIR) CHECK_SLICE_DB=$(ECO_SLICE)/closed.odb \
	CHECK_SLICE_SPEF=$(ECO_SLICE)/closed.spef CHECK_SLICE_SYNTH=$(ECO_SLICE)/synth.v \
	CHECK_SLICE_CHAINS=$(ECO_SLICE)/scan_chains.rpt CHECK_SLICE_NETLIST_ROUTED=$(ECO_SLICE)/closed.v \
	CHECK_TOP_DB=$(ECO_CHECK_TOP_DB) CHECK_TOP_SPEF=$(ECO_TOP)/closed.spef CHECK_TOP_CHAINS=$(ECO_TOP)/scan_chains.rpt
ECO_CHECKS := eco-flat-timing eco-clock-flat eco-scan-shift eco-slvt eco-outline eco-fourstate

.PHONY: eco-check eco-view-flat $(ECO_CHECKS)

# Flat timing of the ECO top with the ECO slice's netlist and parasitics, and the clock tree over
# all sinks of that run.
eco-flat-timing:
	@$(MAKE) --no-print-directory check-flat-timing $(ECO_CHECK_VARS)

eco-clock-flat:
	@$(MAKE) --no-print-directory check-clock-flat $(ECO_CHECK_VARS)

# The shift runs through the ECO's chains at both levels, whose lengths come from their own
# chain reports, so the longer chain that takes the new flops is shifted in full.
eco-scan-shift:
	@$(MAKE) --no-print-directory check-scan-shift $(ECO_CHECK_VARS)

eco-slvt:
	SLVT_SLICE_DB=$(ECO_SLICE)/closed.odb SLVT_TOP_DB=$(ECO_CHECK_TOP_DB) $(CHECK_OPENROAD) scripts/check_slvt.tcl

# The ECO keeps the base floorplan, so the starting utilization is judged on it.
eco-outline:
	OUTLINE_SLICE_SYNTH=$(ECO_SLICE)/synth.v OUTLINE_SLICE_FLOORPLAN=$(CHECK_SLICE_FLOORPLAN) \
		OUTLINE_TOP_DB=$(ECO_CHECK_TOP_DB) $(CHECK_OPENROAD) scripts/check_outline.tcl

# The patched sources come from a tree of their own, because eco-tree may rewrite build/eco/tree
# while a sign-off run reads it.
eco-fourstate:
	scripts/eco_tree.sh $(ECO_CHECKS_DIR)/tree > /dev/null
	cd $(ECO_CHECKS_DIR)/tree && scripts/fourstate.sh $(CURDIR)/$(ECO_CHECKS_DIR)/fourstate

eco-view-flat:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) view-flat $(ECO_CHECK_VARS) CHECK_TOP_VIEWS=$(ECO_TOP)/views

eco-check:
	@failed=""; \
	for target in $(ECO_CHECKS); do \
		echo "== $$target"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL eco-check:$$failed"; exit 1; fi; \
	echo "PASS eco-check: $(ECO_CHECKS)"

# TOP LAYOUT
# The patches leave the top's RTL as it is, so the top keeps its netlist. The ECO stage puts the
# ECO slice's views and layout in place of the base ones and mends hold on the flag's new paths
# into the status word, if they need it.
ECO_BASE_TOP ?= $(TOP)
ECO_TOP := build/eco/top
ECO_TOP_START := build/eco/base_top

.PHONY: eco-top eco-top-synth eco-top-route eco-top-views eco-top-signoff

eco-top: eco-top-synth eco-top-route eco-top-views

$(ECO_TOP)/synth.stamp: $(RTL) $(ECO_PATCHES) scripts/eco_tree.sh flow/synth.tcl flow/platform.tcl flow/settings/npa_top.tcl FORCE
	$(stamp)
$(ECO_TOP)/synth.v: $(ECO_TOP)/synth.stamp
	@scripts/eco_tree.sh $(ECO_SLICE_TREE) > /dev/null
	$(call run_stage,npa_top,synth,$(ECO_TOP),RTL_FILES="$$(ls $(ECO_SLICE_TREE)/rtl/*.sv)" $(ECO_LAUNCH) $(YOSYS) flow/synth.tcl)

# The base top's DEF is the start of the ECO top's [frozen] comparison (signoff/npa_top_eco.toml).
ECO_TOP_START_FILES := $(addprefix $(ECO_BASE_TOP)/,closed.odb closed.def closed.spef) $(ECO_BASE_SLICE)/views/npa_slice.lef
$(ECO_TOP_START)/start.stamp: FORCE
	$(call stamp_files,$(ECO_TOP_START_FILES))
$(ECO_TOP_START)/closed.odb: $(ECO_TOP_START)/start.stamp
	cp $(ECO_TOP_START_FILES) $(ECO_TOP_START)/

$(ECO_TOP)/eco.stamp: $(ECO_TOP_START)/closed.odb $(ECO_SLICE)/closed.gds $(ECO_SLICE)/views/npa_slice.lef \
		$(ECO_SLICE)/views/npa_slice_slow.lib $(ECO_SLICE)/views/npa_slice_fast.lib flow/eco_top.tcl flow/eco_route.tcl \
		flow/route_full.tcl flow/scan_enable.tcl flow/stream.tcl flow/settings/npa_top.tcl constraints/npa_top.sdc FORCE
	$(stamp)
$(ECO_TOP)/closed.odb: $(ECO_TOP)/eco.stamp
	$(call run_stage,npa_top,eco,$(ECO_TOP),ECO_START=$(ECO_TOP_START)/closed.odb ECO_SPEF=$(ECO_TOP_START)/closed.spef \
		ECO_BASE_LEF=$(ECO_TOP_START)/npa_slice.lef ECO_SLICE=$(ECO_SLICE) ECO_THREADS=$(ECO_THREADS) \
		$(ECO_LAUNCH) $(OPENROAD) flow/eco_top.tcl)
	$(call run_stage,npa_top,eco_full,$(ECO_TOP),ROUTE_PREFIX=eco_route ROUTE_NAME=closed ROUTE_REPORT=closed ROUTE_GDS=1 \
		BLOCK_VIEWS_DIR=$(ECO_SLICE) ROUTE_THREADS=$(ECO_THREADS) $(ECO_LAUNCH) $(OPENROAD) flow/route_full.tcl)
$(ECO_TOP)/closed.gds $(ECO_TOP)/closed.def $(ECO_TOP)/closed.spef $(ECO_TOP)/closed.v: $(ECO_TOP)/closed.odb
	@test -f $@

# VIEWS OF THE ECO TOP
# One session for each corner, with the ECO slice's views (flow/eco_abstract.tcl).
$(ECO_TOP)/abstract.stamp: $(ECO_TOP)/closed.odb $(ECO_TOP)/closed.spef $(ECO_SLICE)/views/npa_slice.lef \
		flow/eco_abstract.tcl flow/view_arcs.tcl constraints/npa_top.sdc FORCE
	$(stamp)
$(ECO_TOP)/views/npa_top.lef: $(ECO_TOP)/abstract.stamp
	$(call run_stage,npa_top,abstract_ss,$(ECO_TOP),VIEW_CORNER=ss ECO_SLICE=$(ECO_SLICE) $(ECO_LAUNCH) $(OPENROAD) flow/eco_abstract.tcl)
	$(call run_stage,npa_top,abstract_tt,$(ECO_TOP),VIEW_CORNER=tt ECO_SLICE=$(ECO_SLICE) $(ECO_LAUNCH) $(OPENROAD) flow/eco_abstract.tcl)
	$(call run_stage,npa_top,abstract_ff,$(ECO_TOP),VIEW_CORNER=ff ECO_SLICE=$(ECO_SLICE) $(ECO_LAUNCH) $(OPENROAD) flow/eco_abstract.tcl)
$(ECO_TOP)/views/npa_top_slow.lib $(ECO_TOP)/views/npa_top_typical.lib $(ECO_TOP)/views/npa_top_fast.lib: \
		$(ECO_TOP)/views/npa_top.lef
	@test -f $@

eco-top-synth: $(ECO_TOP)/synth.v
eco-top-route: $(ECO_TOP)/closed.odb $(ECO_TOP)/closed.gds
eco-top-views: $(ECO_TOP)/views/npa_top.lef

eco-top-signoff: eco-top eco-tree
	signoff run signoff/npa_top_eco.toml -j $(ECO_THREADS) $(RECORD) --out build/eco/signoff_top
