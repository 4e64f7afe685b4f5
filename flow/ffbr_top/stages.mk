TOP := build/ffbr_top
ifndef TOP_RTL
TOP_RTL := $(call rtl_of,design.json)
endif
TOP_MACROS := fakeregfile_128x64
TOP_SDC := constraints/ffbr_top_func.sdc constraints/ffbr_top_shift.sdc constraints/ffbr_top_common.sdc
TOP_THREADS := 4

# the partition's abstract, from its placed layout unless PORT_ABSTRACT=route asks for the routed one, which the
# top keeps in its own build folder
PORT_ABSTRACT ?= place
ifeq ($(PORT_ABSTRACT),route)
PORT_ABSTRACT_DIR := $(TOP)/partition
else
PORT_ABSTRACT_DIR := $(PORT)
endif
PORT_LEF := $(PORT_ABSTRACT_DIR)/ffbr_port.lef
PORT_LIB := $(PORT_ABSTRACT_DIR)/ffbr_port_slow.lib

TOP_LAYOUT := flow/common/libraries.tcl flow/common/check_supplies.tcl
TOP_ENV := BUILD_DIR=$(TOP) MACROS="$(TOP_MACROS)" THREADS=$(TOP_THREADS) PORT_LEF=$(PORT_LEF) PORT_LIB=$(PORT_LIB)

.PHONY: synth-top floorplan-top place-top clean-top

synth-top: $(TOP)/synth.done
floorplan-top: $(TOP)/pdn.done
place-top: $(TOP)/place.done
picture-files: runs/ffbr_top_place.png runs/ffbr_top_route.png runs/ffbr_top_strip.png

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

$(TOP)/floorplan.inputs: $(TOP)/synth.done $(PORT_ABSTRACT_DIR)/abstract.done FORCE
	$(call hash_inputs,$(TOP)/synth/ffbr_top.v $(PORT_LEF) flow/ffbr_top/floorplan.tcl flow/common/scan_swap.tcl flow/common/released_pins.tcl doc/ffbr_top_pins.rst \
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

# routed partition's abstract
# taken from $(PORT)/route.odb as it stands, without a rule that could rebuild the partition; the views are
# written from copies of its constraints without the port driver, one corner a session, as for the placed abstract
.PHONY: abstract-routed-port cts-top route-top
abstract-routed-port: $(TOP)/partition/abstract.done

PARTITION_ENV := PORT_DIR=$(PORT) VIEW_DIR=$(TOP)/partition MACROS="$(PORT_MACROS)" THREADS=$(TOP_THREADS)

$(TOP)/partition/abstract.inputs: FORCE
	$(call hash_inputs,$(PORT)/route.odb flow/ffbr_top/partition_abstract.tcl flow/ffbr_top/partition_view.tcl \
		flow/common/libraries.tcl $(PORT_SDC),$(TOOL_VERSIONS))

$(TOP)/partition/abstract.done: $(TOP)/partition/abstract.inputs
	@sed '/^set_case_analysis 0 \[get_ports scan_en\]/d' constraints/ffbr_port_func.sdc > $(@D)/ffbr_port_func.sdc
	@if grep -n 'get_ports scan_en' $(@D)/ffbr_port_func.sdc; then echo "the view constraints still hold scan_en"; exit 1; fi
	@sed '/^set_driving_cell/d' constraints/ffbr_port_common.sdc > $(@D)/ffbr_port_common.sdc
	@if grep -n set_driving_cell $(@D)/*.sdc; then echo "the view constraints still set a driver"; exit 1; fi
	$(call run_logged,$(PARTITION_ENV) $(LAYOUT) flow/ffbr_top/partition_abstract.tcl,$(TOP)/logs/partition_abstract.log)
	$(call run_logged,$(PARTITION_ENV) CORNER=SS VIEW=slow SDC=$(@D)/ffbr_port_func.sdc $(LAYOUT) \
		flow/ffbr_top/partition_view.tcl,$(TOP)/logs/partition_view_slow.log)
	$(call run_logged,$(PARTITION_ENV) CORNER=TT VIEW=typical SDC=$(@D)/ffbr_port_func.sdc $(LAYOUT) \
		flow/ffbr_top/partition_view.tcl,$(TOP)/logs/partition_view_typical.log)
	$(call run_logged,$(PARTITION_ENV) CORNER=FF VIEW=fast SDC=$(@D)/ffbr_port_func.sdc $(LAYOUT) \
		flow/ffbr_top/partition_view.tcl,$(TOP)/logs/partition_view_fast.log)
	@touch $@

# clock trees and routing of the top, each stage on the database of the one before it, with both corners of the
# partition's timing views
cts-top: $(TOP)/cts.done
route-top: $(TOP)/route.done

PORT_FAST_LIB := $(PORT_ABSTRACT_DIR)/ffbr_port_fast.lib
TOP_CORNERS_ENV := $(TOP_ENV) PORT_FAST_LIB=$(PORT_FAST_LIB)

# the top's own scan chains, stitched by location on the placement
.PHONY: scan-top
scan-top: $(TOP)/scan.done

$(TOP)/scan.inputs: $(TOP)/place.done FORCE
	$(call hash_inputs,$(TOP)/place.odb $(PORT_LIB) flow/ffbr_top/scan.tcl flow/common/scan_stitch.tcl \
		flow/common/check_scan.tcl flow/common/clock_source.tcl $(TOP_LAYOUT) $(TOP_SDC),$(TOOL_VERSIONS))

$(TOP)/scan.done: $(TOP)/scan.inputs
	$(call run_logged,$(TOP_ENV) $(LAYOUT) flow/ffbr_top/scan.tcl,$(TOP)/logs/scan.log)
	@grep -h '^scan chains\|^worst slack\|^tns' $(TOP)/logs/scan.log
	@touch $@

$(TOP)/cts.inputs: $(TOP)/scan.done FORCE
	$(call hash_inputs,$(TOP)/scan.odb $(PORT_LIB) $(PORT_FAST_LIB) flow/ffbr_top/cts.tcl flow/ffbr_top/clock_report.tcl \
		flow/ffbr_top/scan_reorder.tcl flow/common/clock_source.tcl flow/common/check_scan.tcl \
		flow/common/corners.tcl flow/common/check_supplies.tcl $(TOP_SDC),$(TOOL_VERSIONS))

$(TOP)/cts.done: $(TOP)/cts.inputs
	$(call run_logged,$(TOP_CORNERS_ENV) $(LAYOUT) flow/ffbr_top/cts.tcl,$(TOP)/logs/cts.log)
	@grep -h 'at the partition pins\|reorder buffer clock pins\|^scan reorder\|^scan chains:\|^worst slack\|^tns\|^Design area' $(TOP)/logs/cts.log
	@touch $@

$(TOP)/route.inputs: $(TOP)/cts.done FORCE
	$(call hash_inputs,$(TOP)/cts.odb $(PORT_LIB) $(PORT_FAST_LIB) flow/ffbr_top/route.tcl \
		flow/ffbr_top/clock_report.tcl flow/common/corners.tcl flow/common/check_supplies.tcl \
		flow/common/hooks.tcl flow/common/reroute.tcl $(LAYOUT_HOOK_FILES) $(TOP_SDC),$(TOOL_VERSIONS))

$(TOP)/route.done: $(TOP)/route.inputs
	$(call run_logged,$(TOP_CORNERS_ENV) $(LAYOUT) flow/ffbr_top/route.tcl,$(TOP)/logs/route.log)
	@grep -h '^global route\|^router violations\|at the partition pins\|reorder buffer clock pins\|^tns\|^Design area' \
		$(TOP)/logs/route.log
	@touch $@

# hold repair on the extracted routed database, then routing of the changed nets and the GDS
.PHONY: eco-top
eco-top: $(TOP)/eco.done

$(TOP)/eco.inputs: $(TOP)/route.done FORCE
	$(call hash_inputs,$(TOP)/route.odb $(PORT_LIB) $(PORT_FAST_LIB) $(PORT_LEF) $(PORT)/ffbr_port.gds flow/ffbr_top/eco.tcl flow/ffbr_top/settings.tcl flow/common/recover_power.tcl \
		flow/ffbr_top/clock_report.tcl flow/common/corners.tcl flow/common/check_supplies.tcl flow/common/merge_gds.py \
		flow/common/hooks.tcl flow/common/reroute.tcl $(LAYOUT_HOOK_FILES) $(TOP_SDC),$(TOOL_VERSIONS))

$(TOP)/eco.done: $(TOP)/eco.inputs
	$(call run_logged,$(TOP_CORNERS_ENV) $(LAYOUT) flow/ffbr_top/eco.tcl,$(TOP)/logs/eco.log)
	@grep -h '^power recovery\|^router violations\|at the partition pins\|reorder buffer clock pins\|^tns\|^Design area' $(TOP)/logs/eco.log
	$(call run_logged,$(PYTHON_EXE) flow/common/merge_gds.py --def $(TOP)/eco.def --platform $(PLATFORM) \
		--lef $(PORT_LEF) --gds $(PORT)/ffbr_port.gds $(TOP_MACROS:%=--black-box %) --output $(TOP)/ffbr_top.gds,$(TOP)/logs/gds.log)
	@touch $@

# parasitics of the top's final layout
.PHONY: spef-top
spef-top: $(TOP)/spef.done

$(TOP)/spef.inputs: $(TOP)/eco.done FORCE
	$(call hash_inputs,$(TOP)/eco.odb flow/common/write_spef.tcl flow/common/libraries.tcl,$(TOOL_VERSIONS))

$(TOP)/spef.done: $(TOP)/spef.inputs
	$(call run_logged,DB=$(TOP)/eco.odb SPEF=$(TOP)/eco.spef MACROS="$(TOP_MACROS)" THREADS=$(TOP_THREADS) $(LAYOUT) flow/common/write_spef.tcl,$(TOP)/logs/spef.log)
	@touch $@

runs/ffbr_top_route.png: $(TOP)/eco.done flow/ffbr_top/picture.tcl scripts/shrink_png.py
	$(call run_logged,DEF=$(TOP)/eco.def IMAGE=$(TOP)/eco.png PORT_LEF=$(PORT_LEF) $(VIEWER) flow/ffbr_top/picture.tcl,$(TOP)/logs/picture_route.log)
	$(PYTHON_EXE) scripts/shrink_png.py $(TOP)/eco.png $@

# the tx group of port 4 in the south strip, with its pins, buffers and partition pins
runs/ffbr_top_strip.png: $(TOP)/eco.done flow/ffbr_top/strip_picture.tcl scripts/shrink_png.py
	$(call run_logged,DEF=$(TOP)/eco.def IMAGE=$(TOP)/strip.png PORT_LEF=$(PORT_LEF) AREA="54 0 72 6" $(VIEWER) flow/ffbr_top/strip_picture.tcl,$(TOP)/logs/picture_strip.log)
	$(PYTHON_EXE) scripts/shrink_png.py $(TOP)/strip.png $@
