# standard-cell area of the routed partition by group, against the register names of another release's netlist.
# AREA_BUILD names another partition folder, AREA_REFERENCE the routed netlist whose registers count as old, and
# AREA_RECOVERY=0 a build whose route stage ran no power recovery.
AREA_BUILD ?= $(PORT)
AREA_REFERENCE ?=
AREA_BEFORE ?= $(AREA_BUILD)/recover_before.v
AREA_RECOVERY ?= 1
AREA_OUT ?= build/area_groups
AREA_BAD := tests/cases/area_groups_bad
AREA_TEST := build/area_groups_test
AREA_GROUPS = python3 scripts/area_groups.py $(CELL_LEFS:%=--lef %) $(PORT_MACROS:%=--lef $(PLATFORM)/lef/%.lef)

.PHONY: area-groups-port test-area-groups

area-groups-port:
	@test -n "$(AREA_REFERENCE)" || { echo "FAIL no reference netlist: give AREA_REFERENCE=<folder>/route.v"; exit 1; }
	@mkdir -p $(AREA_OUT)
	@$(AREA_GROUPS) --def $(AREA_BUILD)/route.def --netlist $(AREA_BUILD)/route.v --reference $(AREA_REFERENCE) \
		--log $(AREA_BUILD)/logs/route.log --settings flow/ffbr_port/settings.tcl $(PORT_CLOCKS:%=--clock %) \
		--gates $(AREA_OUT)/gates.txt \
		$(if $(filter 0,$(AREA_RECOVERY)),--no-recovery,--before $(AREA_BEFORE)) > $(AREA_OUT)/area_groups.txt; \
		status=$$?; cat $(AREA_OUT)/area_groups.txt; exit $$status

# the small good case must give its known groups and total; each bad input must stop the report with its reason
test-area-groups:
	@rm -rf $(AREA_TEST) && mkdir -p $(AREA_TEST)
	@$(AREA_GROUPS) --def $(AREA_BAD)/good.def --netlist $(AREA_BAD)/good.v --reference $(AREA_BAD)/reference.v \
		--before $(AREA_BAD)/before.v --log $(AREA_BAD)/route.log --settings $(AREA_BAD)/settings.tcl --clock core_clk \
		> $(AREA_TEST)/good.log || { echo "the area report refused the good case"; cat $(AREA_TEST)/good.log; exit 1; }
	@for row in "PASS area groups of ffbr_port: 3.40 um2 of standard cells, the layout check's figure is 3.40 um2" \
		"enable logic (feeds gate enables only)      1  0.09    2.58" \
		"registers added since the reference         1  0.29    8.58" \
		"leaf gate copies                            1  0.70   20.60" \
		"u_fft20 logic                             3.0  0.41   12.02" \
		"  u_fft20.u_engine.recent_activity (1 bits)" \
		"one size down or to RVT, as the recovery changes cells      1  +0.00"; do \
		grep -qxF "$$row" $(AREA_TEST)/good.log || \
			{ echo "the good case did not give: $$row"; cat $(AREA_TEST)/good.log; exit 1; }; \
	done
	@for case in "unparsed.v good.def route.log settings.tcl:FAIL $(AREA_BAD)/unparsed.v line 69 not read: assign tx_valid = _006_" \
		"truncated.v good.def route.log settings.tcl:FAIL $(AREA_BAD)/truncated.v has no whole module, so it is truncated" \
		"other_master.v good.def route.log settings.tcl:FAIL the netlist and the layout differ: 0 placed only (), 0 in the netlist only (), 1 on other masters (_12_)" \
		"good.v no_components.def route.log settings.tcl:FAIL $(AREA_BAD)/no_components.def: no COMPONENTS section" \
		"good.v good.def no_recovery.log settings.tcl:FAIL $(AREA_BAD)/no_recovery.log: 0 recovery change lines and 0 recovery area lines, one each expected" \
		"good.v good.def route.log no_root_gates.tcl:FAIL $(AREA_BAD)/no_root_gates.tcl sets no root_gates" \
		"missing.v good.def route.log settings.tcl:FAIL missing netlist: $(AREA_BAD)/missing.v"; do \
		set -- $${case%%:*}; expected=$${case#*:}; log=$(AREA_TEST)/$$(echo $$* | tr ' .' '__').log; \
		if $(AREA_GROUPS) --netlist $(AREA_BAD)/$$1 --def $(AREA_BAD)/$$2 --log $(AREA_BAD)/$$3 \
			--settings $(AREA_BAD)/$$4 --reference $(AREA_BAD)/reference.v --before $(AREA_BAD)/before.v --clock core_clk \
			> $$log; then \
			echo "the area report passed $$*"; cat $$log; exit 1; fi; \
		grep -qxF "$$expected" $$log || \
			{ echo "the area report on $$* did not report: $$expected"; cat $$log; exit 1; }; \
		echo "$$expected"; \
	done
	@echo "the area report gave the good case's groups and refused every bad input"
