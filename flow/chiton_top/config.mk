export DESIGN_NAME = chiton_top
export DESIGN_NICKNAME = chiton_top
export PLATFORM = ihp-sg13g2

# netlist and constraints come from the project's synthesis step
export VERILOG_FILES = $(FLOW_NETLIST)
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE = constraints/chiton_top/func.sdc

# readout buffers and the hardened partitions
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
PARTITION = $(FLOW_PARTITION_DIR)/chiton_rx
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef $(PARTITION).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds $(FLOW_PARTITION_GDS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(PARTITION)_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(PARTITION)_fast.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(PARTITION)_typ.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export DONT_USE_CELLS = sg13g2_IOPad*

# floorplan: partitions in a column at the west, a channel, then the top's own column
export CHANNEL_WIDTH = 30.0
export PORT_STRIP = 15.36
export TOP_COLUMN_UTILIZATION = 0.36
export BUFFER_EDGE_GAP = 20.16
export CORE_EDGE = 20.16
# frozen outline: the partition column with its port strip and channel, and the top column
# (649.92 um), whose width is set by the vertical wires that cross its middle; the core
# holds the four partitions and three channels in whole rows
export DIE_AREA = 0 0 2335.20 2782.08
export CORE_AREA = 4.80 22.68 2315.04 2759.40
export PRE_FLOORPLAN_TCL = flow/scripts/top_outline.tcl
export POST_FLOORPLAN_TCL = flow/scripts/top_floorplan.tcl
export IO_CONSTRAINTS = flow/scripts/top_pins.tcl
export MAKE_TRACKS = flow/scripts/tracks.tcl
export FASTROUTE_TCL = flow/scripts/top_fastroute.tcl
export REMOVE_ABC_BUFFERS = 1

# keep-outs and placement regions
export MACRO_PLACEMENT_TCL = flow/scripts/top_keepouts.tcl
export MACRO_PLACE_HALO = 10.08 11.34
export TAPCELL_TCL = flow/scripts/cut_rows.tcl
export REGION_DENSITY = 0.45

# power grid; TopMetal2 strap pairs from the core's bottom edge, six to each partition
# and its channel, so that every partition sees them at the same heights
export TM2_STRAP_OFFSET = 25.2
export TM2_STRAP_WIDTH = 15.0
export TM2_STRAP_REPEATS = 6
export PDN_TCL = flow/scripts/top_pdn.tcl
export POST_PDN_TCL = flow/scripts/top_taps.tcl

# scan: a segment a column strip, south to north, then through the partitions from u_rx0
export SCAN_CLOCK_ORDER = jtag_tck axil_clk clk
export SCAN_STRIPES = columns
export SCAN_START = low
export SCAN_CHAIN_FILE = $(WORK_HOME)/scan_chains.txt

# spares
export SPARE_PITCH = 180
export SPARE_REACH = 140
export SPARE_SHARE = 0.017
export SPARE_CLOCK = clk

# placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/post_skip_io.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/placed_checks.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/top_place_repair.tcl
export TNS_END_PERCENT = 100
export CHECK_SDC_FILES = constraints/chiton_top/func.sdc constraints/chiton_top/mbist.sdc constraints/chiton_top/scan_shift.sdc constraints/chiton_top/scan_capture.sdc

# clock tree and repair; the readout buffers join the register tree after it is built.
# The settings are the partition's, derived in the specification.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 1000
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -max_skew 0.1 -max_slew 0.15 -root_buf sg13g2_buf_16 -apply_ndr none
# memories join their tree this far ahead of the registers' mean clock arrival (ns)
export MEMORY_CLOCK_LEAD = 0.3
export PRE_CTS_TCL = flow/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/top_post_cts.tcl
export CLOCKED_SDC_FILE = constraints/chiton_top/func.sdc
export HOLD_SLACK_MARGIN = 0.1
# the routed top missed setup by 7 ps on two result-queue endpoints with no margin
export SETUP_SLACK_MARGIN = 0.05

# routing; decap goes in before the router, plain fill after it
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/top_pre_grt.tcl
export PRE_FINAL_REPORT_TCL = flow/scripts/kit_vias.tcl
export PRE_DETAIL_ROUTE_TCL = flow/scripts/decap.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
