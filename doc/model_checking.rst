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
others. A free leaves its context into a queue of two entries, which
stands for the engine's and the allocator's free registers, and reaches
the free map in a later step of its own. A message that arrives in a state
that does not expect it is an error: an acknowledge for a context that has
finished, a bucket write to a row that the sender does not lock, a store
write to a free unit, a free of a free unit, or a count update of a
template whose count is zero.

``model/engine_pipeline.m`` models the engine cycle by cycle. One rule
is one core cycle, in which every context, the store port, the count
read-modify-write, the allocator, the two free registers and the result
queue advance together. Each cycle takes two inputs: the command the
intake offers (or none) and whether lookups leave the store free. The
model has only the stalls and locks that the command order rules and
the table units need, and it takes the RTL's latencies where
rule 5b reads them.

Size
----

A template is one unit (size code 0) or two units (size code 1). A delete
names one unit or the pair that starts at unit 0. The message model starts
from an empty table and takes any four commands. The pipeline model also
starts from two full tables, because the collisions of rule 5b need a full
table, which would take three of the four commands from an empty table.
From the full table of single units, the delete of unit 0 is
already taken and three more commands follow.

.. list-table::
   :header-rows: 1

   * - Item
     - ``command_table.m``
     - ``engine_pipeline.m``
   * - Contexts
     - 3
     - 4
   * - Start tables
     - empty
     - empty, TA TB TC at units 0 to 2, TD at units 0 and 1 with TA at 2
   * - Commands per run
     - 4
     - 4 from the empty table, 3 more from a full table
   * - Commands offered
     - install TA, TB, TC or TD, delete unit 0, unit 1 or the pair
     - install TA, TB, TC or TD, delete unit 0, 1 or 2 or the pair
   * - Store units
     - 2, in one count row
     - 3, in one count row
   * - Bucket rows
     - 2 per bank, 2 entries each
     - 3 per bank, 2 entries each
   * - Count limit
     - 2 (stands in for 65,535)
     - 2 (stands in for 65,535)
   * - States
     - 738,050
     - 317,064
   * - Run time on 4 threads
     - 52 to 56 s
     - 31 to 32 s

The run times include the liveness pass and come from two runs, each
checker running alone on a machine shared with other jobs. Compiling a
checker takes up to a minute more.

The hash is a table in the models. TA and TC share both rows and the
signature, so an install of one compares the stored template of the other.
TA and TB have disjoint rows, so their counts, which share count row 0,
can be updated under different locks. A read of a run that does not hold
one whole template (a unit that no command wrote, one half of TD, or a
stale unit) rehashes to the rows of the last line.

.. list-table::
   :header-rows: 1

   * - Store content
     - Units
     - Bank 0 row
     - Bank 1 row
     - Signature
   * - TA
     - 1
     - 0
     - 0
     - 0
   * - TC
     - 1
     - 0
     - 0
     - 0
   * - TB
     - 1
     - 1
     - 1
     - 1
   * - TD in ``command_table.m``
     - 2
     - 1
     - 0
     - 1
   * - TD in ``engine_pipeline.m``
     - 2
     - 2
     - 2
     - 1
   * - anything else
     -
     - 1
     - 0
     - 1

In the message model TD shares the rows of other content, so a delete of
unit 0 that reads the first half of TD meets TD's entry and must reject it
by its size code. In the pipeline model TD has rows of its own, so that an
install of TD and deletes of two single units can hold their locks at the
same time.

Every run must reach these collisions, or it fails:

* two installs that want the last free unit while the older one waits for
  its compare read,
* an install and a delete of one template in flight together,
* two templates updating one count row at once,
* a delete that names a unit which an older install has just taken from
  another template,
* an install waiting for an older delete,
* a saturated count,
* a delete that reads its count while an older install has no run yet,
* a delete ready to free while an older install searches or waits to
  search again,
* a delete held back only by a free on its way to the map while an older
  install has no run (a full table, a delete of unit u, an install of a new
  template and a second delete of unit u, which command order answers
  FREED, NEW, FREED),
* a delete of the pair while an older delete of one of its units is in
  flight,
* a delete of the pair whose count check finds a template starting at
  unit 1,
* two deletes ready to free in the same cycle (pipeline model only).

Checks
------

* As each result leaves, it is compared with a reference that runs the
  commands one at a time in arrival order. For NEW the reference accepts
  any free run of the size and then takes the engine's choice.
* No two valid bucket entries hold equal templates. The model keeps the
  template in each entry for this check only.
* In a row that no context locks, every valid entry has every unit of its
  run marked in the free map, a nonzero count and its whole template in
  the store, and no two such entries have overlapping runs.
* Whenever no command is in flight and no free is on its way, the bucket
  table, the count row, the free map and the store equal the reference. So
  every live template has exactly one entry, its count equals installs
  less deletes (sticky at the limit), and the free map holds exactly the
  live units.
* From every reachable state, a state in which every command has its
  result and every free has reached the map is reachable, so nothing
  deadlocks.

A delete first reads its count row and answers NOT_FOUND, without reading
the store, when the count of its index is zero or a unit inside its run
has a nonzero count, as the RTL does. The reference knows nothing of this
check and answers from the bucket entries alone, so the result check
covers it.

The reference is not first-fit in command order, because the engine is
not. After an install of TA (unit 0), a delete of unit 0 and an install of
TB, the delete's free can still be on its way when TB searches, and TB
then takes unit 1, where a first-fit reference would expect unit 0.

Running the models
------------------

You run both models with ``make -j4 model``. It needs the Debian package
``rumur`` and stops with a message when ``rumur`` is missing. The checkers
are generated with 4 threads, compiled with ``-O2 -mcx16``, and run with a
limit of 300 s each, and all output goes to ``build/model/``. A model
fails when it finds an error or leaves a collision of the list above
unreached.

The target also builds every variant with one rule removed (``DROP_RULE``
in the model) and fails unless each of them gives a counterexample. A
variant runs on one thread, so that its counterexample is a shortest one.
In the table below, the result check is the comparison with the
reference, the unlocked entry check is the check of rows that no context
locks, and the idle check is the comparison of the idle table. Variant 10
passes in the pipeline model (see the findings), and the target fails if
it stops passing there.

The checkers that use 4 threads run one at a time after every compile,
and the variants run four at a time after them, so the target never runs
more than four checker threads. The whole target takes about 12 minutes,
of which compiling the 27 checkers takes 8.

.. list-table::
   :header-rows: 1
   :widths: 8 44 24 24

   * - ``DROP_RULE``
     - Rule removed
     - ``command_table.m``
     - ``engine_pipeline.m``
   * - 1
     - Locks are taken in command order
     - result check
     - result check
   * - 2
     - A free waits until every older install has settled its allocation
     - result check (a NEW on a live unit)
     - result check
   * - 3
     - An install without a run waits for older deletes
     - result check
     - result check
   * - 4
     - Installs search the free map in install order
     - result check
     - result check
   * - 5
     - A delete reads its count and template only under rule 5a or 5b
     - result check
     - result check
   * - 6
     - Locks are released after all writes and the free
     - unlocked entry check
     - unlocked entry check
   * - 7
     - One count update at a time
     - unlocked entry check
     - idle check
   * - 8
     - The retry of rule 3 also for frees handed over during the search
     - result check
     - result check
   * - 9
     - Rule 5b looks at frees on their way to the map
     - result check
     - result check
   * - 10
     - Rule 5b counts an install's run from the allocator's answer, not
       from its index
     - result check
     - passes
   * - 11
     - One free a cycle, to the oldest ready delete
     - not modeled
     - idle check
   * - 12
     - Rule 5b looks at older deletes of overlapping runs
     - result check
     - result check
   * - 13
     - Rule 5b needs every unit of the run allocated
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
  rules 2, 3 and 5b, and counts as locked, allocated and written for
  rules 1, 4 and 5.
* Rule 5 is decided once, when the delete leaves its order wait. The count
  read and the store read then follow without a second check. Neither arm
  can turn false again for an older command.
* Rule 5b reads the free map as it stands at the start of the cycle. The
  flag of the specification is stricter, because a run that became
  allocated after the take reads as not allocated there.
* An older delete counts for rule 5b from the cycle it is taken, also
  while it waits to read. A delete that has finished counts through its
  free, which is compared while it sits in either free register.
* An install holds its run for rule 5b from the cycle in which the
  allocator's answer arrives. In the message model that is the step in
  which the answer waits at the install's port.
* A free is granted in cycle t, sits in the engine's free register in t+1
  and in the allocator's in t+2, and is in the map from t+3. The allocator
  does not search while a free sits in its register. A search reads the
  map at the start of its cycle s and marks its run at the end of s, the
  answer arrives in s+1, and the install's index holds the run from s+2.
  The allocator's summary register is not modeled, so a search can follow
  a free one cycle earlier than in the RTL.
* An install retries after a no-run answer when an older delete is in
  flight in the cycle of the answer, or when the engine's free register
  held a free in any cycle from the hand-over of the search to the answer.
  The message model decides it when the search is requested: an older
  delete in flight or a free on its way.
* One free is granted a cycle, to the oldest ready delete. A freeing
  delete removes its entry and hands over its free independently, in
  either order, and releases its locks when both are done. A row it still
  locks can then name a unit that a new template already holds. The
  unlocked entry check skips locked rows for this reason.
* The outcome of a count update is taken from the old count that the count
  read returns: DUPLICATE or SATURATED for an install, FREED or RELEASED
  for a delete. A delete's count check uses the same unit, one update or
  read at a time.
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
* A delete has its rehash two cycles after its store data. Answers between
  units reach a context one cycle later. A context releases its locks at
  the edge where its last write lands, and a younger context that takes
  them reads in the next cycle.
* The intake hands over at most one command per cycle, and at most one
  result leaves per cycle, from the oldest context.

Findings
--------

Both models pass with the rules as the specification states them, and
reach every collision of the list. No counterexample to the narrowed rules
was found at these sizes.

Rule 2 is needed again. A delete that reads by rule 5b can be ready to free
while an older install has not searched, and without rule 2 that install
takes the delete's run (variant 2, both models). Every term of rule 5b is
needed too. Without the map, the older deletes or the frees on their way,
a delete reads its count before an older install has set it (variants 13,
12 and 9, both models).

Without the hold from the allocator's answer, the message model fails on
two commands. The search has marked the run, the answer waits at the
install, and a younger delete of the run reads a count of zero. The pipeline model
passes without it. There the install asks for its count write in the
cycle of the answer, the same cycle in which the delete can first ask for
its count read, and the count unit and the store serve the older context
first. Keep the hold in the RTL, because it is what makes rule 5b
independent of those two arbitrations.

The pipeline model reaches two deletes ready to free in one cycle behind
an install that searches again. This needs four contexts: an install of a
two-unit template retries behind an older delete, and two younger deletes
reach their frees while it waits. Granting both frees loses one of them
(variant 11).

Rule 3 must count the frees handed over during the search. The allocator
answers from the free map as it stood when it searched, and an older
delete can hand over its free and finish before the no-run answer arrives.
An install that checks only for older deletes at the answer then returns
FULL where command order gives NEW (variant 8, both models).

A delete checks only the index and size of an entry in the rows of its
rehash. Its store read can return stale content whose rows overlap the row
of a newer entry with the same index. Rules 1 and 5 together keep such a
delete from meeting an entry that command order puts after it.

``BUCKET_FULL`` cannot occur at these sizes, because it needs four live
templates in one pair of rows.

Counterexamples
---------------

Each counterexample is a directed case for the testbench. Cycle numbers are
those of the ``engine_pipeline.m`` trace, where a command offered in cycle
n is taken at the end of cycle n. Where the start table is full, the
testbench first fills the table and waits until it is idle. "Full, delete 0
taken" is the table of TA, TB and TC at units 0 to 2 with a delete of unit 0
taken before cycle 1, and "pair" is TD at units 0 and 1 with TA at unit 2.
In the RTL the latencies differ, so the testbench sweeps the offset
between the commands and the cycles in which lookups claim all four banks
over a window of about 20 cycles around the ones given. Units stand for
any runs of the same sizes, and TA and TC for two templates with equal
signature in a common bucket row.

The command order testbench replays the counterexamples of variants 9, 12,
13, 2 and 11 on the RTL as the cases ``model_v9_transit_free``,
``model_v12_older_delete``, ``model_v13_unallocated_run``,
``model_v2_free_before_search`` and ``model_v11_two_frees``, each swept
over a gap or a store hold (Pinner-OHT specification, section Command
order testbench). The RTL's last row of four units stands for the models'
three units, and each case fails on the engine copy without the rule term.
Variant 10 has no case: in the cycle of the allocator's answer the
delete's run flag is already clear, so rule 5b cannot pass it.

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - Rule
     - Commands and timing
     - Command order
     - Engine without the rule
   * - 1
     - Full, delete 0 taken. Install TA in cycle 1. Lookups hold the store
       in cycle 5. The install locks TA's rows in cycle 2, before the
       delete, and counts a duplicate of the TA it still finds.
     - FREED 0, NEW
     - RELEASED 0, DUPLICATE 0
   * - 2
     - Full, delete 0 taken. Install TD in cycle 2, delete 1 in cycle 3.
       TD's searches in cycles 12 and 16 find no pair, and TD retries.
       Delete 1 reads by rule 5b and hands over its free in cycle 16, so
       TD's search in cycle 19 takes the pair.
     - FREED 0, FULL, FREED 1
     - FREED 0, NEW 0, FREED 1
   * - 3
     - Pair. Delete 2 in cycle 1, install TB in cycle 10. TB searches in
       cycle 14, the cycle in which the delete hands over unit 2 and
       finishes.
     - FREED 2, NEW 2
     - FREED 2, FULL
   * - 4
     - Full, delete 0 taken. Delete 1 in cycle 2, install TA in cycle 13,
       install TD in cycle 14. Lookups hold the store in cycles 16 and 17,
       so TA's compare read of TC waits and TD searches first (cycle 18).
     - FREED 0, FREED 1, NEW, FULL
     - FREED 0, FREED 1, FULL, NEW 0
   * - 5
     - Empty table. Install TA in cycle 1, delete 0 in cycle 3. The delete
       reads count lane 0 in cycle 5, while TA searches.
     - NEW 0, FREED 0
     - NEW 0, NOT_FOUND 0
   * - 6
     - Empty table. Install TA in cycle 1. Lookups hold the store in
       cycles 7 to 9, so TA's count write lands (cycle 8) and its locks are
       released before its store write. Its entry then names a unit that
       does not hold TA.
     - NEW 0
     - unlocked entry with the wrong template (cycle 9)
   * - 7
     - Pair. Install TA in cycle 1, install TD in cycle 2. Both are
       duplicates, and their count updates read the count row in cycles 6
       and 7, so TA's count is lost.
     - DUPLICATE 2, DUPLICATE 0, counts 2 and 2
     - the same results, count of TA back to 1
   * - 8
     - As for rule 3. The delete has finished when TB's no-run answer
       arrives in cycle 15, and its free is still in the engine's free
       register.
     - FREED 2, NEW 2
     - FREED 2, FULL
   * - 9
     - Pair. Delete 2 in cycle 1, install TB in cycle 13, delete 2 in
       cycle 15. The first delete hands over unit 2 in cycle 14 and
       finishes. In cycle 16 the free is in the allocator's register and
       unit 2 still reads as allocated, so the second delete passes rule 5b
       and then reads a count of 0. TB takes unit 2 in cycle 17.
     - FREED 2, NEW 2, FREED 2
     - FREED 2, NEW 2, NOT_FOUND 2
   * - 10
     - Empty table, message model only. Install TA, delete 0. TA's search
       marks unit 0, and the delete reads the count of 0 while the answer
       still waits at TA.
     - NEW 0, FREED 0
     - NEW 0, NOT_FOUND 0
   * - 11
     - Full, delete 0 taken. Install TD in cycle 3, delete 1 in cycle 4,
       delete 2 in cycle 6. Lookups hold the store in cycles 9, 10 and 12.
       TD searches in cycles 12, 16 and 19 and gets FULL in cycle 20.
       Deletes 1 and 2 reach their frees in cycles 18 and 20 and wait for
       TD, and both frees are granted in cycle 21.
     - FREED 0, FULL, FREED 1, FREED 2
     - the same results, unit 1 never freed
   * - 12
     - Pair. Delete 2 in cycle 1, install TB in cycle 12, delete 2 in
       cycle 13. The second delete passes rule 5b in cycle 14, while the
       first one hands over unit 2, and then reads a count of 0.
     - FREED 2, NEW 2, FREED 2
     - FREED 2, NEW 2, NOT_FOUND 2
   * - 13
     - Empty table. Install TA in cycle 1, delete 0 in cycle 3. The delete
       passes rule 5b in cycle 4, before TA's search marks unit 0 in cycle
       5, and reads a count of 0.
     - NEW 0, FREED 0
     - NEW 0, NOT_FOUND 0

What the models leave out
-------------------------

The models leave out templates of four units, two-unit runs other than
the pair at unit 0, misaligned deletes and deletes with the wrong size
code, malformed commands, BUCKET_FULL, flush, both resets, the table
sweep, install enable, the counters, the hash seed, the data that lookups
return, and the intake's framing and timing. They have two or three store
units, one count row, two or three rows per bucket bank, a count limit of
2, four commands, and three or four contexts. Bucket bank port conflicts
between contexts, the allocator's summary register and the exact RTL latencies outside the allocator are not
modeled.

The message model runs only from the empty table. The pipeline model
keeps the result stream always ready, because with four commands and four
contexts a stalled stream only delays retirement. Its full table of single
units always starts with the delete of unit 0, and its full tables get
three commands. A run with the stream as an input, four free commands from
every start table and a second pair table (TD with TB at unit 2) took
369 s for 2,634,376 states and passed with every collision reached.
