# mdd_cluster, ASAP7, through placement, with the eight partitions as blocks

export DESIGN_NAME = mdd_cluster
export DESIGN_NICKNAME = mdd_cluster
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Netlist, constraints and the partition's views
export SYNTH_NETLIST_FILES = $(CLUSTER_SYNTH_NETLIST)
export SDC_FILE = $(CLUSTER_SDC)
export ADDITIONAL_LEFS = $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(PARTITION_LIB)

# Libraries
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*

# Floorplan
# Two rows of four partitions over a south strip for the port buffers, with
# the logic band along the north edge. The die follows the abstract's size.
# The band is 36 um and the south strip 10 um: with 32 and 14 um and the
# denser grid the routed top missed setup by 40.6 ps in the merges'
# comparators and the ECO stage's repair left 13.0 ps, while the south strip
# held 4% of its area in cells (cluster-route-05).
export CLUSTER_CHANNEL_X = 10
export CLUSTER_CHANNEL_Y = 12
export CLUSTER_SOUTH = 10
export CLUSTER_BAND = 36
export CORE_MARGIN = 1.08
CLUSTER_SIZE = python3 $(FLOW_DIR)/mdd_cluster/cluster_size.py --lef $(PARTITION_LEF) \
  --channel-x $(CLUSTER_CHANNEL_X) --channel-y $(CLUSTER_CHANNEL_Y) \
  --south $(CLUSTER_SOUTH) --band $(CLUSTER_BAND) --margin $(CORE_MARGIN)
export DIE_AREA := $(shell $(CLUSTER_SIZE) die)
export CORE_AREA := $(shell $(CLUSTER_SIZE) core)
ifeq ($(strip $(DIE_AREA)),)
$(error mdd_cluster: no die size from the partition abstract $(PARTITION_LEF))
endif
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/mdd_cluster/floorplan.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(FLOW_DIR)/mdd_cluster/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/mdd_cluster/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl

# Routing layers
# The partitions own M1 to M5 inside their outline. The top routes over them
# on M6 and M7, and so does the clock tree.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6

# Pins
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/mdd_cluster/io.tcl

# Placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/mdd_cluster/wire_rc.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/mdd_cluster/wire_rc.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/mdd_cluster/repair_place.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/mdd_cluster/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/write_def.tcl

# ---------------------------------------------------------------------------
# Clock tree and routing
# ---------------------------------------------------------------------------

# Corners
# Setup is repaired at SS and hold at FF too, each corner with the partition's
# view of that corner. Placement keeps its single SS corner.
ifneq ($(filter do-4% do-5% do-6%,$(MAKECMDGOALS)),)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_LIB_FAST)
endif

# Clock tree
# The partitions' views give the tree inside each block as its clock pin's
# insertion delay, and the tree builder balances the top's own registers
# against the partitions' sinks behind those pins. The tree runs on M6 and M7,
# of SLVT BUFx16f and BUFx24, and the clock gates are split by location first.
export PRE_CTS_TCL = $(FLOW_DIR)/mdd_cluster/pre_cts.tcl
export CTS_ARGS = -buf_list {BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -root_buf BUFx24_ASAP7_75t_SL -max_skew 20 -max_slew 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/mdd_cluster/post_cts.tcl
# Hold is repaired to 10 ps beyond the constraints, as in the partition.
# Setup is repaired to 15 ps beyond them, because extraction moved the worst
# setup slack by up to 25 ps either way from the global routes.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 15

# Global routing
# Design repair is left out on the global routes, and the hook after global
# routing repairs setup and hold alone (see post_grt.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/mdd_cluster/post_grt.tcl

# Layout stream
# The partition's GDS is merged in. The SRAMs inside it have no layout and
# stay empty cells.
export ADDITIONAL_GDS = $(PARTITION_GDS)
export GDS_ALLOW_EMPTY = fake.*
