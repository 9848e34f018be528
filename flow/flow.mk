# physical flow of both levels; included by the top-level Makefile and run from the
# repository's root

include tools/tools.mk

FLOW_BUILD := build/flow
FLOW_RTL = $(sort $(wildcard rtl/*.sv rtl/*.v))
RX_RTL = $(sort $(wildcard rtl/cell_*.sv rtl/sram_*.sv rtl/rx_*.sv rtl/chiton_rx.sv))
FLOW_MODES := func mbist scan_shift scan_capture

# scripts that the stock flow runs; a change in one redoes the level from its floorplan.
# Each level skips the other's own hooks (rx_*, top_*).
FLOW_OWN_SCRIPTS := eco clock_mend mode_timing stage_timing write_def
FLOW_HOOKS = $(filter-out $(FLOW_OWN_SCRIPTS:%=flow/scripts/%.tcl),$(sort $(wildcard flow/scripts/*.tcl)))
RX_HOOKS = $(filter-out flow/scripts/top_%,$(FLOW_HOOKS))
TOP_HOOKS = $(filter-out flow/scripts/rx_%,$(FLOW_HOOKS))

# A target of the flow depends on its stamp (TARGET.sha) alone, which holds the hashes of
# the inputs and settings it was last built from. While they match, the stamp is dated
# 1970, so touched files and the order of dates never redo a stage. A change empties the
# stamp, and the recipe records the new hashes once it succeeds.
# Stamps are worked out under make -n too, where a change only redates the stamp and
# leaves its new hashes pending beside it. Each stamp holds its input stage's stamp and
# pending hashes, so make -n lists every stage that a change redoes and keeps the record.
flow_dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))

define flow_stamp
	+@mkdir -p $(dir $(1))
	+@{ sha256sum $(2) /dev/null; for file in $(2); do ! test -e $$file.new || sha256sum $$file.new; done; \
	  echo '$(3)'; } > $(1).new
	+@if cmp -s $(1).new $(1); then rm $(1).new; touch -d @0 $(1); else $(if $(flow_dry_run),touch,: >) $(1); fi
endef

# $(call flow_record,STAMP) keeps the new hashes once the target is built; the stamp is
# TARGET.sha unless named
flow_stamp_of = $(or $(1),$@.sha)
flow_record = @! test -e $(flow_stamp_of).new || mv $(flow_stamp_of).new $(flow_stamp_of)

# $(call flow_orfs,LEVEL,TARGETS,EXTRA) runs the stock flow from the project's netlist
define flow_orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
	  WORK_HOME=$(FLOW_BUILD)/$(1) FLOW_NETLIST=$(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base/1_2_yosys.v \
	  $(FLOW_PNR_VARS) $(3) \
	  -o $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base/1_2_yosys.v \
	  -o $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base/1_2_yosys.sdc $(2)
endef

# $(call flow_handoff,LEVEL,NETLIST,SDC) hands netlist and constraints to the stock flow
define flow_handoff
	mkdir -p $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
	cp $(2) $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base/1_2_yosys.v
	cp $(3) $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base/1_2_yosys.sdc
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

# $(call flow_stage_timing,LEVEL,STAGE,ODB,SLOW_LIBS,FAST_LIBS,SETTINGS) times one stage in every
# mode, setup at the slow corner and hold at both
define flow_stage_timing
	mkdir -p $(FLOW_BUILD)/$(1)/reports
	for mode in $(FLOW_MODES); do \
	  env FLOW_ODB=$(3) FLOW_SLOW_LIBS="$(4)" FLOW_FAST_LIBS="$(5)" FLOW_SDC=constraints/$(1)/$$mode.sdc \
	    FLOW_MODE=$$mode FLOW_STAGE=$(2) $(6) FLOW_REPORT=$(FLOW_BUILD)/$(1)/reports/timing_$(2)_$$mode.txt \
	    $(call flow_pnr_script,flow/scripts/stage_timing.tcl) > $(FLOW_BUILD)/$(1)/reports/timing_$(2)_$$mode.log 2>&1 \
	    || { tail $(FLOW_BUILD)/$(1)/reports/timing_$(2)_$$mode.log; exit 1; }; \
	done
	grep -h -E '^(mode|setup|hold)' $(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/$(1)/reports/timing_$(2)_$(mode).txt) \
	  > $(FLOW_BUILD)/$(1)/reports/timing_$(2).txt
	cat $(FLOW_BUILD)/$(1)/reports/timing_$(2).txt
endef

# $(call flow_gds,TOP,IN,OUT,FILL_OPTIONS) puts pin shapes on drawn metal and adds fill in the top cell
define flow_gds
	python3 scripts/gds_finish.py --top $(1) $(2) $(3).pins.gds > $(3).log 2>&1 || { tail $(3).log; exit 1; }
	python3 scripts/gds_fill.py --top $(1) --threads $(FLOW_THREADS) $(4) $(3).pins.gds $(3) >> $(3).log 2>&1 || { tail $(3).log; exit 1; }
	rm -f $(3).pins.gds
	tail -12 $(3).log
endef

.PHONY: flow-always
flow-always:

# receiver partition

RX_DIR := $(FLOW_BUILD)/chiton_rx
RX_RESULTS := $(RX_DIR)/results/ihp-sg13g2/chiton_rx/base
RX_NETLIST := $(RX_DIR)/synth/chiton_rx.v
RX_SDC_FILES = $(sort $(wildcard constraints/chiton_rx/*))
RX_SLOW_LIBS := $(FLOW_STDCELL_SLOW) $(FLOW_SRAM_SLOW)
RX_FAST_LIBS := $(FLOW_PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(FLOW_PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
RX_VIEWS_DIR := $(RX_DIR)/views
# the partition's final layout is the ECO round's (flow variant 'eco')
RX_ECO_RESULTS := $(RX_DIR)/results/ihp-sg13g2/chiton_rx/eco

$(RX_DIR)/synth.sha: flow-always
	$(call flow_stamp,$@,$(RX_RTL) tools/synth.tcl tools/tools.mk tools/cell_summary.awk $(RX_SDC_FILES),chiton_rx)

$(RX_NETLIST): $(RX_DIR)/synth.sha
	$(call flow_synthesize,chiton_rx,$(RX_DIR)/synth,constraints/chiton_rx/func.sdc,,$(FLOW_SRAM_SLOW),$(RX_RTL),rst_n)
	$(call flow_record,$<)

$(RX_DIR)/synth.v.sha: $(RX_NETLIST) flow-always
	$(call flow_stamp,$@,$(RX_NETLIST))

$(RX_DIR)/synth.v: $(RX_DIR)/synth.v.sha
	cp $(RX_NETLIST) $@
	$(flow_record)

.PHONY: synth-rx
synth-rx: $(RX_DIR)/synth.v

# Every stage of the stock flow reads the level's settings, hooks and constraints. It is
# asked for by its do- targets, which run exactly that stage, because its plain targets
# redo any earlier stage whose input looks newer.
RX_FLOW_FILES = flow/chiton_rx/config.mk $(RX_HOOKS) $(RX_SDC_FILES)

$(RX_RESULTS)/3_place.odb.sha: $(RX_NETLIST) flow-always
	$(call flow_stamp,$@,$(RX_NETLIST) $(RX_FLOW_FILES),$(FLOW_PNR_VARS))

$(RX_RESULTS)/3_place.odb: $(RX_RESULTS)/3_place.odb.sha
	$(call flow_handoff,chiton_rx,$(RX_NETLIST),constraints/chiton_rx/func.sdc)
	$(call flow_orfs,chiton_rx,do-1_synth do-floorplan do-place) > $(RX_DIR)/place.log 2>&1 || { tail -30 $(RX_DIR)/place.log; exit 1; }
	$(flow_record)

$(RX_DIR)/placed.def.sha: $(RX_RESULTS)/3_place.odb flow-always
	$(call flow_stamp,$@,$(RX_RESULTS)/3_place.odb.sha $(RX_RESULTS)/3_place.odb flow/scripts/write_def.tcl)

$(RX_DIR)/placed.def: $(RX_DIR)/placed.def.sha
	$(call flow_def,$(RX_RESULTS)/3_place.odb,$@)
	$(flow_record)

$(RX_DIR)/floorplan.def.sha: $(RX_RESULTS)/3_place.odb flow-always
	$(call flow_stamp,$@,$(RX_RESULTS)/3_place.odb.sha $(RX_RESULTS)/2_floorplan.odb flow/scripts/write_def.tcl)

$(RX_DIR)/floorplan.def: $(RX_DIR)/floorplan.def.sha
	$(call flow_def,$(RX_RESULTS)/2_floorplan.odb,$@)
	$(flow_record)

$(RX_DIR)/reports/timing.stamp.sha: $(RX_RESULTS)/3_place.odb flow-always
	$(call flow_stamp,$@,$(RX_RESULTS)/3_place.odb.sha $(RX_RESULTS)/3_place.odb $(RX_SDC_FILES) flow/scripts/mode_timing.tcl,$(FLOW_MODES))

$(RX_DIR)/reports/timing.stamp: $(RX_DIR)/reports/timing.stamp.sha
	$(call flow_timing,chiton_rx,$(RX_RESULTS)/3_place.odb,$(RX_SLOW_LIBS))
	touch $@
	$(flow_record)

.PHONY: place-rx
place-rx: $(RX_DIR)/placed.def $(RX_DIR)/floorplan.def $(RX_DIR)/reports/timing.stamp

# clock tree, routing and the stock GDS
$(RX_RESULTS)/4_cts.odb.sha: $(RX_RESULTS)/3_place.odb flow-always
	$(call flow_stamp,$@,$(RX_RESULTS)/3_place.odb.sha $(RX_RESULTS)/3_place.odb $(RX_RESULTS)/3_place.sdc $(RX_FLOW_FILES),$(FLOW_PNR_VARS))

$(RX_RESULTS)/4_cts.odb: $(RX_RESULTS)/4_cts.odb.sha
	$(call flow_orfs,chiton_rx,do-cts) > $(RX_DIR)/cts.log 2>&1 || { tail -30 $(RX_DIR)/cts.log; exit 1; }
	$(flow_record)

.PHONY: cts-rx
cts-rx: $(RX_RESULTS)/4_cts.odb

$(RX_RESULTS)/5_route.odb.sha: $(RX_RESULTS)/4_cts.odb flow-always
	$(call flow_stamp,$@,$(RX_RESULTS)/4_cts.odb.sha $(RX_RESULTS)/4_cts.odb $(RX_RESULTS)/4_cts.sdc $(RX_FLOW_FILES),$(FLOW_PNR_VARS))

$(RX_RESULTS)/5_route.odb: $(RX_RESULTS)/5_route.odb.sha
	$(call flow_orfs,chiton_rx,do-route) > $(RX_DIR)/route.log 2>&1 || { tail -30 $(RX_DIR)/route.log; exit 1; }
	$(flow_record)

.PHONY: route-rx
route-rx: $(RX_RESULTS)/5_route.odb

# the stock GDS merge is redone at every call of the stock finish, so finishing is only
# asked for when the routed database or the settings change
$(RX_RESULTS)/6_final.gds.sha: $(RX_RESULTS)/5_route.odb flow-always
	$(call flow_stamp,$@,$(RX_RESULTS)/5_route.odb.sha $(RX_RESULTS)/5_route.odb $(RX_RESULTS)/5_route.sdc $(RX_FLOW_FILES),$(FLOW_PNR_VARS))

$(RX_RESULTS)/6_final.gds: $(RX_RESULTS)/6_final.gds.sha
	$(call flow_orfs,chiton_rx,do-finish do-gds) > $(RX_DIR)/finish.log 2>&1 || { tail -30 $(RX_DIR)/finish.log; exit 1; }
	$(flow_record)

.PHONY: gds-rx
gds-rx: $(RX_DIR)/final.gds

$(RX_DIR)/final.def.sha: $(RX_ECO_RESULTS)/6_final.gds flow-always
	$(call flow_stamp,$@,$(RX_ECO_RESULTS)/6_final.gds.sha $(RX_ECO_RESULTS)/6_final.odb flow/scripts/write_def.tcl)

$(RX_DIR)/final.def: $(RX_DIR)/final.def.sha
	$(call flow_def,$(RX_ECO_RESULTS)/6_final.odb,$@)
	$(flow_record)

# TopMetal2 fill in the partition keeps clear of the top's straps, whose pitch repeats
# at every partition of the column. Only these settings of the top key the partition's GDS.
top_setting = $(shell sed -n 's/^export $(1) = //p' flow/chiton_top/config.mk)
RX_TM2_SETTINGS = $(foreach name,TM2_STRAP_OFFSET TM2_STRAP_WIDTH TM2_STRAP_REPEATS CHANNEL_WIDTH,$(name)=$(call top_setting,$(name)))
RX_TM2_BANDS = awk -v offset=$(call top_setting,TM2_STRAP_OFFSET) -v width=$(call top_setting,TM2_STRAP_WIDTH) \
  -v repeats=$(call top_setting,TM2_STRAP_REPEATS) -v channel=$(call top_setting,CHANNEL_WIDTH) \
  '/^DIEAREA/ { pitch = (($$8 - $$4) / 1000 + channel) / repeats; \
  printf "TopMetal2:%s:%.4f:%s:%.4f\n", offset, pitch, width, pitch / 2 - width }' $(RX_ECO_RESULTS)/6_final.def

$(RX_DIR)/final.gds.sha: $(RX_ECO_RESULTS)/6_final.gds flow-always
	$(call flow_stamp,$@,$(RX_ECO_RESULTS)/6_final.gds.sha $(RX_ECO_RESULTS)/6_final.gds $(RX_ECO_RESULTS)/6_final.def \
	  scripts/gds_finish.py scripts/gds_fill.py,$(RX_TM2_SETTINGS))

$(RX_DIR)/final.gds: $(RX_DIR)/final.gds.sha
	$(call flow_gds,chiton_rx,$(RX_ECO_RESULTS)/6_final.gds,$@,--keep-free $$($(RX_TM2_BANDS)))
	$(flow_record)

# timing at each stage
$(RX_DIR)/reports/stages.stamp.sha: $(RX_ECO_RESULTS)/6_final.gds flow-always
	$(call flow_stamp,$@,$(RX_ECO_RESULTS)/6_final.gds.sha $(RX_ECO_RESULTS)/6_final.odb $(RX_SDC_FILES) flow/scripts/stage_timing.tcl,$(FLOW_MODES))

$(RX_DIR)/reports/stages.stamp: $(RX_DIR)/reports/stages.stamp.sha
	$(call flow_stage_timing,chiton_rx,place,$(RX_RESULTS)/3_place.odb,$(RX_SLOW_LIBS),$(RX_FAST_LIBS))
	$(call flow_stage_timing,chiton_rx,cts,$(RX_RESULTS)/4_cts.odb,$(RX_SLOW_LIBS),$(RX_FAST_LIBS))
	$(call flow_stage_timing,chiton_rx,grt,$(RX_RESULTS)/5_1_grt.odb,$(RX_SLOW_LIBS),$(RX_FAST_LIBS),FLOW_GUIDES=$(RX_RESULTS)/route.guide)
	$(call flow_stage_timing,chiton_rx,final,$(RX_RESULTS)/6_final.odb,$(RX_SLOW_LIBS),$(RX_FAST_LIBS),FLOW_SPEF=$(RX_RESULTS)/6_final.spef)
	$(call flow_stage_timing,chiton_rx,eco,$(RX_ECO_RESULTS)/6_final.odb,$(RX_SLOW_LIBS),$(RX_FAST_LIBS),FLOW_SPEF=$(RX_ECO_RESULTS)/6_final.spef)
	touch $@
	$(flow_record)

.PHONY: timing-rx
timing-rx: $(RX_DIR)/reports/stages.stamp

# views of the routed partition, a session a corner, from its constraints without the
# slow library's driving cells and without the modes' case analysis. Each corner reads the
# extraction with its capacitance scaled as sign-off's extraction scales it (its SPEF
# files carry C_UNIT 1.12 PF at the slow corner and 0.88 PF at the fast one).
RX_VIEW_C_UNIT_slow := 1.12
RX_VIEW_C_UNIT_typ := 1
RX_VIEW_C_UNIT_fast := 0.88

$(RX_VIEWS_DIR)/views.stamp.sha: $(RX_ECO_RESULTS)/6_final.gds flow-always
	$(call flow_stamp,$@,$(RX_ECO_RESULTS)/6_final.gds.sha $(RX_ECO_RESULTS)/6_final.odb $(RX_ECO_RESULTS)/6_final.sdc \
	  $(RX_ECO_RESULTS)/6_final.spef $(RX_FLOW_FILES),$(FLOW_PNR_VARS) $(RX_VIEW_C_UNIT_slow) $(RX_VIEW_C_UNIT_typ) $(RX_VIEW_C_UNIT_fast))

$(RX_VIEWS_DIR)/views.stamp: $(RX_VIEWS_DIR)/views.stamp.sha
	cp $(RX_ECO_RESULTS)/6_final.odb $(RX_RESULTS)/6_9_abstract.odb
	grep -v -e '^set_driving_cell' -e '^set_case_analysis' $(RX_ECO_RESULTS)/6_final.sdc > $(RX_RESULTS)/6_9_abstract.sdc
	grep -q '^\*C_UNIT 1 PF$$' $(RX_ECO_RESULTS)/6_final.spef || { echo "6_final.spef: no '*C_UNIT 1 PF' line to scale"; exit 1; }
	for corner in slow typ fast; do \
	  case $$corner in slow) unit=$(RX_VIEW_C_UNIT_slow);; typ) unit=$(RX_VIEW_C_UNIT_typ);; fast) unit=$(RX_VIEW_C_UNIT_fast);; esac; \
	  sed "s/^\*C_UNIT 1 PF$$/*C_UNIT $$unit PF/" $(RX_ECO_RESULTS)/6_final.spef > $(RX_RESULTS)/6_9_abstract.spef; \
	  $(call flow_orfs,chiton_rx,do-generate_abstract,ABSTRACT_SOURCE=6_9_abstract CORNERS=$$corner) \
	    > $(RX_DIR)/abstract_$$corner.log 2>&1 || { tail -20 $(RX_DIR)/abstract_$$corner.log; exit 1; }; \
	done
	mkdir -p $(RX_VIEWS_DIR)
	cp $(RX_RESULTS)/chiton_rx.lef $(foreach corner,slow typ fast,$(RX_RESULTS)/chiton_rx_$(corner).lib) $(RX_VIEWS_DIR)
	touch $@
	$(flow_record)

# the mean clock latency of the partition's registers at the slow corner, read from the
# same layout, constraints and scaled extraction as the slow view: the top's tree balances
# the partitions' clk pins with it, and the top's clock check places their registers by it
RX_LATENCY := $(RX_VIEWS_DIR)/chiton_rx_latency.txt

$(RX_LATENCY).sha: $(RX_VIEWS_DIR)/views.stamp flow-always
	$(call flow_stamp,$@,$(RX_VIEWS_DIR)/views.stamp.sha scripts/view_latency.tcl $(RX_SLOW_LIBS),$(RX_VIEW_C_UNIT_slow))

$(RX_LATENCY): $(RX_LATENCY).sha
	sed "s/^\*C_UNIT 1 PF$$/*C_UNIT $(RX_VIEW_C_UNIT_slow) PF/" $(RX_ECO_RESULTS)/6_final.spef > $(RX_DIR)/latency_slow.spef
	env LATENCY_DB=$(RX_ECO_RESULTS)/6_final.odb LATENCY_LIBS="$(RX_SLOW_LIBS)" LATENCY_SDC=$(RX_RESULTS)/6_9_abstract.sdc \
	  LATENCY_SPEF=$(RX_DIR)/latency_slow.spef LATENCY_CLOCK=clk LATENCY_CORNER=slow LATENCY_OUT=$@.tmp \
	  $(call flow_pnr_script,scripts/view_latency.tcl) > $(RX_DIR)/latency.log 2>&1 || { tail -20 $(RX_DIR)/latency.log; exit 1; }
	mv $@.tmp $@
	cat $@
	$(flow_record)

.PHONY: views-rx
views-rx: $(RX_VIEWS_DIR)/views.stamp $(RX_LATENCY)

.PHONY: final-rx
final-rx: $(RX_DIR)/final.def $(RX_DIR)/final.gds $(RX_DIR)/synth.v views-rx

.PHONY: equivalence-rx
equivalence-rx: $(RX_RESULTS)/3_place.odb
	$(call flow_equivalence,chiton_rx,$(RX_RTL),$(FLOW_SRAM_SLOW),$(RX_RESULTS)/3_3_place_gp.v,$(RX_DIR)/equivalence,clk,rst_n)

.PHONY: check-floorplan-rx
check-floorplan-rx: place-rx
	python3 scripts/check_floorplan.py --level chiton_rx --config flow/chiton_rx/config.mk \
	  --floorplan $(RX_DIR)/floorplan.def --placed $(RX_DIR)/placed.def

# top

TOP_DIR := $(FLOW_BUILD)/chiton_top
TOP_RESULTS := $(TOP_DIR)/results/ihp-sg13g2/chiton_top/base
TOP_NETLIST := $(TOP_DIR)/synth/chiton_top.v
TOP_SDC_FILES = $(sort $(wildcard constraints/chiton_top/*))
RX_SLOW_VIEW = $(wildcard $(RX_VIEWS_DIR)/chiton_rx_slow.lib)
# The top is synthesized against the partition's slow timing view, so the view is built
# first: without this order a clean 'make final-top' synthesized the top before the view
# existed and laid out another netlist than 'make signoff' did. Continuous integration
# synthesizes the top alone, against no view (TOP_SYNTH_AFTER empty).
TOP_SYNTH_AFTER ?= $(RX_VIEWS_DIR)/views.stamp

$(TOP_DIR)/synth.sha: flow-always | $(TOP_SYNTH_AFTER)
	$(call flow_stamp,$@,$(FLOW_RTL) tools/synth.tcl tools/tools.mk tools/cell_summary.awk $(TOP_SDC_FILES) $(RX_SLOW_VIEW),chiton_top)

$(TOP_NETLIST): $(TOP_DIR)/synth.sha
	$(call flow_synthesize,chiton_top,$(TOP_DIR)/synth,constraints/chiton_top/func.sdc,chiton_rx,$(FLOW_SRAM_SLOW) $(RX_SLOW_VIEW),$(FLOW_RTL),rst_n axil_rst_n jtag_trst_n)
	$(call flow_record,$<)

$(TOP_DIR)/synth.v.sha: $(TOP_NETLIST) flow-always
	$(call flow_stamp,$@,$(TOP_NETLIST))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.v.sha
	cp $(TOP_NETLIST) $@
	$(flow_record)

.PHONY: synth-top
synth-top: $(TOP_DIR)/synth.v

TOP_SLOW_LIBS = $(FLOW_STDCELL_SLOW) $(FLOW_SRAM_SLOW) $(RX_VIEWS_DIR)/chiton_rx_slow.lib
TOP_FAST_LIBS = $(RX_FAST_LIBS) $(RX_VIEWS_DIR)/chiton_rx_fast.lib
TOP_PARTITION := FLOW_PARTITION_DIR=$(RX_VIEWS_DIR) FLOW_PARTITION_GDS=$(RX_DIR)/final.gds

# the partition's views key every stage of the top through its placement, and its GDS
# keys the two GDS merges
TOP_FLOW_FILES = flow/chiton_top/config.mk $(TOP_HOOKS) $(TOP_SDC_FILES)
RX_VIEW_FILES = $(RX_VIEWS_DIR)/views.stamp.sha $(RX_VIEWS_DIR)/chiton_rx.lef \
  $(foreach corner,slow typ fast,$(RX_VIEWS_DIR)/chiton_rx_$(corner).lib) $(RX_LATENCY)

$(TOP_RESULTS)/3_place.odb.sha: $(TOP_NETLIST) $(RX_VIEWS_DIR)/views.stamp $(RX_LATENCY) flow-always
	$(call flow_stamp,$@,$(TOP_NETLIST) $(TOP_FLOW_FILES) $(RX_VIEW_FILES),$(FLOW_PNR_VARS) $(TOP_PARTITION))

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_place.odb.sha
	$(call flow_handoff,chiton_top,$(TOP_NETLIST),constraints/chiton_top/func.sdc)
	$(call flow_orfs,chiton_top,do-1_synth do-floorplan do-place,$(TOP_PARTITION)) > $(TOP_DIR)/place.log 2>&1 || { tail -30 $(TOP_DIR)/place.log; exit 1; }
	$(flow_record)

$(TOP_DIR)/placed.def.sha: $(TOP_RESULTS)/3_place.odb flow-always
	$(call flow_stamp,$@,$(TOP_RESULTS)/3_place.odb.sha $(TOP_RESULTS)/3_place.odb flow/scripts/write_def.tcl)

$(TOP_DIR)/placed.def: $(TOP_DIR)/placed.def.sha
	$(call flow_def,$(TOP_RESULTS)/3_place.odb,$@)
	$(flow_record)

$(TOP_DIR)/floorplan.def.sha: $(TOP_RESULTS)/3_place.odb flow-always
	$(call flow_stamp,$@,$(TOP_RESULTS)/3_place.odb.sha $(TOP_RESULTS)/2_floorplan.odb flow/scripts/write_def.tcl)

$(TOP_DIR)/floorplan.def: $(TOP_DIR)/floorplan.def.sha
	$(call flow_def,$(TOP_RESULTS)/2_floorplan.odb,$@)
	$(flow_record)

$(TOP_DIR)/reports/timing.stamp.sha: $(TOP_RESULTS)/3_place.odb flow-always
	$(call flow_stamp,$@,$(TOP_RESULTS)/3_place.odb.sha $(TOP_RESULTS)/3_place.odb $(TOP_SDC_FILES) flow/scripts/mode_timing.tcl,$(FLOW_MODES))

$(TOP_DIR)/reports/timing.stamp: $(TOP_DIR)/reports/timing.stamp.sha
	$(call flow_timing,chiton_top,$(TOP_RESULTS)/3_place.odb,$(TOP_SLOW_LIBS))
	touch $@
	$(flow_record)

.PHONY: place-top
place-top: $(TOP_DIR)/placed.def $(TOP_DIR)/floorplan.def $(TOP_DIR)/reports/timing.stamp

# The kit's extra DRC rules (its maximal rule deck), which sign-off leaves out as a release
# does; a run on one GDS, summarised by rule. The partition's took 53 minutes on 4 threads.
DRC_EXTRA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
DRC_EXTRA_THREADS ?= 4

# $(call drc_extra,TOP,GDS,FOLDER)
define drc_extra
	@rm -rf $(3) && mkdir -p $(3)
	cd $(3) && klayout -b -r $(DRC_EXTRA_DECK) -rd input=$(abspath $(2)) -rd topcell=$(1) -rd report=$(abspath $(3))/maximal.lyrdb \
	  -rd run_mode=deep -rd threads=$(DRC_EXTRA_THREADS) -rd log=maximal.log > run.log 2>&1 || { tail -5 run.log; exit 1; }
	python3 scripts/drc_summary.py $(3)/maximal.lyrdb | tee $(3)/summary.txt
endef

.PHONY: drc-extra-rx drc-extra-top drc-extra-selftest
drc-extra-rx: $(RX_DIR)/final.gds
	$(call drc_extra,chiton_rx,$<,$(RX_DIR)/drc_extra)

drc-extra-top: $(TOP_DIR)/final.gds
	$(call drc_extra,chiton_top,$<,$(TOP_DIR)/drc_extra)

# the summary must fail on a report with one violation
drc-extra-selftest:
	mkdir -p $(FLOW_BUILD)/selftest
	if python3 scripts/drc_summary.py tests/cases/drc/one_violation.lyrdb > $(FLOW_BUILD)/selftest/drc_extra.log; then \
	  cat $(FLOW_BUILD)/selftest/drc_extra.log; echo "the DRC summary passed a violation"; exit 1; fi
	grep -q 'FAIL M1.j: 1' $(FLOW_BUILD)/selftest/drc_extra.log

.PHONY: check-floorplan-top
check-floorplan-top: place-top
	python3 scripts/check_floorplan.py --level chiton_top --config flow/chiton_top/config.mk \
	  --floorplan $(TOP_DIR)/floorplan.def --placed $(TOP_DIR)/placed.def --lef $(RX_VIEWS_DIR)/chiton_rx.lef

$(TOP_RESULTS)/4_cts.odb.sha: $(TOP_RESULTS)/3_place.odb flow-always
	$(call flow_stamp,$@,$(TOP_RESULTS)/3_place.odb.sha $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_FLOW_FILES),$(FLOW_PNR_VARS) $(TOP_PARTITION))

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/4_cts.odb.sha
	$(call flow_orfs,chiton_top,do-cts,$(TOP_PARTITION)) > $(TOP_DIR)/cts.log 2>&1 || { tail -30 $(TOP_DIR)/cts.log; exit 1; }
	$(flow_record)

.PHONY: cts-top
cts-top: $(TOP_RESULTS)/4_cts.odb

$(TOP_RESULTS)/5_route.odb.sha: $(TOP_RESULTS)/4_cts.odb flow-always
	$(call flow_stamp,$@,$(TOP_RESULTS)/4_cts.odb.sha $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_FLOW_FILES),$(FLOW_PNR_VARS) $(TOP_PARTITION))

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_route.odb.sha
	$(call flow_orfs,chiton_top,do-route,$(TOP_PARTITION)) > $(TOP_DIR)/route.log 2>&1 || { tail -30 $(TOP_DIR)/route.log; exit 1; }
	$(flow_record)

.PHONY: route-top
route-top: $(TOP_RESULTS)/5_route.odb

# the stock GDS merges the partition's finished GDS in place of its abstract
$(TOP_RESULTS)/6_final.gds.sha: $(TOP_RESULTS)/5_route.odb $(RX_DIR)/final.gds flow-always
	$(call flow_stamp,$@,$(TOP_RESULTS)/5_route.odb.sha $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_FLOW_FILES) \
	  $(RX_DIR)/final.gds.sha $(RX_DIR)/final.gds,$(FLOW_PNR_VARS) $(TOP_PARTITION))

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.gds.sha
	$(call flow_orfs,chiton_top,do-finish do-gds,$(TOP_PARTITION)) > $(TOP_DIR)/finish.log 2>&1 || { tail -30 $(TOP_DIR)/finish.log; exit 1; }
	$(flow_record)

# the top's final layout is its ECO round's (flow variant 'eco')
TOP_ECO_RESULTS := $(TOP_DIR)/results/ihp-sg13g2/chiton_top/eco

$(TOP_DIR)/final.def.sha: $(TOP_ECO_RESULTS)/6_final.gds flow-always
	$(call flow_stamp,$@,$(TOP_ECO_RESULTS)/6_final.gds.sha $(TOP_ECO_RESULTS)/6_final.odb flow/scripts/write_def.tcl)

$(TOP_DIR)/final.def: $(TOP_DIR)/final.def.sha
	$(call flow_def,$(TOP_ECO_RESULTS)/6_final.odb,$@)
	$(flow_record)

$(TOP_DIR)/final.gds.sha: $(TOP_ECO_RESULTS)/6_final.gds flow-always
	$(call flow_stamp,$@,$(TOP_ECO_RESULTS)/6_final.gds.sha $(TOP_ECO_RESULTS)/6_final.gds scripts/gds_finish.py scripts/gds_fill.py)

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.gds.sha
	$(call flow_gds,chiton_top,$(TOP_ECO_RESULTS)/6_final.gds,$@)
	$(flow_record)

.PHONY: gds-top
gds-top: $(TOP_DIR)/final.gds

$(TOP_DIR)/reports/stages.stamp.sha: $(TOP_ECO_RESULTS)/6_final.gds flow-always
	$(call flow_stamp,$@,$(TOP_ECO_RESULTS)/6_final.gds.sha $(TOP_ECO_RESULTS)/6_final.odb $(TOP_SDC_FILES) flow/scripts/stage_timing.tcl,$(FLOW_MODES))

$(TOP_DIR)/reports/stages.stamp: $(TOP_DIR)/reports/stages.stamp.sha
	$(call flow_stage_timing,chiton_top,place,$(TOP_RESULTS)/3_place.odb,$(TOP_SLOW_LIBS),$(TOP_FAST_LIBS))
	$(call flow_stage_timing,chiton_top,cts,$(TOP_RESULTS)/4_cts.odb,$(TOP_SLOW_LIBS),$(TOP_FAST_LIBS))
	$(call flow_stage_timing,chiton_top,grt,$(TOP_RESULTS)/5_1_grt.odb,$(TOP_SLOW_LIBS),$(TOP_FAST_LIBS),FLOW_GUIDES=$(TOP_RESULTS)/route.guide)
	$(call flow_stage_timing,chiton_top,final,$(TOP_RESULTS)/6_final.odb,$(TOP_SLOW_LIBS),$(TOP_FAST_LIBS),FLOW_SPEF=$(TOP_RESULTS)/6_final.spef)
	$(call flow_stage_timing,chiton_top,eco,$(TOP_ECO_RESULTS)/6_final.odb,$(TOP_SLOW_LIBS),$(TOP_FAST_LIBS),FLOW_SPEF=$(TOP_ECO_RESULTS)/6_final.spef)
	touch $@
	$(flow_record)

.PHONY: timing-top
timing-top: $(TOP_DIR)/reports/stages.stamp

.PHONY: final-top
final-top: $(TOP_DIR)/final.def $(TOP_DIR)/final.gds $(TOP_DIR)/synth.v

# hold margins of the ECO round, which keep each level's hold slack at release 1.1's or more
ECO_HOLD_MARGIN_chiton_rx := 0.12
ECO_HOLD_MARGIN_chiton_top := 0.10
# The ECO round repairs setup to 0.2 ns at both levels. Layouts left the partition's
# accumulator add at +0.10 ns and the top's result path from the FIFO's read pointer to
# m_axis_tdata at +0.02 ns in sign-off, each behind buf_1 cells that drove over 100 fF.
ECO_SETUP_MARGIN_chiton_rx := 0.20
ECO_SETUP_MARGIN_chiton_top := 0.20
# The top's long nets were left with weak drivers at slews up to 1.2 ns in sign-off's
# extraction, which cost the partitions' readout path 0.55 ns against the flow's estimate.
ECO_MAX_SLEW_chiton_top := 0.75
# the partition's latency, by which the top's clock mend places the partitions' registers
ECO_PARTITION_LATENCY_chiton_top = $(RX_LATENCY)

# $(call flow_eco,LEVEL,RESULTS,SLOW_LIBS,FAST_LIBS) runs the ECO round on the routed database:
# repairs on the kit's extraction, then the level's edit list
define flow_eco
	env ECO_ODB=$(2)/6_final.odb ECO_SDC_DIR=constraints/$(1) ECO_SLOW_LIBS="$(3)" ECO_FAST_LIBS="$(4)" \
	  ECO_EDITS=flow/$(1)/eco_edits.tcl ECO_RCX_RULES=$(FLOW_PLATFORM_DIR)/rcx_patterns.rules \
	  ECO_WORK=$(FLOW_BUILD)/$(1)/eco ECO_OUT=$(2)/7_eco.odb ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN_$(1)) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_$(1)) ECO_MAX_SLEW=$(ECO_MAX_SLEW_$(1)) \
	  ECO_DECAP_CELLS="sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1" ECO_PARTITION_LATENCY=$(ECO_PARTITION_LATENCY_$(1)) \
	  $(call flow_pnr_script,flow/scripts/eco.tcl) > $(FLOW_BUILD)/$(1)/eco.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/eco.log; exit 1; }
	grep -E 'FLW-0(98[1-8]|992)' $(FLOW_BUILD)/$(1)/eco.log | grep -v 'delay cell at'
endef

# $(call flow_eco_finish,LEVEL,RESULTS,ECO_RESULTS,EXTRA) writes the stock final views and GDS of
# the ECO's database as the flow variant 'eco'
define flow_eco_finish
	mkdir -p $(3)
	cp $(2)/7_eco.odb $(3)/6_1_fill.odb
	cp $(2)/6_1_fill.sdc $(3)/6_1_fill.sdc
	cp $(2)/6_final.sdc $(3)/6_final.sdc
	$(call flow_orfs,$(1),do-6_report do-gds,$(4) FLOW_VARIANT=eco) > $(FLOW_BUILD)/$(1)/eco_finish.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/$(1)/eco_finish.log; exit 1; }
endef

ECO_SCRIPTS := flow/scripts/eco.tcl flow/scripts/kit_vias.tcl flow/scripts/decap_runs.tcl

$(RX_RESULTS)/7_eco.odb.sha: $(RX_RESULTS)/6_final.gds flow-always
	$(call flow_stamp,$@,$(RX_RESULTS)/6_final.gds.sha $(RX_RESULTS)/6_final.odb flow/chiton_rx/eco_edits.tcl flow/scripts/clock_mend.tcl $(ECO_SCRIPTS) \
	  $(RX_SDC_FILES),$(FLOW_PNR_VARS) $(ECO_SETUP_MARGIN_chiton_rx) $(ECO_HOLD_MARGIN_chiton_rx))

$(RX_RESULTS)/7_eco.odb: $(RX_RESULTS)/7_eco.odb.sha
	$(call flow_eco,chiton_rx,$(RX_RESULTS),$(RX_SLOW_LIBS),$(RX_FAST_LIBS))
	$(flow_record)

$(RX_ECO_RESULTS)/6_final.gds.sha: $(RX_RESULTS)/7_eco.odb flow-always
	$(call flow_stamp,$@,$(RX_RESULTS)/7_eco.odb.sha $(RX_RESULTS)/7_eco.odb $(RX_RESULTS)/6_1_fill.sdc $(RX_RESULTS)/6_final.sdc \
	  $(RX_FLOW_FILES),$(FLOW_PNR_VARS))

$(RX_ECO_RESULTS)/6_final.gds: $(RX_ECO_RESULTS)/6_final.gds.sha
	$(call flow_eco_finish,chiton_rx,$(RX_RESULTS),$(RX_ECO_RESULTS))
	$(flow_record)

$(TOP_RESULTS)/7_eco.odb.sha: $(TOP_RESULTS)/6_final.gds flow-always
	$(call flow_stamp,$@,$(TOP_RESULTS)/6_final.gds.sha $(TOP_RESULTS)/6_final.odb flow/chiton_top/eco_edits.tcl flow/scripts/clock_mend.tcl $(ECO_SCRIPTS) \
	  $(TOP_SDC_FILES) $(RX_VIEW_FILES),$(FLOW_PNR_VARS) $(ECO_SETUP_MARGIN_chiton_top) $(ECO_HOLD_MARGIN_chiton_top) $(ECO_MAX_SLEW_chiton_top))

$(TOP_RESULTS)/7_eco.odb: $(TOP_RESULTS)/7_eco.odb.sha
	$(call flow_eco,chiton_top,$(TOP_RESULTS),$(TOP_SLOW_LIBS),$(TOP_FAST_LIBS))
	$(flow_record)

$(TOP_ECO_RESULTS)/6_final.gds.sha: $(TOP_RESULTS)/7_eco.odb flow-always
	$(call flow_stamp,$@,$(TOP_RESULTS)/7_eco.odb.sha $(TOP_RESULTS)/7_eco.odb $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc \
	  $(TOP_FLOW_FILES) $(RX_DIR)/final.gds.sha $(RX_DIR)/final.gds,$(FLOW_PNR_VARS) $(TOP_PARTITION))

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_final.gds.sha
	$(call flow_eco_finish,chiton_top,$(TOP_RESULTS),$(TOP_ECO_RESULTS),$(TOP_PARTITION))
	$(flow_record)

.PHONY: eco-rx eco-top
eco-rx: $(RX_ECO_RESULTS)/6_final.gds
eco-top: $(TOP_ECO_RESULTS)/6_final.gds

# own checks of the routed levels: clock insertion, skew and port registers; spare groups.
# The clock check runs in the place-and-route tool, since plain OpenROAD took over half an
# hour on the top.
FLOW_TECH_LEFS := $(FLOW_PLATFORM_DIR)/lef/sg13g2_tech.lef $(FLOW_PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(FLOW_PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
CLOCK_LIMIT := 0.3

# $(call flow_clock_case,CASE)
flow_clock_case = env CHECK_LEFS="$(FLOW_TECH_LEFS)" CHECK_LIBS="$(FLOW_STDCELL_SLOW)" CHECK_DEF=tests/cases/clock/$(1).def \
  CHECK_SDC=tests/cases/clock/$(1).sdc CHECK_LIMIT=$(CLOCK_LIMIT) CHECK_REPORT=$(FLOW_BUILD)/selftest/clock_$(1).txt \
  $(call flow_pnr_script,scripts/clock_check.tcl) > $(FLOW_BUILD)/selftest/clock_$(1).log 2>&1

# $(call flow_clock_check,LEVEL,LEFS,LIBS,LATENCIES,SPEF): on the routed layout's extraction at
# the slow corner, since placement estimates take the double-width trunks at the clock wire's
# resistance
define flow_clock_check
	env CHECK_LEFS="$(2)" CHECK_LIBS="$(3)" CHECK_VIEWS="$(4)" CHECK_SPEF=$(5) CHECK_DEF=$(FLOW_BUILD)/$(1)/final.def \
	  CHECK_SDC=constraints/$(1)/func.sdc CHECK_LIMIT=$(CLOCK_LIMIT) CHECK_REPORT=$(FLOW_BUILD)/$(1)/reports/clock_check.txt \
	  $(call flow_pnr_script,scripts/clock_check.tcl) > $(FLOW_BUILD)/$(1)/reports/clock_check.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(1)/reports/clock_check.log; exit 1; }
	cat $(FLOW_BUILD)/$(1)/reports/clock_check.txt
endef

.PHONY: check-clocks-rx check-clocks-top check-spares-rx check-spares-top
check-clocks-rx: $(RX_DIR)/final.def $(RX_LATENCY)
	$(call flow_clock_check,chiton_rx,$(FLOW_TECH_LEFS),$(RX_SLOW_LIBS),,$(RX_DIR)/latency_slow.spef)

check-clocks-top: $(TOP_DIR)/final.def $(RX_LATENCY)
	grep -q '^\*C_UNIT 1 PF$$' $(TOP_ECO_RESULTS)/6_final.spef || { echo "6_final.spef: no '*C_UNIT 1 PF' line to scale"; exit 1; }
	sed "s/^\*C_UNIT 1 PF$$/*C_UNIT $(RX_VIEW_C_UNIT_slow) PF/" $(TOP_ECO_RESULTS)/6_final.spef > $(TOP_DIR)/clock_slow.spef
	$(call flow_clock_check,chiton_top,$(FLOW_TECH_LEFS) $(RX_VIEWS_DIR)/chiton_rx.lef,$(TOP_SLOW_LIBS),$(RX_LATENCY),$(TOP_DIR)/clock_slow.spef)

check-spares-rx: $(RX_DIR)/final.def
	python3 scripts/check_spares.py $<

check-spares-top: $(TOP_DIR)/final.def
	python3 scripts/check_spares.py $<

# shapes off the drawing grid, cell by cell, outside the kit's SRAM cells
# each level's clk tree: the report of scripts/clock_tree_report.tcl on the routed layout's
# slow extraction, and its picture (trunk, buffers, gates, registers by arrival)
# $(call flow_clock_tree,LEVEL,LEFS,LIBS,SPEF,PICTURE_LEFS,SCALE)
define flow_clock_tree
	env CHECK_LEFS="$(2)" CHECK_LIBS="$(3)" CHECK_DEF=$(FLOW_BUILD)/$(1)/final.def CHECK_SDC=constraints/$(1)/func.sdc \
	  CHECK_SPEF=$(4) TREE_REPORT=$(FLOW_BUILD)/$(1)/reports/clock_tree.txt TREE_ARRIVALS=$(FLOW_BUILD)/$(1)/reports/clock_arrivals.txt \
	  $(call flow_pnr_script,scripts/clock_tree_report.tcl) > $(FLOW_BUILD)/$(1)/reports/clock_tree.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(1)/reports/clock_tree.log; exit 1; }
	mkdir -p doc/images
	python3 scripts/clock_picture.py --def $(FLOW_BUILD)/$(1)/final.def $(foreach lef,$(5),--lef $(lef)) \
	  --arrivals $(FLOW_BUILD)/$(1)/reports/clock_arrivals.txt --scale $(6) doc/images/$(1)_clock.png
endef

.PHONY: clock-trees
clock-trees: $(RX_DIR)/final.def $(RX_LATENCY) $(TOP_DIR)/final.def
	$(call flow_clock_tree,chiton_rx,$(FLOW_TECH_LEFS),$(RX_SLOW_LIBS),$(RX_DIR)/latency_slow.spef,$(FLOW_TECH_LEFS),1.0)
	sed "s/^\*C_UNIT 1 PF$$/*C_UNIT $(RX_VIEW_C_UNIT_slow) PF/" $(TOP_ECO_RESULTS)/6_final.spef > $(TOP_DIR)/clock_slow.spef
	$(call flow_clock_tree,chiton_top,$(FLOW_TECH_LEFS) $(RX_VIEWS_DIR)/chiton_rx.lef,$(TOP_SLOW_LIBS),$(TOP_DIR)/clock_slow.spef,$(FLOW_TECH_LEFS) $(RX_VIEWS_DIR)/chiton_rx.lef,2.0)

.PHONY: check-offgrid-top
check-offgrid-top: $(TOP_DIR)/final.gds
	$(PYTHON_EXE) scripts/check_offgrid.py $<

# decap in every gap that takes one; channels between the top's partitions
.PHONY: check-decap-rx check-decap-top
check-decap-rx: $(RX_DIR)/final.def
	python3 scripts/check_decap_channels.py $< --lef $(FLOW_PLATFORM_DIR)/lef/sg13g2_stdcell.lef

check-decap-top: $(TOP_DIR)/final.def
	python3 scripts/check_decap_channels.py $< --lef $(FLOW_PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --lef $(RX_VIEWS_DIR)/chiton_rx.lef --channel $(call top_setting,CHANNEL_WIDTH)

# each check must fail on its bad case, with the expected reason
.PHONY: check-selftest
check-selftest: check-floorplan-selftest
	mkdir -p $(FLOW_BUILD)/selftest
	if python3 scripts/check_spares.py tests/cases/spares/far_flop.def > $(FLOW_BUILD)/selftest/spares.log; then \
	  cat $(FLOW_BUILD)/selftest/spares.log; echo "the spare check passed a flop 684 um from its group"; exit 1; fi
	grep -q 'far lies 684.2 um' $(FLOW_BUILD)/selftest/spares.log
	if python3 scripts/check_decap_channels.py tests/cases/decap/wide_gaps.def --lef $(FLOW_PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --lef tests/cases/decap/partition.lef > $(FLOW_BUILD)/selftest/decap.log; then \
	  cat $(FLOW_BUILD)/selftest/decap.log; echo "the decap check passed a free gap and a wide channel"; exit 1; fi
	grep -q 'fill from x 1700.00 to 1701.92 um at y 30.24 um' $(FLOW_BUILD)/selftest/decap.log
	grep -q 'FAIL channel between u_rx0 and u_rx1: 40.00 um' $(FLOW_BUILD)/selftest/decap.log
	$(PYTHON_EXE) tests/cases/offgrid/make_case.py $(FLOW_BUILD)/selftest/offgrid.gds
	if $(PYTHON_EXE) scripts/check_offgrid.py $(FLOW_BUILD)/selftest/offgrid.gds > $(FLOW_BUILD)/selftest/offgrid.log; then \
	  cat $(FLOW_BUILD)/selftest/offgrid.log; echo "the off-grid check passed a box 2 nm off the grid"; exit 1; fi
	grep -q 'FAIL own_cell: 1 on 8/2' $(FLOW_BUILD)/selftest/offgrid.log
	grep -q 'kit  RM_IHPSG13_1P_case: 1 on 8/2' $(FLOW_BUILD)/selftest/offgrid.log
	if python3 scripts/check_floorplan.py --level chiton_top --config flow/chiton_top/config.mk \
	  --placed tests/cases/scan/no_lockup.def --only scan > $(FLOW_BUILD)/selftest/scan.log; then \
	  cat $(FLOW_BUILD)/selftest/scan.log; echo "the scan check passed a crossing without a lockup latch"; exit 1; fi
	grep -q 'first (clk) feeds second (axil_clk) without a lockup latch' $(FLOW_BUILD)/selftest/scan.log
	if $(call flow_clock_case,skewed); then \
	  cat $(FLOW_BUILD)/selftest/clock_skewed.txt; echo "the clock check passed a register 0.76 ns late"; exit 1; fi
	grep -q 'port register ff2 (q) is +0.755 ns' $(FLOW_BUILD)/selftest/clock_skewed.txt
	if $(call flow_clock_case,input_late); then \
	  cat $(FLOW_BUILD)/selftest/clock_input_late.txt; echo "the clock check passed an input register 0.96 ns late behind a scan mux"; exit 1; fi
	grep -q 'port register ff_input (d) is +0.963 ns' $(FLOW_BUILD)/selftest/clock_input_late.txt
	$(call flow_clock_case,scan_late) || { cat $(FLOW_BUILD)/selftest/clock_scan_late.txt; \
	  echo "the clock check counted a register that only scan_en, scan_in and rst_n reach"; exit 1; }
	grep -q 'port registers: 2, farthest' $(FLOW_BUILD)/selftest/clock_scan_late.txt
	grep -q 'reached by resets alone and not counted: 5' $(FLOW_BUILD)/selftest/clock_scan_late.txt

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
ci-flow: synth-rx place-rx equivalence-rx check-floorplan-rx
	$(MAKE) synth-top TOP_SYNTH_AFTER=

# pictures of the routed levels for the documentation, drawn by OpenROAD from the final DEFs
.PHONY: layout-pictures
layout-pictures: $(RX_DIR)/final.def $(TOP_DIR)/final.def
	mkdir -p doc/images
	env QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(FLOW_TECH_LEFS)" LAYOUT_DEF=$(RX_DIR)/final.def \
	  LAYOUT_PNG=doc/images/chiton_rx_routed.png LAYOUT_WIDTH=800 \
	  openroad -exit -no_init scripts/layout_picture.tcl > $(RX_DIR)/picture.log 2>&1 || { tail $(RX_DIR)/picture.log; exit 1; }
	env QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(FLOW_TECH_LEFS) $(RX_VIEWS_DIR)/chiton_rx.lef" LAYOUT_DEF=$(TOP_DIR)/final.def \
	  LAYOUT_PNG=doc/images/chiton_top_routed.png LAYOUT_WIDTH=480 \
	  openroad -exit -no_init scripts/layout_picture.tcl > $(TOP_DIR)/picture.log 2>&1 || { tail $(TOP_DIR)/picture.log; exit 1; }
	for level in chiton_rx chiton_top; do \
	  python3 scripts/cell_map.py --def $(FLOW_BUILD)/$$level/final.def $(foreach lef,$(FLOW_TECH_LEFS) $(RX_VIEWS_DIR)/chiton_rx.lef,--lef $(lef)) \
	    --scale $$(case $$level in chiton_rx) echo 1.0;; *) echo 2.5;; esac) doc/images/$${level}_cells.png || exit 1; \
	done

# static drop over each level from sign-off's IR output (VDD and VSS, full colour at 1.0% of
# 1.2 V at the top and 0.6% in the partition, their bars)
IR_SIGNOFF ?= build/signoff
IR_LEFS_chiton_rx := $(FLOW_PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
IR_LEFS_chiton_top := $(IR_LEFS_chiton_rx) $(RX_VIEWS_DIR)/chiton_rx.lef
IR_FULL_chiton_rx := 0.6
IR_FULL_chiton_top := 1.0

.PHONY: ir-pictures
ir-pictures:
	mkdir -p doc/images
	for level in chiton_rx chiton_top; do \
	  case $$level in chiton_rx) lefs="$(IR_LEFS_chiton_rx)"; full=$(IR_FULL_chiton_rx);; \
	    *) lefs="$(IR_LEFS_chiton_top)"; full=$(IR_FULL_chiton_top);; esac; \
	  for net in VDD VSS; do \
	    case $$net in VDD) supply=1.2;; *) supply=0;; esac; \
	    python3 scripts/ir_map.py --voltages $(IR_SIGNOFF)/$$level/ir/$$net.voltage.csv --supply $$supply \
	      --def $(FLOW_BUILD)/$$level/final.def $$(for lef in $$lefs; do echo --lef $$lef; done) --scale 4 --full $$full \
	      doc/images/$${level}_ir_$$(echo $$net | tr A-Z a-z).png || exit 1; \
	  done; \
	done

# the partition with the registers behind a clock gate drawn magenta, from sign-off's netlist,
# DEF and power run of the partition, with the power breakdown of that run beside it
.PHONY: power-pictures
power-pictures:
	mkdir -p doc/images
	python3 scripts/power_breakdown.py --power $(IR_SIGNOFF)/chiton_rx/power/instances.tsv \
	  --netlist $(IR_SIGNOFF)/chiton_rx/layout/final.v --def $(IR_SIGNOFF)/chiton_rx/layout/final.def \
	  --lib $(FLOW_PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --lib $(IR_SIGNOFF)/chiton_rx/power/macro0.lib \
	  --clock clk --activity $(IR_SIGNOFF)/chiton_rx/activity/activity.tcl --gated-list $(FLOW_BUILD)/chiton_rx/gated.txt \
	  --json $(FLOW_BUILD)/chiton_rx/power_breakdown.json --title chiton_rx > $(FLOW_BUILD)/chiton_rx/power_breakdown.txt
	python3 scripts/cell_map.py --def $(IR_SIGNOFF)/chiton_rx/layout/final.def $(foreach lef,$(FLOW_TECH_LEFS),--lef $(lef)) \
	  --scale 1.0 --mark $(FLOW_BUILD)/chiton_rx/gated.txt doc/images/chiton_rx_gated.png
