# power at TT under the workload, cell by cell, from the netlist, parasitics and pin activity of an idle-ratio run.
# IDLE_RATIO_BUILD names another run folder; the top also needs the partition views that its run read.
POWER_BUILD = $(CHECKS)/power
POWER_BAD := tests/cases/power_breakdown_bad
POWER_TEST = $(CHECKS)/power_breakdown_bad
PORT_LEF ?= build/ffbr_top/partition/ffbr_port.lef
PORT_TYPICAL_LIB ?= build/ffbr_top/partition/ffbr_port_typical.lib

# release 1.1's full-load standard-cell power of each level (runs/power_baseline.rst), and the share of it that a
# later release may take
POWER_BASELINE_PORT_MW := 24.3894
POWER_BASELINE_TOP_MW := 16.8850
POWER_TARGET_PCT := 90
POWER_PORT_RUN ?= $(CHECKS)/idle_ratio_port
POWER_TOP_RUN ?= $(CHECKS)/idle_ratio_top

.PHONY: power-breakdown-port power-breakdown-top check-power test-power-breakdown

power-breakdown-port: IDLE_RATIO_BUILD ?= $(CHECKS)/idle_ratio_port
power-breakdown-port: POWER_SCOPE = ffbr_tb/dut/u_port_0
power-breakdown-port: POWER_ENV = DESIGN=ffbr_port SDC=constraints/ffbr_port_func.sdc \
	MACROS="fakeram7_128x64 fakeregfile_64x64" BLOCKS="fakeram7_128x64 fakeregfile_64x64" BLOCK_LEF= BLOCK_LIB=
power-breakdown-top: IDLE_RATIO_BUILD ?= $(CHECKS)/idle_ratio_top
power-breakdown-top: POWER_SCOPE = ffbr_tb/dut
power-breakdown-top: POWER_ENV = DESIGN=ffbr_top SDC=constraints/ffbr_top_func.sdc \
	MACROS=fakeregfile_128x64 BLOCKS="fakeregfile_128x64 ffbr_port" BLOCK_LEF=$(PORT_LEF) BLOCK_LIB=$(PORT_TYPICAL_LIB)

power-breakdown-port power-breakdown-top: power-breakdown-%:
	@for file in netlist.v netlist.spef workload.pins.saif workload.power.rpt workload.blocks.rpt; do \
		[ -s $(IDLE_RATIO_BUILD)/$$file ] || { echo "FAIL no $(IDLE_RATIO_BUILD)/$$file (make idle-ratio-$*)"; exit 1; }; \
	done
	@mkdir -p $(POWER_BUILD)/$*
	@CORNER=TT THREADS=4 $(POWER_ENV) NETLIST=$(IDLE_RATIO_BUILD)/netlist.v SPEF=$(IDLE_RATIO_BUILD)/netlist.spef \
		SCOPE=$(POWER_SCOPE) ACTIVITY=$(IDLE_RATIO_BUILD)/workload.pins.saif OUT=$(POWER_BUILD)/$*/breakdown \
		timeout 1800 env $(LAYOUT) scripts/power_breakdown.tcl > $(POWER_BUILD)/$*/breakdown.log 2>&1 || \
		{ tail -n 20 $(POWER_BUILD)/$*/breakdown.log; echo "FAIL the power session of $* stopped"; exit 1; }
	@python3 scripts/power_breakdown.py breakdown --level $* --dump $(POWER_BUILD)/$*/breakdown.dump \
		--run $(IDLE_RATIO_BUILD) --scope $(POWER_SCOPE) > $(POWER_BUILD)/$*/breakdown.txt; \
		status=$$?; cat $(POWER_BUILD)/$*/breakdown.txt; exit $$status

# the full-load figure of each level, as the idle ratio takes it, against the baseline
check-power:
	@status=0; \
	python3 scripts/power_breakdown.py check --level port --run $(POWER_PORT_RUN) \
		--baseline-mw $(POWER_BASELINE_PORT_MW) --target-pct $(POWER_TARGET_PCT) || status=1; \
	python3 scripts/power_breakdown.py check --level top --run $(POWER_TOP_RUN) \
		--baseline-mw $(POWER_BASELINE_TOP_MW) --target-pct $(POWER_TARGET_PCT) || status=1; \
	exit $$status

# the breakdown must pass the small good case and refuse a truncated dump, a line it cannot read, a missing dump,
# a cell of no known kind and totals that disagree with the reports; the limit must refuse a figure above its share
# and a run without reports
test-power-breakdown:
	@rm -rf $(POWER_TEST) && mkdir -p $(POWER_TEST)
	@python3 scripts/power_breakdown.py breakdown --level port --dump $(POWER_BAD)/good.dump --run $(POWER_BAD) \
		--scope ffbr_tb/dut/u_port_0 > $(POWER_TEST)/good.log || \
		{ echo "the breakdown refused the good case"; cat $(POWER_TEST)/good.log; exit 1; }
	@grep -qxF "PASS breakdown of ffbr_port: 0.0198 mW of standard cells, reconciled within 0.5%" $(POWER_TEST)/good.log || \
		{ echo "the good case did not give 0.0198 mW"; cat $(POWER_TEST)/good.log; exit 1; }
	@for case in "truncated:FAIL $(POWER_BAD)/truncated.dump has no end line, so it is truncated" \
		"unparsed:FAIL $(POWER_BAD)/unparsed.dump line 21 not read: pin Y output data" \
		"missing:FAIL missing breakdown dump: $(POWER_BAD)/missing.dump" \
		"unclassified:FAIL 1 cells not classified, such as _14_ (NAND2xp5_OTHERKIT, logic)" \
		"unreconciled:FAIL the dump does not reconcile with the reports within 0.5%: standard cells"; do \
		name=$${case%%:*}; expected=$${case#*:}; \
		if python3 scripts/power_breakdown.py breakdown --level port --dump $(POWER_BAD)/$$name.dump \
			--run $(POWER_BAD) --scope ffbr_tb/dut/u_port_0 > $(POWER_TEST)/$$name.log; then \
			echo "the breakdown passed $$name.dump"; cat $(POWER_TEST)/$$name.log; exit 1; fi; \
		grep -qxF "$$expected" $(POWER_TEST)/$$name.log || \
			{ echo "the breakdown of $$name.dump did not report: $$expected"; cat $(POWER_TEST)/$$name.log; exit 1; }; \
		echo "$$expected"; \
	done
	@python3 scripts/power_breakdown.py check --level port --run $(POWER_BAD) --baseline-mw 0.03 > $(POWER_TEST)/under.log || \
		{ echo "the limit refused 0.0198 mW against 90% of 0.03 mW"; cat $(POWER_TEST)/under.log; exit 1; }
	@for case in "$(POWER_BAD) 0.02:FAIL port standard-cell power under the workload 0.0198 mW, at most 0.0180 mW (90% of 0.0200 mW)" \
		"$(POWER_TEST)/no_run 0.03:FAIL missing power report: $(POWER_TEST)/no_run/workload.power.rpt"; do \
		arguments=$${case%%:*}; expected=$${case#*:}; \
		if python3 scripts/power_breakdown.py check --level port --run $${arguments% *} --baseline-mw $${arguments#* } \
			> $(POWER_TEST)/check.log; then \
			echo "the limit passed $$arguments"; cat $(POWER_TEST)/check.log; exit 1; fi; \
		grep -qxF "$$expected" $(POWER_TEST)/check.log || \
			{ echo "the limit on $$arguments did not report: $$expected"; cat $(POWER_TEST)/check.log; exit 1; }; \
		echo "$$expected"; \
	done
	@echo "the breakdown and the limit refused every planted case"
