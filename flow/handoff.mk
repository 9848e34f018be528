# hand-off to integration

HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := slow typ fast
HANDOFF_LEVELS := chiton_rx chiton_top
HANDOFF_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
HANDOFF_LIBS_slow := $(FLOW_STDCELL_SLOW) $(FLOW_SRAM_SLOW)
HANDOFF_LIBS_typ := $(FLOW_PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(FLOW_PLATFORM_DIR)/lib/$(HANDOFF_SRAM)_typ_1p20V_25C.lib
HANDOFF_LIBS_fast := $(RX_FAST_LIBS)

# the final databases; the views are made from these files alone, so that no rule here
# can start a level's flow again
HANDOFF_FINAL_chiton_rx := $(RX_ECO_RESULTS)/6_final
HANDOFF_FINAL_chiton_top := $(TOP_ECO_RESULTS)/6_final
HANDOFF_GDS_chiton_rx := $(RX_DIR)/final.gds
HANDOFF_GDS_chiton_top := $(TOP_DIR)/final.gds

HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level).gds $(HANDOFF)/$(level).lef $(HANDOFF)/$(level).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).lib $(HANDOFF)/$(level)_$(corner).spef) \
  $(foreach mode,$(FLOW_MODES),$(HANDOFF)/constraints/$(level)/$(mode).sdc))

.PHONY: handoff handoff-views handoff-check handoff-check-selftest
handoff: final-rx final-top
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory handoff-views && $(MAKE) --no-print-directory handoff-check-selftest \
	  && $(MAKE) --no-print-directory handoff-check; status=$$?; \
	echo "handoff: $$(( $$(date +%s) - start )) s"; exit $$status

handoff-views: $(HANDOFF_VIEWS)
	@commit=$$(git describe --always --dirty) && cd $(HANDOFF) && { \
	  echo "target handoff"; \
	  echo "commit $$commit"; \
	  echo; \
	  find . -path ./work -prune -o -type f ! -name MANIFEST.txt ! -name check_report.txt -printf '%P\n' | sort | \
	    while read -r file; do \
	      printf '%-40s %12d %s\n' "$$file" "$$(stat -c %s "$$file")" "$$(sha256sum "$$file" | cut -d' ' -f1)"; \
	    done; \
	  echo; \
	  echo "# layout hashes: SHA-256 of each GDS with the dates of its headers zeroed (scripts/gds_layout_hash.py)"; \
	  for file in *.gds; do \
	    printf 'layout %-33s %s\n' "$$file" "$$(python3 $(CURDIR)/scripts/gds_layout_hash.py "$$file" | cut -d' ' -f1)"; \
	  done; \
	} > MANIFEST.txt
	cat $(HANDOFF)/MANIFEST.txt

# a GDS has a rule of the flow behind it, so it is copied when its content changes,
# which a stamp of its hash tells
$(HANDOFF_WORK)/%_gds.sha: flow-always
	$(call flow_stamp,$@,$(HANDOFF_GDS_$*),$*)

.SECONDARY: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/$(level)_gds.sha)

$(HANDOFF)/%.gds: $(HANDOFF_WORK)/%_gds.sha
	cp $(HANDOFF_GDS_$*) $@

$(HANDOFF)/chiton_rx.v: $(HANDOFF_FINAL_chiton_rx).v
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/chiton_top.v: $(HANDOFF_FINAL_chiton_top).v
	@mkdir -p $(HANDOFF)
	cp $< $@

# the partition's abstract and views are the ones the top was built with
$(HANDOFF)/chiton_rx.lef: $(RX_VIEWS_DIR)/chiton_rx.lef
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/chiton_rx_%.lib: $(RX_VIEWS_DIR)/chiton_rx_%.lib
	@mkdir -p $(HANDOFF)
	cp $< $@

# parasitics of each corner, with the capacitance scaled as for the partition's views
# $(call handoff_spef,LEVEL,CORNER,OUT)
define handoff_spef
	@mkdir -p $(HANDOFF)
	grep -q '^\*C_UNIT 1 PF$$' $(HANDOFF_FINAL_$(1)).spef || { echo "$(HANDOFF_FINAL_$(1)).spef: no '*C_UNIT 1 PF' line to scale"; exit 1; }
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(RX_VIEW_C_UNIT_$(2)) PF/' $(HANDOFF_FINAL_$(1)).spef > $(3)
endef

$(HANDOFF)/chiton_rx_%.spef: $(HANDOFF_FINAL_chiton_rx).spef
	$(call handoff_spef,chiton_rx,$*,$@)

$(HANDOFF)/chiton_top_%.spef: $(HANDOFF_FINAL_chiton_top).spef
	$(call handoff_spef,chiton_top,$*,$@)

# the top's views, a session a corner, from its constraints without the driving cells and
# the case analysis, as the partition's were written
$(HANDOFF_WORK)/chiton_top_model.sdc: $(HANDOFF_FINAL_chiton_top).sdc
	@mkdir -p $(HANDOFF_WORK)
	grep -v -e '^set_driving_cell' -e '^set_case_analysis' $< > $@

$(HANDOFF)/chiton_top_%.lib: $(HANDOFF_FINAL_chiton_top).odb $(HANDOFF_WORK)/chiton_top_model.sdc $(HANDOFF)/chiton_top_%.spef \
  $(HANDOFF)/chiton_rx_%.lib scripts/views_timing.tcl
	env VIEWS_LIBS="$(HANDOFF_LIBS_$*) $(HANDOFF)/chiton_rx_$*.lib" VIEWS_ODB=$(HANDOFF_FINAL_chiton_top).odb \
	  VIEWS_SDC=$(HANDOFF_WORK)/chiton_top_model.sdc VIEWS_SPEF=$(HANDOFF)/chiton_top_$*.spef VIEWS_CELL=chiton_top \
	  VIEWS_LIB=$@ VIEWS_PORTS=$(HANDOFF_WORK)/chiton_top_$*.ports \
	  $(call flow_pnr_script,scripts/views_timing.tcl) > $(HANDOFF_WORK)/chiton_top_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/chiton_top_$*.log; exit 1; }

$(HANDOFF)/chiton_top.lef: $(HANDOFF_FINAL_chiton_top).odb scripts/views_abstract.tcl
	@mkdir -p $(HANDOFF_WORK)
	env VIEWS_ODB=$< VIEWS_LEF=$@ $(call flow_pnr_script,scripts/views_abstract.tcl) > $(HANDOFF_WORK)/chiton_top_lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/chiton_top_lef.log; exit 1; }

# each mode's constraints written out whole, with the port budgets measured on the final
# layout as the flow measured the functional mode's
$(HANDOFF)/constraints/chiton_rx/%.sdc: constraints/chiton_rx/%.sdc $(RX_SDC_FILES) $(HANDOFF_FINAL_chiton_rx).odb \
  $(HANDOFF_FINAL_chiton_rx).spef scripts/views_sdc.tcl
	@mkdir -p $(dir $@) $(HANDOFF_WORK)
	env VIEWS_LIBS="$(HANDOFF_LIBS_slow)" VIEWS_ODB=$(HANDOFF_FINAL_chiton_rx).odb VIEWS_SPEF=$(HANDOFF_FINAL_chiton_rx).spef \
	  VIEWS_MODE_SDC=$< VIEWS_OUT=$@ $(call flow_pnr_script,scripts/views_sdc.tcl) > $(HANDOFF_WORK)/chiton_rx_$*_sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/chiton_rx_$*_sdc.log; exit 1; }

$(HANDOFF)/constraints/chiton_top/%.sdc: constraints/chiton_top/%.sdc $(TOP_SDC_FILES) $(HANDOFF_FINAL_chiton_top).odb \
  $(HANDOFF_FINAL_chiton_top).spef $(HANDOFF)/chiton_rx_slow.lib scripts/views_sdc.tcl
	@mkdir -p $(dir $@) $(HANDOFF_WORK)
	env VIEWS_LIBS="$(HANDOFF_LIBS_slow) $(HANDOFF)/chiton_rx_slow.lib" VIEWS_ODB=$(HANDOFF_FINAL_chiton_top).odb \
	  VIEWS_SPEF=$(HANDOFF_FINAL_chiton_top).spef VIEWS_MODE_SDC=$< VIEWS_OUT=$@ \
	  $(call flow_pnr_script,scripts/views_sdc.tcl) > $(HANDOFF_WORK)/chiton_top_$*_sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/chiton_top_$*_sdc.log; exit 1; }

# read-back: every view in a fresh session, judged by handoff_check.py. It builds nothing,
# so a missing view fails it. A session that fails leaves its description unwritten, and
# the judge reports that.
HANDOFF_CHECK := $(HANDOFF_WORK)/check
HANDOFF_TECH_LEF := $(FLOW_PLATFORM_DIR)/lef/sg13g2_tech.lef

handoff-check:
	@rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)
	@start=$$(date +%s); \
	$(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF)/chiton_top.gds --top chiton_top --count chiton_rx --count $(HANDOFF_SRAM) \
	  --out $(HANDOFF_CHECK)/chiton_top_gds.txt > $(HANDOFF_CHECK)/chiton_top_gds.log 2>&1 || tail -5 $(HANDOFF_CHECK)/chiton_top_gds.log; \
	$(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF)/chiton_rx.gds --top chiton_rx --count $(HANDOFF_SRAM) \
	  --out $(HANDOFF_CHECK)/chiton_rx_gds.txt > $(HANDOFF_CHECK)/chiton_rx_gds.log 2>&1 || tail -5 $(HANDOFF_CHECK)/chiton_rx_gds.log; \
	echo "layouts read: $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); \
	for level in $(HANDOFF_LEVELS); do \
	  env HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_LEF=$(HANDOFF)/$$level.lef HANDOFF_CELL=$$level \
	    HANDOFF_OUT=$(HANDOFF_CHECK)/$${level}_lef.txt $(call flow_pnr_script,scripts/handoff_lef.tcl) \
	    > $(HANDOFF_CHECK)/$${level}_lef.log 2>&1 || tail -5 $(HANDOFF_CHECK)/$${level}_lef.log; \
	done; \
	echo "abstracts read: $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); \
	for corner in $(HANDOFF_CORNERS); do \
	  env HANDOFF_LIB=$(HANDOFF)/chiton_rx_$$corner.lib HANDOFF_CELL=chiton_rx HANDOFF_OUT=$(HANDOFF_CHECK)/chiton_rx_$${corner}_lib.txt \
	    $(call flow_pnr_script,scripts/handoff_liberty.tcl) > $(HANDOFF_CHECK)/chiton_rx_$${corner}_lib.log 2>&1 \
	    || tail -5 $(HANDOFF_CHECK)/chiton_rx_$${corner}_lib.log; \
	  $(PYTHON_EXE) scripts/handoff_wrapper.py --netlist $(HANDOFF)/chiton_top.v --cell chiton_top \
	    --sdc $(HANDOFF_WORK)/chiton_top_model.sdc --ports $(HANDOFF_WORK)/chiton_top_$$corner.ports \
	    --verilog $(HANDOFF_CHECK)/model_$$corner.v --out-sdc $(HANDOFF_CHECK)/model_$$corner.sdc; \
	  env HANDOFF_LIB=$(HANDOFF)/chiton_top_$$corner.lib HANDOFF_CELL=chiton_top HANDOFF_OUT=$(HANDOFF_CHECK)/chiton_top_$${corner}_lib.txt \
	    HANDOFF_WRAPPER=$(HANDOFF_CHECK)/model_$$corner.v HANDOFF_WRAPPER_SDC=$(HANDOFF_CHECK)/model_$$corner.sdc \
	    HANDOFF_PORTS=$(HANDOFF_WORK)/chiton_top_$$corner.ports \
	    $(call flow_pnr_script,scripts/handoff_liberty.tcl) > $(HANDOFF_CHECK)/chiton_top_$${corner}_lib.log 2>&1 \
	    || tail -5 $(HANDOFF_CHECK)/chiton_top_$${corner}_lib.log; \
	done; \
	echo "timing views read: $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); \
	env HANDOFF_LIBS="$(HANDOFF_LIBS_slow)" HANDOFF_NETLIST=$(HANDOFF)/chiton_rx.v HANDOFF_CELL=chiton_rx \
	  HANDOFF_SPEFS="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/chiton_rx_$(corner).spef)" \
	  HANDOFF_SDCS="$(foreach mode,$(FLOW_MODES),$(HANDOFF)/constraints/chiton_rx/$(mode).sdc)" \
	  HANDOFF_OUT=$(HANDOFF_CHECK)/chiton_rx_netlist.txt $(call flow_pnr_script,scripts/handoff_netlist.tcl) \
	  > $(HANDOFF_CHECK)/chiton_rx_netlist.log 2>&1 || tail -5 $(HANDOFF_CHECK)/chiton_rx_netlist.log; \
	env HANDOFF_LIBS="$(HANDOFF_LIBS_slow) $(HANDOFF)/chiton_rx_slow.lib" HANDOFF_NETLIST=$(HANDOFF)/chiton_top.v HANDOFF_CELL=chiton_top \
	  HANDOFF_SPEFS="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/chiton_top_$(corner).spef)" \
	  HANDOFF_SDCS="$(foreach mode,$(FLOW_MODES),$(HANDOFF)/constraints/chiton_top/$(mode).sdc)" \
	  HANDOFF_OUT=$(HANDOFF_CHECK)/chiton_top_netlist.txt $(call flow_pnr_script,scripts/handoff_netlist.tcl) \
	  > $(HANDOFF_CHECK)/chiton_top_netlist.log 2>&1 || tail -5 $(HANDOFF_CHECK)/chiton_top_netlist.log; \
	echo "netlists, parasitics and constraints read: $$(( $$(date +%s) - start )) s"
	python3 scripts/handoff_check.py --report $(HANDOFF)/check_report.txt \
	  $(foreach view,$(HANDOFF_VIEWS) $(HANDOFF)/MANIFEST.txt,--expect $(view)) \
	  $(foreach level,$(HANDOFF_LEVELS),--lef $(HANDOFF_CHECK)/$(level)_lef.txt:$(level)) \
	  --sources chiton_top:signoff/chiton_top.toml \
	  --gds $(HANDOFF_CHECK)/chiton_top_gds.txt:chiton_top:chiton_rx=4,$(HANDOFF_SRAM)=10 \
	  --gds $(HANDOFF_CHECK)/chiton_rx_gds.txt:chiton_rx:$(HANDOFF_SRAM)=2 \
	  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
	    --liberty $(HANDOFF_CHECK)/$(level)_$(corner)_lib.txt:$(HANDOFF)/$(level)_$(corner).lib:$(corner))) \
	  $(foreach level,$(HANDOFF_LEVELS),--netlist $(HANDOFF_CHECK)/$(level)_netlist.txt:3:4) \
	  $(foreach corner,$(HANDOFF_CORNERS),--compare $(HANDOFF_WORK)/chiton_top_$(corner).ports:$(HANDOFF_CHECK)/chiton_top_$(corner)_lib.txt:$(corner))

# the read-back must fail on an abstract without supply pins
handoff-check-selftest:
	@mkdir -p $(FLOW_BUILD)/selftest
	env HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_LEF=tests/cases/handoff/no_supply.lef HANDOFF_CELL=chiton_top \
	  HANDOFF_OUT=$(FLOW_BUILD)/selftest/handoff_lef.txt $(call flow_pnr_script,scripts/handoff_lef.tcl) \
	  > $(FLOW_BUILD)/selftest/handoff_lef.log 2>&1 || { tail -5 $(FLOW_BUILD)/selftest/handoff_lef.log; exit 1; }
	if python3 scripts/handoff_check.py --report $(FLOW_BUILD)/selftest/handoff.txt \
	  --lef $(FLOW_BUILD)/selftest/handoff_lef.txt:chiton_top --sources chiton_top:signoff/chiton_top.toml \
	  > $(FLOW_BUILD)/selftest/handoff.log; then \
	  cat $(FLOW_BUILD)/selftest/handoff.log; echo "the read-back passed an abstract without supply pins"; exit 1; fi
	cat $(FLOW_BUILD)/selftest/handoff.log
	grep -q 'FAIL abstract of chiton_top has no VDD pin of use POWER' $(FLOW_BUILD)/selftest/handoff.log
	grep -q 'FAIL abstract of chiton_top: no VSS pin on TopMetal2 at (1716.16, 16.02)' $(FLOW_BUILD)/selftest/handoff.log
