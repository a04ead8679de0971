# Pinner-OHT narrow-memory derivative, layout settings

NARROW_SETTINGS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# Floorplan
# The widest core within the 27,500 um2 die goal: 144.396 um (2,674 sites)
# by 180.36 um (668 rows), 1.25 times the width rounded to whole rows, and a
# die of 148.716 by 184.68 um, 27,464.9 um2. One more site adds a row and
# breaks the goal.
CORE_WIDTH ?= 144.396

# The product's settings, then what the derivative changes
include $(NARROW_SETTINGS_DIR)/../config.mk

# Macros
export SRAM_COUNT = 22
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Column plan, macro placement and M7 bands of the derivative
export FLOORPLAN_PLAN = $(NARROW_SETTINGS_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(NARROW_SETTINGS_DIR)/macro_place.tcl
export PRE_PDN_TCL = $(NARROW_SETTINGS_DIR)/m7_bands.tcl
export M7_BAND_COUNT = 4

# Offset of the M7 strap pairs from the core's west edge, in um
# The pair (1.408 um over both straps) stands in the middle of the 6 um
# channel between the bucket column and the count pair, the only M7 between
# the die edge and the logic. Without it the bucket macros lay 19.6 um from
# the nearest M7 strap and dropped 3.6 % (trial N1).
export PDN_M7_OFFSET = 3.728

# Spare cells in the derivative's regions
export SPARE_PLAN = $(NARROW_SETTINGS_DIR)/spare_cells.cfg
