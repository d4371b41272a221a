# PROJECT CHECKS BEYOND SIGN-OFF
# The inputs are read where the flow leaves them and are never rebuilt from here, so a missing
# or stale input fails its check instead of starting the flow.
CHECKS_DIR ?= build/checks
CHECK_SLICE_DB ?= build/slice/closed.odb
CHECK_SLICE_SPEF ?= build/slice/closed.spef
CHECK_SLICE_FLOORPLAN ?= build/slice/floorplan.odb
CHECK_SLICE_SYNTH ?= build/slice/synth.v
CHECK_SLICE_CHAINS ?= build/slice/scan_chains.rpt
CHECK_TOP_DB ?= build/top/closed.odb
CHECK_TOP_SPEF ?= build/top/closed.spef
CHECK_TOP_CHAINS ?= build/top/scan_chains.rpt

CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads 1
CHECK_SLICE_NETLIST := $(CHECKS_DIR)/netlist/npa_slice.v
CHECK_TOP_NETLIST := $(CHECKS_DIR)/netlist/npa_top.v
CHECK_CASES := $(CHECKS_DIR)/cases
OWN_CHECKS := check-flat-timing check-clock-flat check-slvt check-outline check-fourstate check-scan-shift check-s7 \
	check-mutant-proofs

.PHONY: $(OWN_CHECKS) check-own check-own-bad check-mutant-proofs-bad view-flat

# GATE NETLISTS
# A netlist is written again whenever its database is newer.
check_netlist = mkdir -p $(dir $(2)) && \
	if [ ! -f "$(1)" ]; then echo "FAIL netlist: no database $(1)"; false; \
	elif [ ! -f "$(2)" ] || [ "$(1)" -nt "$(2)" ]; then \
		NETLIST_DB=$(1) NETLIST_OUT=$(2).new $(CHECK_OPENROAD) scripts/write_netlist.tcl > $(2).log 2>&1 && mv $(2).new $(2) \
		|| { tail -n 5 $(2).log; echo "FAIL netlist: $(1) could not be written"; false; }; \
	fi

# FLAT TIMING AND CLOCK TREE
# Four sessions of about five minutes and 7 GB each, two at a time on two threads.
check-flat-timing:
	@$(call check_netlist,$(CHECK_SLICE_DB),$(CHECK_SLICE_NETLIST))
	@$(call check_netlist,$(CHECK_TOP_DB),$(CHECK_TOP_NETLIST))
	FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) \
		FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) FLAT_SLICE_SPEF=$(CHECK_SLICE_SPEF) \
		scripts/flat_timing.sh $(CHECKS_DIR)/flat

# The clock check judges the sinks of the last flat run in mode func, at SS and at FF. A report
# older than any input of that run is stale and fails.
CHECK_CLOCK_SINKS := $(CHECKS_DIR)/flat/func_ss/clock_sinks.rpt
CHECK_CLOCK_SINKS_FF := $(CHECKS_DIR)/flat/func_ff/clock_sinks.rpt
check-clock-flat:
	@status=0; \
	for report in $(CHECK_CLOCK_SINKS) $(CHECK_CLOCK_SINKS_FF); do \
		for input in $(CHECK_SLICE_DB) $(CHECK_SLICE_SPEF) $(CHECK_TOP_DB) $(CHECK_TOP_SPEF); do \
			if [ -f "$$input" ] && [ "$$input" -nt $$report ]; then \
				echo "FAIL clock flat: $$report is older than $$input, run check-flat-timing"; exit 1; \
			fi; \
		done; \
		echo "$$report:"; \
		tclsh scripts/clock_tree_flat.tcl $$report || status=1; \
	done; \
	exit $$status

# VIEWS AGAINST FLAT TIMING
# A report, not a check: one input setup, hold and clock-to-output arc of each clock domain, read
# from each Liberty view of the top and measured on the flat layout at the view's corner.
CHECK_TOP_VIEWS ?= build/top/views
VIEW_FLAT_ARCS := smp_data[0]:clk_core:setup_rising:rise smp_data[0]:clk_core:hold_rising:rise \
	tap_data[0]:clk_core:rising_edge:rise ctx_in_data[0]:clk_fab:setup_rising:rise \
	ctx_in_data[0]:clk_fab:hold_rising:rise ctx_out_data[0]:clk_fab:rising_edge:rise
view-flat:
	@$(call check_netlist,$(CHECK_SLICE_DB),$(CHECK_SLICE_NETLIST))
	@$(call check_netlist,$(CHECK_TOP_DB),$(CHECK_TOP_NETLIST))
	@mkdir -p $(CHECKS_DIR)/view_flat
	@for view in ss:slow tt:typical ff:fast; do \
		FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) \
			FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) FLAT_SLICE_SPEF=$(CHECK_SLICE_SPEF) \
			VIEW_CORNER=$${view%:*} VIEW_FILE=$(CHECK_TOP_VIEWS)/npa_top_$${view#*:}.lib VIEW_ARCS="$(VIEW_FLAT_ARCS)" \
			sta -no_init -no_splash -threads 2 -exit scripts/view_flat.tcl > $(CHECKS_DIR)/view_flat/$${view%:*}.log 2>&1; \
		grep -E '^(arc|DONE|FAIL)' $(CHECKS_DIR)/view_flat/$${view%:*}.log || echo "FAIL view against flat $${view%:*}: no report"; \
	done

# CELLS AND OUTLINE
check-slvt:
	SLVT_SLICE_DB=$(CHECK_SLICE_DB) SLVT_TOP_DB=$(CHECK_TOP_DB) $(CHECK_OPENROAD) scripts/check_slvt.tcl

check-outline:
	OUTLINE_SLICE_SYNTH=$(CHECK_SLICE_SYNTH) OUTLINE_SLICE_FLOORPLAN=$(CHECK_SLICE_FLOORPLAN) \
		OUTLINE_TOP_DB=$(CHECK_TOP_DB) $(CHECK_OPENROAD) scripts/check_outline.tcl

# S7 RESERVE
# The first ECO's clamp lands in S7, whose registers keep at least 250 ps of routed setup slack at SS.
CHECK_SLICE_NETLIST_ROUTED ?= build/slice/closed.v
check-s7:
	STAGE_NETLIST=$(CHECK_SLICE_NETLIST_ROUTED) STAGE_SPEF=$(CHECK_SLICE_SPEF) \
		STAGE_REGISTERS="u_datapath.fraction_s7* u_datapath.exponent_s7*" STAGE_MIN_PS=250 \
		sta -no_init -no_splash -exit scripts/stage_slack.tcl

# SIMULATIONS
check-fourstate:
	scripts/fourstate.sh $(CHECKS_DIR)/fourstate

# Both levels run, and the check fails if either does.
check-scan-shift:
	@status=0; \
	{ $(call check_netlist,$(CHECK_SLICE_DB),$(CHECK_SLICE_NETLIST)); } \
	&& SCAN_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) SCAN_SLICE_CHAINS=$(CHECK_SLICE_CHAINS) \
		scripts/scan_shift.sh $(CHECKS_DIR)/scan/slice slice || status=1; \
	{ $(call check_netlist,$(CHECK_TOP_DB),$(CHECK_TOP_NETLIST)); } \
	&& SCAN_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) SCAN_SLICE_CHAINS=$(CHECK_SLICE_CHAINS) \
		SCAN_TOP_NETLIST=$(CHECK_TOP_NETLIST) SCAN_TOP_CHAINS=$(CHECK_TOP_CHAINS) \
		scripts/scan_shift.sh $(CHECKS_DIR)/scan/top top || status=1; \
	exit $$status

# MUTANT PROOFS
# A surviving slice mutant that only a stimulus outside the slice's input contract could show is proved to
# agree with its module under that contract. Each entry is a proof and the module it mutates. The mutant is
# made from the current RTL by a patch that must apply exactly, so an edit of the mutated line stops the proof.
MUTANT_PROOF_DIR := $(CHECKS_DIR)/mutant_proofs
MUTANT_PROOFS := pi_clamp:npa_saturate issue_wait:npa_issue

# Runs task $(1) of every proof, which must end in $(2) (sby's PASS or FAIL).
define mutant_proofs
	@status=0; \
	for proof in $(MUTANT_PROOFS); do \
		name=$${proof%%:*}; module=$${proof##*:}; folder=$(MUTANT_PROOF_DIR)/$${name}_$(1); \
		rm -rf $$folder && mkdir -p $$folder && \
		cp rtl/*.sv scripts/icg_model.v tests/cases/$${name}_proof.sv tests/cases/$${name}_proof.sby $$folder/ && \
		cp rtl/$$module.sv $$folder/$${module}_mutant.sv || { echo "FAIL mutant proof $$name: sources not copied"; status=1; continue; }; \
		if ! patch --fuzz=0 --no-backup-if-mismatch -s $$folder/$${module}_mutant.sv \
			tests/cases/$${name}_mutant.patch > $$folder/patch.log 2>&1; then \
			cat $$folder/patch.log; echo "FAIL mutant proof $$name: tests/cases/$${name}_mutant.patch does not apply"; \
			status=1; continue; \
		fi; \
		(cd $$folder && timeout 900 sby -f $${name}_proof.sby $(1)) > $$folder/sby.log 2>&1; \
		if grep -q 'DONE ($(2), rc=' $$folder/sby.log; then \
			grep -E 'summary: (engine_0 .* returned|  failed assertion)' $$folder/sby.log | sed 's/^SBY *[0-9:]* //'; \
			echo "PASS mutant proof $$name ($(1)): sby ends in $(2)"; \
		else \
			tail -n 8 $$folder/sby.log; echo "FAIL mutant proof $$name ($(1)): sby does not end in $(2), see $$folder/sby.log"; \
			status=1; \
		fi; \
	done; \
	exit $$status
endef

check-mutant-proofs:
	$(call mutant_proofs,contract,PASS)

# Without the contract the solver must find the mutant's difference, so the proof is not empty.
check-mutant-proofs-bad:
	$(call mutant_proofs,no_contract,FAIL)

# ALL CHECKS
check-own:
	@failed=""; \
	for target in $(OWN_CHECKS); do \
		echo "== $$target"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL check-own:$$failed"; exit 1; fi; \
	echo "PASS check-own: $(OWN_CHECKS)"

# BAD INPUTS
# Each check runs on an input from tests/cases that it must reject, and must reject it for the
# expected reason, so that a missing file does not pass for a caught fault.
define expect_failure
	@echo "== $(1) on $(2)"
	@if $(3) > $(CHECK_CASES)/$(1).log 2>&1; then \
		cat $(CHECK_CASES)/$(1).log; echo "FAIL $(1) passed the bad input $(2)"; exit 1; \
	elif ! grep -Eq '$(4)' $(CHECK_CASES)/$(1).log; then \
		tail -n 10 $(CHECK_CASES)/$(1).log; echo "FAIL $(1) rejected $(2) for another reason"; exit 1; \
	else \
		grep -E '$(4)' $(CHECK_CASES)/$(1).log | head -n 3; echo "PASS $(1) rejects $(2)"; \
	fi
endef

check-own-bad:
	@mkdir -p $(CHECK_CASES)
	@$(call check_netlist,$(CHECK_SLICE_DB),$(CHECK_SLICE_NETLIST))
	@$(call check_netlist,$(CHECK_TOP_DB),$(CHECK_TOP_NETLIST))
	$(call expect_failure,flat-timing,tests/cases/flat_timing_tight_clock.sdc,\
		FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) \
		FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) FLAT_SLICE_SPEF=$(CHECK_SLICE_SPEF) \
		FLAT_EXTRA_SDC=tests/cases/flat_timing_tight_clock.sdc scripts/flat_timing.sh $(CHECK_CASES)/flat func_ss,^FAIL flat timing func/ss: setup WNS -)
	@awk -f tests/cases/clock_late_sink.awk $(CHECK_CLOCK_SINKS) > $(CHECK_CASES)/clock_late_sink.rpt
	$(call expect_failure,clock-flat,tests/cases/clock_late_sink.awk,\
		tclsh scripts/clock_tree_flat.tcl $(CHECK_CASES)/clock_late_sink.rpt,^FAIL clock flat clk_core: )
	@CASE_DB=$(CHECK_SLICE_DB) CASE_OUT=$(CHECK_CASES)/slvt_excess.odb \
		$(CHECK_OPENROAD) tests/cases/slvt_excess.tcl > $(CHECK_CASES)/slvt_excess.log 2>&1
	$(call expect_failure,slvt,tests/cases/slvt_excess.tcl,\
		SLVT_SLICE_DB=$(CHECK_CASES)/slvt_excess.odb SLVT_TOP_DB=$(CHECK_TOP_DB) $(CHECK_OPENROAD) scripts/check_slvt.tcl,^FAIL slvt slice: [0-9.]+% SLVT)
	@CASE_DB=$(CHECK_TOP_DB) CASE_OUT=$(CHECK_CASES)/outline_wide_channel.odb \
		$(CHECK_OPENROAD) tests/cases/outline_wide_channel.tcl > $(CHECK_CASES)/outline_wide_channel.log 2>&1
	$(call expect_failure,outline,tests/cases/outline_wide_channel.tcl,\
		OUTLINE_SLICE_SYNTH=$(CHECK_SLICE_SYNTH) OUTLINE_SLICE_FLOORPLAN=$(CHECK_SLICE_FLOORPLAN) \
		OUTLINE_TOP_DB=$(CHECK_CASES)/outline_wide_channel.odb $(CHECK_OPENROAD) scripts/check_outline.tcl,^FAIL outline: channel between .* above 12 um)
	$(call expect_failure,fourstate,tests/cases/fourstate_status_unreset.patch,\
		scripts/fourstate.sh $(CHECK_CASES)/fourstate tests/cases/fourstate_status_unreset.patch,^FAIL fourstate: [0-9]+ edges with an unknown control output)
	@CASE_DB=$(CHECK_SLICE_DB) CASE_OUT=$(CHECK_CASES)/scan_broken_chain.odb \
		$(CHECK_OPENROAD) tests/cases/scan_broken_chain.tcl > $(CHECK_CASES)/scan_broken_chain.log 2>&1
	@NETLIST_DB=$(CHECK_CASES)/scan_broken_chain.odb NETLIST_OUT=$(CHECK_CASES)/scan_broken_chain.v \
		$(CHECK_OPENROAD) scripts/write_netlist.tcl >> $(CHECK_CASES)/scan_broken_chain.log 2>&1
	$(call expect_failure,scan-shift,tests/cases/scan_broken_chain.tcl,\
		SCAN_SLICE_NETLIST=$(CHECK_CASES)/scan_broken_chain.v SCAN_SLICE_CHAINS=$(CHECK_SLICE_CHAINS) \
		scripts/scan_shift.sh $(CHECK_CASES)/scan slice,^FAIL scan shift slice: [0-9]+ wrong bits)
	$(call expect_failure,s7,tests/cases/s7_tight_clock.sdc,\
		STAGE_NETLIST=$(CHECK_SLICE_NETLIST_ROUTED) STAGE_SPEF=$(CHECK_SLICE_SPEF) STAGE_EXTRA_SDC=tests/cases/s7_tight_clock.sdc \
		STAGE_REGISTERS="u_datapath.fraction_s7* u_datapath.exponent_s7*" STAGE_MIN_PS=250 \
		sta -no_init -no_splash -exit scripts/stage_slack.tcl,^FAIL stage slack: [0-9]+ endpoints.* under 250 ps)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-mutant-proofs-bad
	@echo "PASS check-own-bad: every check rejects its bad input"
