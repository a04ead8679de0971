# Pinner-OHT clock tree, routing and finish settings

BACKEND_SETTINGS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
LAYOUT_SETTINGS ?= $(BACKEND_SETTINGS_DIR)/config.mk
include $(LAYOUT_SETTINGS)

# Clock tree
# The tree is built from SLVT buffers to shorten the insertion delay, which
# was 250 to 280 ps with LVT buffers against the 250 ps target. The tree's
# two thousand buffers fit well inside the 25 % SLVT share. Timing repair
# waits for the finish hook, which hangs the SRAMs on the tree and reads the
# constraints again.
export PRE_CTS_TCL = $(BACKEND_SETTINGS_DIR)/clock_tree_prepare.tcl
export POST_CTS_TCL = $(BACKEND_SETTINGS_DIR)/clock_tree_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 30

# Clock wires are priced as M5, the middle of the clock layers M4 to M7.
export CLOCK_WIRE_LAYER = M5

# Clock pin slew aim at the slow corner, in ps. The aim stays 10 ps under
# the 60 ps limit that holds at every corner, because a tree aimed at the
# limit itself met it with 0.5 ps to spare, and extraction moves a trunk
# net's slew by more than that.
export CLOCK_SLEW_AIM = 50

# An SRAM clock pin farther than this from its copy, in um, gets a second
# buffer beside it
export SRAM_CLOCK_REPEAT_UM = 30

# Each SRAM's target clock arrival and its windows, with their derivation
export SRAM_CLOCK_CONFIG = $(BACKEND_SETTINGS_DIR)/sram_clock.cfg

# The hook reads the fast corner early and the slow corner late, on
# placement wires and before hold repair. On the routed layout the same pins
# read 3 to 11 ps earlier at FF and 1 to 7 ps later at SS (trial T12), so
# the hook aims off by these shifts, in ps.
export SRAM_CLOCK_FAST_SHIFT = -6
export SRAM_CLOCK_SLOW_SHIFT = 3

# Port registers may lie this far from the mean clock arrival, in ps. The
# sign-off bar is the larger of 5 % of the period and 30 ps.
export PORT_SKEW_LIMIT = 30

# Repair margins in ps. The SRAM inputs need about 50 ps of hold at every
# corner, and the flat reading at sign-off can be a few ps worse. Setup
# repair leaves a path at its margin on global-route wires, and the routed
# reading came out up to 8 ps worse (trials T13 and T14, 10 ps margin, +18.9
# and +17.5 ps), so the margin is 20 ps for the 21.2 ps of release 2.3.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 15

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(BACKEND_SETTINGS_DIR)/global_route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(BACKEND_SETTINGS_DIR)/global_route_checks.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose

# Detailed route and fill
# ASAP7 has no antenna rules, so the antenna repair loops find nothing.
export POST_DETAIL_ROUTE_TCL = $(BACKEND_SETTINGS_DIR)/route_checks.tcl
export DETAILED_ROUTE_END_ITERATION = 64
export USE_FILL = 0

# Final report
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(BACKEND_SETTINGS_DIR)/final_prepare.tcl
