Model checking
==============

A context of the install engine reads bucket rows, a count row and the free
map, and writes them back some cycles later, while other contexts do the
same. The command order rules are therefore checked in two Murphi models
before the RTL is written, with the Rumur model checker.

``model/command_table.m`` models the commands against the table state.
Each context exchanges requests and answers with four table units (bucket
table, template store, count table and allocator) through one message
slot per unit, and every step of every unit interleaves freely with the
others. A message that arrives in a state that does not expect it is an
error: an acknowledge for a context that has finished, a bucket write to a
row that the sender does not lock, a store write to a free unit, a free of
a free unit, or a count update of a template whose count is zero.

``model/engine_pipeline.m`` models the engine cycle by cycle. One rule
is one core cycle, in which every context, the store port, the count
read-modify-write, the two allocator stages and the result queue advance
together. Each cycle takes three inputs: the command the intake offers (or
none), whether lookups leave the store free, and whether the result stream
is ready. The model has only the stalls, locks and forwarding that the
command order rules and the table units need.

Size
----

Both models start from an empty table and a store that no command has
written. The intake offers any sequence of five commands, each an install
of TA, TB or TC or a delete of unit 0 or 1. Every template is one unit
(size code 0).

.. list-table::
   :header-rows: 1

   * - Item
     - ``command_table.m``
     - ``engine_pipeline.m``
   * - Contexts
     - 3
     - 4
   * - Commands per run
     - 5
     - 5
   * - Store units
     - 2, in one count row
     - 2, in one count row
   * - Bucket rows
     - 2 per bank, 2 entries each
     - 2 per bank, 2 entries each
   * - Count limit
     - 2 (stands in for 65,535)
     - 2 (stands in for 65,535)
   * - States
     - 1,053,683
     - 305,422
   * - Run time on 4 threads
     - 82 to 103 s
     - 45 to 51 s

The run times include the liveness pass and spread over several runs on a
machine shared with other jobs. Compiling each checker takes about 30 s more.

The hash is a table in the models. TA and TC share both rows and the
signature, so an install of one compares the stored template of the other.
TA and TB have disjoint rows, so their counts, which share count row 0,
can be updated under different locks.

.. list-table::
   :header-rows: 1

   * - Store content
     - Bank 0 row
     - Bank 1 row
     - Signature
   * - TA
     - 0
     - 0
     - 0
   * - TC
     - 0
     - 0
     - 0
   * - TB
     - 1
     - 1
     - 1
   * - never written
     - 1
     - 0
     - 1

Every run must reach these collisions, or it fails: two installs that want
the last free unit while the older one waits for its compare read, an
install and a delete of one template in flight together, two templates
updating one count row at once, a delete that names a unit which an older
install has just taken from another template, an install waiting for an
older delete, and a saturated count.

Checks
------

* As each result leaves, it is compared with a reference that runs the
  commands one at a time in arrival order. For NEW the reference accepts
  any free unit and then takes the engine's choice.
* No two valid bucket entries hold equal templates. The model keeps the
  template in each entry for this check only.
* In a row that no context locks, every valid entry has its unit marked in
  the free map, a nonzero count and its template in the store, and no two
  entries name one unit.
* Whenever no command is in flight, the bucket table, the count row, the
  free map and the store equal the reference. So every live template has
  exactly one entry, its count equals installs less deletes (sticky at the
  limit), and the free map holds exactly the live units.
* From every reachable state, a state in which every command has its
  result is reachable, so nothing deadlocks.

The reference is not first-fit in command order, because the engine is
not. After an install of TA (unit 0), a delete of unit 0 and an install of
TB, the delete's free waits until the delete is the oldest context, and TB
can take unit 1 before it. A run with a first-fit reference fails on this
sequence.

Running the models
------------------

You run both models with ``make model``. It needs the Debian package
``rumur`` and stops with a message when ``rumur`` is missing. The checkers
are generated with 4 threads, compiled with ``-O2 -mcx16``, and run with a
limit of 300 s each, and all output goes to ``build/model/``. The target
also builds every variant with one rule removed (``DROP_RULE`` in the
model) and fails unless each of them gives a counterexample. In the table
below, the result check is the comparison with the reference, and the
unlocked entry check is the check of rows that no context locks. A variant
runs on one thread, so that its counterexample is a shortest one. With
``make -j4 model`` the whole target takes about 5 minutes.

.. list-table::
   :header-rows: 1

   * - ``DROP_RULE``
     - Rule removed
     - ``command_table.m``
     - ``engine_pipeline.m``
   * - 1
     - Locks are taken in command order
     - result check
     - result check
   * - 2
     - A free comes only from the oldest context
     - passes
     - passes
   * - 3
     - An install without a run waits for older deletes
     - result check
     - result check
   * - 4
     - Installs search the free map in install order
     - result check
     - result check
   * - 5
     - A delete reads the store after older installs' writes
     - result check
     - result check
   * - 6
     - Locks are released after all writes and the free
     - unlocked entry check
     - unlocked entry check
   * - 7
     - One count update at a time
     - unlocked entry check
     - unlocked entry check
   * - 8
     - The wait of rule 3 decided when the no-run answer arrives
     - result check
     - result check

Choices made in the models
--------------------------

The command order rules leave some points open. The models settle them as
follows, and the RTL must do the same or show that its choice is
equivalent.

* A context is in flight from the cycle it is taken until it has finished
  its table work (writes landed, free handed over, locks released). A
  context that only waits for its result to leave is not in flight for
  rules 2 and 3, and counts as locked, allocated and written for rules 1,
  4 and 5.
* The older deletes of rule 3 are those in flight in the cycle the search
  starts, not when the no-run answer comes back (see the findings).
* A freeing delete removes its entry and hands over its free
  independently, in either order, and releases its locks when both are
  done. A row it still locks can then name a unit that a new template
  already holds. The unlocked entry check skips locked rows for this
  reason.
* The outcome of a count update is taken from the old count that the count
  read returns: DUPLICATE or SATURATED for an install, FREED or RELEASED
  for a delete. The RTL may decide earlier from the count row read with the
  bucket rows, because a template's lane changes only under that
  template's locks.
* The count unit reads a row in one cycle and writes it in the next, and
  starts its next update two cycles after the last, oldest requester first.
  The models have one count row, so one update at a time over the bank and
  one per row are the same here.
* The store serves one engine access per cycle, oldest context first.
  Lookups are one input per cycle that blocks every engine access.
* A context reads its bucket rows in the cycle it takes the locks and gets
  them as they stood at the start of that cycle. Its entry write lands in
  the cycle after it decides. Contexts never conflict on a bucket bank
  port.
* The first allocator stage registers the first free unit from the map at
  the start of its cycle, and the second stage marks it. A free lands in
  the map at the end of the cycle in which it is handed over and is not
  seen by a find already under way. The next find starts two cycles after
  the last.
* A delete has its rehash two cycles after its store data. Answers between
  units reach a context one cycle later. A context releases its locks at
  the edge where its last write lands, and a younger context that takes
  them reads in the next cycle.
* The intake hands over at most one command per cycle, and at most one
  result leaves per cycle, from the oldest context.

Findings
--------

Rule 3 must be decided on the state at the start of the search. The
allocator answers from the free map as it stood when its first stage ran.
An older delete can hand over its free during the search and finish before
the no-run answer arrives. If the install then checks for older deletes,
it finds none and returns FULL where command order gives NEW (variant 8,
both models). The install must latch whether an older delete was in flight
when it raises ``alloc_req``, and search again after those deletes if the
answer is no run. Because no older command can arrive later, the latched
value is safe.

Rule 2 is implied by rule 5. A delete reads its unit only after every older
install has finished, so no older install is searching by the time the
delete can free. Both models pass with rule 2 removed, and the pipeline
model reaches the same 305,422 states without it, so the rule never stalls
a context there. The RTL keeps the rule as the order rules state it.

A delete checks only the index and size of an entry in the rows of its
rehash. Its store read can return stale content whose rows overlap the row
of a newer entry with the same index. Rules 1 and 5 together keep such a
delete from meeting an entry that command order puts after it (the variant
1 counterexample below is such a case).

``BUCKET_FULL`` cannot occur at this size, because it needs four live
templates in one pair of rows.

Counterexamples
---------------

Each counterexample is a directed case for the testbench. Cycle numbers are
those of the ``engine_pipeline.m`` trace, where a command offered in cycle
n is taken at the end of cycle n. In the RTL the latencies differ, so the
testbench sweeps the offset between the commands and the cycles in which
lookups claim all four banks over a window of about 20 cycles around the
ones given. Units 0 and 1 stand for any two single-unit runs, and TA and TC
for two templates with equal signature in a common bucket row.

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - Rule
     - Commands and timing
     - Command order
     - Engine without the rule
   * - 1
     - Empty table. Delete 0 in cycle 1, install TB in cycle 2. Lookups
       hold the store in cycles 2 to 7, so the delete reads unit 0 only
       after TB has locked and taken unit 0.
     - NOT_FOUND 0, NEW
     - FREED 0, NEW 0
   * - 3
     - Install TA in cycle 1 and TB in cycle 4 (NEW 0, NEW 1, store full).
       Delete 1 in cycle 12, install TC in cycle 16. TC compares TA and
       starts its search in cycle 21, the cycle in which the delete hands
       over unit 1.
     - FREED 1, NEW 1
     - FREED 1, FULL
   * - 4
     - Install TA in cycle 1 (NEW 0). Install TC in cycle 9, TB in cycle
       10. Lookups hold the store in cycle 12, so TC's compare read waits
       and TB searches first.
     - NEW 1, FULL
     - FULL, NEW 1
   * - 5
     - Install TA in cycle 1, which takes unit 0 in cycle 5. Delete 0 in
       cycle 5. Lookups hold the store in cycles 7 and 8, so TA's store
       write lands after the delete reads the never-written unit.
     - NEW 0, FREED 0
     - NEW 0, NOT_FOUND 0
   * - 6
     - Install TA in cycle 1, delete 0 in cycle 9, delete 0 in cycle 14.
       The first delete releases its locks when its count write lands
       (cycle 17). The second delete locks in cycle 18 and reads the row
       before the entry removal lands. It then decrements a zero count.
       The shortest trace with the structural checks on is install TA
       with its store write held off by lookups in cycles 7 to 9, so the
       locks are released before the store holds TA.
     - NEW 0, FREED 0, NOT_FOUND 0
     - NEW 0, FREED 0, then a count of 0 decremented
   * - 7
     - Install TA in cycle 1 (NEW 0), TB in cycle 7, TA in cycle 9.
       Lookups hold the store in cycles 7, 8, 13 and 14. TB's count write
       (unit 1) and TA's increment (unit 0) read count row 0 in
       consecutive cycles, and TB's count is lost. A delete of unit 1
       afterwards shows it.
     - NEW 0, NEW 1, DUPLICATE 0, then FREED 1
     - NEW 0, NEW 1, DUPLICATE 0, then a count of 0 for unit 1
   * - 8
     - As for rule 3. The delete has finished when TC's no-run answer
       arrives in cycle 23.
     - FREED 1, NEW 1
     - FREED 1, FULL

What the models leave out
-------------------------

The models leave out templates of two and four units and their aligned
runs, deletes with the wrong size code, malformed commands, BUCKET_FULL,
flush, both resets, the table sweep, install enable, the counters, the hash
seed, the data that lookups return, and the intake's framing and timing.
They have two store units, one count row and two rows per bucket bank, a
count limit of 2, five commands, and three or four contexts. Bucket bank
port conflicts between contexts, forwarding of count rows and the exact
RTL latencies are not modeled. A larger model did run: the pipeline model
with four contexts and six commands took 140 s for 1,072,700 states. The
message model with four contexts and five commands was not run, because
it would take well over five minutes.
