# own post-layout checks, run from the repository's root, included or by make -f tests/checks.mk

include tools/checks_tools.mk

CHECK_DIR := build/checks
CHECK_RX_DIR := build/flow/chiton_rx
CHECK_TOP_DIR := build/flow/chiton_top
# both levels' final layouts are the ECO round's
CHECK_RX_RESULTS := $(CHECK_RX_DIR)/results/ihp-sg13g2/chiton_rx/eco
CHECK_TOP_RESULTS := $(CHECK_TOP_DIR)/results/ihp-sg13g2/chiton_top/base
CHECK_TOP_FINAL_RESULTS := $(CHECK_TOP_DIR)/results/ihp-sg13g2/chiton_top/eco
CHECK_TOP_CHAINS := $(CHECK_TOP_DIR)/scan_chains.txt
CHECK_PARTITIONS := u_rx0 u_rx1 u_rx2 u_rx3

# the top's checks take its final netlist. While the top is being routed, CHECK_TOP_STAGE=placed
# takes the placed one, whose chains are stitched, and CHECK_TOP_STAGE=synth the synthesized one,
# which has no chains and serves the memory test alone.
CHECK_TOP_STAGE ?= final
CHECK_TOP_STAGE_STEM_final := $(CHECK_TOP_FINAL_RESULTS)/6_final
CHECK_TOP_STAGE_STEM_placed := $(CHECK_TOP_RESULTS)/3_place
CHECK_TOP_STAGE_STEM_synth := $(CHECK_TOP_DIR)/synth

CHECK_RX_NETLIST = $(CHECK_DIR)/netlists/chiton_rx_final.v
CHECK_TOP_NETLIST = $(CHECK_DIR)/netlists/chiton_top_$(CHECK_TOP_STAGE).v

CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_CELLS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECK_SRAM_CORE := $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECK_SRAM := $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v

check_elapsed = echo "$(1): $$(( $$(date +%s) - $(2) )) s"

# netlists

# $(call check_netlist,STEM,NETLIST) takes STEM.v, or writes a netlist from STEM.odb
define check_netlist
	@mkdir -p $(dir $(2))
	@if [ -f $(1).v ]; then cp $(1).v $(2); \
	elif [ -f $(1).odb ]; then $(call check_write_netlist,$(1).odb,$(2)); \
	else echo "no $(1).v or $(1).odb"; exit 1; fi
	@echo "netlist $(2) from $(1)"
endef

.PHONY: check-netlist-rx check-netlist-top
check-netlist-rx:
	$(call check_netlist,$(CHECK_RX_RESULTS)/6_final,$(CHECK_RX_NETLIST))

check-netlist-top:
	@[ -n "$(CHECK_TOP_STAGE_STEM_$(CHECK_TOP_STAGE))" ] || { echo "CHECK_TOP_STAGE is final, placed or synth"; exit 1; }
	$(call check_netlist,$(CHECK_TOP_STAGE_STEM_$(CHECK_TOP_STAGE)),$(CHECK_TOP_NETLIST))

# $(call check_run,NAME,FILES,BENCH,WORD,SUMMARY,PLUSARGS) simulates and passes on exit 0 with
# the line 'WORD PASS'
define check_run
	@start=$$(date +%s); \
	$(call check_simulate,$(2),$(3),$(CHECK_DIR)/$(1)/sim.log,$(6)); status=$$?; \
	grep -E '$(5)' $(CHECK_DIR)/$(1)/sim.log; \
	$(call check_elapsed,$(1),$$start); \
	if [ $$status -eq 124 ]; then echo "$(1): timed out after $(CHECK_SIM_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -qx '$(4) PASS' $(CHECK_DIR)/$(1)/sim.log; then \
	  grep -i -E 'error|fatal' $(CHECK_DIR)/$(1)/sim.log | head -5; \
	  echo "$(1): failed (exit $$status), see $(CHECK_DIR)/$(1)/sim.log"; exit 1; fi
endef

# scan shift

# $(call check_scan,NAME,TOP,NETLISTS,CHAINS); the last netlist holds TOP
define check_scan
	@rm -rf $(CHECK_DIR)/$(1) && mkdir -p $(CHECK_DIR)/$(1)
	python3 tests/scan/scan_design.py --netlist $(lastword $(3)) --top $(2) $(4) --out $(CHECK_DIR)/$(1)/scan_design.svh
	@printf '%s\n' +define+FUNCTIONAL $(CHECK_CELLS) $(CHECK_SRAM_CORE) $(CHECK_SRAM) $(3) \
	  +incdir+$(CHECK_DIR)/$(1) tests/scan/scan_tb.sv > $(CHECK_DIR)/$(1)/files.f
	$(call check_run,$(1),$(CHECK_DIR)/$(1)/files.f,scan_tb,SCAN,^(chain [0-9]|captured|SCAN))
endef

.PHONY: check-scan-rx check-scan-top
check-scan-rx: check-netlist-rx
	$(call check_scan,scan_rx,chiton_rx,$(CHECK_RX_NETLIST),--chains $(CHECK_RX_DIR)/scan_chains.txt)

check-scan-top: check-netlist-rx check-netlist-top
	$(call check_scan,scan_top_$(CHECK_TOP_STAGE),chiton_top,$(CHECK_RX_NETLIST) $(CHECK_TOP_NETLIST),\
	  --chains $(CHECK_TOP_CHAINS) --partition-chains $(CHECK_RX_DIR)/scan_chains.txt)

# memory test

# $(call check_mbist,NAME,BENCH,NETLISTS,SRAM_MODEL,PLUSARGS)
define check_mbist
	@rm -rf $(CHECK_DIR)/$(1) && mkdir -p $(CHECK_DIR)/$(1)
	@printf '%s\n' +define+FUNCTIONAL $(CHECK_CELLS) $(CHECK_SRAM_CORE) $(4) $(3) tests/mbist/$(2).sv \
	  > $(CHECK_DIR)/$(1)/files.f
	$(call check_run,$(1),$(CHECK_DIR)/$(1)/files.f,$(2),MBIST,^(stuck|mbist_busy|MBIST|fault),$(5))
endef

.PHONY: check-mbist-rx check-mbist-top
check-mbist-rx: check-netlist-rx
	$(call check_mbist,mbist_rx,mbist_rx_tb,$(CHECK_RX_NETLIST),$(CHECK_SRAM))

check-mbist-top: check-netlist-rx check-netlist-top
	$(call check_mbist,mbist_top_$(CHECK_TOP_STAGE),mbist_top_tb,$(CHECK_RX_NETLIST) $(CHECK_TOP_NETLIST),$(CHECK_SRAM))

# flat timing

CHECK_MODES ?= func mbist scan_shift scan_capture
CHECK_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
CHECK_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
CHECK_LIBS_slow_1p08V_125C := $(CHECK_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(CHECK_LIB_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
CHECK_LIBS_fast_1p32V_m40C := $(CHECK_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(CHECK_LIB_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
CHECK_TIMING_TIMEOUT := 900
CHECK_RX_SDC_DIR ?= constraints/chiton_rx
CHECK_TOP_SDC_DIR ?= constraints/chiton_top

# a level's parasitics come from a sign-off run's folder where CHECK_SIGNOFF_RX or
# CHECK_SIGNOFF_TOP names one, one file a corner, else from the flow's own extraction
CHECK_SIGNOFF_RX ?=
CHECK_SIGNOFF_TOP ?=
check_spef = $(if $(strip $(2)),$(strip $(2))/parasitics/$(3).spef,$(strip $(1))/6_final.spef)

# $(call check_flat_session,NAME,TOP,NETLISTS,RESULTS,SIGNOFF_RUN,PARTITIONS,SDC_DIR,MODE,CORNER)
define check_flat_session
env FLAT_LIBS="$(CHECK_LIBS_$(9))" FLAT_NETLISTS="$(3)" FLAT_TOP=$(2) FLAT_SPEF=$(call check_spef,$(4),$(5),$(9)) \
  FLAT_PARTITIONS="$(6)" FLAT_PARTITION_SPEF=$(if $(6),$(call check_spef,$(CHECK_RX_RESULTS),$(CHECK_SIGNOFF_RX),$(9))) \
  FLAT_SDC=$(7)/$(8).sdc FLAT_MODE=$(8) FLAT_CORNER=$(9) FLAT_REPORT=$(CHECK_DIR)/$(1)/$(8)_$(9).txt \
  timeout $(CHECK_TIMING_TIMEOUT) sta -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl \
  > $(CHECK_DIR)/$(1)/$(8)_$(9).log 2>&1 &
endef

# each report begins: slack MODE CORNER setup WNS TNS hold WNS TNS unannotated COUNT
check_flat_summary = awk -v expected=$(words $(1)) ' \
  FNR == 1 { \
    seen++; \
    if (NF != 11 || $$1 != "slack" || $$4 != "setup" || $$7 != "hold" || $$10 != "unannotated") { \
      print FILENAME ": unparsed first line"; bad = 1; next } \
    printf "%-13s %-16s %9s %9s %9s %9s %11s\n", $$2, $$3, $$5, $$6, $$8, $$9, $$11; \
    if ($$5 < 0 || $$6 < 0 || $$8 < 0 || $$9 < 0 || $$11 > 0) bad = 1 } \
  END { if (seen != expected) { print "read " seen " of " expected " reports"; bad = 1 } exit bad }' $(1)

# $(call check_flat,NAME,TOP,NETLISTS,RESULTS,SIGNOFF_RUN,PARTITIONS,SDC_DIR) runs the sessions of
# one corner side by side, a mode each
define check_flat
	@rm -rf $(CHECK_DIR)/$(1) && mkdir -p $(CHECK_DIR)/$(1)
	@for file in $(3) $(foreach corner,$(CHECK_CORNERS),$(call check_spef,$(4),$(5),$(corner)) \
	  $(if $(6),$(call check_spef,$(CHECK_RX_RESULTS),$(CHECK_SIGNOFF_RX),$(corner)))) \
	  $(foreach mode,$(CHECK_MODES),$(7)/$(mode).sdc); do \
	  [ -f $$file ] || { echo "$(1): no $$file"; exit 1; }; done
	@start=$$(date +%s); failed=0; \
	$(foreach corner,$(CHECK_CORNERS),pids=""; \
	  $(foreach mode,$(CHECK_MODES),$(call check_flat_session,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(mode),$(corner)) \
	    pids="$$pids $$!";) \
	  for pid in $$pids; do wait $$pid || failed=1; done;) \
	$(call check_elapsed,$(1),$$start); \
	printf '%-13s %-16s %9s %9s %9s %9s %11s\n' mode corner setup_wns setup_tns hold_wns hold_tns unannotated; \
	$(call check_flat_summary,$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECK_DIR)/$(1)/$(mode)_$(corner).txt))); \
	summary=$$?; \
	antennas=$$(cat $(CHECK_DIR)/$(1)/*.log | grep 'not found' | grep -c -E 'ANTENNA_|partition_diode_'); \
	strays=$$(cat $(CHECK_DIR)/$(1)/*.log | grep 'not found' | grep -v -c -E 'ANTENNA_|partition_diode_'); \
	echo "parasitics naming antenna diodes (the router's and the partition edges'), which the netlists leave out: $$antennas; other names not found: $$strays"; \
	if [ $$failed -ne 0 ]; then echo "$(1): a session failed or timed out, see $(CHECK_DIR)/$(1)/*.log"; exit 1; fi; \
	if [ $$strays -ne 0 ] || [ $$summary -ne 0 ]; then echo "$(1): failed, see $(CHECK_DIR)/$(1)"; exit 1; fi
endef

.PHONY: flat-timing flat-timing-rx
flat-timing: check-netlist-rx check-netlist-top
	@[ "$(CHECK_TOP_STAGE)" = final ] || { echo "flat timing needs the top's final netlist and parasitics"; exit 1; }
	$(call check_flat,flat_top,chiton_top,$(CHECK_RX_NETLIST) $(CHECK_TOP_NETLIST),$(CHECK_TOP_FINAL_RESULTS),\
	  $(CHECK_SIGNOFF_TOP),$(CHECK_PARTITIONS),$(CHECK_TOP_SDC_DIR))

flat-timing-rx: check-netlist-rx
	$(call check_flat,flat_rx,chiton_rx,$(CHECK_RX_NETLIST),$(CHECK_RX_RESULTS),$(CHECK_SIGNOFF_RX),,$(CHECK_RX_SDC_DIR))

# self-test: each check must fail on its bad case, for the expected reason

CHECK_SELFTEST := $(CHECK_DIR)/selftest
CHECK_STUCK_SRAM := tests/cases/mbist/stuck_bit_sram.v

.PHONY: check-own-selftest selftest-scan-case selftest-mbist-rx-case selftest-mbist-top-case
selftest-scan-case:
	$(call check_scan,selftest/scan,scan_case,tests/cases/scan_shift/broken_link.v,\
	  --chains tests/cases/scan_shift/broken_link_chains.txt)

selftest-mbist-rx-case: check-netlist-rx
	$(call check_mbist,selftest/mbist_rx,mbist_rx_tb,$(CHECK_RX_NETLIST),$(CHECK_STUCK_SRAM),+stuck_sram=u_accum.u_ram_odd)

selftest-mbist-top-case: check-netlist-rx check-netlist-top
	$(call check_mbist,selftest/mbist_top,mbist_top_tb,$(CHECK_RX_NETLIST) $(CHECK_TOP_NETLIST),$(CHECK_STUCK_SRAM),\
	  +stuck_sram=u_rx2.u_accum.u_ram_odd)

# $(call check_must_fail,TARGET,EXPECTED,OVERRIDES)
define check_must_fail
	@mkdir -p $(CHECK_SELFTEST)
	@if $(MAKE) --no-print-directory -f tests/checks.mk $(1) $(3) > $(CHECK_SELFTEST)/$(1).log 2>&1; then \
	  cat $(CHECK_SELFTEST)/$(1).log; echo "$(1) passed a bad case"; exit 1; fi
	@grep -E -v '^(make|python3|netlist)' $(CHECK_SELFTEST)/$(1).log
	@grep -q -E '$(2)' $(CHECK_SELFTEST)/$(1).log || { echo "$(1) failed, but not with '$(2)'"; exit 1; }
	@echo "$(1): failed as expected"
endef

check-own-selftest:
	$(call check_must_fail,selftest-scan-case,SCAN MISMATCH load: chain 5 )
	$(call check_must_fail,selftest-mbist-rx-case,MBIST FAIL: mbist_fail is 1)
	$(call check_must_fail,selftest-mbist-top-case,fault in engine 2 \(u_rx2\))
	$(call check_must_fail,flat-timing-rx,^func +slow_1p08V_125C +-[0-9.]+ +-[0-9.]+,\
	  CHECK_DIR=$(CHECK_SELFTEST) CHECK_MODES=func CHECK_CORNERS=slow_1p08V_125C \
	  CHECK_RX_SDC_DIR=tests/cases/flat_timing/slow_path)

# current of each supply tap, summed from a sign-off run's IR files
CHECK_IR_DIR = $(or $(strip $(CHECK_SIGNOFF_TOP)),build/signoff/chiton_top)/ir

.PHONY: tap-currents tap-currents-selftest
tap-currents:
	@mkdir -p $(CHECK_DIR)
	python3 scripts/tap_currents.py --folder $(CHECK_IR_DIR) --net VDD --net VSS --report $(CHECK_DIR)/tap_currents.txt

# the sum must fail on a row that does not parse
tap-currents-selftest:
	@mkdir -p $(CHECK_DIR)
	if python3 scripts/tap_currents.py --folder tests/cases/taps --net VDD --report $(CHECK_DIR)/tap_case.txt \
	  > $(CHECK_DIR)/tap_case.log; then cat $(CHECK_DIR)/tap_case.log; echo "the tap sum passed a cut-short row"; exit 1; fi
	grep -q 'FAIL VDD.current.csv: unparsed row' $(CHECK_DIR)/tap_case.log
