# ORFS settings for the Akeley-ASRC chip, one flat level with pad ring

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = akeley_asrc
export DESIGN_NICKNAME = akeley_asrc
export PLATFORM = ihp-sg13g2

SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/akeley_asrc_flow.sdc
# ORFS unsets SDC_FILE after synthesis; the floorplan hook reads it by this name.
export FLOW_SDC = $(SDC_FILE)

# Libraries: both corners carry the SRAM and the pad cells
# The SRAM's Liberty gives its output capacitance limit in farads (6.4e-14)
# under a pF unit, which stops repair_design (RSZ-0169). The flow reads a copy
# with 0.064 pF, which the top Makefile writes under WORK_HOME.
SRAM_LIB = $(WORK_HOME)/lib/$(SRAM)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_LIB)_slow_1p08V_125C.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(SRAM_LIB)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(SRAM_LIB)_fast_1p32V_m55C.lib

# Synthesis maps against the slow corner, which sets the clock.
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# The area script maps for delay here and gave faster logic on this kit than
# the speed script. ABC's buffers are removed at the floorplan and sized again
# by repair_design.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
# The lanes and the interpolator stay modules until the netlist is written,
# so that their cells carry the module path and placement can hold each one
# to its region (flow/regions.tcl). flow/synth_keep.tcl marks them.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl
export BACK_ADDER_MAP = $(FLOW_DIR)/back_adder_map.v
export DONT_USE_CELLS = sg13g2_IOPad*

# Floorplan
export FOOTPRINT_TCL = $(FLOW_DIR)/pad_ring.tcl
export DONT_BUFFER_PORTS = 1
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Core and die from the synthesized area (flow/floorplan_size.py)
-include $(FLOORPLAN_SIZE_FILE)

# Placement
export PLACE_DENSITY = 0.60
# Sign-off reads 12% more capacitance at the slow corner than the flow's final
# extraction, so the repair after placement keeps 20% of slew and load in hand.
# Global route sets its own margins (flow/global_route_layers.tcl).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/regions_off.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/read_registers.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# Clock tree: IHP's fanout limit of 8 binds the tree too
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 300
export PRE_CTS_TCL = $(FLOW_DIR)/cts_clocks.tcl

# Repair after the tree
# The stock repair after the tree sees the SDC as it was at placement, so it is
# skipped and flow/cts_repair.tcl reads the constraints again with the tree
# built. A hold margin of 0.03 ns left nothing at sign-off on this kit.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export ROUTE_SDC = $(SDC_FILE)
export CTS_HOLD_MARGIN = 0.03

# Global and detailed routing
# flow/global_route_layers.tcl sets the routing capacities, joins each pad
# port's two pins and takes the tree's NDRs off. Repair at global route mends
# the slew and load of the clock gates' enable nets, which run far once the
# gates are copied (3.9 ns of slew and -1.56 ns at the gating check in run
# r09), and the last hold misses at the SRAM inputs.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl
export SKIP_INCREMENTAL_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Fill
# Before the filler cells, flow/eco.tcl extracts the routed layout with the
# kit's rules and sign-off's corner spread, repairs slew, load, setup and hold
# on that view, and routes the chip again.
export PRE_FILLCELL_TCL = $(FLOW_DIR)/eco.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
