# DESIGN
export DESIGN_TOP      ?= azb_top
export PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
# Runs repeat exactly only at one thread count: the routed runs used 12.
export THREADS         ?= 12

# LIBRARIES
# Slow corner for setup and repair, fast corner for hold. The SRAM views are
# typical only and serve both.
LIB_DIR                 = $(PLATFORM_DIR)/lib/NLDM
export SLOW_LIBS        = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group)))
export FAST_LIBS        = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_FF_nldm_211120.lib.gz INVBUF_$(vt)_FF_nldm_220122.lib.gz OA_$(vt)_FF_nldm_211120.lib.gz SIMPLE_$(vt)_FF_nldm_211120.lib.gz SEQ_$(vt)_FF_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group)))
export MACRO_LIBS       = $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x32.lib
export TECH_LEF         = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS        = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEFS       = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# Tiny cells crowd the pins, plain scan flops and clock gates come only from
# the scan stage and the RTL, and DFFHQx4 has no scan twin.
export DONT_USE_CELLS   = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# SYNTHESIS
export CLOCK_PERIOD     = 889

# Parallel-prefix adders, and the Hadamard and DCT merged into their lane: the
# column pass then builds its sums as one adder tree. On one lane after
# repair_design at SS, this took the worst path from -249 ps to -80 ps.
export SYNTH_ARGS       = -extra-map +/choices/kogge-stone.v
export SYNTH_MERGE_MODULES = azb_hadamard4 azb_dct_lowfreq

# ABC maps with LVT only, so SLVT enters only where placed timing repair swaps
# a cell on a failing path.
export ABC_DONT_USE     = *_ASAP7_75t_SL
export TIE_LOW          = TIELOx1_ASAP7_75t_L L
export TIE_HIGH         = TIEHIx1_ASAP7_75t_L H
export MIN_BUFFER       = BUFx2_ASAP7_75t_L A Y

# FLOORPLAN
# The core is sized from the synthesized cell area until RTL freeze, when
# CORE_SIZE takes the frozen width and height in um.
export CORE_SIZE        = 158.976 120.960
export CORE_UTILIZATION = 0.53
export CORE_ASPECT      = 1.3
export CORE_MARGIN      = 2.16
export SITE             = asap7sc7p5t
export TAP_CELL         = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE     = 25
export MACRO_HALO       = 1.08
export SRAM_CHANNEL     = 7.56
export LANE_DENSITY     = 0.65
export LANE_INSTANCES   = g_lane*u_lane*
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL   = M5

# POWER GRID
export RAIL_WIDTH       = 0.018
export M8_RAIL_WIDTH    = 0.224
export M8_PIN_WIDTH     = 0.32
export M9_WIDTH         = 1.98
export M9_PITCH         = 6.0
export STACK_CUT_PITCH  = 0.114
export STACK_COLUMNS    = 2
export SRAM_STRAP_GAP   = 0.1
export SRAM_CROSS_STACKS = 0
# Grid changes judged by probes in r13 and left off: the second strap for an
# SRAM in the rows, and a strap in the die margin.
export SRAM_MIN_STRAPS  = 1
export SRAM_REACH_OVERLAP = 0.3
export SRAM_REACH_MAX   = 0.6
export EDGE_STRAP       = 0
export EDGE_STRAP_GAP   = 0.5

# SCAN
export CORE_CHAINS      = 16
export RING_CHAINS      = 1
export SCAN_CELL_MAP    = DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3

# PLACEMENT
export PLACE_DENSITY    = 0.62
export MAX_FANOUT       = 24
export SLEW_MARGIN      = 10
export CAP_MARGIN       = 10
# Setup is repaired 25 ps past zero at placement, as room for the clock tree
# and routing.
export SETUP_MARGIN     = 25
export SIGNAL_LAYERS    = M2-M7
export CLOCK_LAYERS     = M4-M7

# CLOCK TREE
# SLVT buffers on M5 and above keep the insertion delay within the 350 ps
# that the lanes outside are balanced to.
export CLOCK_WIRE_LAYER = M5
export CTS_ROOT_BUFFER  = BUFx12f_ASAP7_75t_SL
export CTS_BUFFERS      = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 50
export SRAM_CLOCK_GATE  = ICGx5_ASAP7_75t_SL
export HOLD_MARGIN      = 10
export HOLD_BUFFER      = BUFx2_ASAP7_75t_L

# ROUTING
export ROUTE_LAYER_ADJUSTMENTS = M2 0.5 M3 0.35 M4 0.2 M5 0.1 M6 0.1 M7 0.1
# Routing tends to give back setup that the global-route estimate loses, so
# the repair there keeps only a small margin.
export ROUTE_SETUP_MARGIN = 5
export SRAM_HOLD_MARGIN = 20
# The router's stubborn-tile passes (index 14 on) grew past 48 GB on this
# machine and were killed, so routing ends after the guide-tile passes. The
# last pass run is the one numbered here, counted from 0.
export ROUTE_ITERATIONS = 13

# ECO
export ECO_SETUP_MARGIN = 0
# The block is timed flat at the chip too, where hold inside a block can
# read a few ps worse than alone, so the ECO leaves 8 ps at FF.
export ECO_HOLD_MARGIN = 8
# The port skew limit is 44.45 ps; the synchronizers keep 6 ps of it.
export SYNC_MAX_LEAD   = 38
# Times the ECO stage runs again after its router stops on a pin without access
# point (DRT-1231), each time with the named pins' nets unrouted from the start.
# After that, or after an attempt that ends with markers, flow/eco_run.sh
# routes every net again on its guides ('signoff help closing', asap7 at
# 20,000 cells and more).
export ECO_ACCESS_RETRIES = 1
# Sign-off bounds the slew at every register clock pin at TT (60 ps). A leaf
# net with a register over ECO_CLOCK_SLEW at the slow corner of the routed
# parasitics is split: the worst pin and the net's pins within
# ECO_CLOCK_GROUP_RADIUS of it move to a new leaf buffer (flow/eco.tcl, CLOCK
# LEAF SLEW). At SS the slew reads 1.1 to 1.2 times that at TT (run r20).
export ECO_CLOCK_SLEW  = 60
export ECO_CLOCK_GROUP_RADIUS = 25

# FINISH
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires.
export FILL_CELLS       = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
export CELL_GDS         = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export KLAYOUT_TECH     = $(PLATFORM_DIR)/KLayout/asap7.lyt
export DEF_TO_STREAM    = $(FLOW_HOME)/util/def2stream.py
