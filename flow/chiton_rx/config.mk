export DESIGN_NAME = chiton_rx
export DESIGN_NICKNAME = chiton_rx
export PLATFORM = ihp-sg13g2

# netlist and constraints come from the project's synthesis step
export VERILOG_FILES = $(FLOW_NETLIST)
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE = constraints/chiton_rx/func.sdc

# memories
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export DONT_USE_CELLS = sg13g2_IOPad*

# floorplan
# frozen outline: two memories side by side along the north edge with SRAM_GAP at each
# side and between them; the height is the whole number of rows nearest to 52% utilization
# of the synthesized area (171 rows, 0.519)
export FLOORPLAN_UTILIZATION = 0.52
export DIE_AREA = 0 0 1614.72 661.50
export CORE_AREA = 7.68 7.56 1607.04 653.94
export SRAM_GAP = 10.08
export CORE_EDGE = 7.56
export PRE_FLOORPLAN_TCL = flow/scripts/rx_outline.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export IO_CONSTRAINTS = flow/scripts/rx_pins.tcl
export MAKE_TRACKS = flow/scripts/tracks.tcl
export FASTROUTE_TCL = flow/scripts/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1

# macros and keep-outs
export MACRO_PLACEMENT_TCL = flow/scripts/rx_macros.tcl
export MACRO_PLACE_HALO = 10.08 11.34
export TAPCELL_TCL = flow/scripts/cut_rows.tcl
export ACCUM_BAND_DENSITY = 0.5

# power grid
export PDN_TCL = flow/scripts/rx_pdn.tcl
export POST_PDN_TCL = flow/scripts/rx_straps.tcl

# scan: eight chains in rows of the core, each entered and left at the east edge
export SCAN_CLOCK_ORDER = clk
export SCAN_STRIPES = rows
export SCAN_START = high
export SCAN_CHAIN_FILE = $(WORK_HOME)/scan_chains.txt

# spares
export SPARE_PITCH = 160
export SPARE_REACH = 140
export SPARE_SHARE = 0.0125
export SPARE_CLOCK = clk

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/post_skip_io.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/placed_checks.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/place_repair.tcl
export TNS_END_PERCENT = 100
export CHECK_SDC_FILES = constraints/chiton_rx/func.sdc constraints/chiton_rx/mbist.sdc constraints/chiton_rx/scan_shift.sdc constraints/chiton_rx/scan_capture.sdc

# clock tree and repair; the memories join the register tree after it is built. The
# cluster size is the fanout limit; the trunk's buffer distance, the leaves' slew aim and
# the skew bound are derived in the specification.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 1000
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -max_skew 0.1 -max_slew 0.18 -root_buf sg13g2_buf_16 -apply_ndr none
# memories join their tree this far ahead of the registers' mean clock arrival (ns)
export MEMORY_CLOCK_LEAD = 0.3
export PRE_CTS_TCL = flow/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/post_cts.tcl
export CLOCKED_SDC_FILE = constraints/chiton_rx/func.sdc
export HOLD_SLACK_MARGIN = 0.1

# routing; decap goes in before the router, plain fill after it
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_DETAIL_ROUTE_TCL = flow/scripts/decap.tcl
# the routed layout is extracted with the kit's cut resistances
export PRE_FINAL_REPORT_TCL = flow/scripts/kit_vias.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
