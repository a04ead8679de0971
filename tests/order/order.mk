# Command order testbench

ORDER_DIR ?= $(BUILD)/order
ORDER_RTL_DIR ?= rtl
ORDER_TESTS ?= all
ORDER_SCRIPTS ?= tests/order/collisions.cases
ORDER_SEED ?= 1
ORDER_RTL_FILES = $(shell sed -n 's/^ *"rtl\/\([a-z_0-9]*\.v\)",\{0,1\}$$/\1/p' designs/$(DESIGN)_1200.json)
ORDER_SOURCES = model/pinner_ref_pkg.sv tests/order/order_tb.sv
ORDER_MACROS = tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v

# Each fault copy, the tests that must catch it and the line they must print.
# F4 is left out, because no case can tell it from the RTL. M31 and M95 only
# delay a delete, so their tests catch them by a collision that is no longer
# reached in the mutated context.
ORDER_FAULTS = F1 F2 F3 F5 F6 M31 M95 M104
ORDER_F1_TESTS = r23_1
ORDER_F1_MESSAGE = ^FAIL: r23_1 offset [0-9]*: delete 0 size 2: got NOT_FOUND 0, the case expects FREED, collisions met:.* transit=
ORDER_F2_TESTS = r23_2
ORDER_F2_MESSAGE = ^FAIL: r23_2 hold [0-9]*: both frees were granted in the same cycle
ORDER_F2_ASSERTS = yes
ORDER_F3_TESTS = free_before_alloc
ORDER_F3_MESSAGE = ^FAIL: free_before_alloc hold [0-9]*: install size 0 .*: got NEW 1021, the case expects FULL
ORDER_F3_ASSERTS = yes
ORDER_F5_TESTS = r23_1
ORDER_F5_MESSAGE = ^FAIL: r23_1 offset [0-9]*: delete 0 size 2: got NOT_FOUND 0, the case expects FREED, collisions met:.* overlap_wait=
ORDER_F6_TESTS = delete_behind_writer
ORDER_F6_MESSAGE = ^FAIL: delete_behind_writer gap [0-9]*: delete 256 size 2: got NOT_FOUND 256, the case expects FREED
ORDER_M31_TESTS = neighbour_transit
ORDER_M31_MESSAGE = ^FAIL: neighbour_transit coverage: collision not reached in context 1: .*(probe neighbour_transit)
ORDER_M95_TESTS = late_start
ORDER_M95_MESSAGE = ^FAIL: late_start coverage: collision not reached in context 0: .*(probe late_start)
ORDER_M104_TESTS = grant_order
ORDER_M104_MESSAGE = ^FAIL: grant_order context 1 hold [0-9]*: the frees of contexts [0-5] and 1 were granted in the same cycle
ORDER_M104_ASSERTS = yes

include tools/order.mk
