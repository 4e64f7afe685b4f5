TOP := build/ffbr_top
ifndef TOP_RTL
TOP_RTL := $(call rtl_of,design.json)
endif
TOP_MACROS := fakeregfile_128x64
TOP_SDC := constraints/ffbr_top_func.sdc constraints/ffbr_top_shift.sdc constraints/ffbr_top_common.sdc
TOP_THREADS := 4

# the partition's abstract from its own placed layout
PORT_LEF := $(PORT)/ffbr_port.lef
PORT_LIB := $(PORT)/ffbr_port_slow.lib

TOP_LAYOUT := flow/common/libraries.tcl flow/common/check_supplies.tcl
TOP_ENV := BUILD_DIR=$(TOP) MACROS="$(TOP_MACROS)" THREADS=$(TOP_THREADS) PORT_LEF=$(PORT_LEF) PORT_LIB=$(PORT_LIB)

.PHONY: synth-top floorplan-top place-top clean-top

synth-top: $(TOP)/synth.done
floorplan-top: $(TOP)/pdn.done
place-top: $(TOP)/place.done
pictures: runs/ffbr_top_place.png

$(TOP)/synth.inputs: FORCE
	@test -n "$(TOP_RTL)" || { echo "design.json lists no RTL for ffbr_top"; exit 1; }
	$(call hash_inputs,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl /opt/signoff/sdc.tcl,$(TOP_MACROS) $(TOOL_VERSIONS))

# the partitions stay boxes in synthesis, since every path to them starts or ends at a register on either side
$(TOP)/synth.done: $(TOP)/synth.inputs
	@rm -rf $(TOP)/synth && mkdir -p $(TOP)/synth
	$(call run_logged,DESIGN=ffbr_top OUT_DIR=$(TOP)/synth RTL="$(TOP_RTL)" BLACKBOXES=ffbr_port MACROS="$(TOP_MACROS)" \
		SDC=constraints/ffbr_top_func.sdc SLVT_LIMIT=28 THREADS=$(TOP_THREADS) $(SYNTHESIS),$(TOP)/logs/synth.log)
	@$(SYNTHESIS_SUMMARY) $(TOP)/logs/synth.log
	@touch $@

$(TOP)/floorplan.inputs: $(TOP)/synth.done $(PORT)/abstract.done FORCE
	$(call hash_inputs,$(TOP)/synth/ffbr_top.v $(PORT_LEF) flow/ffbr_top/floorplan.tcl flow/common/scan_swap.tcl \
		$(TOP_LAYOUT),$(TOOL_VERSIONS))

$(TOP)/floorplan.done: $(TOP)/floorplan.inputs
	$(call run_logged,$(TOP_ENV) $(LAYOUT) flow/ffbr_top/floorplan.tcl,$(TOP)/logs/floorplan.log)
	@grep -h '^floorplan: die' $(TOP)/logs/floorplan.log
	@touch $@

$(TOP)/pdn.inputs: $(TOP)/floorplan.done FORCE
	$(call hash_inputs,$(TOP)/floorplan.odb flow/ffbr_top/pdn.tcl $(TOP_LAYOUT),$(TOOL_VERSIONS))

$(TOP)/pdn.done: $(TOP)/pdn.inputs
	$(call run_logged,$(TOP_ENV) $(LAYOUT) flow/ffbr_top/pdn.tcl,$(TOP)/logs/pdn.log)
	@touch $@

$(TOP)/place.inputs: $(TOP)/pdn.done FORCE
	$(call hash_inputs,$(TOP)/pdn.odb $(PORT_LIB) flow/ffbr_top/place.tcl $(TOP_LAYOUT) $(TOP_SDC),$(TOOL_VERSIONS))

$(TOP)/place.done: $(TOP)/place.inputs
	$(call run_logged,$(TOP_ENV) $(LAYOUT) flow/ffbr_top/place.tcl,$(TOP)/logs/place.log)
	@cat $(TOP)/reports/place_summary.rpt
	@touch $@

runs/ffbr_top_place.png: $(TOP)/place.done flow/ffbr_top/picture.tcl scripts/shrink_png.py
	$(call run_logged,DEF=$(TOP)/place.def IMAGE=$(TOP)/place.png PORT_LEF=$(PORT_LEF) $(VIEWER) flow/ffbr_top/picture.tcl,$(TOP)/logs/picture.log)
	$(PYTHON_EXE) scripts/shrink_png.py $(TOP)/place.png $@

clean-top:
	rm -rf $(TOP)
