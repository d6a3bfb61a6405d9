export DESIGN_NAME = aachen_ldc
export DESIGN_NICKNAME = aachen_ldc
export PLATFORM = asap7

LDC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export LDC_BUILD ?= $(LDC_ROOT)/build/flow
LDC_RTL_DIR ?= $(LDC_ROOT)/rtl
LDC_MACRO_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
LDC_MACRO_LIB = $(LDC_BUILD)/lib/fakeram_256x128.lib
export LDC_FLOW_DIR = $(LDC_ROOT)/flow

# SOURCES
export VERILOG_FILES = $(sort $(wildcard $(LDC_RTL_DIR)/*.sv))
export SDC_FILE = $(LDC_FLOW_DIR)/constraints/flow.sdc
export ADDITIONAL_LEFS = $(LDC_MACRO_LEF)
export ADDITIONAL_LIBS = $(LDC_MACRO_LIB)

# LIBRARIES AND CORNERS
# LVT comes first because it gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LDC_MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LDC_MACRO_LIB)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# No FSM recoding in either pass: a recoded state register has no partner
# in the RTL, so sign-off's rtl check cannot prove it or its fan-out. The
# flow's synthesis script runs its first, hierarchical pass without
# SYNTH_ARGS, so flow.mk writes a run-time copy whose first pass has -nofsm.
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_SCRIPT = $(LDC_BUILD)/synth/synth.tcl
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export POST_SYNTH_TCL = $(LDC_FLOW_DIR)/count_cells.tcl

# FLOORPLAN
# floorplan.py writes the die and core from the synthesized area.
-include $(LDC_BUILD)/floorplan.mk
export FOOTPRINT_TCL = $(LDC_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LDC_FLOW_DIR)/place_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(LDC_FLOW_DIR)/scan_swap.tcl
export TAPCELL_TCL = $(LDC_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(LDC_FLOW_DIR)/pdn.tcl

# PLACEMENT
# The routability mode is off. Its congestion target was never reached here,
# and each of its passes spread the design again from the first iteration,
# which took two thirds of the placement time. Global routing after
# placement reads the congestion instead.
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
# Fixed cells on half the sites below the bank row's middle spread the
# crossbar during global placement (crossbar_spread.tcl); place_finish.tcl
# removes them and stitches the scan chains.
export PRE_GLOBAL_PLACE_TCL = $(LDC_FLOW_DIR)/crossbar_spread.tcl
export POST_GLOBAL_PLACE_TCL = $(LDC_FLOW_DIR)/place_finish.tcl

# PLACEMENT REPAIR
# The placement stages drop the floorplan's tie settings from their
# environment, so repair_place.tcl reads them under names of its own.
export POST_RESIZE_TCL = $(LDC_FLOW_DIR)/repair_place.tcl
export LDC_TIELO = $(TIELO_CELL_AND_PORT)
export LDC_TIEHI = $(TIEHI_CELL_AND_PORT)
export LDC_TIE_SEPARATION = $(TIE_SEPARATION)
# Slew is repaired 15% below the limit: extraction read up to 459 ps on
# crossbar nets that the estimates had under 320 ps (run 010).
export SLEW_MARGIN = 15

# CLOCK TREE
# The tree is built without its own non-default rules and without timing
# repair. POST_CTS_TCL reads the SDC again with the tree built, repairs at
# both corners and then gives the trunk a double width and spacing rule.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
	-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export PRE_CTS_TCL = $(LDC_FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(LDC_FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LDC_SDC = $(SDC_FILE)
# Clock wires as extraction reads the routed trunk (run 011: M4 and M5
# with double spacing), in kohm/um and fF/um.
export LDC_CLOCK_WIRE_R = 0.0178
export LDC_CLOCK_WIRE_C = 0.117
# Setup and hold are repaired with margins, because the repairs see
# estimated parasitics and extraction reads slower: in run 010 setup closed
# at global route with +0.2 ps and read -13.0 ps extracted at SS, and hold,
# repaired to +10 ps, read -16.5 ps at FF.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 15

# ROUTING
export MAX_ROUTING_LAYER = M7
# Layer ranges and capacity of global routing (fastroute.tcl).
export FASTROUTE_TCL = $(LDC_FLOW_DIR)/fastroute.tcl

# ROUTE STAGES
# The global-route stage repairs setup only (route_prepare.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(LDC_FLOW_DIR)/route_prepare.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# DETAILED ROUTE ECO
# Repairs on the extracted routed design, in the route stage's session
# (eco_route.tcl). The margins are small, because the repairs now see the
# same parasitics as sign-off.
export POST_DETAIL_ROUTE_TCL = $(LDC_FLOW_DIR)/eco_route.tcl
export LDC_ECO_SLEW_MARGIN = 5
export LDC_ECO_SETUP_MARGIN = 5
export LDC_ECO_HOLD_MARGIN = 5
# Buffer that takes over the far half of a net's loads when sizing its
# driver cannot bring the extracted slew within the limit (eco_slew.tcl).
export LDC_ECO_SLEW_BUFFER = BUFx4f_ASAP7_75t_R
# core_clk skew at the slow and the fast corner that the balance by
# flavour changes aims at (eco_skew.tcl), 10 ps inside the specification's 80 ps for the
# difference between the ECO's extraction and sign-off's, and at most that
# many changes a pass.
export LDC_ECO_SKEW_CLOCK = core_clk
export LDC_ECO_SKEW_TARGET = 70
export LDC_ECO_SKEW_MOVES = 80
# Passes of repair and routing after the first extraction; each is skipped
# when the extraction before it reads nothing to repair.
export LDC_ECO_PASSES = 2

# FINISHING
# The flow's own drop analysis stops on M8 and M9, which have no
# resistance in the platform (PSM-0021). Sign-off computes the drop from
# the bumps, so the final report only extracts and times.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
