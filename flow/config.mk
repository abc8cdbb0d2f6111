# Tigress-PB flow settings

export DESIGN_NAME = tigress_pb
export DESIGN_NICKNAME = tigress_pb
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
TEAM_SCRIPTS := $(FLOW_DIR)/scripts

# Sources and constraints
# The package goes first, since read_slang elaborates the files in the order given.
export VERILOG_FILES = $(if $(FLOW_VERILOG_FILES),$(FLOW_VERILOG_FILES),$(PROJECT_DIR)/rtl/tpb_pkg.sv $(filter-out %/tpb_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))))
export SDC_FILE = $(if $(FLOW_SDC),$(FLOW_SDC),$(PROJECT_DIR)/constraints/flow.sdc)
export TEAM_SDC_FILE = $(SDC_FILE)

# Macros
MACRO_NAMES = fakeram7_256x256 fakeram7_256x32 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners
# Synthesis maps at the slow corner, and every later stage times the slow and fast corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(TEAM_SCRIPTS)/layer_rc.tcl

# Synthesis
# Logic is mapped to LVT and RVT. The SLVT libraries are loaded for timing
# repair in placement and after the clock tree, and for the tree itself.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 0
# Drop the platform's adder map, which builds every wide compare and counter
# as a ripple of half adders, so that ABC chooses the structure for speed.
export ADDER_MAP_FILE =
# Skip Yosys's generic ABC pass, so that the mapping to the libraries is the
# only one and wide adders and compares keep the structure it chooses for speed.
export SYNTH_ARGS = -noabc
# Keep the last stage of each reset synchronizer apart from its copies.
export SYNTH_CANONICALIZE_TCL = $(TEAM_SCRIPTS)/keep_reset_synchronizers.tcl

# Floorplan
# The outline was fixed at RTL freeze, from the synthesized cell area at 48%
# utilization, and every later synthesis keeps it. The core's east edge lies on
# the last whole site of 0.054 um.
export DIE_AREA = 0 0 301.056 294.300
export CORE_AREA = 2.160 2.160 298.890 292.140
export PRE_FLOORPLAN_TCL = $(TEAM_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL = $(TEAM_SCRIPTS)/scan_swap.tcl
export FLOORPLAN_UTILIZATION = 0.48
# The wire-load repair at the floorplan gives way to timing-driven placement,
# which removes synthesis buffers anyway.
export REMOVE_ABC_BUFFERS = 1
export FLOORPLAN_ASPECT_MAX = 1.3
export MACRO_PLACEMENT_TCL = $(TEAM_SCRIPTS)/macro_place.tcl
export BANK_CHANNEL = 14
export LINK_CHANNEL = 6
export SOUTH_CHANNEL = 6
export CLOCK_GAP = 30
export NORTH_BAND = 16
export EDGE_BAND_MIN = 12
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export LANE_PERIOD_TRACKS = 96
export LANE_FIRST_TRACK = 32
export LANE_TRACKS = 32
export PDN_TCL = $(TEAM_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(TEAM_SCRIPTS)/lane_blockages.tcl
# M8 and M9 straps are as wide as the layers allow, since they carry no signal
# and the sign-off drop is measured from the bumps through them.
export PDN_STRAP_WIDTH = 2.0
# M8 carries each net every PDN_M8_PERIODS lane periods (empty: two) at
# PDN_M8_WIDTH um (empty: the strap width). With one period at 2 um on R26's
# routed layout, signoff's ir check gave VDD 1.51% and VSS 1.80%, against
# 2.57% and 3.12% with two (R29); R30 took one.
export PDN_M8_PERIODS = 1
export PDN_M8_WIDTH =
export PDN_PAIR_WIDTH = 0.216
export PDN_PAIR_OFFSET = 0.5

# Pins
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(TEAM_SCRIPTS)/pins.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TEAM_SCRIPTS)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(TEAM_SCRIPTS)/place_dont_use.tcl
export POST_GLOBAL_PLACE_TCL = $(TEAM_SCRIPTS)/supply_connect.tcl
export PRE_RESIZE_TCL = $(TEAM_SCRIPTS)/place_dont_use.tcl
export POST_DETAIL_PLACE_TCL = $(TEAM_SCRIPTS)/place_repair.tcl
# The placement's repair may first seat each input port buffer at its pin
# (PLACE_INPUT_BUFFERS_AT_PINS = 1), so that it drives the wire inward.
export PLACE_INPUT_BUFFERS_AT_PINS = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
# One site of padding on each side of every cell keeps an M2 track free between
# neighbours' pins: R20's first router pass found 61,926 violations, 17,478 of
# them M2 end-of-line keep-outs and 5,884 M2 shorts at cells placed edge to
# edge, and its first three passes took 2 h 14 min.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
# The flow's own placement report gives the figures, and the stock metrics
# take two minutes a stage.
export SKIP_REPORT_METRICS = 1

# Clock tree
# The hooks build the trunk and hang the macros on the tree, and the repair
# after the tree runs in the post hook, once the constraints know the tree.
export PRE_CTS_TCL = $(TEAM_SCRIPTS)/clock_tree.tcl
export POST_CTS_TCL = $(TEAM_SCRIPTS)/clock_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The trunk cell is kept out of the tree builder's buffer list, because the
# builder skips a net whose driver is one of its own buffers (CTS-0105).
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_SL
export CLOCK_TRUNK_STEP = 45
# Below the trunk the hook builds the core tree itself: each level cuts its
# sinks into this many equal groups, so every register and unit gate clone
# passes the same number of buffers of these cells. The tree builder's binary
# tree took nine buffers from the trunk to a register, 290 ps at SS on the
# placement estimate, and clocking the clones a level earlier than the
# registers cost their enables 100 ps of setup (R23). The nets of the first
# levels get the trunk's double-spacing rule.
export CLOCK_TREE_FANOUTS = 4 4 4 4 2
export CLOCK_TREE_GATE_FANOUTS =
export CLOCK_TREE_CELLS = BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
  BUFx12f_ASAP7_75t_SL
export CLOCK_TREE_WIDE_LEVELS = 2
# With CLOCK_TREE_WEIGHTED each level's groups hold equal numbers of
# registers, a unit gate clone counting for the registers behind it, and a
# leaf that would span more than CLOCK_TREE_LEAF_SPAN um is cut into leaves
# of their own under the same parent. CLOCK_TREE_REGISTER_CELL puts the
# registers of a leaf behind a buffer in place of the clones' gate delay.
# Together (1, 20 and BUFx4) they took R26's port registers over 47.1 ps
# from the mean from 580 to 108 at global route, but setup there from met to
# -22.5 ps at the egress gate enables (R27), which the enable settings
# below cured at global route (R28). On R30's routed wires the tree gave
# 336.2 to 544.8 ps at SS and 208.6 ps of skew (R26: 303.0 to 460.5 and
# 157.5): equal register counts left the levels' loads unequal. R31 takes
# R26's tree again (0, 0 and none).
export CLOCK_TREE_WEIGHTED = 0
export CLOCK_TREE_LEAF_SPAN = 0
export CLOCK_TREE_REGISTER_CELL =
# Leaves of clones alone (1) did not show a gain on R23's trial tree T11.
export CLOCK_TREE_SPLIT_LEAVES = 0
# With CLOCK_TREE_UPSIZE_CELL set, each tree buffer from the given level down
# whose net spans more than the given half-perimeter in um takes that cell.
# In trial R33 (BUFx16f, level 2, 40 um: 29 buffers) the latest branch's
# steps on the global route's parasitics moved by 0.6 to 5 ps, since its
# long nets are slow by their wires, not by their drivers; it is off.
export CLOCK_TREE_UPSIZE_CELL =
export CLOCK_TREE_UPSIZE_LEVEL = 2
export CLOCK_TREE_UPSIZE_SPAN = 40
# Each unit gate is cloned so that no gate drives more than this many
# registers, spread over no more than this half-perimeter in um, and each
# drives its group without a buffer.
export CLOCK_GATE_SINKS = 16
export CLOCK_GATE_SPAN = 20
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_SL
# A buffer of this cell drives each group of gate enable and scan enable pins.
export CLOCK_GATE_ENABLE_CELL = BUFx6f_ASAP7_75t_SL
# The first level of those buffers groups pins over this half-perimeter in um
# (empty: CLOCK_GATE_SPAN). On R26's placement 60 took the enable buffers
# from 1,954 to 797 and the worst gate enable slack after the tree's repair
# from -52.3 to -44.8 ps.
export CLOCK_GATE_ENABLE_SPAN = 60
# With 1, each enable tree's top buffer stands at the net's driver.
export CLOCK_GATE_ENABLE_AT_DRIVER = 1
export CLOCK_SWITCH_GATE_CELL = ICGx4_ASAP7_75t_SL
export CLOCK_SWITCH_OR_CELL = OR3x4_ASAP7_75t_SL
export CLOCK_PORT_CELL = BUFx12f_ASAP7_75t_SL
# Each macro has a clock buffer of its own, fed from the tree net within reach
# whose arrival is the lead ahead of the registers' mean (design review R13);
# the buffer's delay is a first guess in ps, which the hook then corrects.
export CLOCK_MACRO_LEAD = 40
export CLOCK_MACRO_REACH = 60
export CLOCK_MACRO_CELL = BUFx8_ASAP7_75t_SL
export CLOCK_MACRO_BUFFER_DELAY = 20
# With CLOCK_MACRO_TAP_CELL set, the macro buffers that share a tree net hang
# on one buffer of that cell beside the net's driver. Trial R33 (with the
# upsizing below) did not narrow the tree on the global route, so it is off.
export CLOCK_MACRO_TAP_CELL =
# With CLOCK_GATE_DELAY_CELL set, a unit gate clone whose enable still
# misses setup after the tree's setup repair gets buffers of that cell ahead
# of its clock pin, one for each CLOCK_GATE_DELAY_STEP ps of the miss, at
# most CLOCK_GATE_DELAY_MAX, within its registers' own setup slack.
export CLOCK_GATE_DELAY_CELL = BUFx4_ASAP7_75t_SL
export CLOCK_GATE_DELAY_STEP = 18
export CLOCK_GATE_DELAY_MAX = 3
# With CLOCK_LEAF_BALANCE_CELL set, each leaf buffer of the core tree whose
# registers arrive earlier than the given percentile of the leaves gets a
# chain of these buffers ahead of it, one for each step in ps that it is
# early, at most the given number. On R31's placement (trial R32) BUFx4,
# the 90th percentile, 20 ps and 8 took the leaves' spread on the placement
# estimate from 317.4-436.7 to 376.2-436.7 ps with 1,121 buffers, but on the
# global route's parasitics the skew fell only from 137.2 to 124.2 ps while
# the insertion rose from 325.7-462.9 to 364.8-489.0 ps and setup before
# the route's repair from -219.4 ps (TNS -37.3 ns) to -241.5 ps (TNS
# -96.0 ns), so it stays off.
export CLOCK_LEAF_BALANCE_CELL =
export CLOCK_LEAF_BALANCE_PERCENTILE = 90
export CLOCK_LEAF_BALANCE_STEP = 20
export CLOCK_LEAF_BALANCE_MAX = 8
# Delay cells ahead of the low branch's running-status synchronizer, whose
# hold in func100 missed by 100.5 ps at FF on R26 (design review R51). On
# R26's tree two of them met it by 8.8 ps at FF on the placement estimate,
# which read that path 13 ps better than the routed check did; each adds
# about 50 ps at FF and 120 ps at SS, against a crossing bound of 941 ps.
# R30 took three.
export CLOCK_RUNNING_PAD_CELL = HB4xp67_ASAP7_75t_R
export CLOCK_RUNNING_PAD_COUNT = 3
# A chain of these buffers at the APB clock mux brings the APB registers'
# arrival under scan_clk to the core's; the step is the first guess of one
# buffer's delay at SS, in ps, and the chain is then sized by measurement.
export CLOCK_BALANCE_CELL = BUFx4_ASAP7_75t_SL
export CLOCK_BALANCE_STEP = 20
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
export CTS_SETUP_REPAIR = 1
export CTS_SETUP_TNS_PERCENT = 100
# The tree's hold repair may add delay cells up to this share of the cells.
# R42's tree (16f0395) reached the limit at 5% (RSZ-0060) after 7,550 cells,
# 4,733 of them on scan inputs, with hold at FF still at -41.9 ps on 93
# endpoints.
export CTS_HOLD_BUFFER_PERCENT = 7

# Global route
# The look-ahead route after placement (make groute) and the route after the
# tree share the capacity settings. Twenty rounds of congestion repair keep the
# look-ahead near half an hour at 100,000 cells, and the overflow left after
# them is what its map shows. Over the macros, which block M1 to M4, M6 is the
# only horizontal layer, and the bank buses overflowed it there with a quarter
# of every layer held back (R10). The upper layers carry long straight runs
# with few pins, so they keep back less than the pin layers. M2, where the
# cells' pins are reached, keeps back half: R20's global route used 29% of
# M2, and its detailed route's first pass found 62,000 violations, most of
# them M2 end-of-line keep-outs (17,478) and shorts where pins are reached;
# R30's and R31's first passes (58,244 violations, and 28,748 at 60%) ran
# with M2 at 32.7% and 32.5%, while M4 to M7 stayed under 28%. Without
# the resistance-aware layer assignment below, this setting cost setup: a
# fresh route of R31's global route database read -289.6 ps at SS with it
# (519 endpoints) against -147.9 ps (137) with a quarter held back; with that
# assignment it read -10.0 ps (12 endpoints) against -25.0 ps (36).
export GROUTE_ADJUSTMENTS = M2 0.50 M3 0.35 M4 0.25 M5 0.15 M6 0.10 M7 0.10
export GROUTE_CONGESTION_ITERATIONS = 20
# The route assigns layers by resistance on the nets that time worst
# (global_route -resistance_aware), in the stage after the tree and in its
# incremental routes. A probe routed R31's global route database again, with
# the layer settings of R31: without it setup read -147.9 ps at SS (137
# endpoints, TNS -4.0 ns) and hold -4.5 ps at FF; with it -25.0 ps (36
# endpoints, TNS -0.25 ns) and -0.7 ps. The misses there lay on repair
# buffers that drive long nets on the resistive lower layers.
export ENABLE_RESISTANCE_AWARE = 1
export PRE_GLOBAL_ROUTE_TCL = $(TEAM_SCRIPTS)/route_layers.tcl
# After the route's own repairs, slew and capacitance are repaired once more,
# so that no hold delay cell is left driving a long wire (R30's worst path).
export POST_GLOBAL_ROUTE_TCL = $(TEAM_SCRIPTS)/groute_repair.tcl
# Clock nets may use M4 to M7. With the clock held to M5 and M6, the 3,700
# leaf nets of the tree overflowed those layers and the router did not
# settle, so only the trunk and the first tree levels keep their spacing rule.
export CLOCK_ROUTING_LAYERS = M4-M7
# Repair slew, setup and hold on the global route's parasitics. On R23's tree
# T4 the gate enable buffer trees missed setup by 377 ps once routed globally;
# this repair buffered 429 nets and left -6.5 ps of setup and met hold, in
# 66 minutes.
export SKIP_INCREMENTAL_REPAIR = 0
# A margin in percent under Liberty's slew and capacitance limits for this
# repair, set in the route's layer hook: R26's extracted wires put 174 pins
# over the slew limit at SS that the repair had met on its estimate. R27 took
# 20 (344 buffers on 222 nets), and so did R30 (413 buffers on 252 nets).
export GROUTE_SLEW_MARGIN = 20
# The global route's setup repairs take this share of the failing endpoints,
# worst first, in place of the placement's 100. Over all of them R42's repair
# made 19 moves a minute on 2,307 endpoints and was stopped after 1 h 46 min
# at -52.2 ps, and R40's took 2 h 51 min.
export GROUTE_TNS_END_PERCENT = 10
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route
# At 115,000 cells each of the router's first three passes takes about 40
# minutes on eight threads and the whole router about 43 GB (R18). Antennas
# are repaired after the global route, so one round of repair after the
# detailed route is allowed, since each round reruns the router's first passes.
# The router stops after sixteen passes; what violations remain then stand in
# the run record and in sign-off's routing check.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1
export DETAILED_ROUTE_END_ITERATION = 16

# Routed-database change
# Each repair runs on the extracted wires of the detailed route: slew and
# capacitance first, then setup at SS, then hold at FF with the HB cells free,
# within a share of new cells. Slew and capacitance keep a 10% margin and
# setup 10 ps, since the new and changed nets are timed without wires until
# they are routed. Hold gets a 10 ps margin, since sign-off read 4.6 ps (R20)
# and 6.5 ps (R25) worse hold at FF than this stage's own extraction, and up
# to 5% new cells, about four delay cells for each endpoint that missed.
# R21 turned the repairs on, on a copy of R20, and the detailed route of its
# 5,065 changed nets found two million violations in its first pass; that
# stage extracted the wires in the session that wrote its database, which so
# lost the router's 224,218 patches (R22), and the extraction now has a
# session of its own. On R26 the change routed clean (1,323 nets, 47
# minutes), but its slew repair took HB delay cells for wire buffers and setup
# fell from -90.3 to -270.7 ps, so the stage now bars them until the hold
# repair. A second try so fell to -121.8 ps: its hold repair put a delay cell
# on a port net that also feeds the gate enables, timing the changed nets
# without wires. On R30 the hold repair kept a setup margin of its own, and
# the three repairs together changed 1,072 nets, whose detailed route stopped
# once on a pin without access (DRT-1231) and then left 423 violations from
# its fourth to its sixteenth pass (runs/r30_full_pass.rst). The repairs stay
# off until a try routes clean and gains on a routed database; the stage
# then only reports, renames and writes, as for R26's and R30's layouts.
export ECO_DESIGN_REPAIR = 0
export ECO_SETUP_REPAIR = 0
export ECO_HOLD_REPAIR = 0
export ECO_SLEW_MARGIN = 10
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 10
# Setup slack that the hold repair leaves on the paths that it delays.
export ECO_HOLD_SETUP_MARGIN = 20
export ECO_HOLD_BUFFER_PERCENT = 5
# Rounds of the change's detailed route: each round after the first takes the
# wires off the signal nets that the last round's markers name and routes
# them again, for R30's stall at 423 markers. The change's legalization now
# also keeps the flow's site of padding beside each new cell. Neither has run
# on a routed database yet.
export ECO_ROUTE_ROUNDS = 3

# Finish
export USE_FILL = 0
# After the fill step, connect the supply pins that the global connections
# skipped on do-not-touch cells (R30's three running-status pad cells), and
# fail on any supply pin still open.
export POST_DENSITY_FILL_TCL = $(TEAM_SCRIPTS)/supply_final.tcl
