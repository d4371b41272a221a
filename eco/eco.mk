# ECO REVISION
# The ECO sources are the checkout with eco/*.patch applied, in build/eco/tree.
ECO_TREE := build/eco/tree
ECO_SIGNOFF_FUNC := lock,design,bench,mutants,coverage

.PHONY: eco-tree eco-bench eco-bench-top eco-bench-slice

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

.PHONY: eco-slice eco-slice-synth eco-slice-patch eco-slice-route eco-slice-views eco-slice-scan eco-slice-signoff

eco-slice: eco-slice-route eco-slice-views

$(ECO_SLICE)/synth.stamp: $(RTL) $(ECO_PATCHES) scripts/eco_tree.sh flow/synth.tcl flow/platform.tcl \
		flow/settings/npa_slice.tcl FORCE
	$(stamp)
$(ECO_SLICE)/synth.v: $(ECO_SLICE)/synth.stamp
	@scripts/eco_tree.sh $(ECO_SLICE_TREE) > /dev/null
	$(call run_stage,npa_slice,synth,$(ECO_SLICE),RTL_FILES="$$(ls $(ECO_SLICE_TREE)/rtl/*.sv)" $(ECO_LAUNCH) $(YOSYS) flow/synth.tcl)

# BASE DATABASE
$(ECO_SLICE_START)/start.stamp: $(addprefix $(ECO_BASE_SLICE)/,closed.odb closed.v closed.spef synth.v scan_chains.rpt) FORCE
	$(stamp)
$(ECO_SLICE_START)/closed.odb: $(ECO_SLICE_START)/start.stamp
	cp $(addprefix $(ECO_BASE_SLICE)/,closed.odb closed.v closed.spef synth.v scan_chains.rpt) $(ECO_SLICE_START)/

# PATCH
$(ECO_SLICE)/patch.tcl: $(ECO_SLICE)/synth.v $(ECO_SLICE_START)/closed.odb scripts/eco_patch.py
	$(ECO_LAUNCH) python3 scripts/eco_patch.py --base $(ECO_SLICE_START)/synth.v --routed $(ECO_SLICE_START)/closed.v \
		--new $(ECO_SLICE)/synth.v --tcl $@.new --report $(ECO_SLICE)/patch.rpt --budget 300
	@mv $@.new $@

# ECO STAGE
$(ECO_SLICE)/eco.stamp: $(ECO_SLICE)/patch.tcl $(ECO_SLICE_START)/closed.odb flow/eco_slice.tcl flow/eco_route.tcl flow/scan_chains.tcl \
		flow/scan_enable.tcl flow/stream.tcl flow/settings/npa_slice.tcl constraints/npa_slice.sdc $(OPENROAD_TCL) FORCE
	$(stamp)
$(ECO_SLICE)/closed.odb: $(ECO_SLICE)/eco.stamp
	$(call run_stage,npa_slice,eco,$(ECO_SLICE),ECO_START=$(ECO_SLICE_START)/closed.odb ECO_PATCH=$(ECO_SLICE)/patch.tcl \
		ECO_THREADS=$(ECO_THREADS) $(ECO_LAUNCH) $(OPENROAD) flow/eco_slice.tcl)
$(ECO_SLICE)/closed.gds $(ECO_SLICE)/closed.def $(ECO_SLICE)/closed.spef $(ECO_SLICE)/closed.v: $(ECO_SLICE)/closed.odb
	@test -f $@

# One session for each corner, as for the base slice.
$(ECO_SLICE)/abstract.stamp: $(ECO_SLICE)/closed.odb $(ECO_SLICE)/closed.spef flow/abstract.tcl constraints/npa_slice.sdc FORCE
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

# SCAN SHIFT
# The project's shift simulation, on the ECO netlist and its chain report.
eco-slice-scan: $(ECO_SLICE)/closed.odb
	@$(call check_netlist,$(ECO_SLICE)/closed.odb,$(ECO_SLICE)/checks/npa_slice.v)
	SCAN_SLICE_NETLIST=$(ECO_SLICE)/checks/npa_slice.v SCAN_SLICE_CHAINS=$(ECO_SLICE)/scan_chains.rpt \
		$(ECO_LAUNCH) scripts/scan_shift.sh $(ECO_SLICE)/checks/scan slice

eco-slice-signoff: eco-slice
	signoff run signoff/npa_slice_eco.toml -j $(ECO_THREADS) --out build/eco/signoff_slice

# TOP LAYOUT
# The patches leave the top's RTL as it is, so the top keeps its netlist. The ECO stage puts the
# ECO slice's views and layout in place of the base ones and mends hold on the flag's new paths
# into the status word, if they need it.
ECO_BASE_TOP ?= $(TOP)
ECO_TOP := build/eco/top
ECO_TOP_START := build/eco/base_top

.PHONY: eco-top eco-top-synth eco-top-route eco-top-signoff

eco-top: eco-top-synth eco-top-route

$(ECO_TOP)/synth.stamp: $(RTL) $(ECO_PATCHES) scripts/eco_tree.sh flow/synth.tcl flow/platform.tcl flow/settings/npa_top.tcl FORCE
	$(stamp)
$(ECO_TOP)/synth.v: $(ECO_TOP)/synth.stamp
	@scripts/eco_tree.sh $(ECO_SLICE_TREE) > /dev/null
	$(call run_stage,npa_top,synth,$(ECO_TOP),RTL_FILES="$$(ls $(ECO_SLICE_TREE)/rtl/*.sv)" $(ECO_LAUNCH) $(YOSYS) flow/synth.tcl)

$(ECO_TOP_START)/start.stamp: $(addprefix $(ECO_BASE_TOP)/,closed.odb closed.spef) $(ECO_BASE_SLICE)/views/npa_slice.lef FORCE
	$(stamp)
$(ECO_TOP_START)/closed.odb: $(ECO_TOP_START)/start.stamp
	cp $(addprefix $(ECO_BASE_TOP)/,closed.odb closed.spef) $(ECO_BASE_SLICE)/views/npa_slice.lef $(ECO_TOP_START)/

$(ECO_TOP)/eco.stamp: $(ECO_TOP_START)/closed.odb $(ECO_SLICE)/closed.gds $(ECO_SLICE)/views/npa_slice.lef \
		$(ECO_SLICE)/views/npa_slice_slow.lib $(ECO_SLICE)/views/npa_slice_fast.lib flow/eco_top.tcl flow/eco_route.tcl \
		flow/scan_enable.tcl flow/stream.tcl flow/settings/npa_top.tcl constraints/npa_top.sdc FORCE
	$(stamp)
$(ECO_TOP)/closed.odb: $(ECO_TOP)/eco.stamp
	$(call run_stage,npa_top,eco,$(ECO_TOP),ECO_START=$(ECO_TOP_START)/closed.odb ECO_SPEF=$(ECO_TOP_START)/closed.spef \
		ECO_BASE_LEF=$(ECO_TOP_START)/npa_slice.lef ECO_SLICE=$(ECO_SLICE) ECO_THREADS=$(ECO_THREADS) \
		$(ECO_LAUNCH) $(OPENROAD) flow/eco_top.tcl)
$(ECO_TOP)/closed.gds $(ECO_TOP)/closed.def $(ECO_TOP)/closed.spef $(ECO_TOP)/closed.v: $(ECO_TOP)/closed.odb
	@test -f $@

eco-top-synth: $(ECO_TOP)/synth.v
eco-top-route: $(ECO_TOP)/closed.odb $(ECO_TOP)/closed.gds

eco-top-signoff: eco-top
	signoff run signoff/npa_top_eco.toml -j $(ECO_THREADS) --out build/eco/signoff_top
