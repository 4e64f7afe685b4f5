# release 1.1: the frame strobe supervision as a functional ECO on the release 1.0 top
# the released sources and stages stay as they are; the patches in eco/ apply to a copy of the sources, which the
# ECO's synthesis, bench and sign-off read
ECO := build/ffbr_top_eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := design.json rtl tb model tests/cases

.PHONY: eco-sources synth-eco

eco-sources: $(ECO)/src.done
synth-eco: $(ECO)/synth.done

$(ECO)/src.inputs: FORCE
	$(call hash_inputs,$$(find $(ECO_COPIED) -type f | sort) $(ECO_PATCHES) scripts/relocate_design.py,)

$(ECO)/src.done: $(ECO)/src.inputs
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@if find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep .; then echo "a patch left rejects"; exit 1; fi
	@$(PYTHON_EXE) scripts/relocate_design.py $(ECO_SRC)/design.json $(ECO_SRC) > $(ECO)/design.json
	@touch $@

# the patched RTL, synthesized as the released top was
eco_rtl = $$(python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if "/wrap/models/" not in f))' $(ECO)/design.json)

$(ECO)/synth.inputs: $(ECO)/src.done FORCE
	$(call hash_inputs,$(eco_rtl) $(TOP_SDC) tools/synth.tcl /opt/signoff/sdc.tcl,$(TOP_MACROS) $(TOOL_VERSIONS))

$(ECO)/synth.done: $(ECO)/synth.inputs
	@rm -rf $(ECO)/synth && mkdir -p $(ECO)/synth
	$(call run_logged,DESIGN=ffbr_top OUT_DIR=$(ECO)/synth RTL="$(eco_rtl)" BLACKBOXES=ffbr_port MACROS="$(TOP_MACROS)" \
		SDC=constraints/ffbr_top_func.sdc SLVT_LIMIT=28 THREADS=$(TOP_THREADS) $(SYNTHESIS),$(ECO)/logs/synth.log)
	@$(SYNTHESIS_SUMMARY) $(ECO)/logs/synth.log
	@touch $@

# the start: release 1.0's final databases, as make signoff builds them, read as they stand without a rule that
# could rebuild them. Each DEF must have the sha256 that its pin order document gives, so no other layout can
# stand in.

PINS_DOC ?= doc
RELEASE_PORT_DEF ?= $(PORT)/route.def
RELEASE_TOP_DEF ?= $(TOP)/eco.def

.PHONY: check-release-databases test-release-databases
check-release-databases:
	@for level in ffbr_port:$(RELEASE_PORT_DEF) ffbr_top:$(RELEASE_TOP_DEF); do \
		name=$${level%%:*}; def=$${level#*:}; \
		expected=$$(sed -n 's/.*(sha256 \([0-9a-f]*\)).*/\1/p' $(PINS_DOC)/$${name}_pins.rst); \
		test -n "$$expected" || { echo "$(PINS_DOC)/$${name}_pins.rst gives no sha256"; exit 1; }; \
		test -f $$def || { echo "$$def is missing"; exit 1; }; \
		actual=$$(sha256sum $$def | cut -c1-$${#expected}); \
		if [ "$$actual" = "$$expected" ]; then echo "$$def: sha256 $$actual, release 1.0's"; \
		else echo "$$def: sha256 $$actual, not release 1.0's $$expected"; exit 1; fi; \
	done

# on two stand-in layouts with documents that name them, the check must pass, and it must refuse a document that
# names another layout, a document without a sha256 and a missing layout
RELEASE_TEST = $(CHECKS)/release_databases
release_check = $(MAKE) --no-print-directory check-release-databases PINS_DOC=$(RELEASE_TEST)/$(1) \
	RELEASE_PORT_DEF=$(RELEASE_TEST)/port.def RELEASE_TOP_DEF=$(RELEASE_TEST)/$(2)

test-release-databases:
	@rm -rf $(RELEASE_TEST) && mkdir -p $(RELEASE_TEST)/good $(RELEASE_TEST)/other $(RELEASE_TEST)/none
	@echo 'DESIGN ffbr_port ;' > $(RELEASE_TEST)/port.def && echo 'DESIGN ffbr_top ;' > $(RELEASE_TEST)/top.def
	@for level in port top; do \
		echo "Generated from $(RELEASE_TEST)/$$level.def (sha256 $$(sha256sum $(RELEASE_TEST)/$$level.def | cut -c1-16))" \
			> $(RELEASE_TEST)/good/ffbr_$${level}_pins.rst; done
	@cp $(RELEASE_TEST)/good/*.rst $(RELEASE_TEST)/other/ && cp $(RELEASE_TEST)/good/*.rst $(RELEASE_TEST)/none/
	@sed -i 's/(sha256 \([0-9a-f]\)/(sha256 0\1/' $(RELEASE_TEST)/other/ffbr_top_pins.rst
	@sed -i 's/(sha256 [0-9a-f]*)//' $(RELEASE_TEST)/none/ffbr_port_pins.rst
	@$(call release_check,good,top.def) > $(RELEASE_TEST)/good.log 2>&1 || \
		{ echo "the check refused the stand-in layouts"; cat $(RELEASE_TEST)/good.log; exit 1; }
	@for case in "other top.def:$(RELEASE_TEST)/top.def: sha256 " \
		"none top.def:$(RELEASE_TEST)/none/ffbr_port_pins.rst gives no sha256" \
		"good missing.def:$(RELEASE_TEST)/missing.def is missing"; do \
		arguments=$${case%%:*}; expected=$${case#*:}; folder=$${arguments%% *}; def=$${arguments#* }; \
		if $(call release_check,$$folder,$$def) > $(RELEASE_TEST)/$$folder-$$def.log 2>&1; then \
			echo "the check passed the case $$arguments"; exit 1; fi; \
		grep -F "$$expected" $(RELEASE_TEST)/$$folder-$$def.log | grep -v "release 1.0's$$" || \
			{ echo "the case $$arguments did not fail as expected"; cat $(RELEASE_TEST)/$$folder-$$def.log; exit 1; }; \
	done
	@echo "the release database check passed the stand-in layouts and refused another layout's sha256, a document"\
		"without one and a missing layout"

$(ECO)/start.inputs: FORCE
	$(call hash_inputs,$(TOP)/eco.odb $(TOP)/eco.def $(TOP)/eco.v doc/ffbr_top_pins.rst doc/ffbr_port_pins.rst,)

$(ECO)/start.done: $(ECO)/start.inputs
	@$(MAKE) --no-print-directory check-release-databases
	@touch $@

# the new registers' logic, copied from the patched RTL's synthesis into commands that the patch sources
ECO_REGISTERS := u_top_ctrl.strobe_count u_top_ctrl.strobe_missing u_top_ctrl.strobe_early \
	u_top_ctrl.u_status_sync.stage_1[12] u_top_ctrl.u_status_sync.stage_1[13] \
	u_top_ctrl.u_status_sync.q[12] u_top_ctrl.u_status_sync.q[13]
ECO_CELL_LIBS := $(foreach flavour,RVT LVT SLVT, \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)

$(ECO)/cones.inputs: $(ECO)/synth.done $(ECO)/start.done FORCE
	$(call hash_inputs,$(ECO)/synth/ffbr_top.v $(TOP)/eco.v scripts/eco_cones.py,$(ECO_REGISTERS))

$(ECO)/cones.done: $(ECO)/cones.inputs
	$(call run_logged,$(PYTHON_EXE) scripts/eco_cones.py --netlist $(ECO)/synth/ffbr_top.v --layout $(TOP)/eco.v \
		$(ECO_CELL_LIBS:%=--liberty %) $(ECO_REGISTERS:%=--register '%') \
		--scan-flop SDFHx1_ASAP7_75t_R \
		-o $(ECO)/status_cones.tcl,$(ECO)/logs/cones.log)
	@head -2 $(ECO)/status_cones.tcl | tail -1
	@touch $@

# the patched layout
# the patch and its placement, clocks, scan, routing and fill on release 1.0's final top, with the routed
# partition's views that release 1.0's own ECO stage read
.PHONY: eco-status
eco-status: $(ECO)/eco.done $(ECO)/spef.done runs/ffbr_top_eco_route.png

ECO_VIEWS := $(TOP)/partition
ECO_ENV := BUILD_DIR=$(ECO) START_DB=$(TOP)/eco.odb STATUS_CONES=$(ECO)/status_cones.tcl MACROS="$(TOP_MACROS)" \
	THREADS=$(TOP_THREADS) PORT_LEF=$(ECO_VIEWS)/ffbr_port.lef PORT_LIB=$(ECO_VIEWS)/ffbr_port_slow.lib \
	PORT_FAST_LIB=$(ECO_VIEWS)/ffbr_port_fast.lib

$(ECO)/eco.inputs: $(ECO)/start.done $(ECO)/synth.done $(ECO)/cones.done FORCE
	$(call hash_inputs,$(TOP)/eco.odb $(ECO)/synth/ffbr_top.v $(ECO)/status_cones.tcl $(ECO_VIEWS)/ffbr_port.lef \
		$(ECO_VIEWS)/ffbr_port_slow.lib $(ECO_VIEWS)/ffbr_port_fast.lib $(PORT)/ffbr_port.gds \
		flow/ffbr_top/status_eco.tcl flow/ffbr_top/status_patch.tcl flow/ffbr_top/clock_report.tcl \
		flow/ffbr_top/port_buffer_report.tcl flow/common/corners.tcl flow/common/clock_source.tcl \
		flow/common/check_scan.tcl flow/common/check_supplies.tcl flow/common/hooks.tcl flow/common/reroute.tcl \
		flow/common/merge_gds.py $(LAYOUT_HOOK_FILES) $(TOP_SDC),$(TOP_MACROS) $(TOOL_VERSIONS))

$(ECO)/eco.done: $(ECO)/eco.inputs
	$(call run_logged,$(ECO_ENV) $(LAYOUT) flow/ffbr_top/status_eco.tcl,$(ECO)/logs/eco.log)
	@grep -h '^patch:\|^placement:\|^scan chains:\|^router violations\|^hold buffers\|^eco: \|^eco figures\|^run time' \
		$(ECO)/logs/eco.log
	$(call run_logged,$(PYTHON_EXE) flow/common/merge_gds.py --def $(ECO)/eco.def --platform $(PLATFORM) \
		--lef $(ECO_VIEWS)/ffbr_port.lef --gds $(PORT)/ffbr_port.gds $(TOP_MACROS:%=--black-box %) \
		--output $(ECO)/ffbr_top.gds,$(ECO)/logs/gds.log)
	@touch $@

$(ECO)/spef.inputs: $(ECO)/eco.done FORCE
	$(call hash_inputs,$(ECO)/eco.odb flow/common/write_spef.tcl flow/common/libraries.tcl,$(TOOL_VERSIONS))

$(ECO)/spef.done: $(ECO)/spef.inputs
	$(call run_logged,DB=$(ECO)/eco.odb SPEF=$(ECO)/eco.spef MACROS="$(TOP_MACROS)" THREADS=$(TOP_THREADS) \
		$(LAYOUT) flow/common/write_spef.tcl,$(ECO)/logs/spef.log)
	@touch $@

runs/ffbr_top_eco_route.png: $(ECO)/eco.done flow/ffbr_top/picture.tcl scripts/shrink_png.py
	$(call run_logged,DEF=$(ECO)/eco.def IMAGE=$(ECO)/eco.png PORT_LEF=$(ECO_VIEWS)/ffbr_port.lef $(VIEWER) \
		flow/ffbr_top/picture.tcl,$(ECO)/logs/picture_route.log)
	$(PYTHON_EXE) scripts/shrink_png.py $(ECO)/eco.png $@
