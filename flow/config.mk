export DESIGN_NAME = chubut_fhbb
export PLATFORM    = ihp-sg13g2

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_JSON ?= $(ROOT)/design.json

export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export WORK_HOME = $(ROOT)/build/flow/orfs
export NUM_CORES = 4

# design sources and constraints
export VERILOG_FILES = $(shell cd $(ROOT) && $(PYTHON_EXE) -c 'import json, os, sys; print(" ".join(os.path.abspath(f) for f in json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export SDC_FILE = $(ROOT)/constraints/chubut_fhbb.func.sdc

# kit views, SRAM included
export SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Repair from global route on inserts buffers of drive 4 or more only. With
# sg13g2_buf_1 allowed, timing repair at global route strung 29 of them on one
# net (3.2 ns).
export REPAIR_DONT_USE = sg13g2_buf_1 sg13g2_buf_2

# floorplan
# The outline was frozen with the RTL: 52% starting utilization of the
# scan-replaced netlist on a 3:2 die, on a 0.96 um step.
export DIE_AREA = 0 0 2172.96 1448.64
export CORE_AREA = 20 20 2152.96 1428.64
export MACRO_PIN_HALO = 4
export MACRO_EDGE_HALO = 10
export SRAM_ROW_GAP = 7.56
export CHANNEL_DENSITY = 40
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export TIE_SEPARATION = 5

# scan
export SCAN_CHAINS_CORE = 8
export SCAN_CHAINS_CFG = 1
export SCAN_BIN_HEIGHT = 40

# power grid
export PDN_RAIL_WIDTH = 0.44
export PDN_TOP_WIDTH = 2.2
export PDN_TOP_PITCH = 75.6
export PDN_TOP_OFFSET = 13.6
export PDN_MACRO_WIDTH = 2.0
export PDN_MACRO_PITCH = 20.0
export PDN_MACRO_OFFSET = 10.0

# placement
export PLACE_DENSITY = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export PORT_BUFFER = sg13g2_buf_4

# clock tree
export CLOCK_GATE_CELLS = sg13g2_slgcp_1
export CTS_WIRE_LAYERS = Metal4 Metal5
export CTS_MIN_BAND = 50
export CTS_TRUNK_OFFSET = 10
export CTS_TRUNK_BUFFER = sg13g2_buf_16
export CTS_SPINE_TAPS = 8
export CTS_ROOT_BUFFER = sg13g2_buf_8
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
# the fanout limit of 8 in the kit's Liberty binds the clock nets too
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
# widest spread (x plus y) of the sinks of one buffer below a clock gate
export CTS_GATED_SPAN = 120
export CTS_BUF_DISTANCE = 200
export CTS_BALANCE_BUFFER = sg13g2_buf_4
export CTS_BALANCE_ROUNDS = 8
export CTS_BALANCE_STEP = 0.15
export CTS_SINK_SLEW_AIM = 0.15
# The tree stage estimates wires from placement. The routed latest sinks came
# out up to 0.15 ns later than estimated (trial on cca271c's placement with
# gated trees split by band), so the stage aims 0.27 ns under the
# specification's skew limit of 0.6 ns.
export CTS_SKEW_TARGET = 0.33
# a leaf within the skew limit gets no delay buffer where one of its sinks
# launches a path with less setup slack than this
export CTS_SKEW_LIMIT = 0.36
export CTS_LAUNCH_SLACK = 0.4
export SETUP_REPAIR_TNS = 100
export HOLD_SLACK_MARGIN = 0.05

# routing
export MIN_CLOCK_ROUTING_LAYER = Metal4
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export ANTENNA_DIODE = sg13g2_antennanp
# farthest diode that counts as beside an SRAM pin or a gate behind an output
export MACRO_DIODE_REACH = 60
export ANTENNA_PASSES = 5
# repair at global route leaves room for the detours of detailed routing
export ROUTE_SLEW_MARGIN = 20
export ROUTE_CAP_MARGIN = 20
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# repair on the routed database, at every sign-off corner
export ECO_CORNERS = slow typ fast
export ECO_HOLD_MARGIN = 0.02
# On the band-split trial, lane 2's multiplier path started with 0.73 ns in a
# launch flop (sg13g2_sdfrbpq_2, its largest size) at 0.54 ns of slew into a
# 166 fF net.
export ECO_PATH_SLEW = 0.5
export ECO_CAP_SHARE = 0.9
# useful skew: slack that a delayed clock leaf must leave on its own paths
export ECO_SKEW_SLACK = 0.4
# The delay buffer (about 0.15 ns) can take the other inputs of a leaf's
# sinks below ECO_HOLD_MARGIN; the hold repair of the same round mends them.
# At 0.15 ns, lane 2's two leaves stayed early (0.149 and 0.135 ns of hold
# at scan inputs) and setup missed by 0.054 ns in make signoff of 9c69f0d.
export ECO_SKEW_HOLD = 0.10
# skew over every sink that the repair stage holds on extracted parasitics,
# under the specification's 0.6 ns, and the stage delay over which a tree
# buffer above a late sink is sized up
export ECO_SKEW_WINDOW = 0.55
export ECO_SKEW_STAGE = 0.25
# the stage delay over which a tree buffer above a failing launch may be
# sized up, for about 0.07 ns or more
export ECO_LAUNCH_STAGE = 0.15
export ECO_ANTENNA_PASSES = 3
