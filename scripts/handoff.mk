# HAND-OFF
# Every revision and level gets its GDS, LEF abstract, Liberty at three corners, netlist, SPEF by
# corner and SDC by mode under build/handoff/REVISION/LEVEL. The base revision comes from
# build/LEVEL, and the ECO revision from build/eco/LEVEL once either level of it is closed.
HANDOFF ?= build/handoff
HANDOFF_BASE_BUILD ?= build
HANDOFF_ECO_BUILD ?= build/eco
HANDOFF_LEVELS := slice top
HANDOFF_REVISIONS := base $(if $(wildcard $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_ECO_BUILD)/$(level)/closed.odb)),eco)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_THREADS ?= 4
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)

.PHONY: handoff handoff-sdc-bad pin-table pin-table-check pin-table-bad

handoff_build = $(if $(filter eco,$(1)),$(HANDOFF_ECO_BUILD),$(HANDOFF_BASE_BUILD))/$(2)
# The ECO revision is read with its own sign-off configuration, which has the same modes.
handoff_config = signoff/npa_$(2)$(if $(filter eco,$(1)),_eco).toml
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(2)/npa_$(2),.gds .lef _slow.lib _typical.lib _fast.lib .v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# ONE LEVEL OF ONE REVISION
# ASAP7 has one set of extraction rules, so the one extraction of the flow is handed over under
# the name of each corner.
define handoff_level
$(HANDOFF)/$(1)/$(2)/npa_$(2).gds: $(call handoff_build,$(1),$(2))/closed.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/$(2)/npa_$(2).v: $(call handoff_build,$(1),$(2))/closed.v
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/$(2)/npa_$(2).lef: $(call handoff_build,$(1),$(2))/views/npa_$(2).lef
	@mkdir -p $$(@D)
	cp $$< $$@
# The abstract stage writes the LEF and the three Liberty views together, and make knows it by
# the LEF alone.
$(HANDOFF)/$(1)/$(2)/npa_$(2)_%.lib: $(call handoff_build,$(1),$(2))/views/npa_$(2).lef
	@mkdir -p $$(@D)
	cp $$(<D)/npa_$(2)_$$*.lib $$@
$(HANDOFF)/$(1)/$(2)/npa_$(2)_%.spef: $(call handoff_build,$(1),$(2))/closed.spef
	@mkdir -p $$(@D)
	cp $$< $$@

# The SDC is written from the routed netlist and its parasitics, then read back alone in a
# second session. Both logs stay beside it.
$(HANDOFF)/$(1)/$(2)/npa_$(2)_%.sdc: $(call handoff_build,$(1),$(2))/closed.v $(call handoff_build,$(1),$(2))/closed.spef \
		constraints/npa_$(2).sdc $(call handoff_config,$(1),$(2)) scripts/handoff_sdc.tcl flow/checks.tcl flow/platform.tcl \
		$(if $(filter top,$(2)),$(addprefix $(call handoff_build,$(1),slice)/views/npa_slice,.lef _slow.lib _fast.lib))
	@mkdir -p $$(@D)
	@echo "npa_$(2) $(1) SDC $$* ..."
	@rm -f $$(basename $$@)_check.log
	@if HANDOFF_LEVEL=$(2) HANDOFF_MODE=$$* HANDOFF_NETLIST=$$(word 1,$$^) HANDOFF_SPEF=$$(word 2,$$^) \
			HANDOFF_SIGNOFF=$(call handoff_config,$(1),$(2)) HANDOFF_SLICE_VIEWS=$(call handoff_build,$(1),slice)/views \
			HANDOFF_SDC=$$@.new $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $$(basename $$@).log 2>&1 \
		&& HANDOFF_CHECK=1 HANDOFF_LEVEL=$(2) HANDOFF_MODE=$$* HANDOFF_NETLIST=$$(word 1,$$^) \
			HANDOFF_SIGNOFF=$(call handoff_config,$(1),$(2)) HANDOFF_SLICE_VIEWS=$(call handoff_build,$(1),slice)/views \
			HANDOFF_SDC=$$@.new $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $$(basename $$@)_check.log 2>&1; then \
		mv $$@.new $$@; grep -h '^PASS' $$(basename $$@)_check.log; \
	else \
		rm -f $$@.new; \
		if [ -f $$(basename $$@)_check.log ]; then tail -n 5 $$(basename $$@)_check.log; else tail -n 5 $$(basename $$@).log; fi; \
		echo "FAIL npa_$(2) $(1) SDC $$*"; exit 1; \
	fi
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),\
	$(eval $(call handoff_level,$(revision),$(level)))))

HANDOFF_FILES := $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),\
	$(call handoff_files,$(revision),$(level))))

# A checksum list in each folder lets integration confirm what it received.
handoff: $(HANDOFF_FILES)
	@for folder in $(sort $(dir $(HANDOFF_FILES))); do \
		(cd $$folder && sha256sum npa_*.gds npa_*.lef npa_*.lib npa_*.v npa_*.spef npa_*.sdc > SHA256SUMS); \
		echo "$$folder: $$(ls $$folder | grep -v '\.log$$' | tr '\n' ' ')"; \
	done

# BAD SDC
# The read-back must refuse an SDC that still sources the sign-off script and one that names a
# port the netlist lacks, each for its own reason.
HANDOFF_BAD := $(HANDOFF)/bad
handoff-sdc-bad: $(HANDOFF)/base/slice/npa_slice_func.sdc $(HANDOFF_BASE_BUILD)/slice/closed.v
	@mkdir -p $(HANDOFF_BAD)
	@{ echo "source /opt/signoff/sdc.tcl"; cat $<; } > $(HANDOFF_BAD)/sources_script.sdc
	@{ cat $<; echo "set_load 4 [get_ports no_such_port]"; } > $(HANDOFF_BAD)/missing_port.sdc
	@for case in sources_script:'still calls another script' missing_port:"port 'no_such_port' not found"; do \
		name=$${case%%:*}; reason=$${case#*:}; \
		if HANDOFF_CHECK=1 HANDOFF_LEVEL=slice HANDOFF_MODE=func HANDOFF_NETLIST=$(HANDOFF_BASE_BUILD)/slice/closed.v \
				HANDOFF_SDC=$(HANDOFF_BAD)/$$name.sdc $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $(HANDOFF_BAD)/$$name.log 2>&1; then \
			echo "FAIL handoff-sdc-bad: $$name.sdc reads back"; exit 1; \
		elif ! grep -q "^FAIL handoff sdc: .*$$reason" $(HANDOFF_BAD)/$$name.log; then \
			tail -n 5 $(HANDOFF_BAD)/$$name.log; echo "FAIL handoff-sdc-bad: $$name.sdc refused for another reason"; exit 1; \
		else \
			grep -h '^FAIL' $(HANDOFF_BAD)/$$name.log; echo "PASS handoff-sdc-bad: $$name.sdc refused"; \
		fi; \
	done

# PIN ORDER
# Pins are fixed at the floorplan, so the routed database gives the same table. The check reads
# the routed DEF of the same build as text and never starts the flow.
PIN_TABLE_DB ?= $(HANDOFF_BASE_BUILD)/top/closed.odb
PIN_TABLE_DEF ?= $(HANDOFF_BASE_BUILD)/top/closed.def
PIN_TABLE_SOURCE ?= $(PIN_TABLE_DB)
PIN_TABLE_DOC ?= doc/pin_order.rst
pin-table: $(PIN_TABLE_DB)
	PIN_TABLE_DB=$< PIN_TABLE_SOURCE="$(PIN_TABLE_SOURCE)" PIN_TABLE_OUT=$(PIN_TABLE_DOC) \
		$(HANDOFF_OPENROAD) scripts/pin_table.tcl
	$(MAKE) --no-print-directory pin-table-check

pin-table-check:
	PIN_TABLE_CHECK=$(PIN_TABLE_DOC) PIN_TABLE_DEF=$(PIN_TABLE_DEF) tclsh scripts/pin_table.tcl

# The check must refuse a table with one pin moved by a track and one with a pin left out.
pin-table-bad:
	@mkdir -p $(HANDOFF_BAD)
	@awk -F', ' 'BEGIN {OFS = ", "} /csv-table:: North-edge/ {north = 1} \
		north && /^   1, / {$$NF = sprintf("%.3f", $$NF + 0.048); north = 0} {print}' \
		$(PIN_TABLE_DOC) > $(HANDOFF_BAD)/moved_pin.rst
	@awk '/csv-table:: West/ {other = 1} other && /^   [a-z]+, / {other = 0; next} {print}' \
		$(PIN_TABLE_DOC) > $(HANDOFF_BAD)/missing_pin.rst
	@for case in moved_pin:'reads \{' missing_pin:'lists [0-9]+ pins'; do \
		name=$${case%%:*}; reason=$${case#*:}; \
		if cmp -s $(PIN_TABLE_DOC) $(HANDOFF_BAD)/$$name.rst; then \
			echo "FAIL pin-table-bad: $$name.rst was not made"; exit 1; \
		elif PIN_TABLE_CHECK=$(HANDOFF_BAD)/$$name.rst PIN_TABLE_DEF=$(PIN_TABLE_DEF) \
				tclsh scripts/pin_table.tcl > $(HANDOFF_BAD)/$$name.log 2>&1; then \
			echo "FAIL pin-table-bad: $$name.rst passes"; exit 1; \
		elif ! grep -Eq "^FAIL pin table: .*$$reason" $(HANDOFF_BAD)/$$name.log; then \
			tail -n 5 $(HANDOFF_BAD)/$$name.log; echo "FAIL pin-table-bad: $$name.rst refused for another reason"; exit 1; \
		else \
			grep -h '^FAIL' $(HANDOFF_BAD)/$$name.log; echo "PASS pin-table-bad: $$name.rst refused"; \
		fi; \
	done
