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
	test-floorplan-check pictures test clean-port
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
	$(call hash_inputs,$(PORT)/synth/ffbr_port.v flow/ffbr_port/floorplan.tcl flow/common/scan_swap.tcl \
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
# clock ports.
abstract-port: $(PORT)/abstract.done

PORT_VIEWS := $(PORT)/views

$(PORT)/abstract.inputs: $(PORT)/place.done FORCE
	$(call hash_inputs,$(PORT)/place.odb flow/ffbr_port/abstract.tcl flow/ffbr_port/timing_view.tcl $(PORT_LAYOUT) \
		$(PORT_SDC),$(TOOL_VERSIONS))

$(PORT)/abstract.done: $(PORT)/abstract.inputs
	@rm -rf $(PORT_VIEWS) && mkdir -p $(PORT_VIEWS)
	@cp constraints/ffbr_port_func.sdc $(PORT_VIEWS)/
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
	$(call hash_inputs,$(PORT)/place.odb flow/ffbr_port/scan.tcl flow/common/check_scan.tcl flow/common/clock_source.tcl \
		$(PORT_LAYOUT) $(PORT_SDC),$(TOOL_VERSIONS))

$(PORT)/scan.done: $(PORT)/scan.inputs
	@mkdir -p $(PORT)/reports
	$(call run_logged,$(PORT_ENV) $(LAYOUT) flow/ffbr_port/scan.tcl,$(PORT)/logs/scan.log)
	@grep -h '^scan chains\|^worst slack\|^tns' $(PORT)/logs/scan.log
	@touch $@

PORT_CORNERS := flow/common/corners.tcl flow/ffbr_port/settings.tcl

$(PORT)/cts.inputs: $(PORT)/scan.done FORCE
	$(call hash_inputs,$(PORT)/scan.odb flow/ffbr_port/cts.tcl flow/common/check_supplies.tcl $(PORT_CORNERS) \
		$(PORT_SDC),$(TOOL_VERSIONS))

$(PORT)/cts.done: $(PORT)/cts.inputs
	$(call run_logged,$(PORT_ENV) $(LAYOUT) flow/ffbr_port/cts.tcl,$(PORT)/logs/cts.log)
	@grep -h '^worst slack\|^tns\|^Design area' $(PORT)/logs/cts.log
	@touch $@

# the router's database goes to GDS by KLayout, with the platform's layer map and the memories as black boxes
$(PORT)/route.inputs: $(PORT)/cts.done FORCE
	$(call hash_inputs,$(PORT)/cts.odb flow/ffbr_port/route.tcl flow/common/check_supplies.tcl flow/common/merge_gds.py \
		$(PORT_CORNERS) $(PORT_SDC),$(TOOL_VERSIONS))

$(PORT)/route.done: $(PORT)/route.inputs
	$(call run_logged,$(PORT_ENV) $(LAYOUT) flow/ffbr_port/route.tcl,$(PORT)/logs/route.log)
	@grep -h '^global route\|^router violations\|^worst slack\|^tns\|^Design area' $(PORT)/logs/route.log
	$(call run_logged,$(PYTHON_EXE) flow/common/merge_gds.py --def $(PORT)/route.def --platform $(PLATFORM) \
		$(PORT_MACROS:%=--black-box %) --output $(PORT)/ffbr_port.gds,$(PORT)/logs/gds.log)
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

# four-state run of the top from power-up, and a shift through every chain of the stitched partition
CHECKS ?= build/checks

.PHONY: check-unknown check-scan-shift test-check-unknown test-check-scan-shift

check-unknown:
	UNKNOWN_BUILD=$(CHECKS)/unknown scripts/check_unknown.sh

check-scan-shift: $(PORT)/scan.done
	SCAN_SHIFT_BUILD=$(CHECKS)/scan_shift scripts/check_scan_shift.sh $(PORT)/scan.v $(PORT)/reports/scan_chains.txt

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
	@if SCAN_SHIFT_BUILD=$(CHECKS)/scan_shift_cut_chain scripts/check_scan_shift.sh $(CHECKS)/cut_chain/scan.v \
		> $(CHECKS)/cut_chain.log 2>&1; then echo "the scan shift check passed a cut chain"; exit 1; fi
	@grep -q '^CHAIN 5 failed' $(CHECKS)/cut_chain.log && grep -q '^CHAIN 7 failed' $(CHECKS)/cut_chain.log && \
		grep -qx '10 passed, 2 failed' $(CHECKS)/cut_chain.log || \
		{ echo "the scan shift check did not fail chains 5 and 7 alone, see $(CHECKS)/cut_chain.log"; exit 1; }
	@grep '^CHAIN [57] failed' $(CHECKS)/cut_chain.log
	@echo "the scan shift check refused the cut chain and the wrong length"

pictures: runs/ffbr_port_place.png

# the picture is drawn in full colour and then stored with a palette of 256, to stay small
runs/ffbr_port_place.png: $(PORT)/place.done scripts/picture.tcl scripts/shrink_png.py
	$(call run_logged,DEF=$(PORT)/place.def IMAGE=$(PORT)/place.png MACROS="$(PORT_MACROS)" $(VIEWER) scripts/picture.tcl,$(PORT)/logs/picture.log)
	$(PYTHON_EXE) scripts/shrink_png.py $(PORT)/place.png $@

clean-port:
	rm -rf $(PORT)

include flow/ffbr_top/stages.mk

# continuous integration
# every step runs, past a failure too, and the last line counts the steps that passed and failed; a step left out
# because one that it needs failed counts as failed
CI := build/ci
PORT_SIGNOFF ?= signoff/ffbr_port.toml
TOP_SIGNOFF ?= signoff/ffbr_top.toml
SIGNOFF_JOBS := 4
BENCH_CHECKS := lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants
TEST_STEPS := model unit-port unit-banks unit-fft unit-top bench-port bench-top flow-port check-floorplan \
	test-floorplan-check equivalence-port early-port early-top check-unknown test-check-unknown check-scan-shift \
	test-check-scan-shift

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

ci-bench-top:
	$(call ci_step,bench-top,$(call signoff_run,$(TOP_SIGNOFF),$(CI)/bench_top,--only $(BENCH_CHECKS)))

ci-flow-port:
	$(call ci_step,flow-port,$(MAKE) --no-print-directory place-port)

ci-check-floorplan: ci-flow-port
	$(call ci_step,check-floorplan,$(MAKE) --no-print-directory check-floorplan)

ci-test-floorplan-check:
	$(call ci_step,test-floorplan-check,$(MAKE) --no-print-directory test-floorplan-check)

ci-check-unknown:
	$(call ci_step,check-unknown,$(MAKE) --no-print-directory check-unknown)

ci-test-check-unknown:
	$(call ci_step,test-check-unknown,$(MAKE) --no-print-directory test-check-unknown)

ci-check-scan-shift: ci-flow-port
	$(call ci_step,check-scan-shift,$(MAKE) --no-print-directory check-scan-shift)

ci-test-check-scan-shift: ci-check-scan-shift
	$(call ci_step,test-check-scan-shift,$(MAKE) --no-print-directory test-check-scan-shift)

ci-equivalence-port: ci-flow-port
	$(call ci_step,equivalence-port,$(MAKE) --no-print-directory equivalence-port)

ci-early-port: ci-flow-port
	$(call ci_step,early-port,$(call signoff_run,$(PORT_SIGNOFF),$(CI)/early_port,--early $(PORT)/place.def))

# the top is placed on the partition's abstract, so that taps and the paths into the partitions are judged too
ci-early-top: ci-flow-port
	$(call ci_step,early-top,$(MAKE) --no-print-directory place-top && \
		$(call signoff_run,$(TOP_SIGNOFF),$(CI)/early_top,--early $(TOP)/place.def))
