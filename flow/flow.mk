# physical flow of both levels; included by the top-level Makefile and run from the
# repository's root

include tools/tools.mk

FLOW_BUILD := build/flow
FLOW_RTL = $(sort $(wildcard rtl/*.sv rtl/*.v))
FLOW_MODES := func mbist scan_shift scan_capture

# a stamp holds the hashes of its inputs and changes only when their content does
define flow_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) /dev/null > $(1).new
	@echo '$(3)' >> $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# $(call flow_orfs,LEVEL,TARGETS,EXTRA) runs the stock flow from the project's netlist
define flow_orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
	  WORK_HOME=$(FLOW_BUILD)/$(1) FLOW_NETLIST=$(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base/1_2_yosys.v \
	  $(FLOW_PNR_VARS) $(3) \
	  -o $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base/1_2_yosys.v \
	  -o $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base/1_2_yosys.sdc $(2)
endef

# $(call flow_handoff,LEVEL,NETLIST,SDC) hands netlist and constraints to the stock flow
# and drops its stages from synthesis on
define flow_handoff
	mkdir -p $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
	cp $(2) $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base/1_2_yosys.v
	cp $(3) $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base/1_2_yosys.sdc
	rm -f $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base/1_synth.odb
	touch $@
endef

# $(call flow_restart,LEVEL) drops the stages from the floorplan on
define flow_restart
	rm -f $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base/2_1_floorplan.odb
	touch $@
endef

# $(call flow_def,ODB,DEF)
define flow_def
	env FLOW_ODB=$(1) FLOW_DEF=$(2) $(call flow_pnr_script,flow/scripts/write_def.tcl) > $(2).log 2>&1 || { tail $(2).log; exit 1; }
endef

# $(call flow_timing,LEVEL,ODB,LIBS) times the placed design in every mode at the slow corner
define flow_timing
	mkdir -p $(FLOW_BUILD)/$(1)/reports
	for mode in $(FLOW_MODES); do \
	  env FLOW_ODB=$(2) FLOW_LIBS="$(3)" FLOW_SDC=constraints/$(1)/$$mode.sdc FLOW_MODE=$$mode \
	    FLOW_REPORT=$(FLOW_BUILD)/$(1)/reports/timing_$$mode.txt \
	    $(call flow_pnr_script,flow/scripts/mode_timing.tcl) > $(FLOW_BUILD)/$(1)/reports/timing_$$mode.log 2>&1 \
	    || { tail $(FLOW_BUILD)/$(1)/reports/timing_$$mode.log; exit 1; }; \
	done
	grep -h -E '^(mode|wns|tns|hold wns)' $(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/$(1)/reports/timing_$(mode).txt) \
	  > $(FLOW_BUILD)/$(1)/reports/timing_summary.txt
	cat $(FLOW_BUILD)/$(1)/reports/timing_summary.txt
endef

.PHONY: flow-always
flow-always:

# receiver partition

RX_DIR := $(FLOW_BUILD)/chiton_rx
RX_RESULTS := $(RX_DIR)/results/ihp-sg13g2/chiton_rx/base
RX_NETLIST := $(RX_DIR)/synth/chiton_rx.v
RX_SDC_FILES = $(sort $(wildcard constraints/chiton_rx/*))
RX_SLOW_LIBS := $(FLOW_STDCELL_SLOW) $(FLOW_SRAM_SLOW)
RX_VIEWS_DIR := $(RX_DIR)/views

$(RX_DIR)/synth.sha: flow-always
	$(call flow_stamp,$@,$(FLOW_RTL) tools/synth.tcl tools/tools.mk tools/cell_summary.awk $(RX_SDC_FILES),chiton_rx)

$(RX_NETLIST): $(RX_DIR)/synth.sha
	$(call flow_synthesize,chiton_rx,$(RX_DIR)/synth,constraints/chiton_rx/func.sdc,,$(FLOW_SRAM_SLOW),$(FLOW_RTL),rst_n)

$(RX_DIR)/synth.v: $(RX_NETLIST)
	cp $< $@

.PHONY: synth-rx
synth-rx: $(RX_DIR)/synth.v

$(RX_DIR)/config.sha: flow-always
	$(call flow_stamp,$@,flow/chiton_rx/config.mk flow/scripts/*.tcl flow/flow.mk,chiton_rx)

$(RX_DIR)/config.stamp: $(RX_DIR)/config.sha
	$(call flow_restart,chiton_rx)

$(RX_DIR)/handoff.sha: $(RX_NETLIST) flow-always
	$(call flow_stamp,$@,$(RX_NETLIST) $(RX_SDC_FILES),chiton_rx)

$(RX_DIR)/handoff.stamp: $(RX_DIR)/handoff.sha
	$(call flow_handoff,chiton_rx,$(RX_NETLIST),constraints/chiton_rx/func.sdc)

$(RX_RESULTS)/3_place.odb: $(RX_DIR)/handoff.stamp $(RX_DIR)/config.stamp flow-always
	$(call flow_orfs,chiton_rx,place) > $(RX_DIR)/place.log 2>&1 || { tail -30 $(RX_DIR)/place.log; exit 1; }

$(RX_DIR)/placed.def: $(RX_RESULTS)/3_place.odb
	$(call flow_def,$<,$@)

$(RX_DIR)/floorplan.def: $(RX_RESULTS)/3_place.odb
	$(call flow_def,$(RX_RESULTS)/2_floorplan.odb,$@)

$(RX_DIR)/reports/timing.stamp: $(RX_RESULTS)/3_place.odb $(RX_SDC_FILES) flow/scripts/mode_timing.tcl
	$(call flow_timing,chiton_rx,$<,$(RX_SLOW_LIBS))
	touch $@

.PHONY: place-rx
place-rx: $(RX_DIR)/placed.def $(RX_DIR)/floorplan.def $(RX_DIR)/reports/timing.stamp

$(RX_RESULTS)/3_9_abstract.odb: $(RX_RESULTS)/3_place.odb
	cp $< $@
	grep -v '^set_driving_cell' $(RX_RESULTS)/3_place.sdc > $(RX_RESULTS)/3_9_abstract.sdc
	for corner in slow fast typ; do \
	  $(call flow_orfs,chiton_rx,do-generate_abstract,ABSTRACT_SOURCE=3_9_abstract CORNERS=$$corner) \
	    > $(RX_DIR)/abstract_$$corner.log 2>&1 || { tail -20 $(RX_DIR)/abstract_$$corner.log; exit 1; }; \
	done
	mkdir -p $(RX_VIEWS_DIR)
	cp $(RX_RESULTS)/chiton_rx.lef $(RX_RESULTS)/chiton_rx_slow.lib $(RX_RESULTS)/chiton_rx_fast.lib $(RX_RESULTS)/chiton_rx_typ.lib $(RX_VIEWS_DIR)

.PHONY: abstract-rx
abstract-rx: $(RX_RESULTS)/3_9_abstract.odb

.PHONY: eqcheck-rx
eqcheck-rx: $(RX_RESULTS)/3_place.odb
	$(call flow_equivalence,chiton_rx,$(FLOW_RTL),$(FLOW_SRAM_SLOW),$(RX_RESULTS)/3_3_place_gp.v,$(RX_DIR)/equivalence,clk)

.PHONY: check-floorplan-rx
check-floorplan-rx: place-rx
	python3 scripts/check_floorplan.py --level chiton_rx --config flow/chiton_rx/config.mk \
	  --floorplan $(RX_DIR)/floorplan.def --placed $(RX_DIR)/placed.def

# top

TOP_DIR := $(FLOW_BUILD)/chiton_top
TOP_RESULTS := $(TOP_DIR)/results/ihp-sg13g2/chiton_top/base
TOP_NETLIST := $(TOP_DIR)/synth/chiton_top.v
TOP_SDC_FILES = $(sort $(wildcard constraints/chiton_top/*))
RX_VIEWS = $(wildcard $(RX_VIEWS_DIR)/chiton_rx_slow.lib)

$(TOP_DIR)/synth.sha: flow-always
	$(call flow_stamp,$@,$(FLOW_RTL) tools/synth.tcl tools/tools.mk tools/cell_summary.awk $(TOP_SDC_FILES) $(RX_VIEWS),chiton_top)

$(TOP_NETLIST): $(TOP_DIR)/synth.sha
	$(call flow_synthesize,chiton_top,$(TOP_DIR)/synth,constraints/chiton_top/func.sdc,chiton_rx,$(FLOW_SRAM_SLOW) $(RX_VIEWS),$(FLOW_RTL),rst_n axil_rst_n jtag_trst_n)

$(TOP_DIR)/synth.v: $(TOP_NETLIST)
	cp $< $@

.PHONY: synth-top
synth-top: $(TOP_DIR)/synth.v

TOP_SLOW_LIBS = $(FLOW_STDCELL_SLOW) $(FLOW_SRAM_SLOW) $(RX_VIEWS_DIR)/chiton_rx_slow.lib
TOP_PARTITION := FLOW_PARTITION_DIR=$(RX_VIEWS_DIR)

$(TOP_DIR)/config.sha: $(RX_RESULTS)/3_9_abstract.odb flow-always
	$(call flow_stamp,$@,flow/chiton_top/config.mk flow/scripts/*.tcl flow/flow.mk $(RX_VIEWS_DIR)/chiton_rx.lef,chiton_top)

$(TOP_DIR)/config.stamp: $(TOP_DIR)/config.sha
	$(call flow_restart,chiton_top)

$(TOP_DIR)/handoff.sha: $(TOP_NETLIST) flow-always
	$(call flow_stamp,$@,$(TOP_NETLIST) $(TOP_SDC_FILES),chiton_top)

$(TOP_DIR)/handoff.stamp: $(TOP_DIR)/handoff.sha
	$(call flow_handoff,chiton_top,$(TOP_NETLIST),constraints/chiton_top/func.sdc)

$(TOP_RESULTS)/3_place.odb: $(TOP_DIR)/handoff.stamp $(TOP_DIR)/config.stamp $(RX_RESULTS)/3_9_abstract.odb flow-always
	$(call flow_orfs,chiton_top,place,$(TOP_PARTITION)) > $(TOP_DIR)/place.log 2>&1 || { tail -30 $(TOP_DIR)/place.log; exit 1; }

$(TOP_DIR)/placed.def: $(TOP_RESULTS)/3_place.odb
	$(call flow_def,$<,$@)

$(TOP_DIR)/floorplan.def: $(TOP_RESULTS)/3_place.odb
	$(call flow_def,$(TOP_RESULTS)/2_floorplan.odb,$@)

$(TOP_DIR)/reports/timing.stamp: $(TOP_RESULTS)/3_place.odb $(TOP_SDC_FILES) flow/scripts/mode_timing.tcl
	$(call flow_timing,chiton_top,$<,$(TOP_SLOW_LIBS))
	touch $@

.PHONY: place-top
place-top: $(TOP_DIR)/placed.def $(TOP_DIR)/floorplan.def $(TOP_DIR)/reports/timing.stamp

.PHONY: check-floorplan-top
check-floorplan-top: place-top
	python3 scripts/check_floorplan.py --level chiton_top --config flow/chiton_top/config.mk \
	  --floorplan $(TOP_DIR)/floorplan.def --placed $(TOP_DIR)/placed.def --lef $(RX_VIEWS_DIR)/chiton_rx.lef

# the checker passes a good case and must fail on a pin on the wrong edge
.PHONY: check-floorplan-selftest
check-floorplan-selftest:
	python3 scripts/check_floorplan.py --level chiton_rx --config flow/chiton_rx/config.mk \
	  --placed tests/cases/floorplan/pins_good.def --only pins
	mkdir -p $(FLOW_BUILD)
	if python3 scripts/check_floorplan.py --level chiton_rx --config flow/chiton_rx/config.mk \
	  --placed tests/cases/floorplan/pins_wrong_side.def --only pins > $(FLOW_BUILD)/selftest.log; then \
	  cat $(FLOW_BUILD)/selftest.log; echo "the checker passed a pin on the wrong edge"; exit 1; fi
	cat $(FLOW_BUILD)/selftest.log
	grep -q 'adc_sample\[0\] on the east edge, expected west' $(FLOW_BUILD)/selftest.log

.PHONY: ci-flow
ci-flow: synth-rx place-rx eqcheck-rx check-floorplan-rx synth-top
