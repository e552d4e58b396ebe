# mdd_decoder, ASAP7, through placement

export DESIGN_NAME = mdd_decoder
export DESIGN_NICKNAME = mdd_decoder
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(DECODER_SYNTH_NETLIST)
export SDC_FILE = $(DECODER_SDC)

# Libraries
# Setup is closed at SS. LVT is the main flavour and SLVT is allowed on the
# paths that need it.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
# The platform bars SDF* and ICG*, which the scan swap and the RTL's clock
# gates need. override keeps the platform from setting the list again.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*

# Floorplan
# The outline frozen at the RTL freeze: a 1:2 core that the netlist of that
# time filled to 50% with cells and macros, and a 1.08 um margin. Later RTL
# changes fill the same core a little more, so the cluster keeps its size.
export DIE_AREA = 0 0 125.855 249.55
export CORE_AREA = 1.08 1.08 124.74 248.40
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/mdd_decoder/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_DIR)/mdd_decoder/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/mdd_decoder/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl

# Routing layers
# The partition owns M1 to M5. The cluster routes over it from M6 up.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# Pins
export IO_PLACER_H = M4
export IO_PLACER_V = M3
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/mdd_decoder/io.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/mdd_decoder/spares.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/write_def.tcl

# ---------------------------------------------------------------------------
# Clock tree and routing
# ---------------------------------------------------------------------------

# Corners
# Setup is repaired at SS and hold at FF too. The SRAMs have one view, which
# is read at both corners. The stage goals of the stock flow select the clock
# tree and later stages, so placement keeps its single SS corner.
ifneq ($(filter do-4% do-5% do-6%,$(MAKECMDGOALS)),)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
endif

# Clock tree
# A tree of SLVT BUFx12 on clock gates split by location. The skew limit
# leaves room for the SRAM pins, which join the tree after it is built.
export PRE_CTS_TCL = $(FLOW_DIR)/mdd_decoder/pre_cts.tcl
export CTS_ARGS = -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx12_ASAP7_75t_SL \
  -max_skew 40 -max_slew 50
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/mdd_decoder/post_cts.tcl
# Hold is repaired to 10 ps beyond the constraints, because flat timing at the
# cluster reads hold inside a block 4 to 6 ps worse than the block alone.
export HOLD_SLACK_MARGIN = 10

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/macro_pin_access.tcl

# Layout stream
# The platform's SRAM abstracts come without layout, so they stay empty cells
# in the merged GDS.
export GDS_ALLOW_EMPTY = fake.*
