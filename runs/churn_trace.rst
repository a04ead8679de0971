Churn trace of releases 2.2 and 2.3
===================================

The workload run of the locked testbench ends with churn on a full store.
It fills the store with 256 four-unit templates and then sends 96 pairs,
each a delete of a live template (in address order) followed by a new
four-unit install, with lookups in three cycles of four. Release 2.2
(commit ``c9e7bf4``) reports ``churn_interval_cycles`` of 32.0 at 833 ps.
This record traces that run cycle by cycle to show where the 32 cycles of a
pair go, and estimates from the trace what the narrowed command order of
release 2.3 can reach.

How the trace is made
---------------------

The module ``churn_trace`` (``tests/trace/churn_trace.sv``) is bound into
the install engine. From the first delete that the engine takes until the
result of the 192nd command has left, it logs, in every core cycle, the
state, operation and index of each context, the events of the cycle (take,
store grant, count accept and done, rehash done, lock grant, allocation
load and answer, free grant, retire), and the condition that holds each
waiting context. The order conditions differ between releases, so they are
picked from a small table by ``TRACE_RELEASE``. The script
``scripts/churn_trace.py`` reads the log, pairs each delete with the
install sent after it, and checks that every wait in an order state is
explained by its condition and that the trace gives the bench's figure.

The run used the locked testbench's workload run in the simulator, with
registers and memories starting at 0 as in the sign-off's bench run, on a
worktree of ``c9e7bf4``::

    make -f Makefile -f tests/trace/trace.mk churn-trace \
      TRACE_RTL=WORKTREE/rtl TRACE_RELEASE=2.2 TRACE_PERIOD_PS=833

The bench passed and printed ``FIGURE churn_interval_cycles 32.00``, and
the trace gives the same 32.00 cycles between NEW results over pairs 16 to
95. Every pair from 16 to 95 has exactly the same timing, so pairs 40 to 44
and the average agree to the cycle.

Where a pair's cycles go
------------------------

Six contexts hold three pairs. A delete is taken 72 cycles before it can
start, and rule 5 holds it for 71 of them, because the install of the
previous pair is still writing. The install behind it waits 78 cycles in
``S_LOCK`` for rule 1, until the delete has locked. The pairs therefore run
end to end: the next delete leaves ``S_DELETE_ORDER`` in the cycle in which
this pair's install reaches ``S_DONE``. The table follows one pair, in
cycles from the delete's take.

.. list-table:: One pair of release 2.2 at 833 ps (pairs 16 to 95)
   :header-rows: 1

   * - Step
     - Cycles from the take
     - Cycles
   * - Delete held by rule 5
     - +1 to +72
     - (72, off the loop)
   * - Count read, accept and three-cycle read
     - +73 to +76
     - 4
   * - Store read, load and grant
     - +77 to +78
     - 2
   * - Capture, four rehash words and hash
     - +79 to +86
     - 8
   * - Lock and bucket rows
     - +87 to +89
     - 3
   * - Count update
     - +90 to +93
     - 4
   * - Bucket removal and free grant
     - +94
     - 1
   * - Install held by rule 3 until the delete leaves ``S_REMOVE``
     - +95
     - 1
   * - Second search, load to allocation
     - +96 to +99
     - 4
   * - Bucket, store and count writes
     - +100 to +103
     - 4
   * - Install in ``S_DONE``, next delete released
     - +104
     - 1
   * - Loop of one pair
     -
     - 32

The delete thus needs 22 cycles from its release to its free, and the
install 10 cycles from the free until its writes have landed. The store
read had no lookup in its way in this phase, and the install's store write
waited one cycle for the port. The install's first search (load at +91,
no run at +93) is wasted, because the free comes at +94. Each command holds
its context for 95 cycles from take to retire, and a context takes its next
command a cycle after it retires, so 2 x 96 / 6 = 32 cycles a pair.

The same trace at 909 ps gives 32.00 with the same breakdown, where the
sign-off reports 32.05. The two simulators already differ in the install
runs before the churn (install intervals of 4.02, 4.06 and 4.06 cycles at
833 ps against the sign-off's 4.08, 4.04 and 4.06), so they do not see the
same traffic. The cause of the 0.05 was not traced.

Bound of the narrowed rules
---------------------------

Release 2.3 lets a delete read at once when its run is allocated and no
older command can change it, and lets a free go as soon as every older
install has settled its allocation (the specification, section Command
order). The waits of rules 5 and 2 then leave the loop, and the pair
interval is set by the shared units and the contexts. The script estimates
each from the release 2.2 trace.

.. list-table:: Estimated limits of the narrowed rules, from the release 2.2 trace
   :header-rows: 1

   * - Limit
     - Basis in the trace
     - Cycles a pair
   * - Store
     - Two engine accesses a pair (delete read, install write), one store
       cycle in four free of lookups
     - 8
   * - Rehash unit
     - Busy 6 cycles a delete read, so reads at least 7 cycles apart, 8 on
       the store's cycle of four
     - 8
   * - Free chain
     - Free grant to the install's search 2, search to allocation 3, next
       free a cycle after the allocation settles
     - 6
   * - Contexts, in order
     - Delete take to free 23 without rules 5 and 2, free to install retire
       10, so contexts held 25 + 33 = 58 cycles a pair over 6 contexts
     - 9.7
   * - Contexts, store waits
     - As above, with the delete read and the install write each waiting
       three cycles for the port
     - 11.0

The estimate is about 10 to 11 cycles a pair, set by the contexts and
their retirement in command order. It assumes that each install is taken a
cycle after its delete and that the intake, which needs five port words a
pair, is not the limit.

Release 2.3
-----------

The same target traced release 2.3 on the engine of commit ``bed2c87``
(``make churn-trace``, ``TRACE_RELEASE=2.3``). The bench printed
``FIGURE churn_interval_cycles 11.38`` (the sign-off's bench reads 11.43).
No delete waits for rule 5 any more: each leaves its order state in the
cycle after its take and reads while the install of the pair before is
still searching. A free waits for rule 2 in 0.16 cycles a pair. The pairs
now overlap, and the contexts bound the interval. A pair holds contexts
for 67.6 cycles (32.9 for the delete and 32.7 for the install), and
67.6 / 6 = 11.3 cycles. The largest single wait is the install's 13.7
cycles in ``S_LOCK`` for rule 1, because it locks only after its delete,
which locks once its rehash is done. The store (8.0 cycles a pair) and
the free chain (6.2 cycles a pair) stay below the contexts' bound.

.. list-table:: Churn figures by release at 833 ps (pairs 16 to 95)
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
   * - ``churn_interval_cycles``
     - 32.00
     - 11.38
   * - Delete, take to retire
     - 95
     - 32.9
   * - Install, take to retire
     - 95
     - 32.7
   * - Delete held by rule 5
     - 71
     - 0
   * - Install held by rule 1 order
     - 78
     - 13.7
   * - Install held by rule 3
     - 1
     - 1.3
   * - Free held by rule 2
     - 0
     - 0.16
   * - Contexts held a pair, over 6 contexts
     - 190 / 6 = 31.7
     - 67.6 / 6 = 11.3

Not checked
-----------

The trace runs in the project's simulator and not in the sign-off's, so
its traffic differs from the sign-off's bench run. The condition table for
release 2.3 was checked on the engine of commit ``bed2c87``, where every
order wait of the trace is explained by its condition. The intake's own rate was not
measured. In release 2.2 a command waits at the intake for a free context
in 90 % of the churn's cycles.
