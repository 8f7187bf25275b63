# ------------------------------------------------------------------
# config.mk   Eider-RS top level, flow settings
# ------------------------------------------------------------------
EIDER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

# ========================= Design ==================================
export PLATFORM        = asap7
export DESIGN_NAME     = eider_rs
export DESIGN_NICKNAME = eider_rs

# The tile is a hardened macro. Synthesis takes its ports from its
# Liberty view and keeps it a black box, so the tile RTL is not read.
export VERILOG_FILES = $(EIDER_ROOT)/rtl/eider_pkg.sv \
                       $(sort $(wildcard $(EIDER_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(EIDER_ROOT)/rtl/top/*.sv))
export SDC_FILE      = $(EIDER_ROOT)/constraints/eider_rs.sdc
export ABSTRACT_SDC  = $(EIDER_ROOT)/constraints/eider_rs_abstract.sdc

# ========================= Tile views ==============================
# The top is built and signed off on the routed tile's views, and
# merges the routed tile's layout. The views after the tile's clock
# tree (build/eider_tile/cts_views, 'make tile-cts-views') let the top
# start beside the tile's route, but their clock latency is not the
# routed tile's, and a top tree balanced to them misses hold on the
# routed views. The placed tile's views suit only synthesis and
# placement: their clock pin loads every register, and a tree balanced
# to them is 1 ns late.
# TILE_VIEWS_DIR and TILE_GDS name other views on make's command line.
export TILE_VIEWS_DIR   ?= $(EIDER_ROOT)/build/eider_tile/views
# Floorplan and placement time the tiles by their view after the tile's
# clock tree. On the routed view the top's global placement did not
# converge (9,197 iterations at overflow 0.58, -3.7 ns after 39,835
# repair buffers, run P18), and on the clock-tree view it did.
export TILE_PLACE_LIB   ?= $(EIDER_ROOT)/build/eider_tile/cts_views/eider_tile_SS.lib
export TILE_GDS         ?= $(EIDER_ROOT)/build/eider_tile/final/6_final.gds
export TILE_LEF         ?= $(TILE_VIEWS_DIR)/eider_tile.lef
export TILE_LIB_SLOW    ?= $(TILE_VIEWS_DIR)/eider_tile_SS.lib
export TILE_LIB_TYPICAL ?= $(TILE_VIEWS_DIR)/eider_tile_TT.lib
export TILE_LIB_FAST    ?= $(TILE_VIEWS_DIR)/eider_tile_FF.lib

# ========================= Synthesis ===============================
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 1176
export CORNER                  = WC
export ASAP7_USE_VT            = LVT SLVT

# RVT cells appear only where named: the port driver of the
# constraints and the clock gate of the RTL.
export ADDITIONAL_LEFS = $(TILE_LEF) \
                         $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_LIBS = $(TILE_LIB_SLOW) \
                         $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                         $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# The platform overwrites DONT_USE_CELLS, so the make rules pass this
# list on the command line. DFFHQx4 has no scan twin. RVT cells only
# drive the ports in the constraints, and stand in the RTL as the clock
# gates and the scan lock-up latches. The shared stage scripts
# read the list under the tile's name.
export TOP_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                       DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7* \
                       *_ASAP7_75t_R
export TILE_DONT_USE = $(TOP_DONT_USE)

# ========================= Floorplan ===============================
# Sizes in um. The tile size comes from its LEF.
export STRAP_PITCH      = 5.4
# M7 strap pairs, from the core's corner (grid.tcl); the pins of the
# north and south edges stand between them.
export M7_STRAP_OFFSET  = 2.700
export M7_STRAP_WIDTH   = 0.544
export M7_STRAP_SPACING = 0.096
export TILE_CHANNEL     = 6.0
export TILE_CHANNEL_MAX = 10.0
export TILE_HALO        = 2.0
# At 62.1 um the global route filled M2, M4 and M6 to 80-100 % over
# most of the spine's length (doc/floorplan.rst, section 3.2).
export SPINE_HEIGHT     = 83.7
export DIE_MARGIN       = 2.0
export RENAME_SPAN      = 160.0

# The rename ports and each column's file ports are spread evenly, in
# groups, over their edge. A column's 438 file ports then take about a
# third of the M7 tracks that the straps leave over a tile.
export PORT_GROUPS      = 10
export REGION_DENSITY   = 0.5
export REGION_MIN_WIDTH = 20.0
# Side (um) of the square region at the spine's centre for the cycle
# bits and the cancel union (floorplan.tcl).
export LOOKUP_REGION_SIDE = 12.0
export LOOKUP_CELLS       = u_load/cycle_bit* u_ready_table/cancel_late_q*

# ========================= Taps and scan ===========================
export TAP_DISTANCE     = 25
export SCAN_ENABLE_PORT = scan_en

# ========================= Placement ===============================
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# In the 83.7 um spine the placer diverged (GPL-0307) at 0.45, and at
# 0.40 on the routed tile's views, at 64 % overflow, with the default
# net weights and with a maximum weight of 1.5. A density penalty that
# grows more slowly (a maximum phi coefficient of 1.03) placed it.
export PLACE_DENSITY     = 0.40
export PLACE_OPTIONS     = -max_phi_coef 1.03
export READY_TABLE_PADDING = 2
export DISPATCH_PADDING    = 1
# Repeater of the planned buses, one per tile column (buses.tcl). A
# repeater drives the next one 124.2 um on and the pins of its column's
# two tiles, whose views give 6 to 33 fF a pin: in P12b a BUFx6f drove
# 75 to 112 fF and took up to 212 ps at SS on the lookup's outputs.
export BUS_BUFFER        = BUFx16f_ASAP7_75t_L
export SLVT_MODULES      =
export SLVT_MAX_SHARE    = 0.32
export NUM_CORES         = 4

# ========================= Scan chains =============================
# Chains 0 to 3 run through the tiles as the RTL joins them. The top's
# clk flops take chains 4 and 5 and its aclk flops chain 6, walked in
# columns of one strap period. The flops that sample rst_n and
# s_axi_aresetn alone are kept off the chain ends.
export SCAN_CLK_CHAINS  = 4 5
export SCAN_ACLK_CHAIN  = 6
export SCAN_COLUMN      = 5.4
export SCAN_SYNC_PORTS  = rst_n s_axi_aresetn

# ========================= Buffering ===============================
# Setup margin of the repair on legal positions, before the tree (in
# ps), for the tile inputs' loss to the tree (buffers.tcl)
export PLACED_SETUP_MARGIN = 100
# Output buffer of the north and south edge ports, which drives about
# 85 um of M7 over a tile to its port; BUFx2 gave 473 ps of slew at SS
# on the register-file write data (P8).
export PORT_BUFFER         = BUFx6f_ASAP7_75t_L
# Input buffer of the north and south edge ports, in the spine across
# the tile from its port. The register-file read data of a north tile
# crosses the spine from it to the tile's pins (about 81 um and up to
# 23 fF of pin), where a BUFx6f took 100 ps in P12b.
export PORT_INPUT_BUFFER   = BUFx12f_ASAP7_75t_L
# Rows that a north or south edge's port cells take in turn
export EDGE_PORT_ROWS      = 16
# Sites on each side of every repair buffer when it is legalized
# (buffers.tcl); 0 leaves them unpadded, as in P8.
export BUFFER_PADDING      = 0

# ========================= Clock trees and repair ==================
# Both corners are loaded: setup binds at SS, hold at FF. The trees
# use one BUFx12f and are estimated on M5.
export FUNC_SDC          = $(EIDER_ROOT)/constraints/eider_rs.func.sdc
export SHIFT_SDC         = $(EIDER_ROOT)/constraints/eider_rs.shift.sdc
export TOP_CORNERS       = slow fast
export CLOCK_BUFFERS     = BUFx12f_ASAP7_75t_L
export DELAY_BUFFER      = BUFx4f_ASAP7_75t_L
export CLOCK_WIRE_LAYER  = M5
export CLOCK_MIN_LAYER   = M4
export CLOCK_SLEW_LIMIT  = 60
# The routed ECO groups a leaf net's slow clock sinks that stand within
# this many um of one another in x and y, and buffers each group.
export CLOCK_SINK_SPAN   = 30
# The tiles' registers are balanced to the top's at SS, with the drift
# of P14b's routed register tree allowed for (clock_tree.tcl), and
# 15 ps more since P18E: there the paths from the top's registers into
# the tiles held the worst setup at SS (-30.9 ps, 140 endpoints within
# 30 ps), while the paths from the tiles into the top's registers kept
# +145 ps and those from the tiles to the block's outputs +24.5 ps.
export BALANCE_CORNER          = slow
export BALANCE_ROUTE_ALLOWANCE = 38
# Hold at FF fell by 11 ps from global to detailed route on the rename
# inputs' registers (P10), so hold is repaired with 20 ps to spare.
export HOLD_MARGIN       = 20
# Routing layers' capacitance over the platform's, for the estimates of
# the tree and the routes (corners.tcl)
export SIGNAL_CAP_SCALE  = 1.2
export ELECTRICAL_MARGIN = 20
# Loads a net may drive after repair (corners.tcl)
export REPAIR_MAX_FANOUT = 32

# ========================= Routing and fill ========================
# Global-route adjustment of M2, M3 and M5, and of M4, M6 and M7
# (corners.tcl).
# Detailed routing takes eight threads, the other stages four.
# Tile pins whose bus chains the global router keeps on M4 and up
# (global_route.tcl); empty leaves every bus to the router.
export LAYERED_BUS_PINS       = ^(disp_src_mask|disp_src_ready|remote_mask)
export ROUTE_ADJUSTMENT       = 0.25
export ROUTE_ADJUSTMENT_UPPER = 0.05
export GRT_ITERATIONS         = 5
# M2 to M6 have no capacity in the tile rows up to this gap (um) short
# of the tiles' pin edge (corners.tcl).
export TILE_ROW_GAP           = 1.2
# The global router builds its grid on a copy of the tile's abstract
# without the M6 obstruction, with M6 over the tiles given no capacity
# (corners.tcl); 0 leaves it the abstract.
export TILE_ROUTER_COPY       = 1
export ROUTE_THREADS          = 8
# Last pass of the detailed route, counted from 0 (so 14 passes). P8's
# route on ten threads went from 98,140 markers to 1,371 in 13 passes
# (2 h 37 min); its later passes took 27 to 41 min each on one spot
# where the ready table's outputs meet the dispatch lookup and the wire
# buffers of the tiles' result nets, and lowered the count by 5 to 12 %
# a pass. The route stops there so that its database is written; the
# markers left stand in the route's report.
export DETAIL_ROUTE_ITERATIONS = 13
# The routed ECO repairs slew, setup, hold and clock slew on the
# extracted wires and routes its changes again (eco.tcl), and the final
# database is written from it. TOP_ECO is its number of rounds, each on
# the extracted wires of the one before: on P18's route one round read
# -35.5 ps at SS (P18E), and a second -19.1 ps (P18E2). TOP_ECO=0 on
# make's command line writes the final database from the detailed route.
export TOP_ECO                = 2
# The clock tree, and the routed ECO when it is put in, give the
# lookup's launching flops the earliest of their leaf clock nets.
export LOOKUP_EARLY_LEAF      = 1
# Each Vt flavour has its own implant, so fill comes in all three: the
# clock gate and the port drivers are RVT (DPL-0050 without RVT fill).
export TOP_FILL_CELLS         = $(foreach vt,L SL R,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
