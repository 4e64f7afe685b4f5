include tools/flow.mk

THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM
VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
PYTHON_EXE ?= python3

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

.PHONY: FORCE synth-port floorplan-port place-port equivalence-port check-floorplan test-floorplan-check pictures \
	synth-top test clean-port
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

synth-port: $(PORT)/synth.done
floorplan-port: $(PORT)/pdn.done
place-port: $(PORT)/place.done
equivalence-port: $(PORT)/equivalence.done

$(PORT)/synth.inputs: FORCE
	@test -n "$(PORT_RTL)" || { echo "designs/ffbr_port.json lists no RTL for ffbr_port"; exit 1; }
	$(call hash_inputs,$(PORT_RTL) $(PORT_SDC) tools/synth.tcl /opt/signoff/sdc.tcl,$(PORT_MACROS) $(TOOL_VERSIONS))

$(PORT)/synth.done: $(PORT)/synth.inputs
	@rm -rf $(PORT)/synth && mkdir -p $(PORT)/synth
	$(call run_logged,DESIGN=ffbr_port OUT_DIR=$(PORT)/synth RTL="$(PORT_RTL)" BLACKBOXES= MACROS="$(PORT_MACROS)" \
		SDC=constraints/ffbr_port_func.sdc SLVT_LIMIT=28 THREADS=$(THREADS) $(SYNTHESIS),$(PORT)/logs/synth.log)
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

pictures: runs/ffbr_port_place.png

# the picture is drawn in full colour and then stored with a palette of 256, to stay small
runs/ffbr_port_place.png: $(PORT)/place.done scripts/picture.tcl scripts/shrink_png.py
	$(call run_logged,DEF=$(PORT)/place.def IMAGE=$(PORT)/place.png MACROS="$(PORT_MACROS)" $(VIEWER) scripts/picture.tcl,$(PORT)/logs/picture.log)
	$(PYTHON_EXE) scripts/shrink_png.py $(PORT)/place.png $@

test: place-port check-floorplan test-floorplan-check equivalence-port

clean-port:
	rm -rf $(PORT)

# top
TOP := build/ffbr_top
ifndef TOP_RTL
TOP_RTL := $(call rtl_of,design.json)
endif
TOP_MACROS := fakeregfile_128x64
TOP_SDC := constraints/ffbr_top_func.sdc constraints/ffbr_top_shift.sdc constraints/ffbr_top_common.sdc

synth-top: $(TOP)/synth.done

$(TOP)/synth.inputs: FORCE
	@test -n "$(TOP_RTL)" || { echo "design.json lists no RTL for ffbr_top"; exit 1; }
	$(call hash_inputs,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl /opt/signoff/sdc.tcl,$(TOP_MACROS) $(TOOL_VERSIONS))

# the partitions stay boxes here; their timing comes from their own layout
$(TOP)/synth.done: $(TOP)/synth.inputs
	@rm -rf $(TOP)/synth && mkdir -p $(TOP)/synth
	$(call run_logged,DESIGN=ffbr_top OUT_DIR=$(TOP)/synth RTL="$(TOP_RTL)" BLACKBOXES=ffbr_port MACROS="$(TOP_MACROS)" \
		SDC=constraints/ffbr_top_func.sdc SLVT_LIMIT=28 THREADS=$(THREADS) $(SYNTHESIS),$(TOP)/logs/synth.log)
	@$(SYNTHESIS_SUMMARY) $(TOP)/logs/synth.log
	@touch $@
