export DESIGN_NAME = stendal_hrc
export PLATFORM = sky130hd
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow

# run-time views written by flow/sram_views.sh
export SRAM_VIEWS ?= $(WORK_HOME)/sram
export SRAM_MASTER = sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/$(SRAM_MASTER).lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/$(SRAM_MASTER).lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_MASTER).gds

# corners
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE ?= $(FLOW_DIR)/flow.sdc
export SYNTH_HDL_FRONTEND = slang
# Without -noabc the generic ABC pass inside synth restructures the prefix
# adders into ripple chains (a 26-bit adder went from 11 to 32 levels). The
# speed script with the kit's adder cells then gives half the cells of the
# area script, which is what the channels between the SRAMs can route.
export ABC_AREA = 0
export SYNTH_ARGS = -flatten -noabc
export ABC_CLOCK_PERIOD_IN_PS = 13033
# enable flops have only the slow sedf* as scan twins, so enables stay in logic
export DONT_USE_CELLS = sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# floorplan
# At 45.5% by the specification's measure the channels between the SRAMs
# could not carry the wiring (runs r08 to r10). Global route trials with
# realistic layer adjustments left 10,679 overflows at 45.5%, 2,293 at 42%
# and 3 at 37.9%, so the outline is sized for 38%.
export FLOORPLAN_UTILIZATION = 38
export FLOORPLAN_ASPECT = 1.0
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export PIN_ORDER_FILE = $(FLOW_DIR)/pin_order.cfg
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_placement.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pin_placement.tcl
export SRAM_HALO_UM = 10
export CHANNEL_MOUTH_UM = 40
# soft blockages round each SRAM corner, this far beyond the halo
# (flow/tapcell.tcl)
export CORNER_KEEPOUT_UM = 20
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = met4

# placement
# Timing-driven global placement runs repair_design inside the placer, which
# did not finish its first pass in 25 minutes at 100,000 instances. The
# repair after global placement does the same work once.
export GPL_TIMING_DRIVEN = 0
# Without a cell named, buffer_ports takes the kit's delay cell
# clkdlybuf4s15_1. Hold at the ports is repaired after the clock tree like
# hold anywhere else, so the ports get an ordinary buffer.
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_2
export PLACE_DENSITY_LB_ADDON = 0.10
# Repair and the clock tree add most cells beside the flop-dense banks
# between the SRAM rows, where density rose from 0.45 after global
# placement to 0.71 (run r11). One site of padding on each side reserves
# room in global placement only, and the detailed route then converged in
# far fewer iterations (run r12).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
# scan_en and the bank resets get leaf buffers before repair_design, which
# otherwise spends most of the placement stage on them (flow/fanout_trees.tcl).
export PRE_RESIZE_TCL = $(FLOW_DIR)/fanout_trees.tcl
export FANOUT_TREE_MIN = 500
export FANOUT_TREE_LEAF = 40
export POST_RESIZE_TCL = $(FLOW_DIR)/global_connect.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl
# Repair buffers on nets that cross the notch are put inside it, up to 310 um
# from the nearest row, beyond the legalizer's default reach.
export DETAIL_PLACEMENT_ARGS = -max_displacement {600 600}
export SCAN_CHAINS = 8

# clock tree
# flow/cts.tcl builds the whole tree by hand, from the mux to the leaf
# gates, and hands the tree builder one single-sink net by -clk_nets,
# which it skips. Without that list the builder would buffer the tree
# again.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export CTS_ARGS =
# The delay cells that balance the tree and the timing repair follow in
# POST_CTS_TCL, once the SDC has been read again with propagated clocks,
# because the port budgets follow the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export FLOW_SDC_FILE = $(FLOW_DIR)/flow.sdc

# timing repair
# The kit clock gates and the clock mux carry no dont_touch, because the
# resizer then cannot buffer the nets into them (RSZ-3006). Gate cloning is
# off instead, so every leaf gate keeps its name and its generated clock.
export SKIP_GATE_CLONING = 1
export HOLD_SLACK_MARGIN = 0.05
# The constraints carry sign-off's derates already. The margin covers the
# difference between placement estimates and routed parasitics.
export SETUP_SLACK_MARGIN = 0.2

# global route
# Layer adjustments and the tie cell padding are set in the hook. Antenna
# repair runs in the POST hook, because the stock step takes no ratio margin.
export MIN_ROUTING_LAYER = met1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
# What overflow is left after the rip-up rounds goes to the detailed router
# (runs r08 and r09).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -allow_congestion -verbose
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antenna_repair.tcl
# Timing after global route is repaired by the ECO stage, one corner a
# session, for the reason given at the clock tree.
export SKIP_INCREMENTAL_REPAIR = 1

# detailed route
# flow/clock_lift.tcl lifts the clock tree's long guides onto met3 and met4
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/clock_lift.tcl
# The route stage's wires serve only the extraction of the ECO's first
# clock leaf balance, which removes them all, so the route stops after its
# seventh iteration and repairs no antennas. On run r22 the stage took
# 1 h 36 min: 48 minutes of detailed route, 24 of them after the seventh
# iteration with 1,137 violations left, and three antenna rounds. The ECO's
# last balance routes to the end and repairs antennas in up to five
# rounds.
export DETAILED_ROUTE_ARGS = -droute_end_iter 7 -drc_report_iter_step 10 -verbose 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

# finish
# Metal fill stays off. The kit's deck does not read fill, and the stock
# layer map streams its shapes to the wrong layers.
export USE_FILL = 0
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
