export KEELSON_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export KEELSON_FLOW = $(KEELSON_ROOT)/flow
export KEELSON_BUILD ?= $(KEELSON_ROOT)/build/flow

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = keelson
export DESIGN_NICKNAME = keelson
export NUM_CORES ?= 4

PLATFORM_LIB = $(FLOW_HOME)/platforms/$(PLATFORM)
SRAM = RM_IHPSG13_1P_256x48_c2_bm_bist

# SOURCES
# RTL_FILES comes from flow/flow.mk: packages first, then the rest of rtl/.
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(KEELSON_ROOT)/constraints/keelson_func.sdc
export KEELSON_SDC = $(SDC_FILE)

# LIBRARIES
# Setting FOOTPRINT_TCL makes the platform add the I/O cells and bond pads too. The
# SRAM views are run-time copies (flow/flow.mk) whose A_DOUT max_capacitance reads
# 0.064 pF for the kit's 6.4e-14, which stops repair (RSZ-0169).
export ADDITIONAL_LEFS = $(PLATFORM_LIB)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_LIB)/gds/$(SRAM).gds
export SLOW_LIB_FILES = $(PLATFORM_LIB)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_LIB)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(KEELSON_BUILD)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_LIB)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_LIB)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(KEELSON_BUILD)/lib/$(SRAM)_fast_1p32V_m55C.lib
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# flow/synth.tcl keeps the copies, their units, the voters, the ring and the TAP as
# modules; every other module is flattened into its parent.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_CANONICALIZE_TCL = $(KEELSON_FLOW)/synth.tcl
export SYNTH_MINIMUM_KEEP_SIZE = 100000000
export SYNTH_HIER_SEPARATOR = /
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7518

# Plain flops are limited to sg13g2_dfrbpq_1, which swaps pin for pin to the scan
# flop sg13g2_sdfrbpq_1. Pads are never used as logic.
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2

# FLOORPLAN
# DIE_AREA and CORE_AREA follow from the synthesized area (flow/outline.tcl).
-include $(KEELSON_BUILD)/outline.mk
export FOOTPRINT_TCL = $(KEELSON_FLOW)/pads.tcl
export PRE_FLOORPLAN_TCL = $(KEELSON_FLOW)/preserve.tcl
export POST_FLOORPLAN_TCL = $(KEELSON_FLOW)/floorplan.tcl
export REMOVE_ABC_BUFFERS = 1
export DONT_BUFFER_PORTS = 1
export POST_MACRO_PLACE_TCL = $(KEELSON_FLOW)/clock_cells.tcl
export TAPCELL_TCL = $(KEELSON_FLOW)/rows.tcl
export PDN_TCL = $(KEELSON_FLOW)/pdn.tcl
export POST_PDN_TCL = $(KEELSON_FLOW)/pad_straps.tcl
export MAKE_TRACKS = $(KEELSON_FLOW)/tracks.tcl

# PLACEMENT
# At 0.70 the placer packed each band's cells into the middle two thirds of its width and
# left both ends empty, and a global route at an adjustment of 0.3 overflowed by 52,663
# there (t18); at 0.55 the cells fill the bands and the overflow is 19,362 (t19), for the
# same placed slack within the spread between placements.
export PLACE_DENSITY = 0.55
# Timing-driven mode pulls the long nets of the copies together: with it the worst
# slack before repair was -6.2 ns against -14.2 ns. Routability inflation left the
# shared cells outside the bands no room to converge (GPL-0307), so congestion is
# read after placement.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(KEELSON_FLOW)/place_resets.tcl

# The cells outside the bands spread through narrow strips and channels, where the
# stock step (1.05) made the top-level region diverge at an overflow of about 0.3
# (GPL-0307). Global placement stops at 0.3 and legalization takes it from there.
export MAX_PLACE_STEP_COEF = 1.02
export GLOBAL_PLACEMENT_ARGS = -overflow 0.3

# The scan chains are stitched in placement order once global placement ends, ahead
# of repair and legalization.
export POST_GLOBAL_PLACE_TCL = $(KEELSON_FLOW)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(KEELSON_FLOW)/resize_slew.tcl
export PRE_DETAIL_PLACE_TCL = $(KEELSON_FLOW)/fence_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(KEELSON_FLOW)/place_repair.tcl
export PLACE_TIMING_REPAIR ?= 1

# CLOCK TREE
# The tree is built by flow/cts.tcl only below the hand cells of keelson_clocks, on the
# nets that flow/clock_nets.tcl lists, and trimmed in a stage of its own. Timing repair
# waits for the trim.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export TRIM_TYP_LIB_FILES = $(PLATFORM_LIB)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                            $(PLATFORM_LIB)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                            $(PLATFORM_LIB)/lib/$(SRAM)_typ_1p20V_25C.lib
export HOLD_SLACK_MARGIN = 0.05
export POST_CTS_SETUP_ITERATIONS = 300

# Gate cloning leaves a cloned clock gate without its clock pin.
export SKIP_GATE_CLONING = 1

# ROUTING
# flow/global_route.tcl sets the layer adjustments and the SRAM antenna diodes ahead of
# global routing, since the placer would read adjustments set in FASTROUTE_TCL too.
# Repair at global route is left out while setup misses by nanoseconds: it would run
# for hours.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SKIP_INCREMENTAL_REPAIR = 1
# Whatever overflow is left after 15 rounds goes to the detailed router and the
# report. In r07a five rounds left 3,423 of overflow in 12 minutes, 15 rounds 800 in 40;
# the detailed router clears less overflow in an hour than the global router in half
# an hour, so the longer one is kept. The IMEM block's gaps need the real fix.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -allow_congestion -verbose
# Detailed routing (flow/detail_route.tcl, after flow/route_nets.tcl) is bounded, and the
# leftover violations go to the report and to sign-off's DRC. The end iteration counts
# from 0, so 1 allows two rounds: r11's first round took 3 h 24 min at 12 threads and
# left 435,514 violations, 290,000 of them shorts on Metal2 and Metal3, and its second
# was stopped. A routed database waits for the congestion fix.
export DETAILED_ROUTE_END_ITERATION = 1
# Antennas are repaired after global routing and again after detailed routing, where
# each round also reroutes in detail within the same bound. On the tree of 87ffe7f at
# four threads, with no overflow left, the global route found 576 violating nets, and
# its three rounds took 3.6, 1.9 and 2.0 minutes: 414 jumpers and 462 diodes left one,
# for 0.03 ns of WNS and 33 ns of TNS.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# FINISHING
# Decap cells placed after routing break spacing to the wires, so the rows are
# filled with plain fill cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
