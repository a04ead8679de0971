# Pinner-OHT layout settings

FLOW_SETTINGS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(FLOW_SETTINGS_DIR)/..)

# Design and platform
export DESIGN_NAME = pinner_oht
export DESIGN_NICKNAME = pinner_oht
export PLATFORM = asap7
export PLATFORM_DIR ?= $(PROJECT_ROOT)/build/platform/asap7
export NUM_CORES ?= 4

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/pinner_oht.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/func.sdc

# Time scan_en as an input rather than a constant, so that placement and
# repair see the scan enable tree and the shift paths.
export SCAN_EN_FREE = 1

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Threshold voltages and corners
# The first flavour gives the taps, fillers and hold buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Cells kept out of repair
# The platform assigns this list after the design settings are read, so it
# is set with override. DFFHQx4 has no scan twin, and scan flops and clock
# gates only enter by the scan swap and the netlist.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan
# The compact outline gives a core 138.024 um wide and 172.53 um tall, with
# the height at 1.25 times the width, rounded to whole sites (0.054 um) and
# rows (0.27 um), and a die of 25,173.5 um2. A width of 138.15 um or more
# adds a row and breaks the 25,200 um2 goal. The 2.16 um margin is a whole
# number of both. Set CORE_WIDTH empty to size the core from the netlist.
CORE_WIDTH ?= 138.0
ifeq ($(CORE_WIDTH),)
export CORE_UTILIZATION = 48
export CORE_ASPECT_RATIO = 1.25
export CORE_MARGIN = 2.16
else
CORE_UX := $(shell awk 'BEGIN { printf "%.3f", 2.16 + 0.054 * int($(CORE_WIDTH) / 0.054 + 0.5) }')
CORE_UY := $(shell awk 'BEGIN { printf "%.3f", 2.16 + 0.27 * int($(CORE_WIDTH) * 1.25 / 0.27 + 0.5) }')
export CORE_AREA = 2.16 2.16 $(CORE_UX) $(CORE_UY)
export DIE_AREA = 0 0 $(shell awk 'BEGIN { print $(CORE_UX) + 2.16, $(CORE_UY) + 2.16 }')
endif
export FLOORPLAN_PLAN = $(FLOW_SETTINGS_DIR)/floorplan.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_SETTINGS_DIR)/dont_use.tcl
export FOOTPRINT_TCL = $(FLOW_SETTINGS_DIR)/pins.tcl
export PIN_ORDER_FILE = $(FLOW_SETTINGS_DIR)/pin_order.cfg
export POST_FLOORPLAN_TCL = $(FLOW_SETTINGS_DIR)/scan_swap.tcl

# Macro placement
export SRAM_COUNT = 7
export MACRO_PLACEMENT_TCL = $(FLOW_SETTINGS_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
# The spare-cell regions end at the row cut around each macro. The flow
# drops the halo settings after the floorplan, so the hook reads this copy.
export SPARE_MACRO_HALO = $(MACRO_ROWS_HALO_X)

# Width in um of the strip kept free for hold buffers on the pin side of each macro
export MACRO_PIN_ROOM = 4

# Reserved M7 bands and power grid
export PRE_PDN_TCL = $(FLOW_SETTINGS_DIR)/m7_bands.tcl
export M7_BAND_COUNT = 3
export PDN_TCL = $(FLOW_SETTINGS_DIR)/pdn.tcl
export PDN_M7_OFFSET = 2.0

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
# The logic region has about 8,550 um2 of rows for about 5,075 um2 of
# placed logic, a density of 0.59. At 0.50 the placer would spill engine and
# hash cells into the read channel.
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS_DIR)/global_place_finish.tcl
export SPARE_PLAN = $(FLOW_SETTINGS_DIR)/spare_cells.cfg
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SETTINGS_DIR)/dont_use.tcl
export SKIP_REPORT_METRICS ?= 1
