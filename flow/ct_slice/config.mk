# DESIGN
export DESIGN_NAME = ct_slice
export PLATFORM = asap7
LEVEL_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
export FLOW_DIR := $(abspath $(LEVEL_DIR)/..)
REPO_DIR := $(abspath $(FLOW_DIR)/..)

export SDC_FILE = $(REPO_DIR)/constraints/ct_slice.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_MEMORY_MAX_BITS = 65536

# FLOORPLAN
# 1694 sites by 628 rows (15,511 um2), as derived in runs/README.rst: the
# routed cells at eight pending entries for 54%, with the height cut to the
# SRAM columns' 168 um and the rest taken from the width. The margins keep the
# rails and straps off the die edge, where they would become pins, and keep
# the rows and the SRAMs' M4 pins on the tracks.
export DIE_AREA = 0 0 91.692 173.88
export CORE_AREA = 0.108 2.16 91.584 171.72
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export SCAN_PLAIN_MODULES = ct_sync
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# PLACEMENT
# Chains are stitched by location once the cells are placed.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/global_place_hook.tcl
export SCAN_CHAINS = clk {0 1 2 3}
export SCAN_BAND_UM = 5.4
export POST_RESIZE_TCL = $(FLOW_DIR)/scripts/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_repair.tcl
export PLACE_DENSITY = 0.60
# Routed wires added up to 60% to the slews that repair had left at the
# limit, so repair aims a quarter below it.
export SLEW_MARGIN = 25

# CLOCK TREE
export LEVEL_SDC = $(SDC_FILE)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Clusters of ten within 50 um left leaves at 82 ps of slew at the slow corner.
export CTS_CLUSTER_SIZE = 10
export CTS_CLUSTER_DIAMETER = 25
# Longest clock wire between repeaters after the tree is built.
export CTS_MAX_WIRE_LENGTH = 70
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_post.tcl
# Flat timing reads hold inside a block 4 to 6 ps worse than alone, and the
# slice of the frozen RTL lost 6 ps of hold at FF from global routing (+10.0)
# to sign-off (+4.0), so the flow repairs hold to 16 ps.
export HOLD_SLACK_MARGIN = 16
export SKIP_REPORT_METRICS = 1

# ROUTING
export MIN_CLK_ROUTING_LAYER = M4
# The platform's 0.25 on every layer left M4 and M5 three quarters empty at
# global routing and loaded M2, where the cells' pins are reached, and half of
# the first pass's 13,000 routing violations were on M2. These values move wire
# from M2 and M3 to M4 and M5 without overflow. With 0.6 on M2 and 0.45 on M3,
# global routing still overflowed after 30 rounds.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_pre.tcl
export GRT_LAYER_ADJUSTMENTS = M2 0.5 M3 0.35 M4 0.15 M5 0.15

# VIEWS
# Only the views take the typical corner.
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FINISH
# The SRAMs come as abstracts with no layout.
export GDS_ALLOW_EMPTY = fakeram.*
