include tools/flow.mk

THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM
VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
PYTHON_EXE ?= python3
comma := ,

SLOW_CELL_LIBS := $(foreach flavour,RVT LVT SLVT, \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)
CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

# the behavioural models of the memories are for simulation only: the macros come from their LEF and Liberty
rtl_of = $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("rtl/wrap/models/")))' $(1) 2>/dev/null)

# a stage runs again only when the content of its inputs changes: each stage keeps the hashes of its inputs and
# settings in a file that is rewritten only when they differ
define hash_inputs
@mkdir -p $(@D)
@{ sha256sum $(1) && echo '$(2)'; } > $@.new || { rm -f $@.new; exit 1; }
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_logged
@mkdir -p $(dir $(2))
@echo "$(notdir $(2:.log=)): $(2)"
@$(1) > $(abspath $(2)) 2>&1 || { tail -30 $(abspath $(2)); exit 1; }
endef

.PHONY: FORCE synth-port floorplan-port place-port abstract-port equivalence-port check-floorplan \
	test-floorplan-check pictures picture-files test clean-port
FORCE:

# partition
PORT := build/ffbr_port
ifndef PORT_RTL
PORT_RTL := $(call rtl_of,designs/ffbr_port.json)
endif
PORT_MACROS := fakeram7_128x64 fakeregfile_64x64
PORT_SDC := constraints/ffbr_port_func.sdc constraints/ffbr_port_shift.sdc constraints/ffbr_port_common.sdc
PORT_LAYOUT := flow/common/libraries.tcl flow/ffbr_port/settings.tcl
PORT_ENV := BUILD_DIR=$(PORT) MACROS="$(PORT_MACROS)" THREADS=$(THREADS)
PORT_CLOCKS := core_clk rx_clk tx_clk ring_clk

# polyphase taps per branch, given to synthesis as the partition's parameter
TAPS ?= 6

synth-port: $(PORT)/synth.done
floorplan-port: $(PORT)/pdn.done
place-port: $(PORT)/place.done
equivalence-port: $(PORT)/equivalence.done

$(PORT)/synth.inputs: FORCE
	@test -n "$(PORT_RTL)" || { echo "designs/ffbr_port.json lists no RTL for ffbr_port"; exit 1; }
	$(call hash_inputs,$(PORT_RTL) $(PORT_SDC) tools/synth.tcl /opt/signoff/sdc.tcl,$(PORT_MACROS) TAPS=$(TAPS) $(TOOL_VERSIONS))

$(PORT)/synth.done: $(PORT)/synth.inputs
	@rm -rf $(PORT)/synth && mkdir -p $(PORT)/synth
	$(call run_logged,DESIGN=ffbr_port OUT_DIR=$(PORT)/synth RTL="$(PORT_RTL)" PARAMETERS=TAPS=$(TAPS) BLACKBOXES= \
		MACROS="$(PORT_MACROS)" SDC=constraints/ffbr_port_func.sdc SLVT_LIMIT=28 THREADS=$(THREADS) $(SYNTHESIS),$(PORT)/logs/synth.log)
	@$(SYNTHESIS_SUMMARY) $(PORT)/logs/synth.log
	@touch $@

$(PORT)/floorplan.inputs: $(PORT)/synth.done FORCE
	$(call hash_inputs,$(PORT)/synth/ffbr_port.v flow/ffbr_port/floorplan.tcl flow/common/scan_swap.tcl flow/common/released_pins.tcl doc/ffbr_port_pins.rst \
		$(PORT_LAYOUT) $(PORT_SDC),$(TOOL_VERSIONS))

$(PORT)/floorplan.done: $(PORT)/floorplan.inputs
	$(call run_logged,$(PORT_ENV) $(LAYOUT) flow/ffbr_port/floorplan.tcl,$(PORT)/logs/floorplan.log)
	@touch $@

$(PORT)/pdn.inputs: $(PORT)/floorplan.done FORCE
	$(call hash_inputs,$(PORT)/floorplan.odb flow/ffbr_port/pdn.tcl flow/common/check_supplies.tcl $(PORT_LAYOUT),$(TOOL_VERSIONS))

$(PORT)/pdn.done: $(PORT)/pdn.inputs
	$(call run_logged,$(PORT_ENV) $(LAYOUT) flow/ffbr_port/pdn.tcl,$(PORT)/logs/pdn.log)
	@touch $@

$(PORT)/constraints.inputs: $(PORT)/pdn.done FORCE
	$(call hash_inputs,$(PORT)/pdn.odb flow/common/check_constraints.tcl $(PORT_LAYOUT) $(PORT_SDC),$(TOOL_VERSIONS))

$(PORT)/constraints.done: $(PORT)/constraints.inputs
	@mkdir -p $(PORT)/reports
	$(call run_logged,$(PORT_ENV) SDC=constraints/ffbr_port_func.sdc $(LAYOUT) flow/common/check_constraints.tcl,$(PORT)/logs/constraints_func.log)
	$(call run_logged,$(PORT_ENV) SDC=constraints/ffbr_port_shift.sdc $(LAYOUT) flow/common/check_constraints.tcl,$(PORT)/logs/constraints_shift.log)
	@touch $@

$(PORT)/place.inputs: $(PORT)/constraints.done FORCE
	$(call hash_inputs,$(PORT)/pdn.odb flow/ffbr_port/place.tcl flow/common/check_supplies.tcl $(PORT_LAYOUT) \
		$(PORT_SDC),$(TOOL_VERSIONS))

$(PORT)/place.done: $(PORT)/place.inputs
	@mkdir -p $(PORT)/reports
	$(call run_logged,$(PORT_ENV) $(LAYOUT) flow/ffbr_port/place.tcl,$(PORT)/logs/place.log)
	@grep -h '^worst slack\|^tns\|^Design area' $(PORT)/logs/place.log
	@touch $@

# the partition's abstract for the top: its LEF, and a timing view for each corner, each in a session with that
# corner alone. The views are written without the port driver, which the model would add to every arc of the
# clock ports, and with scan_en free, so that the chain ends keep their arcs for the top's shift mode.
abstract-port: $(PORT)/abstract.done

PORT_VIEWS := $(PORT)/views

$(PORT)/abstract.inputs: $(PORT)/place.done FORCE
	$(call hash_inputs,$(PORT)/place.odb flow/ffbr_port/abstract.tcl flow/ffbr_port/timing_view.tcl $(PORT_LAYOUT) \
		$(PORT_SDC),$(TOOL_VERSIONS))

$(PORT)/abstract.done: $(PORT)/abstract.inputs
	@rm -rf $(PORT_VIEWS) && mkdir -p $(PORT_VIEWS)
	@sed '/^set_case_analysis 0 \[get_ports scan_en\]/d' constraints/ffbr_port_func.sdc > $(PORT_VIEWS)/ffbr_port_func.sdc
	@if grep -n 'get_ports scan_en' $(PORT_VIEWS)/ffbr_port_func.sdc; then echo "the view constraints still hold scan_en"; exit 1; fi
	@sed '/^set_driving_cell/d' constraints/ffbr_port_common.sdc > $(PORT_VIEWS)/ffbr_port_common.sdc
	@if grep -n set_driving_cell $(PORT_VIEWS)/*.sdc; then echo "the view constraints still set a driver"; exit 1; fi
	$(call run_logged,$(PORT_ENV) $(LAYOUT) flow/ffbr_port/abstract.tcl,$(PORT)/logs/abstract.log)
	$(call run_logged,$(PORT_ENV) CORNER=SS VIEW=slow SDC=$(PORT_VIEWS)/ffbr_port_func.sdc $(LAYOUT) \
		flow/ffbr_port/timing_view.tcl,$(PORT)/logs/view_slow.log)
	$(call run_logged,$(PORT_ENV) CORNER=TT VIEW=typical SDC=$(PORT_VIEWS)/ffbr_port_func.sdc $(LAYOUT) \
		flow/ffbr_port/timing_view.tcl,$(PORT)/logs/view_typical.log)
	$(call run_logged,$(PORT_ENV) CORNER=FF VIEW=fast SDC=$(PORT_VIEWS)/ffbr_port_func.sdc $(LAYOUT) \
		flow/ffbr_port/timing_view.tcl,$(PORT)/logs/view_fast.log)
	@touch $@

# scan chains, clock trees and routing of the partition, each stage on the database of the one before it
.PHONY: scan-port cts-port route-port
scan-port: $(PORT)/scan.done
cts-port: $(PORT)/cts.done
route-port: $(PORT)/route.done

$(PORT)/scan.inputs: $(PORT)/place.done FORCE
	$(call hash_inputs,$(PORT)/place.odb flow/ffbr_port/scan.tcl flow/common/scan_stitch.tcl flow/common/check_scan.tcl \
		flow/common/clock_source.tcl \
		$(PORT_LAYOUT) $(PORT_SDC),$(TOOL_VERSIONS))

$(PORT)/scan.done: $(PORT)/scan.inputs
	@mkdir -p $(PORT)/reports
	$(call run_logged,$(PORT_ENV) $(LAYOUT) flow/ffbr_port/scan.tcl,$(PORT)/logs/scan.log)
	@grep -h '^scan chains\|^worst slack\|^tns' $(PORT)/logs/scan.log
	@touch $@

PORT_CORNERS := flow/common/corners.tcl flow/ffbr_port/settings.tcl

$(PORT)/cts.inputs: $(PORT)/scan.done FORCE
	$(call hash_inputs,$(PORT)/scan.odb flow/ffbr_port/cts.tcl flow/common/gate_clusters.tcl flow/common/check_supplies.tcl $(PORT_CORNERS) \
		$(PORT_SDC),$(TOOL_VERSIONS))

$(PORT)/cts.done: $(PORT)/cts.inputs
	$(call run_logged,$(PORT_ENV) $(LAYOUT) flow/ffbr_port/cts.tcl,$(PORT)/logs/cts.log)
	@grep -h '^leaf gates: [0-9]* gates\|^worst slack\|^tns\|^Design area' $(PORT)/logs/cts.log
	@touch $@

# the router's database goes to GDS by KLayout, with the platform's layer map and the memories as black boxes
$(PORT)/route.inputs: $(PORT)/cts.done FORCE
	$(call hash_inputs,$(PORT)/cts.odb flow/ffbr_port/route.tcl flow/common/recover_power.tcl flow/common/reroute.tcl flow/common/check_supplies.tcl flow/common/merge_gds.py \
		$(PORT_CORNERS) $(PORT_SDC),$(TOOL_VERSIONS))

$(PORT)/route.done: $(PORT)/route.inputs
	$(call run_logged,$(PORT_ENV) $(LAYOUT) flow/ffbr_port/route.tcl,$(PORT)/logs/route.log)
	@grep -h '^power recovery\|^global route\|^router violations\|^worst slack\|^tns\|^Design area' $(PORT)/logs/route.log
	$(call run_logged,$(PYTHON_EXE) flow/common/merge_gds.py --def $(PORT)/route.def --platform $(PLATFORM) \
		$(PORT_MACROS:%=--black-box %) --output $(PORT)/ffbr_port.gds,$(PORT)/logs/gds.log)
	@touch $@

# parasitics of the routed partition
.PHONY: spef-port
spef-port: $(PORT)/spef.done

$(PORT)/spef.inputs: $(PORT)/route.done FORCE
	$(call hash_inputs,$(PORT)/route.odb flow/common/write_spef.tcl flow/common/libraries.tcl,$(TOOL_VERSIONS))

$(PORT)/spef.done: $(PORT)/spef.inputs
	$(call run_logged,DB=$(PORT)/route.odb SPEF=$(PORT)/route.spef MACROS="$(PORT_MACROS)" THREADS=$(THREADS) $(LAYOUT) flow/common/write_spef.tcl,$(PORT)/logs/spef.log)
	@touch $@

# the checker refuses inputs behind a symbolic link or in its own folder, so it runs in the real build folder
# with its inputs one level down
PORT_PROOF = $(shell realpath -m $(PORT))/equivalence

$(PORT)/equivalence.inputs: $(PORT)/place.done FORCE
	$(call hash_inputs,$(PORT)/place.v $(PORT)/synth/ffbr_port.v $(PORT_RTL) $(EQUIVALENCE_FILES),$(PORT_CLOCKS) $(TOOL_VERSIONS))

$(PORT)/equivalence.done: $(PORT)/equivalence.inputs
	@rm -rf $(PORT_PROOF) && mkdir -p $(PORT_PROOF)/inputs
	$(call run_logged,$(call REFERENCE,$(SLOW_CELL_LIBS) $(PORT_MACROS:%=$(LIB_DIR)/%.lib),ffbr_port,$(PORT_PROOF)/inputs/reference.v,$(PORT_RTL)),$(PORT)/logs/reference.log)
	@cp $(PORT)/place.v $(PORT_PROOF)/inputs/placed.v
	@cp -r $(PORT)/synth/stages $(PORT_PROOF)/inputs/stages
	@$(EQUIVALENCE_JOB) --top ffbr_port --reference inputs/reference.v --netlist inputs/placed.v \
		--stages inputs/stages $(PORT_CLOCKS:%=--clock %) --constant scan_en --threads $(THREADS) \
		$(SLOW_CELL_LIBS) $(PORT_MACROS:%=$(LIB_DIR)/%.lib) > $(PORT_PROOF)/job.yaml
	$(call run_logged,cd $(PORT_PROOF) && $(EQUIVALENCE) job.yaml,$(PORT)/logs/equivalence.log)
	@$(EQUIVALENCE_SUMMARY) $(PORT)/logs/equivalence.log
	@touch $@

FLOORPLAN_CHECK = python3 scripts/check_floorplan.py $(CELL_LEFS:%=--lef %) $(PORT_MACROS:%=--lef $(PLATFORM)/lef/%.lef)

check-floorplan: $(PORT)/place.done
	$(FLOORPLAN_CHECK) --settings flow/ffbr_port/settings.tcl $(PORT)/place.def

# the bad floorplan must fail, and for each fault planted in it
test-floorplan-check:
	@mkdir -p $(PORT)/reports
	@if $(FLOORPLAN_CHECK) --settings tests/cases/floorplan_bad/settings.tcl tests/cases/floorplan_bad/floorplan.def \
		> $(PORT)/reports/floorplan_bad.txt; then echo "the floorplan check passed a bad floorplan"; exit 1; fi
	@while read -r rule; do grep -q "^FAIL $$rule" $(PORT)/reports/floorplan_bad.txt || \
		{ echo "the floorplan check missed: $$rule"; cat $(PORT)/reports/floorplan_bad.txt; exit 1; }; \
		done < tests/cases/floorplan_bad/expected_failures.txt
	@echo "the floorplan check refused the bad floorplan for every planted fault"

# flat timing of the top with every copy of the partition, from each level's final netlist and parasitics, one
# mode and corner a session
FLAT ?= build/flat
FLAT_PORT_NETLIST ?= $(PORT)/route.v
FLAT_PORT_SPEF ?= $(PORT)/route.spef
FLAT_TOP_NETLIST ?= $(TOP)/eco.v
FLAT_TOP_SPEF ?= $(TOP)/eco.spef
FLAT_THREADS := 4
FLAT_SESSIONS := func_SS func_TT func_FF shift_SS shift_TT shift_FF
FLAT_SUMMARY = python3 scripts/flat_timing_summary.py
FLAT_BAD := tests/cases/flat_timing_bad

.PHONY: flat-timing test-flat-timing

flat-timing: $(FLAT_SESSIONS:%=$(FLAT)/%.rpt)
	@sha256sum $(filter-out none,$(FLAT_PORT_NETLIST) $(FLAT_PORT_SPEF) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)) > $(FLAT)/inputs.sha256
	@$(FLAT_SUMMARY) $(FLAT) > $(FLAT)/summary.txt; status=$$?; cat $(FLAT)/summary.txt; exit $$status

$(FLAT)/%.rpt: FORCE
	@rm -f $@
	$(call run_logged,MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
		SDC=constraints/ffbr_top_$(word 1,$(subst _, ,$*)).sdc PORT_NETLIST=$(FLAT_PORT_NETLIST) \
		PORT_SPEF=$(FLAT_PORT_SPEF) TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) REPORT=$@ \
		THREADS=$(FLAT_THREADS) $(LAYOUT) scripts/flat_timing.tcl,$(FLAT)/logs/$*.log)
	@grep -h '^setup slack\|^hold slack\|^insertion core_clk [0-9]\|^run time' $@

# each set of reports holds one planted fault, and the summary must fail on that fault alone
test-flat-timing:
	@mkdir -p $(FLAT)
	@for case in $$(ls $(FLAT_BAD)); do \
		if $(FLAT_SUMMARY) $(FLAT_BAD)/$$case > $(FLAT)/bad_$$case.txt; then \
			echo "the flat timing summary passed $$case"; exit 1; fi; \
		grep '^FAIL' $(FLAT)/bad_$$case.txt > $(FLAT)/bad_$$case.fail; \
		if ! diff -q $(FLAT_BAD)/$$case/expected.txt $(FLAT)/bad_$$case.fail > /dev/null; then \
			echo "the flat timing summary did not fail $$case for its planted fault alone:"; \
			diff $(FLAT_BAD)/$$case/expected.txt $(FLAT)/bad_$$case.fail; exit 1; fi; \
		cat $(FLAT)/bad_$$case.fail; \
	done
	@echo "the flat timing summary refused every planted fault"

# total ground and coupling capacitance of SPEF files
SPEF_TOTAL = python3 scripts/spef_total.py
SPEF_TOTAL_BAD := tests/cases/spef_total_bad
SPEF_TOTAL_TEST = $(CHECKS)/spef_total_bad

.PHONY: test-spef-total

# every bad file must be refused with exactly its expected line, a file short of one net must fail against the
# whole one, and the good file must give its committed totals
test-spef-total:
	@rm -rf $(SPEF_TOTAL_TEST) && mkdir -p $(SPEF_TOTAL_TEST)
	@for case in $$(cd $(SPEF_TOTAL_BAD) && ls *.spef); do test $$case = good.spef || test $$case = missing_net.spef || \
		grep -q "^$$case:" $(SPEF_TOTAL_BAD)/expected_messages.txt || \
		{ echo "$(SPEF_TOTAL_BAD)/$$case has no expected message"; exit 1; }; done
	@while IFS= read -r expected; do \
		case=$${expected%%:*}; \
		if $(SPEF_TOTAL) $(SPEF_TOTAL_BAD)/$$case > $(SPEF_TOTAL_TEST)/$${case%.spef}.log 2>&1; then \
			echo "the SPEF total passed $$case"; exit 1; fi; \
		grep -qxF "spef_total: $(SPEF_TOTAL_BAD)/$$expected" $(SPEF_TOTAL_TEST)/$${case%.spef}.log || \
			{ echo "the SPEF total of $$case did not report: $$expected"; cat $(SPEF_TOTAL_TEST)/$${case%.spef}.log; exit 1; }; \
		echo "$$expected"; \
	done < $(SPEF_TOTAL_BAD)/expected_messages.txt
	@if $(SPEF_TOTAL) --same-nets $(SPEF_TOTAL_BAD)/good.spef $(SPEF_TOTAL_BAD)/missing_net.spef \
		> $(SPEF_TOTAL_TEST)/missing_net.log 2>&1; then echo "the SPEF total passed missing_net.spef"; exit 1; fi
	@grep -qxF "spef_total: $(SPEF_TOTAL_BAD)/missing_net.spef and $(SPEF_TOTAL_BAD)/good.spef differ in 1 net, such as data_out" \
		$(SPEF_TOTAL_TEST)/missing_net.log || { echo "missing_net.spef was not refused for its net"; \
		cat $(SPEF_TOTAL_TEST)/missing_net.log; exit 1; }
	@$(SPEF_TOTAL) $(SPEF_TOTAL_BAD)/good.spef > $(SPEF_TOTAL_TEST)/good.log
	@grep -qxF "$(SPEF_TOTAL_BAD)/$$(cat $(SPEF_TOTAL_BAD)/good.txt)" $(SPEF_TOTAL_TEST)/good.log || \
		{ echo "the totals of good.spef differ from good.txt"; cat $(SPEF_TOTAL_TEST)/good.log; exit 1; }
	@echo "the SPEF total refused every planted fault and gave the totals of good.spef"

# idle standard-cell power against the workload's at each level, from gate-level runs of the top bench on the
# level's netlist as it stands, without a rule that could rebuild it. IDLE_NETLIST names another netlist.
IDLE_BAD := tests/cases/idle_ratio_bad
IDLE_TEST = $(CHECKS)/idle_ratio_bad

.PHONY: idle-ratio-port idle-ratio-top test-idle-ratio

idle-ratio-port idle-ratio-top: idle-ratio-%:
	IDLE_RATIO_BUILD=$(CHECKS)/idle_ratio_$* LAYOUT="$(LAYOUT)" scripts/idle_ratio.sh $* $(IDLE_NETLIST)

# the ratio step must refuse idle at 30% of the workload, the two runs swapped, activity from the file on too few
# pins and a power table without its clock row
test-idle-ratio:
	@rm -rf $(IDLE_TEST) && mkdir -p $(IDLE_TEST)/few_pins $(IDLE_TEST)/no_clock_row
	@cp $(IDLE_BAD)/* $(IDLE_TEST)/few_pins/ && cp $(IDLE_BAD)/* $(IDLE_TEST)/no_clock_row/
	@printf 'saif 720\nunannotated 179337\n' > $(IDLE_TEST)/few_pins/idle.annotation.rpt
	@sed -i '/^Clock /d' $(IDLE_TEST)/no_clock_row/workload.power.rpt
	@if cmp -s $(IDLE_BAD)/workload.power.rpt $(IDLE_TEST)/no_clock_row/workload.power.rpt; then \
		echo "no row was taken out of the workload's power table"; exit 1; fi
	@for case in "$(IDLE_BAD)/idle $(IDLE_BAD)/workload:FAIL idle ratio 30.00% (limit 15%)" \
		"$(IDLE_BAD)/workload $(IDLE_BAD)/idle:FAIL idle ratio 333.33% (limit 15%)" \
		"$(IDLE_TEST)/few_pins/idle $(IDLE_TEST)/few_pins/workload:FAIL idle: activity from the file on 0.4% of the pins, 95% needed" \
		"$(IDLE_TEST)/no_clock_row/idle $(IDLE_TEST)/no_clock_row/workload:FAIL $(IDLE_TEST)/no_clock_row/workload.power.rpt: 0 rows for Clock, one expected"; do \
		runs=$${case%%:*}; expected=$${case#*:}; \
		if tclsh scripts/idle_ratio.tcl $$runs > $(IDLE_TEST)/result.log; then \
			echo "the idle ratio passed $$runs"; cat $(IDLE_TEST)/result.log; exit 1; fi; \
		grep -qxF "$$expected" $(IDLE_TEST)/result.log || \
			{ echo "the idle ratio of $$runs did not report: $$expected"; cat $(IDLE_TEST)/result.log; exit 1; }; \
		echo "$$expected"; \
	done
	@echo "the idle ratio refused every planted case"

# hold-buffer area, SLVT share, utilization, outline and channels of the final layouts
# the routed layouts are read as they stand, without a rule that could rebuild them, so a missing one fails the check
.PHONY: check-layout-port check-layout-top test-layout-check

LAYOUT_CHECK = python3 scripts/check_layout.py $(CELL_LEFS:%=--lef %)
LAYOUT_BAD := tests/cases/layout_bad
LAYOUT_REPORTS ?= build/layout_check

check-layout-port:
	$(LAYOUT_CHECK) $(PORT_MACROS:%=--lef $(PLATFORM)/lef/%.lef) --level partition $(PORT)/route.def

check-layout-top:
	$(LAYOUT_CHECK) $(TOP_MACROS:%=--lef $(PLATFORM)/lef/%.lef) --lef $(PORT_LEF) --level top $(TOP)/eco.def

# every planted fault must be reported, and no other rule may fail, so that the cases also show rules passing
test-layout-check:
	@mkdir -p $(LAYOUT_REPORTS)
	@if $(LAYOUT_CHECK) $(PORT_MACROS:%=--lef $(PLATFORM)/lef/%.lef) --level partition $(LAYOUT_BAD)/partition.def \
		> $(LAYOUT_REPORTS)/partition.txt; then echo "the layout check passed a bad partition"; exit 1; fi
	@if $(LAYOUT_CHECK) $(TOP_MACROS:%=--lef $(PLATFORM)/lef/%.lef) --lef $(LAYOUT_BAD)/ffbr_port.lef --level top \
		$(LAYOUT_BAD)/top.def > $(LAYOUT_REPORTS)/top.txt; then echo "the layout check passed a bad top"; exit 1; fi
	@while read -r case rule; do grep -q "^FAIL $$rule:" $(LAYOUT_REPORTS)/$$case.txt || \
		{ echo "the layout check missed: $$case $$rule"; cat $(LAYOUT_REPORTS)/$$case.txt; exit 1; }; \
		done < $(LAYOUT_BAD)/expected_failures.txt
	@for case in partition top; do sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' $(LAYOUT_REPORTS)/$$case.txt | while read -r rule; do \
		grep -qx "$$case $$rule" $(LAYOUT_BAD)/expected_failures.txt || \
		{ echo "the layout check failed $$case $$rule, which is not planted"; exit 1; }; done || exit 1; done
	@echo "the layout check refused both bad layouts for every planted fault and for nothing else"

# pin order of both levels, from the final layouts as they stand, without a rule that could rebuild them, so a
# missing layout fails. doc/ holds the released pin orders (release 1.0's layouts, which release 1.1 kept); each new
# document must equal its copy there in every line but the one that names the source layout and its sha256.
PIN_ORDER = $(PYTHON_EXE) scripts/pin_order.py
PIN_ORDER_DIR := build/pin_order
PIN_ORDER_BAD := tests/cases/pin_order_bad
PIN_ORDER_TEST := build/pin_order_test
PIN_ORDER_RUN := make signoff

.PHONY: pin-order test-pin-order

pin-order:
	@mkdir -p $(PIN_ORDER_DIR)
	$(PIN_ORDER) --def $(PORT)/route.def --run '$(PIN_ORDER_RUN)' --output $(PIN_ORDER_DIR)/ffbr_port_pins.rst
	$(PIN_ORDER) --def $(TOP)/eco.def --run '$(PIN_ORDER_RUN)' --output $(PIN_ORDER_DIR)/ffbr_top_pins.rst
	@status=0; for level in ffbr_port ffbr_top; do \
		grep -v '^Generated by ' doc/$${level}_pins.rst > $(PIN_ORDER_DIR)/$${level}_released.rst; \
		grep -v '^Generated by ' $(PIN_ORDER_DIR)/$${level}_pins.rst > $(PIN_ORDER_DIR)/$${level}_built.rst; \
		if ! diff -u $(PIN_ORDER_DIR)/$${level}_released.rst $(PIN_ORDER_DIR)/$${level}_built.rst; then \
			echo "the pin order of $$level differs from the released one in doc/$${level}_pins.rst"; status=1; fi; \
	done; exit $$status
	@echo "both pin orders equal the released ones in doc/, the source line aside"

# every bad case must be refused with exactly its expected line, and the good case must come out as committed
test-pin-order:
	@rm -rf $(PIN_ORDER_TEST) && mkdir -p $(PIN_ORDER_TEST)
	@for case in $$(cd $(PIN_ORDER_BAD) && ls *.def); do test $$case = good.def || \
		grep -q "^$$case:" $(PIN_ORDER_BAD)/expected_messages.txt || \
		{ echo "$(PIN_ORDER_BAD)/$$case has no expected message"; exit 1; }; done
	@while IFS= read -r expected; do \
		case=$${expected%%:*}; \
		if $(PIN_ORDER) --def $(PIN_ORDER_BAD)/$$case --output $(PIN_ORDER_TEST)/$${case%.def}.rst \
			> $(PIN_ORDER_TEST)/$${case%.def}.log 2>&1; then \
			echo "the pin order passed $$case"; exit 1; fi; \
		grep -qxF "pin_order: $(PIN_ORDER_BAD)/$$expected" $(PIN_ORDER_TEST)/$${case%.def}.log || \
			{ echo "the pin order of $$case did not report: $$expected"; cat $(PIN_ORDER_TEST)/$${case%.def}.log; exit 1; }; \
		echo "$$expected"; \
	done < $(PIN_ORDER_BAD)/expected_messages.txt
	@$(PIN_ORDER) --def $(PIN_ORDER_BAD)/good.def --output $(PIN_ORDER_TEST)/good_pins.rst > /dev/null
	@diff -u $(PIN_ORDER_BAD)/good_pins.rst $(PIN_ORDER_TEST)/good_pins.rst || \
		{ echo "the pin order of good.def differs from good_pins.rst"; exit 1; }
	@echo "the pin order refused every planted fault and reproduced good_pins.rst"

# four-state run of the top from power-up, and a shift through every chain of the stitched partition and of the top
CHECKS ?= build/checks
SCAN_TOP_NETLIST ?= $(TOP)/eco.v
SCAN_TOP_REPORT ?= $(TOP)/reports/scan_chains.txt
SCAN_PORT_NETLIST ?= $(PORT)/route.v
SCAN_PORT_REPORT ?= $(PORT)/reports/scan_chains.txt

.PHONY: check-unknown check-scan-shift check-scan-shift-top test-check-unknown test-check-scan-shift \
	test-check-scan-shift-top

check-unknown:
	UNKNOWN_BUILD=$(CHECKS)/unknown scripts/check_unknown.sh

check-scan-shift: $(PORT)/scan.done
	SCAN_SHIFT_BUILD=$(CHECKS)/scan_shift scripts/check_scan_shift.sh port $(PORT)/scan.v $(PORT)/reports/scan_chains.txt

# the top's netlist with the partition's bound to every copy, read as they stand, without a rule that rebuilds them
check-scan-shift-top:
	SCAN_SHIFT_BUILD=$(CHECKS)/scan_shift_top scripts/check_scan_shift.sh top $(SCAN_TOP_NETLIST) $(SCAN_TOP_REPORT) \
		$(SCAN_PORT_NETLIST) $(SCAN_PORT_REPORT)

# each check must refuse a copy with a planted fault: tx_valid without its reset, and chain 5 cut at its input
# with chain 7 listed one flop longer than it is
test-check-unknown:
	@rm -rf $(CHECKS)/lost_reset && mkdir -p $(CHECKS) && cp -r rtl $(CHECKS)/lost_reset
	@sed -i '/tx_valid <= 1.b0;/d' $(CHECKS)/lost_reset/tx_link.sv
	@if cmp -s rtl/tx_link.sv $(CHECKS)/lost_reset/tx_link.sv; then echo "no reset was taken out of tx_link"; exit 1; fi
	@if UNKNOWN_BUILD=$(CHECKS)/unknown_lost_reset scripts/check_unknown.sh $(CHECKS)/lost_reset \
		> $(CHECKS)/lost_reset.log 2>&1; then echo "the unknown check passed tx_valid without its reset"; exit 1; fi
	@for port in 0 1 2 3 4 5 6 7; do grep -q "^CHECK failed: tx_valid_$$port unknown" $(CHECKS)/lost_reset.log || \
		{ echo "the unknown check missed tx_valid_$$port, see $(CHECKS)/lost_reset.log"; exit 1; }; done
	@tail -n 1 $(CHECKS)/lost_reset.log
	@echo "the unknown check reported every tx_valid unknown without its reset"

test-check-scan-shift: $(PORT)/scan.done
	@rm -rf $(CHECKS)/cut_chain && mkdir -p $(CHECKS)/cut_chain/reports
	@sed 's/\.SI(scan_in_gated_5)/.SI(scan_en)/' $(PORT)/scan.v > $(CHECKS)/cut_chain/scan.v
	@awk '$$1 == 7 { $$2 = $$2 + 1 } { print }' $(PORT)/reports/scan_chains.txt > $(CHECKS)/cut_chain/reports/scan_chains.txt
	@if cmp -s $(PORT)/scan.v $(CHECKS)/cut_chain/scan.v; then echo "chain 5 was not cut"; exit 1; fi
	@if SCAN_SHIFT_BUILD=$(CHECKS)/scan_shift_cut_chain scripts/check_scan_shift.sh port $(CHECKS)/cut_chain/scan.v \
		> $(CHECKS)/cut_chain.log 2>&1; then echo "the scan shift check passed a cut chain"; exit 1; fi
	@grep -q '^CHAIN 5 failed' $(CHECKS)/cut_chain.log && grep -q '^CHAIN 7 failed' $(CHECKS)/cut_chain.log && \
		grep -qx '10 passed, 2 failed' $(CHECKS)/cut_chain.log || \
		{ echo "the scan shift check did not fail chains 5 and 7 alone, see $(CHECKS)/cut_chain.log"; exit 1; }
	@grep '^CHAIN [57] failed' $(CHECKS)/cut_chain.log
	@echo "the scan shift check refused the cut chain and the wrong length"

# the top's copy has chain 100 cut at its input and the outputs of chains 9 and 10 of u_port_2 crossed, and the
# partition's report lists chain 7 one flop longer, which fails that chain in all eight copies. A partition report
# without chain 11 must stop the check before the simulation.
SCAN_TOP_BAD = $(CHECKS)/cut_chain_top
SCAN_TOP_FAILED := 7 19 31 33 34 43 55 67 79 91 100

test-check-scan-shift-top:
	@rm -rf $(SCAN_TOP_BAD) && mkdir -p $(SCAN_TOP_BAD)/reports
	@sed 's/\.A(scan_in_buffered_100)/.A(scan_en)/' $(SCAN_TOP_NETLIST) > $(SCAN_TOP_BAD)/cut.v
	@if cmp -s $(SCAN_TOP_NETLIST) $(SCAN_TOP_BAD)/cut.v; then echo "chain 100 was not cut"; exit 1; fi
	@awk '/^ *ffbr_port u_port_2 / { inside = 1 } inside && /\.scan_out\(/ { mark = NR } \
		mark && NR == mark + 1 { held = $$0; next } mark && NR == mark + 2 { print; print held; inside = mark = 0; next } \
		{ print }' $(SCAN_TOP_BAD)/cut.v > $(SCAN_TOP_BAD)/eco.v
	@if cmp -s $(SCAN_TOP_BAD)/cut.v $(SCAN_TOP_BAD)/eco.v; then echo "no chains of u_port_2 were crossed"; exit 1; fi
	@rm $(SCAN_TOP_BAD)/cut.v
	@cp $(SCAN_TOP_REPORT) $(SCAN_TOP_BAD)/reports/scan_chains.txt
	@awk '$$1 == 7 { $$2 = $$2 + 1 } { print }' $(SCAN_PORT_REPORT) > $(SCAN_TOP_BAD)/port_chains.txt
	@if SCAN_SHIFT_BUILD=$(CHECKS)/scan_shift_cut_chain_top scripts/check_scan_shift.sh top $(SCAN_TOP_BAD)/eco.v \
		$(SCAN_TOP_BAD)/reports/scan_chains.txt $(SCAN_PORT_NETLIST) $(SCAN_TOP_BAD)/port_chains.txt \
		> $(SCAN_TOP_BAD).log 2>&1; then echo "the scan shift check passed the faulty top"; exit 1; fi
	@failed=$$(sed -n 's/^CHAIN \([0-9]*\) failed.*/\1/p' $(SCAN_TOP_BAD).log | tr '\n' ' '); \
		if [ "$$failed" != "$(SCAN_TOP_FAILED) " ] || ! grep -qx '93 passed, 11 failed' $(SCAN_TOP_BAD).log; then \
		echo "the scan shift check failed chains $$failed, not $(SCAN_TOP_FAILED) alone, see $(SCAN_TOP_BAD).log"; \
		exit 1; fi
	@grep '^CHAIN [0-9]* failed' $(SCAN_TOP_BAD).log
	@sed '/^11 /d' $(SCAN_PORT_REPORT) > $(SCAN_TOP_BAD)/short_chains.txt
	@if SCAN_SHIFT_BUILD=$(CHECKS)/scan_shift_short_report scripts/check_scan_shift.sh top $(SCAN_TOP_NETLIST) \
		$(SCAN_TOP_REPORT) $(SCAN_PORT_NETLIST) $(SCAN_TOP_BAD)/short_chains.txt > $(SCAN_TOP_BAD)_short.log 2>&1; then \
		echo "the scan shift check passed a partition report without chain 11"; exit 1; fi
	@grep -q '^FAIL .* lists no chain 11$$' $(SCAN_TOP_BAD)_short.log && ! grep -q '^simulation' $(SCAN_TOP_BAD)_short.log || \
		{ echo "the scan shift check did not stop on the missing chain 11, see $(SCAN_TOP_BAD)_short.log"; exit 1; }
	@grep '^FAIL' $(SCAN_TOP_BAD)_short.log
	@echo "the scan shift check refused the cut, crossed and mislisted chains at the top, and the short report"

# the top's pictures are of the layout that make signoff builds, on the routed partition's views, as in handoff
pictures:
	$(MAKE) --no-print-directory picture-files PORT_ABSTRACT=route

picture-files: runs/ffbr_port_place.png runs/ffbr_port_route.png

runs/ffbr_port_route.png: $(PORT)/route.done scripts/picture.tcl scripts/shrink_png.py
	$(call run_logged,DEF=$(PORT)/route.def IMAGE=$(PORT)/route.png MACROS="$(PORT_MACROS)" $(VIEWER) scripts/picture.tcl,$(PORT)/logs/picture_route.log)
	$(PYTHON_EXE) scripts/shrink_png.py $(PORT)/route.png $@

# the picture is drawn in full colour and then stored with a palette of 256, to stay small
runs/ffbr_port_place.png: $(PORT)/place.done scripts/picture.tcl scripts/shrink_png.py
	$(call run_logged,DEF=$(PORT)/place.def IMAGE=$(PORT)/place.png MACROS="$(PORT_MACROS)" $(VIEWER) scripts/picture.tcl,$(PORT)/logs/picture.log)
	$(PYTHON_EXE) scripts/shrink_png.py $(PORT)/place.png $@

clean-port:
	rm -rf $(PORT)

include flow/ffbr_top/stages.mk
include scripts/power.mk
include scripts/area.mk
include tb/lockstep/lockstep.mk

# sign-off of every level
# both levels are built to GDS, the sign-off command runs whole on each, the partition first since the top's run
# needs its verdict, and then the project's own checks run on the final layouts. Every step runs past a failure, and
# the last line counts the steps that passed and failed.
SIGNOFF_STEPS := build-port build-top signoff-port signoff-top check-layout-port check-layout-top flat-timing \
	idle-ratio-port idle-ratio-top power-breakdown-port power-breakdown-top check-power check-scan-shift \
	check-scan-shift-top check-unknown lockstep test-lockstep test-floorplan-check test-layout-check test-flat-timing \
	test-idle-ratio test-power-breakdown test-check-unknown test-check-scan-shift test-check-scan-shift-top test-handoff-check \
	test-pin-order test-spef-total test-area-groups bench-early-strobe
SIGNOFF_STEPS_DIR := build/signoff_steps
SIGNOFF_WHOLE_JOBS := 8
# --release holds each whole run to the release bars, so that a release needs no second run of the command
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff:
	@rm -rf $(SIGNOFF_STEPS_DIR) && mkdir -p $(SIGNOFF_STEPS_DIR)
	@for step in $(SIGNOFF_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory signoff-step-$$step > $(SIGNOFF_STEPS_DIR)/$$step.log 2>&1; then \
			verdict=passed; else verdict=failed; fi; \
		echo "$$verdict in $$(( $$(date +%s) - start )) s, log $(SIGNOFF_STEPS_DIR)/$$step.log" > $(SIGNOFF_STEPS_DIR)/$$step; \
		printf '%-24s %s\n' $$step "$$(cat $(SIGNOFF_STEPS_DIR)/$$step)"; \
	done
	@passed=$$(grep -l '^passed' $(SIGNOFF_STEPS_DIR)/* 2>/dev/null | wc -l); \
	failed=$$(grep -l '^failed' $(SIGNOFF_STEPS_DIR)/* 2>/dev/null | wc -l); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -eq $(words $(SIGNOFF_STEPS))

.PHONY: $(SIGNOFF_STEPS:%=signoff-step-%)
signoff-step-build-port:
	$(MAKE) --no-print-directory route-port spef-port
signoff-step-build-top:
	$(MAKE) --no-print-directory eco-top spef-top PORT_ABSTRACT=route
signoff-step-signoff-port:
	signoff run $(PORT_SIGNOFF) $(SIGNOFF_FLAGS) -j $(SIGNOFF_WHOLE_JOBS) 2>&1 | tee $(SIGNOFF_STEPS_DIR)/signoff-port.out
	tail -n 1 $(SIGNOFF_STEPS_DIR)/signoff-port.out | grep -q '^SIGNOFF PASS '
signoff-step-signoff-top:
	signoff run $(TOP_SIGNOFF) $(SIGNOFF_FLAGS) -j $(SIGNOFF_WHOLE_JOBS) 2>&1 | \
		tee $(SIGNOFF_STEPS_DIR)/signoff-top.out
	tail -n 1 $(SIGNOFF_STEPS_DIR)/signoff-top.out | grep -q '^SIGNOFF PASS '
signoff-step-check-layout-top:
	$(MAKE) --no-print-directory check-layout-top PORT_ABSTRACT=route
signoff-step-flat-timing:
	$(MAKE) --no-print-directory flat-timing
signoff-step-idle-ratio-top:
	$(MAKE) --no-print-directory idle-ratio-top PORT_ABSTRACT=route
signoff-step-power-breakdown-top:
	$(MAKE) --no-print-directory power-breakdown-top PORT_ABSTRACT=route
$(filter-out %-build-port %-build-top %-signoff-port %-signoff-top %-check-layout-top \
	%-flat-timing %-idle-ratio-top %-power-breakdown-top,$(SIGNOFF_STEPS:%=signoff-step-%)): signoff-step-%:
	$(MAKE) --no-print-directory $*

# hand-off views of both levels, from the final layouts that make signoff builds and signs off
# the partition's abstract and timing views are the ones that the top's sign-off read; the top's own are written
# the same way, one corner a session from copies of its functional constraints without the port driver and with
# scan_en free. Each level's constraints are written once for each mode with the budgets resolved on its layout.
HANDOFF := build/handoff
HANDOFF_TOP := $(TOP)
HANDOFF_CHECK = $(PYTHON_EXE) scripts/check_handoff.py
HANDOFF_SCRIPTS := flow/common/handoff.tcl flow/common/handoff_sdc.tcl flow/common/libraries.tcl flow/common/corners.tcl
PORT_VIEW_DIR := $(TOP)/partition
TOP_VIEW_SDC := $(HANDOFF_TOP)/handoff_sdc
PORT_VIEWS_BOTH := PORT_LIB=$(PORT_VIEW_DIR)/ffbr_port_slow.lib PORT_FAST_LIB=$(PORT_VIEW_DIR)/ffbr_port_fast.lib

# level, mode, database, memories, partition views, log folder
handoff_sdc = $(call run_logged,DB=$(3) SPEF=$(HANDOFF)/$(1)/$(1).spef SDC=constraints/$(1)_$(2).sdc \
	OUTPUT=$(HANDOFF)/$(1)/$(1)_$(2).sdc MACROS="$(4)" $(5) THREADS=$(TOP_THREADS) $(LAYOUT) flow/common/handoff_sdc.tcl,$(6)/handoff_$(2).log)

# corner, view
top_view = $(call run_logged,CORNER=$(1) VIEW=$(2) PORT_VIEW_LIB=$(PORT_VIEW_DIR)/ffbr_port_$(2).lib DB=$(HANDOFF_TOP)/eco.odb \
	SPEF=$(HANDOFF)/ffbr_top/ffbr_top.spef SDC=$(TOP_VIEW_SDC)/ffbr_top_func.sdc HANDOFF_DIR=$(HANDOFF)/ffbr_top \
	MACROS="$(TOP_MACROS)" THREADS=$(TOP_THREADS) $(LAYOUT) flow/ffbr_top/top_view.tcl,$(HANDOFF_TOP)/logs/handoff_view_$(2).log)

.PHONY: handoff handoff-views test-handoff-check

handoff:
	$(MAKE) --no-print-directory handoff-views PORT_ABSTRACT=route

handoff-views: $(PORT)/handoff.done $(HANDOFF_TOP)/handoff.done
	@status=0; for level in ffbr_port ffbr_top; do \
		$(HANDOFF_CHECK) --level $$level $(HANDOFF)/$$level || status=1; done; exit $$status

$(PORT)/handoff.inputs: $(PORT)/route.done $(PORT_VIEW_DIR)/abstract.done FORCE
	$(call hash_inputs,$(PORT)/route.odb $(PORT)/ffbr_port.gds $(PORT_VIEW_DIR)/ffbr_port.lef \
		$(PORT_VIEW_DIR)/ffbr_port_slow.lib $(PORT_VIEW_DIR)/ffbr_port_typical.lib $(PORT_VIEW_DIR)/ffbr_port_fast.lib \
		$(HANDOFF_SCRIPTS) $(PORT_SDC),$(TOOL_VERSIONS))

$(PORT)/handoff.done: $(PORT)/handoff.inputs
	@rm -rf $(HANDOFF)/ffbr_port && mkdir -p $(HANDOFF)/ffbr_port
	cp $(PORT)/ffbr_port.gds $(PORT_VIEW_DIR)/ffbr_port.lef $(PORT_VIEW_DIR)/ffbr_port_slow.lib \
		$(PORT_VIEW_DIR)/ffbr_port_typical.lib $(PORT_VIEW_DIR)/ffbr_port_fast.lib $(HANDOFF)/ffbr_port/
	$(call run_logged,DB=$(PORT)/route.odb HANDOFF_DIR=$(HANDOFF)/ffbr_port WRITE_LEF=0 MACROS="$(PORT_MACROS)" \
		THREADS=$(THREADS) $(LAYOUT) flow/common/handoff.tcl,$(PORT)/logs/handoff.log)
	$(call handoff_sdc,ffbr_port,func,$(PORT)/route.odb,$(PORT_MACROS),,$(PORT)/logs)
	$(call handoff_sdc,ffbr_port,shift,$(PORT)/route.odb,$(PORT_MACROS),,$(PORT)/logs)
	@touch $@

$(HANDOFF_TOP)/handoff.inputs: $(HANDOFF_TOP)/eco.done $(PORT_VIEW_DIR)/abstract.done FORCE
	$(call hash_inputs,$(HANDOFF_TOP)/eco.odb $(HANDOFF_TOP)/ffbr_top.gds $(PORT_VIEW_DIR)/ffbr_port_slow.lib \
		$(PORT_VIEW_DIR)/ffbr_port_typical.lib $(PORT_VIEW_DIR)/ffbr_port_fast.lib $(HANDOFF_SCRIPTS) \
		flow/ffbr_top/top_view.tcl $(TOP_SDC),$(TOOL_VERSIONS))

$(HANDOFF_TOP)/handoff.done: $(HANDOFF_TOP)/handoff.inputs
	@rm -rf $(HANDOFF)/ffbr_top $(TOP_VIEW_SDC) && mkdir -p $(HANDOFF)/ffbr_top $(TOP_VIEW_SDC)
	cp $(HANDOFF_TOP)/ffbr_top.gds $(HANDOFF)/ffbr_top/
	$(call run_logged,DB=$(HANDOFF_TOP)/eco.odb HANDOFF_DIR=$(HANDOFF)/ffbr_top WRITE_LEF=1 MACROS="$(TOP_MACROS)" \
		THREADS=$(TOP_THREADS) $(LAYOUT) flow/common/handoff.tcl,$(HANDOFF_TOP)/logs/handoff.log)
	@sed '/^set_case_analysis 0 \[get_ports scan_en\]/d' constraints/ffbr_top_func.sdc > $(TOP_VIEW_SDC)/ffbr_top_func.sdc
	@if grep -n 'get_ports scan_en' $(TOP_VIEW_SDC)/ffbr_top_func.sdc; then echo "the view constraints still hold scan_en"; exit 1; fi
	@sed '/^set_driving_cell/d' constraints/ffbr_top_common.sdc > $(TOP_VIEW_SDC)/ffbr_top_common.sdc
	@if grep -n set_driving_cell $(TOP_VIEW_SDC)/*.sdc; then echo "the view constraints still set a driver"; exit 1; fi
	$(call top_view,SS,slow)
	$(call top_view,TT,typical)
	$(call top_view,FF,fast)
	$(call handoff_sdc,ffbr_top,func,$(HANDOFF_TOP)/eco.odb,$(TOP_MACROS),$(PORT_VIEWS_BOTH),$(HANDOFF_TOP)/logs)
	$(call handoff_sdc,ffbr_top,shift,$(HANDOFF_TOP)/eco.odb,$(TOP_MACROS),$(PORT_VIEWS_BOTH),$(HANDOFF_TOP)/logs)
	@touch $@

# the check must refuse a set of views with one planted fault in each of six, and fail nothing else
HANDOFF_BAD := tests/cases/handoff_bad
HANDOFF_TEST := build/handoff_test

test-handoff-check:
	@rm -rf $(HANDOFF_TEST) && mkdir -p $(HANDOFF_TEST)
	@cp -r $(HANDOFF_BAD)/ffbr_port $(HANDOFF_TEST)/
	@$(PYTHON_EXE) $(HANDOFF_BAD)/make_gds.py $(HANDOFF_TEST)/ffbr_port/ffbr_port.gds
	@: > $(HANDOFF_TEST)/ffbr_port/ffbr_port_typical.lib
	@sed 's/^library (ffbr_port_slow)/library (ffbr_port_fast)/' $(HANDOFF_TEST)/ffbr_port/ffbr_port_slow.lib \
		> $(HANDOFF_TEST)/ffbr_port/ffbr_port_fast.lib
	@if $(HANDOFF_CHECK) --level ffbr_port $(HANDOFF_TEST)/ffbr_port > $(HANDOFF_TEST)/result.txt; then \
		echo "the hand-off check passed the bad views"; cat $(HANDOFF_TEST)/result.txt; exit 1; fi
	@grep '^FAIL' $(HANDOFF_TEST)/result.txt > $(HANDOFF_TEST)/failures.txt || true
	@if ! diff $(HANDOFF_BAD)/expected_failures.txt $(HANDOFF_TEST)/failures.txt; then \
		echo "the hand-off check did not fail the planted faults alone"; cat $(HANDOFF_TEST)/result.txt; exit 1; fi
	@cat $(HANDOFF_TEST)/failures.txt
	@echo "the hand-off check refused every planted fault and nothing else"

# continuous integration
# every step runs, past a failure too, and the last line counts the steps that passed and failed; a step left out
# because one that it needs failed counts as failed
CI := build/ci
PORT_SIGNOFF ?= signoff/ffbr_port.toml
TOP_SIGNOFF ?= signoff/ffbr_top.toml
SIGNOFF_JOBS := 4
BENCH_CHECKS := lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants
TEST_STEPS := model unit-port unit-banks unit-fft unit-top bench-port bench-top lockstep test-lockstep flow-port check-floorplan \
	test-floorplan-check equivalence-port early-port early-top check-unknown test-check-unknown check-scan-shift \
	test-check-scan-shift test-layout-check test-flat-timing test-idle-ratio test-power-breakdown test-handoff-check \
	test-pin-order test-spef-total test-area-groups bench-early-strobe

.PHONY: $(TEST_STEPS:%=ci-%)

test:
	@rm -rf $(CI)/results
	@$(MAKE) --no-print-directory -k -j 3 $(TEST_STEPS:%=ci-%) || true
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
		if grep -qs '^passed' $(CI)/results/$$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
		test -f $(CI)/results/$$step || printf '%-22s not run\n' $$step; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

define ci_step
@mkdir -p $(CI)/logs $(CI)/results
@start=$$(date +%s); \
	if ( $(2) ) > $(CI)/logs/$(1).log 2>&1; then verdict=passed; else verdict=failed; fi; \
	echo "$$verdict in $$(( $$(date +%s) - start )) s, log $(CI)/logs/$(1).log" > $(CI)/results/$(1); \
	printf '%-22s %s\n' $(1) "$$(cat $(CI)/results/$(1))"; \
	test $$verdict = passed
endef

# a sign-off run passes with the verdict PARTIAL or OPEN; FAIL, ERROR or a run that ends without a verdict fails
signoff_run = signoff run $(1) -j $(SIGNOFF_JOBS) --out $(2) $(3) 2>&1 | tee $(2).log && \
	tail -n 1 $(2).log | grep -q '^SIGNOFF \(PARTIAL\|OPEN\) '

ci-model:
	$(call ci_step,model,python3 model/test_model.py)

ci-unit-port ci-unit-banks ci-unit-fft ci-unit-top: ci-unit-%:
	$(call ci_step,unit-$*,tb/unit/run_$*.sh)

ci-bench-port:
	$(call ci_step,bench-port,$(call signoff_run,$(PORT_SIGNOFF),$(CI)/bench_port,--only $(BENCH_CHECKS)))

ci-bench-early-strobe:
	$(call ci_step,bench-early-strobe,$(MAKE) --no-print-directory bench-early-strobe)

ci-bench-top:
	$(call ci_step,bench-top,$(call signoff_run,$(TOP_SIGNOFF),$(CI)/bench_top,--only $(BENCH_CHECKS)))

# the bench's strobe_hold run, left out of design.json, holds a strobe and a launch in the switch's pipeline across
# its closing with every beam disabled. Release 1.1's record (runs/release_1.1.rst) shows it failing on release 1.0's
# sources with the two bugs that release 1.1 corrected; on these sources it must pass
STROBE_HOLD := build/bench_strobe_hold

.PHONY: bench-strobe-hold

# a run of the top-level bench that design.json leaves out, built and run in a folder of its own
define extra_bench
@rm -rf $(2) && mkdir -p $(2)
@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --timescale 1ns/1ps \
	--top-module ffbr_tb -Mdir $(2)/obj $$(python3 -c 'import json; d = json.load(open("design.json")); \
	print(" ".join(d["files"] + d["bench"]["files"]))') > $(2)/build.log 2>&1 || \
	{ tail -20 $(2)/build.log; exit 1; }
@$(2)/obj/Vffbr_tb +test=$(1) +period_ns=0.8333 > $(2)/run.log 2>&1 || true
@grep '^ERROR' $(2)/run.log || true
@grep -qx 'BENCH PASS' $(2)/run.log || { echo "$(1) does not pass, see $(2)/run.log"; exit 1; }
@echo "$(1) passes"
endef

bench-strobe-hold:
	$(call extra_bench,strobe_hold,$(STROBE_HOLD))

# early_strobe, strobes 77 to 79 cycles apart with every output compared with the model, is left out of
# design.json only because the sign-off bench takes twelve runs at most
EARLY_STROBE := build/bench_early_strobe

.PHONY: bench-early-strobe

bench-early-strobe:
	$(call extra_bench,early_strobe,$(EARLY_STROBE))

ci-flow-port:
	$(call ci_step,flow-port,$(MAKE) --no-print-directory place-port)

ci-check-floorplan: ci-flow-port
	$(call ci_step,check-floorplan,$(MAKE) --no-print-directory check-floorplan)

ci-test-floorplan-check:
	$(call ci_step,test-floorplan-check,$(MAKE) --no-print-directory test-floorplan-check)

ci-check-unknown:
	$(call ci_step,check-unknown,$(MAKE) --no-print-directory check-unknown)

ci-test-spef-total:
	$(call ci_step,test-spef-total,$(MAKE) --no-print-directory test-spef-total)

ci-test-check-unknown:
	$(call ci_step,test-check-unknown,$(MAKE) --no-print-directory test-check-unknown)

ci-test-layout-check:
	$(call ci_step,test-layout-check,$(MAKE) --no-print-directory test-layout-check)

ci-test-flat-timing:
	$(call ci_step,test-flat-timing,$(MAKE) --no-print-directory test-flat-timing)

ci-test-idle-ratio:
	$(call ci_step,test-idle-ratio,$(MAKE) --no-print-directory test-idle-ratio)

ci-lockstep:
	$(call ci_step,lockstep,$(MAKE) --no-print-directory lockstep)

ci-test-lockstep:
	$(call ci_step,test-lockstep,$(MAKE) --no-print-directory test-lockstep)

ci-test-power-breakdown:
	$(call ci_step,test-power-breakdown,$(MAKE) --no-print-directory test-power-breakdown)

ci-test-handoff-check:
	$(call ci_step,test-handoff-check,$(MAKE) --no-print-directory test-handoff-check)

ci-test-pin-order:
	$(call ci_step,test-pin-order,$(MAKE) --no-print-directory test-pin-order)

ci-test-area-groups:
	$(call ci_step,test-area-groups,$(MAKE) --no-print-directory test-area-groups)

ci-check-scan-shift: ci-flow-port
	$(call ci_step,check-scan-shift,$(MAKE) --no-print-directory check-scan-shift)

ci-test-check-scan-shift: ci-check-scan-shift
	$(call ci_step,test-check-scan-shift,$(MAKE) --no-print-directory test-check-scan-shift)

ci-equivalence-port: ci-flow-port
	$(call ci_step,equivalence-port,$(MAKE) --no-print-directory equivalence-port)

# the partition is judged with its scan chains stitched, since its constraints bound the scan hops between its link
# and ring clocks; the shift check ahead of it builds the stitched layout
ci-early-port: ci-check-scan-shift
	$(call ci_step,early-port,$(MAKE) --no-print-directory scan-port && \
		$(call signoff_run,$(PORT_SIGNOFF),$(CI)/early_port,--early $(PORT)/scan.def))

# the top is placed on the partition's abstract, so that taps and the paths into the partitions are judged too
ci-early-top: ci-flow-port
	$(call ci_step,early-top,$(MAKE) --no-print-directory place-top && \
		$(call signoff_run,$(TOP_SIGNOFF),$(CI)/early_top,--early $(TOP)/place.def -D abstract=$(PORT)))
