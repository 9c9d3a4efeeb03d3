# Spine flow settings

RSQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW_DIR := $(RSQ_ROOT)/flow/rsq_top

export PLATFORM = asap7
export DESIGN_NAME = rsq_top
export DESIGN_NICKNAME = rsq_top

# partition views
# The partition is hardened, so the top reads its LEF and its Liberty at the
# slow and fast corners. By default they are the hand-off views written from
# the partition's routed database, which carry its clock insertion delay.
export LINK_VIEWS ?= $(RSQ_ROOT)/build/rsq_link/abstract
export LINK_LEF = $(LINK_VIEWS)/rsq_link.lef
export LINK_SLOW_LIB = $(LINK_VIEWS)/rsq_link_slow.lib
export LINK_FAST_LIB = $(LINK_VIEWS)/rsq_link_fast.lib
export ADDITIONAL_LEFS = $(LINK_LEF)

# synthesis
# The partition's RTL is left out: the top instantiates rsq_link as the cell
# of its Liberty, which keeps it a black box and has no parameters.
export VERILOG_FILES ?= $(filter-out %/rsq_link.sv,$(sort $(wildcard $(RSQ_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ADDITIONAL_LIBS = $(LINK_SLOW_LIB)
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 889
# The stock half-adder map put HAxp5 cells on the merge's release loop.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# Keep the units, so that every cell carries its unit's name.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# The flow's constraints are the functional ones with the test controls free.
export TOP_FUNC_SDC = $(RSQ_ROOT)/constraints/rsq_top.func.sdc
export SDC_FILE = $(TOP_FLOW_DIR)/flow.sdc

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LINK_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LINK_FAST_LIB)

# floorplan
# The die holds two columns of four partitions beside the spine. The link
# pins escape to the die edge through a strip of OUTER_CHANNEL um outside each
# column, and the partitions of the north and south rows keep EDGE_CHANNEL um
# to the die edge. The die follows from the partition's outline, with
# ROW_SLACK um more height so that every row can start on the track grid.
# The core covers the strips as well, inset by four sites and one row, so
# that the port buffers of the link ports stand in rows beside their pins.
export SPINE_WIDTH = 50.0
export OUTER_CHANNEL = 2.16
export EDGE_CHANNEL = 2.16
export ROW_SLACK = 0.27
LINK_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(LINK_LEF) 2>/dev/null)
LINK_WIDTH = $(word 1,$(LINK_SIZE))
LINK_HEIGHT = $(word 2,$(LINK_SIZE))
DIE_WIDTH = $(shell awk 'BEGIN { printf "%.3f", 2 * $(OUTER_CHANNEL) + 2 * $(LINK_WIDTH) + $(SPINE_WIDTH) }')
DIE_HEIGHT = $(shell awk 'BEGIN { printf "%.3f", 2 * $(EDGE_CHANNEL) + 4 * $(LINK_HEIGHT) + $(ROW_SLACK) }')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_INSET_X = 0.216
export CORE_INSET_Y = 0.27
export CORE_AREA = $(CORE_INSET_X) $(CORE_INSET_Y) \
  $(shell awk 'BEGIN { printf "%.3f %.3f", $(DIE_WIDTH) - $(CORE_INSET_X), $(DIE_HEIGHT) - $(CORE_INSET_Y) }')
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# pins
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pins.tcl
# Every port gets the flow's buffer. Those of the link ports stand in the
# outer strips, between the die edge and their partition's pin. Left to
# itself, the flow picks the HB3 delay cell, which is 0.33 um wide but slow.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R

# scan
# Flops are swapped for scan flops after the floorplan and stitched by
# location after global placement. The spine has one chain for each clock,
# and each partition's chain passes straight from its scan ports.
export POST_FLOORPLAN_TCL = $(RSQ_ROOT)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/place_post.tcl
export SCAN_CHAINS = 8 core_clk 9 hclk
export SCAN_BLOCK_MASTER = rsq_link
export SCAN_BLOCK_CLOCK = core_clk

# power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# routing layers
# The partitions own M1 to M6, so the top routes up to M7 and crosses them on
# M7 alone.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl

# GDS
# The partition's GDS is merged once it exists. The register files inside it
# have no layout.
LINK_GDS ?= $(RSQ_ROOT)/build/rsq_link/results/6_final.gds
export ADDITIONAL_GDS = $(wildcard $(LINK_GDS))
export GDS_ALLOW_EMPTY = fake.*

# wire parasitics
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/rc.tcl

# placement
# The NoC output registers and the queue's control registers are fixed in a
# band along the north edge, beside their pins, before global placement, and
# each register's enable gates join it after global placement
# (place_post.tcl, which then stitches the scan chains).
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/noc_place.tcl
export PLACE_DENSITY = 0.50
export SKIP_REPORT_METRICS = 1
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
# Fifteen pins in the head AND-OR rows and the merge ended over the 320 ps
# slew limit once routed (run T5), so repair aims 20% under it.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# clock tree
# The trunk, H-tree, row taps and delay lines are built before the tree
# builder runs on the row and gated nets. Timing is repaired in POST_CTS_TCL,
# after the constraints are read again against the built tree, so that the
# port budgets count from its mean arrival.
export MIN_CLK_ROUTING_LAYER = M4
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_post.tcl
# clock balance procedures of cts_post and of the clock and timing ECOs
export TOP_CLOCK_UTIL = $(TOP_FLOW_DIR)/clock_util.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE = $(SDC_FILE)
