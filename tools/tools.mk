# synthesis, place and route, and equivalence: the commands of the tools that run them

ifndef FLOW_TOOLS_MK
FLOW_TOOLS_MK := 1

FLOW_PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_STDCELL_SLOW := $(FLOW_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FLOW_SRAM_SLOW := $(FLOW_PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
FLOW_THREADS := 8

# place and route runs the stock flow on laypnr
FLOW_PNR_EXE := /usr/local/bin/laypnr
FLOW_PNR_VARS := OPENROAD_EXE=$(FLOW_PNR_EXE) NUM_CORES=$(FLOW_THREADS)
flow_pnr_script = $(FLOW_PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) $(1)

# $(call flow_synthesize,TOP,OUT,SDC,BLACKBOXES,MACRO_LIBS,RTL,RESETS)
define flow_synthesize
	rm -rf $(2) && mkdir -p $(2)
	env TMPDIR=/tmp PLATFORM_DIR=$(FLOW_PLATFORM_DIR) SYNTH_TOP=$(1) SYNTH_OUT=$(2) \
	  SYNTH_SDC=$(3) SYNTH_SDC_DIR=/opt/signoff SYNTH_BLACKBOXES="$(4)" SYNTH_MACRO_LIBS="$(5)" \
	  SYNTH_RTL="$(6)" SYNTH_RESETS="$(7)" SYNTH_THREADS=$(FLOW_THREADS) \
	  gatesyn tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	awk -f tools/cell_summary.awk $(2)/cells.txt > $(2)/summary.txt
	cat $(2)/summary.txt
endef

# $(call flow_equivalence,TOP,RTL,MACRO_LIBS,NETLIST,FOLDER,CLOCKS,RESETS)
# eqcheck refuses links and inputs beside its job, so it runs in the real folder with
# its inputs one level down. RESETS (active low) are held for two ticks at the start, so
# the designs are compared from their reset.
define flow_equivalence
	rm -rf $(5) && mkdir -p $(5)/in
	cp $(4) $(5)/in/netlist.v
	env TMPDIR=/tmp gatesyn ref --top $(1) $(foreach lib,$(FLOW_STDCELL_SLOW) $(3),--lib $(lib)) \
	  -o $(5)/in/reference.v --findings $(5)/in/findings.txt $(2) > $(5)/ref.log 2>&1 || { tail -20 $(5)/ref.log; exit 1; }
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(FLOW_STDCELL_SLOW) $(3),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(eval) ,$(comma) ,$(6))]" \
	  "constants: {scan_en: 0}" \
	  $(if $(7),"reset: {$(subst =,: ,$(subst $(eval) ,$(comma) ,$(foreach reset,$(7),$(reset)=0)))}" "reset_cycles: 2") \
	  "supply_pins: {VDD: 1, VSS: 0}" \
	  "budget_wall_s: 1800" \
	  "threads: $(FLOW_THREADS)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(5)/job.yaml
	cd $$(realpath $(5)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
endef

comma := ,

endif
