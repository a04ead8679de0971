# Command order testbench

ORDER_DIR ?= $(BUILD)/order
ORDER_RTL_DIR ?= rtl
ORDER_TESTS ?= all
ORDER_SCRIPTS ?= tests/order/collisions.cases,tests/order/model_counterexamples.cases
ORDER_SEED ?= 1
ORDER_PERIOD ?= 0.833
ORDER_RTL_FILES = $(shell sed -n 's/^ *"rtl\/\([a-z_0-9/]*\.v\)",\{0,1\}$$/\1/p' designs/$(CONFIG_NAME)_1200.json)
ORDER_SOURCES = model/pinner_ref_pkg.sv tests/order/order_tb.sv
ORDER_MACROS = $(foreach macro,$(MACROS),tb/models/$(macro).v)

# Flushes cut by a fabric reset, at both core periods
ORDER_FLUSH_TESTS = flush_cut_seed,flush_after_cut
ORDER_FLUSH_PERIODS = 0.833 0.909

# Each fault copy, the tests and case scripts that must catch it, and the
# lines they must print. A copy that must fail several tests or cases has one
# line in ORDER_Fn_MESSAGE and each further one in ORDER_Fn_MESSAGE_2 and up,
# and every one of them must occur. F4 is left out, because no case can tell
# it from the RTL. M31 and M95 only delay a delete, so their tests catch them
# by a collision that is no longer reached in the mutated context.
ORDER_MODEL_SCRIPT = tests/order/model_counterexamples.cases
ORDER_FAULTS = F1 F2 F3 F5 F6 F7 F8 F9 M31 M95 M104
ORDER_F1_TESTS = r23_1 $(ORDER_MODEL_SCRIPT)
ORDER_F1_MESSAGE = ^FAIL: r23_1 offset [0-9]*: delete 0 size 2: got NOT_FOUND 0, the case expects FREED, collisions met:.* transit=
ORDER_F1_MESSAGE_2 = ^FAIL: model_v9_transit_free_gap[0-9]*: delete 1022 size 0: got NOT_FOUND 1022, the case expects FREED, collisions met:.* transit=
ORDER_F2_TESTS = r23_2 $(ORDER_MODEL_SCRIPT)
ORDER_F2_MESSAGE = ^FAIL: r23_2 hold [0-9]*: both frees were granted in the same cycle
ORDER_F2_MESSAGE_2 = ^FAIL: model_v11_two_frees_hold[0-9]*: install size 1 .*: got FULL 0, the case expects NEW
ORDER_F2_ASSERTS = yes
ORDER_F3_TESTS = free_before_alloc $(ORDER_MODEL_SCRIPT)
ORDER_F3_MESSAGE = ^FAIL: free_before_alloc hold [0-9]*: install size 0 .*: got NEW 1021, the case expects FULL
ORDER_F3_MESSAGE_2 = ^FAIL: model_v2_free_before_search_hold[0-9]*: install size 1 .*: got NEW 1020, the case expects FULL
ORDER_F3_ASSERTS = yes
ORDER_F5_TESTS = r23_1 $(ORDER_MODEL_SCRIPT)
ORDER_F5_MESSAGE = ^FAIL: r23_1 offset [0-9]*: delete 0 size 2: got NOT_FOUND 0, the case expects FREED, collisions met:.* overlap_wait=
ORDER_F5_MESSAGE_2 = ^FAIL: model_v12_older_delete_gap[0-9]*: delete 1022 size 0: got NOT_FOUND 1022, the case expects FREED, collisions met:.* overlap_wait=
ORDER_F6_TESTS = delete_behind_writer
ORDER_F6_MESSAGE = ^FAIL: delete_behind_writer gap [0-9]*: delete 256 size 2: got NOT_FOUND 256, the case expects FREED
ORDER_F7_TESTS = $(ORDER_MODEL_SCRIPT)
ORDER_F7_MESSAGE = ^FAIL: model_v13_unallocated_run_gap[0-9]*: delete 0 size 0: got NOT_FOUND 0, the case expects FREED, collisions met:.* map_wait=
ORDER_F8_TESTS = flush_cut_seed
ORDER_F8_MESSAGE = ^FAIL: flush_cut_seed drain: seed [0-9a-f]* is not in use: the fifth template made for it got NEW
ORDER_F8_MESSAGE_2 = ^FAIL: flush_cut_seed sweep [0-9]*: seed [0-9a-f]* is not in use: the fifth template made for it got NEW
ORDER_F9_TESTS = flush_after_cut
ORDER_F9_MESSAGE = ^FAIL: flush_after_cut phase [1-4] write [0-9]*: STATUS bit 2 still 1 [0-9]* core cycles after the FLUSH write, install_cmd_ready 0, the new request first pending at FLUSH_FINISH+1 of the cut flush
ORDER_M31_TESTS = neighbour_transit
ORDER_M31_MESSAGE = ^FAIL: neighbour_transit coverage: collision not reached in context 1: .*(probe neighbour_transit)
ORDER_M95_TESTS = late_start
ORDER_M95_MESSAGE = ^FAIL: late_start coverage: collision not reached in context 0: .*(probe late_start)
ORDER_M104_TESTS = grant_order
ORDER_M104_MESSAGE = ^FAIL: grant_order context 1 hold [0-9]*: the frees of contexts [0-5] and 1 were granted in the same cycle
ORDER_M104_ASSERTS = yes

.PHONY: order-flush
order-flush: $(addprefix order-flush-,$(ORDER_FLUSH_PERIODS))
	@echo "The flush tests passed at every core period: $(ORDER_FLUSH_PERIODS) ns"

# Plusargs of one fault run, and the check of each line it must print
order_comma := ,
order_space := $(subst ,, )
order_join = $(subst $(order_space),$(order_comma),$(strip $(1)))
order_tests = $(or $(call order_join,$(filter-out %.cases,$(ORDER_$(1)_TESTS))),none)
order_scripts = $(call order_join,$(filter %.cases,$(ORDER_$(1)_TESTS)))
order_messages = $(sort $(filter ORDER_$(1)_MESSAGE%,$(.VARIABLES)))
order_require = grep -m 2 '$($(2))' $(ORDER_DIR)/bad/$(1).log \
  || { echo "Fault $(1) failed without the line of $(2), see $(ORDER_DIR)/bad/$(1).log"; exit 1; };

include tools/order.mk
