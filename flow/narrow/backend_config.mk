# Pinner-OHT narrow-memory derivative, back-end settings

NARROW_BACKEND_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# The product's settings on the derivative's layout settings
LAYOUT_SETTINGS := $(NARROW_BACKEND_DIR)/config.mk
include $(NARROW_BACKEND_DIR)/../backend_config.mk

# Each bank's target clock arrival and its windows
export SRAM_CLOCK_CONFIG = $(NARROW_BACKEND_DIR)/sram_clock.cfg

# Shifts from the hook's reading to the routed one, in ps
# In trial N6 the banks read 1.8 ps earlier (median) at FF and 9 ps later
# at SS once routed (store bank 0 14 ps), not the product's 6 and 3.
export SRAM_CLOCK_FAST_SHIFT = -2
export SRAM_CLOCK_SLOW_SHIFT = 9

# Miss of the aim in ps that a bank's hook may spend on smaller repeaters
# and copy. The banks' FF windows are 30 ps wide (run W2), and the smaller
# buffers arrive 3 to 6 ps later than the largest.
export SRAM_CLOCK_BANK_SLACK = 6

# Least distance in ps from a bank's latest macro to the late FF edge, by
# the hook's shifted reading, for a build chosen on cost. In run S27 store
# bank 0's cheaper build put two macros 0.9 ps inside it, and the routed
# layout read them 0.3 ps past it, because their shift was 1.2 ps smaller
# than the median.
export SRAM_CLOCK_BANK_EDGE = 2

# Setup repair margin in ps
# Trial N3 routed at +34.9 ps with the product's 20 ps margin, 0.6 ps above
# the flow's own reading, and its standard cells drew 10.08 mW at 1.2 GHz
# against the 10.0 mW goal. A 10 ps margin leaves the repair fewer paths to
# upsize and buffer.
export SETUP_SLACK_MARGIN = 10

# Hold repair margin in ps
# Trial N5 signed off at +11.6 ps of hold with the product's 15 ps margin,
# and its 2,014 hold buffers drew 0.26 mW; its standard cells drew 10.02 mW
# at 1.2 GHz against the 10.0 mW goal. A 10 ps margin still leaves about
# 6 ps of hold for flat timing at the chip level.
export HOLD_SLACK_MARGIN = 10
