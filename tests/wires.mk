# vertical wires across cut lines of a column of the layout, run from the repository's root

WIRES_SELFTEST := $(FLOW_BUILD)/selftest/wires
WIRES_CASE := tests/cases/wires/column.def
WIRES_TECH_LEF := $(FLOW_PLATFORM_DIR)/lef/sg13g2_tech.lef
column_wires = python3 scripts/column_wires.py --lef $(WIRES_TECH_LEF) --x 40 80

# $(call wires_must_fail,NAME,ARGUMENTS,MESSAGE) passes when the script exits 1 with MESSAGE
define wires_must_fail
	$(column_wires) $(2) > $(WIRES_SELFTEST)/$(1).log 2>&1; status=$$?; cat $(WIRES_SELFTEST)/$(1).log; \
	if [ $$status -ne 1 ]; then echo "column_wires.py exited $$status on the $(1) case, not 1"; exit 1; fi
	grep -q '$(3)' $(WIRES_SELFTEST)/$(1).log
endef

# Between x 40 and 80 um the case's routes cross y 50 um with four nets in five segments on
# Metal2, two nets on Metal4 beside a 2 um strap and one on TopMetal1 beside 13 um of straps.
# At y 42 um the Metal2 count is four nets in four segments. The guide crosses y 50 um with
# three Metal2 boxes and one Metal4 box.
.PHONY: column-wires-selftest
column-wires-selftest:
	rm -rf $(WIRES_SELFTEST) && mkdir -p $(WIRES_SELFTEST)
	$(column_wires) --def $(WIRES_CASE) --y mid=50 42 --report $(WIRES_SELFTEST)/routes.txt > /dev/null
	cat $(WIRES_SELFTEST)/routes.txt
	grep -Eq '^Metal2 +0\.480 +83\.3 +0\.00 +0\.0 +83\.3 +4 +5 +6\.0$$' $(WIRES_SELFTEST)/routes.txt
	grep -Eq '^Metal2 +0\.480 +83\.3 +0\.00 +0\.0 +83\.3 +4 +4 +4\.8$$' $(WIRES_SELFTEST)/routes.txt
	grep -Eq '^Metal4 +0\.480 +83\.3 +2\.00 +4\.2 +79\.2 +2 +2 +2\.5$$' $(WIRES_SELFTEST)/routes.txt
	grep -Eq '^TopMetal1 +2\.280 +17\.5 +13\.00 +5\.7 +11\.8 +1 +1 +8\.4$$' $(WIRES_SELFTEST)/routes.txt
	grep -Eq '^all vertical +184\.2 +15\.00 +9\.9 +174\.3 +7 +8 +4\.6$$' $(WIRES_SELFTEST)/routes.txt

	$(column_wires) --def $(WIRES_CASE) --guide tests/cases/wires/column.guide --y 50 \
	  --report $(WIRES_SELFTEST)/guide.txt > /dev/null
	cat $(WIRES_SELFTEST)/guide.txt
	grep -Eq '^Metal2 +0\.480 +83\.3 +0\.00 +0\.0 +83\.3 +3 +3 +3\.6$$' $(WIRES_SELFTEST)/guide.txt
	grep -Eq '^Metal4 +0\.480 +83\.3 +2\.00 +4\.2 +79\.2 +1 +1 +1\.3$$' $(WIRES_SELFTEST)/guide.txt

	sed '/^NETS /,/^END NETS/d' $(WIRES_CASE) > $(WIRES_SELFTEST)/no_nets.def
	$(call wires_must_fail,no_nets,--def $(WIRES_SELFTEST)/no_nets.def --y 50,no NETS section)
	sed 's/ROUTED TopMetal1 (/ROUTED Metal9 (/' $(WIRES_CASE) > $(WIRES_SELFTEST)/metal9.def
	$(call wires_must_fail,metal9,--def $(WIRES_SELFTEST)/metal9.def --y 50,layer Metal9 of net n_g is not in the LEF)
	$(call wires_must_fail,no_crossing,--def $(WIRES_CASE) --y 95,no signal wire crosses any cut line)

# the top column between the channel east of the partitions and the core's east edge, cut
# at mid-height and across the middle of each readout buffer, in the routed layout and in
# the global router's guide
rx_setting = $(shell sed -n 's/^export $(1) = //p' flow/chiton_rx/config.mk)
WIRES_TOP_GEOMETRY = $(shell python3 -c 'import math; core = "$(call top_setting,CORE_AREA)".split(); \
  die = "$(call top_setting,DIE_AREA)".split(); rx = "$(call rx_setting,DIE_AREA)".split(); \
  strip = math.ceil($(call top_setting,PORT_STRIP) / 0.48) * 0.48; \
  left = float(core[0]) + strip + float(rx[2]) + $(call top_setting,CHANNEL_WIDTH); \
  half = 784.48 / 2 + $(call top_setting,BUFFER_EDGE_GAP); \
  print("--x %.2f %s --y mid=%.2f south_buffer=%.2f north_buffer=%.2f" % (left, core[2], float(die[3]) / 2, \
  float(core[1]) + half, float(core[3]) - half))')
WIRES_TOP_REPORTS := $(FLOW_BUILD)/chiton_top/reports

.PHONY: column-wires-top
column-wires-top:
	@mkdir -p $(WIRES_TOP_REPORTS)
	python3 scripts/column_wires.py --lef $(WIRES_TECH_LEF) --def $(FLOW_BUILD)/chiton_top/final.def $(WIRES_TOP_GEOMETRY) \
	  --report $(WIRES_TOP_REPORTS)/column_wires.txt
	python3 scripts/column_wires.py --lef $(WIRES_TECH_LEF) --def $(FLOW_BUILD)/chiton_top/final.def \
	  --guide $(FLOW_BUILD)/chiton_top/results/ihp-sg13g2/chiton_top/base/route.guide $(WIRES_TOP_GEOMETRY) \
	  --report $(WIRES_TOP_REPORTS)/column_wires_guide.txt
