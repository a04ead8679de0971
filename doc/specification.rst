=========================
Pinner-OHT specification
=========================

Pinner-OHT is the outer-header template interning table of one router
slice. Every MPLS label stack or SRv6 segment list that the slice pushes is
stored once, as a template, in a store of 1,024 units of 128 bits, and a
route carries only the 10-bit index of its template. A template occupies
one, two or four consecutive units (size code 0, 1 or 2), so it holds up to
four SIDs or sixteen labels.

The block has three interfaces. The lookup port on the east edge takes an
index, a size code and a tag in every core cycle and returns the template,
up to 512 bits, four cycles later. The install port on the north edge takes
a stream of 128-bit command words that install or delete templates, and
returns one result per command, in command order. An install finds an equal
template by hash and full compare and then only counts a further
reference, so every template is stored exactly once. A delete drops one
reference and frees the units when the count reaches zero. The 32-bit
AHB-Lite port, also on the north edge and on the fabric clock, sets the
hash seed and the install enable, flushes the table, and reads occupancy
and error counters.

The block is hardened flat as the single level ``pinner_oht`` on ASAP7 at
1.2 GHz (833 ps), and the same layout is also signed off at the mission's
1.1 GHz (909 ps), with seven single-port fakeram macros of the platform. Because
there is one level, there is no flat timing across a hierarchy to run.
The plan allowed 80 to 100 minutes for a flat run to GDS. On this flow a
run from synthesis to GDS took about 5 minutes on 8 threads, and a whole
``make signoff`` about 20, in runs S2 to S4. Release run S9 (commit
``ff60010``), a clean rebuild on 8 threads, reached GDS in about 3 minutes
and finished ``make signoff`` in 23. From release 2.0 ``make signoff``
signs the layout off at both grades in turn and takes about 30 minutes
(run S13). Judge experiments at global route all the same, since the
sign-off runs are most of the time.

What you see at the ports and registers, and what you verify against, is
given in the interface specification. This document gives the design
behind it.

Data flow
=========

A lookup enters the port registers in the east strip, crosses store column
B westward as a row address, and reads the banks it needs in the four
template store macros. The read data is captured in the read channel
between the two store columns, rotated so that the first unit of the
template lands in bits 127:0, and sent east across column B to the output
registers.

A command enters the intake on the north edge. The intake frames it by
``install_cmd_last``, assembles the units, hashes them and checks the
framing. The finished command goes to a free context of the install engine.
The context locks two bucket rows, reads them, compares candidates against
the store, takes a run of units from the allocator, writes the store, the
bucket and the count, and queues its result. The 512 write bits cross store
column A eastward from the contexts, and the engine's store reads return
into the read channel, where the compare sits.

The AHB registers sit in the fabric domain, in the north-west corner. They
reach the core through three four-phase handshakes.

Units
=====

All core-domain units are clocked by ``core_clk`` and take the core
domain's synchronous active-high ``rst``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``lookup_path``
     - Port registers, claim and row address per bank, read capture, 512-bit
       rotate with zero fill, output registers. Drives ``claim[3:0]`` and
       ``claim_row[31:0]`` (row of bank b in bits 8b+7:8b) straight from the
       port registers.
   * - ``store_port``
     - Arbitration of the four store banks with the lookup first. Grants the
       engine (``eng_grant``) only when none of the banks in ``eng_banks``
       is claimed. Read data of a granted engine read is valid on
       ``bank_rdata`` in the cycle after the grant.
   * - ``install_intake``
     - Command stream registers, framing, word assembly, hash, malformed
       check. Applies ``enable`` and ``stop`` only at command boundaries.
       Holds the command record until ``cmd_take``.
   * - ``template_hash``
     - CRC-32C over the units and the size code, one 128-bit word per cycle,
       then a keyed non-linear finalizer. One instance in the intake, one in
       the engine for the rehash of deletes.
   * - ``install_engine``
     - ``CONTEXTS`` contexts (default 6, legal 2 to 6), sequencer, bucket row
       locks, in-order result queue, counters, flush sequencing.
   * - ``template_compare``
     - 512-bit compare of a context's template with a candidate read from
       the store.
   * - ``bucket_table``
     - The two bucket banks, read-modify-write of a row.
   * - ``refcount_table``
     - The count bank, read-modify-write of a whole 64-bit row, one update
       at a time, zero detect.
   * - ``unit_allocator``
     - 1,024-bit free map in flops, aligned first-fit find-and-mark in two
       cycles back to back, frees, occupancy (``units_used``).
   * - ``table_sweep``
     - Writes zero rows to both bucket banks and the count bank after a
       core reset and during a flush.
   * - ``ahb_regs``
     - AHB-Lite slave, registers, status, snapshot copies, the fabric side
       of the handshakes.
   * - ``cdc_handshake``
     - Four-phase request and acknowledge, with request and reply data.
   * - ``sram_256x128``, ``sram_256x64``
     - Wrappers around the macros (instance ``u_macro``).
   * - ``clock_gate``, ``sync_cell``, ``reset_register``
     - Wrappers around the ICG cell, the two-flop synchronizer (no reset,
       ``STAGES`` default 2) and the port reset register.

Lookup path
===========

A request is sampled into the port registers at edge 0 when
``lookup_req_valid`` is 1 and the core ``rst`` is 0. Latency is counted at
the ports: the response is sampled by the next stage at edge 4, and the
limit is 5, so one cycle is held in reserve for the wiring of the read
path.

Bank b (0 to 3) is claimed by size code 0 when b equals ``index[1:0]``, by
size code 1 for ``index[1:0]`` and the next bank (mod 4), and by size code
2 for all four banks. Size code 3 claims none and is answered with zero
data. A claimed bank b reads row ``index[9:2] + (b < index[1:0])`` with
8-bit wrap, so any run of up to four consecutive units is read in one
access, wrapping from unit 1023 to unit 0. Only claimed banks are enabled.

.. list-table:: Lookup timeline
   :header-rows: 1
   :widths: 10 30 60

   * - Edge
     - Sampled by
     - Path in the cycle before
   * - 0
     - Port registers (east strip)
     - East pins to the port registers.
   * - 1
     - Store macros
     - Port registers through the row adders, claim and arbitration in the
       read channel, and the hold buffers, into the macro pins. There is no
       bank address register.
   * - 2
     - Read capture registers (channel)
     - Macro clock to ``rd_out``, and the short wire to the capture
       registers.
   * - 3
     - Output registers (east strip)
     - Rotate and zero fill in the channel, then east across column B on
       M5 and M6.
   * - 4
     - The next stage, outside
     - Output registers to the east pins. The response is visible from
       edge 3 to edge 4, so the latency is 4 cycles.

The lookup has priority at the store. A lookup and an engine access never
share a bank in a cycle, and the engine takes all the banks it needs in
one cycle or none, so a lookup sees a template either entirely before or
entirely after an engine write of it. A lookup reads the store at edge 1
of its own timeline, and sees every engine write that the macros sampled
before that edge. A write sampled at the same edge is always to other
banks.

A lookup in every cycle, of any size, stops every four-unit write,
compare or delete of the engine, by design, because such an access needs
all four banks in one cycle. No lookup is lost, and the engine continues
at the first cycle with all the banks it needs free.

Install and delete engine
=========================

Install
-------

The intake takes one word per cycle. When it has the last word, it has
hashed the template and checked the word count against the size code. A
context is taken only after assembly and hash, so a context never waits on
the stream.

The context takes the locks of its two bucket rows (hash bits 7:0 select
the row of bucket bank 0, bits 15:8 the row of bank 1) and reads both
rows. The candidates are the valid entries of either row with the same
size code and signature (hash bits 31:16). They are compared in the order
bank 0 entry 0, bank 0 entry 1, bank 1 entry 0, bank 1 entry 1. Each
compare reads the candidate's template from the store and compares all 512
bits (units past the size are zero on both sides), and the first equal
candidate wins.

* An equal template with a count below 65,535 has its count incremented,
  and the result is DUPLICATE with its index.
* An equal template with a count of 65,535 keeps that count, and the
  result is SATURATED with its index. The count stays saturated until a
  flush or a core reset.
* With no equal template and both rows full (four valid entries), the
  result is BUCKET_FULL, before any allocation.
* Otherwise the allocator is asked for a free aligned run of the size. If
  it has none, the result is FULL (see rule 3 below for the wait on older
  deletes).
* With a run, the units are written to the store in one engine access, the
  entry goes to the emptier row (fewer valid entries, bank 0 on a tie) in
  its first free slot (entry 0 before entry 1), the count is set to 1, and
  the result is NEW with the index of the run.

Delete
------

A delete carries the index and the size code. Its context reads the
template from the store, rehashes it with the second ``template_hash``,
takes the two row locks, reads both rows and looks for a valid entry with
that index and size code. With none, the result is NOT_FOUND. Otherwise a
count of 65,535 stays as it is (RELEASED), any other count is decremented,
and a count that reaches zero removes the entry, frees the run and gives
FREED. A count that stays nonzero gives RELEASED.

Bucket and count formats
------------------------

A bucket row holds entry 0 in bits 31:0 and entry 1 in bits 63:32. An
entry has the signature in bits 15:0, the index in 25:16, the size code in
27:26 and the valid bit in 28. Bits 31:29 are zero.

A count row holds four 16-bit counts, lane l in bits 16l+15:16l. The count
of the template that starts at unit u is in row u/4, lane u%4. A unit that
starts no template has a count of 0.

Command order
-------------

Every outcome equals the outcome of running the commands one at a time in
arrival order. The only freedom is which free aligned run a NEW template
receives. Release 2.3 narrows rules 2, 3 and 5 so that a command waits only
for older commands that can change what it reads or decides. The engine
enforces six rules:

1. Contexts take their bucket row locks in command order. A context cannot
   lock before every older context has locked or has finished without
   needing locks.
2. A free reaches the allocator only when every older install in flight
   has settled its allocation, that is, has been given a run or has
   finished without needing one. One free is handed over a cycle; when
   several deletes are ready to free, the oldest goes first.
3. An install that finds no free run while an older delete is in flight
   waits until no older delete is in flight, then searches again and
   decides between NEW and FULL.
4. An install searches the free map only after every older install has
   allocated or has finished without needing a run.
5. A delete reads its count and its template only when one of these holds:

   a. every older install in flight has finished all its writes (store,
      bucket and count) or has finished without writing; or
   b. every unit of its run is allocated in the free map, no older delete
      in flight names a run that overlaps it, no free of an overlapping run
      is on its way to the map, and no older install that holds an
      overlapping run has writes still to land.

6. A context releases its row locks only after all its writes have landed
   and its free, if any, has been handed to the allocator. It does not wait
   for its result to be delivered.

Rules 1 to 3 stop a younger command from overtaking an older one on a
row or on the free map, rule 4 keeps the last free run for the older of
two installs, rule 5 keeps a delete from reading a run before the command
that owns it has written it, and rule 6 keeps a dying entry invisible to a
younger install of the same template.

A command is in flight from the cycle its context is taken until its table
work is done, that is, until its writes have landed, its free has been
handed to the allocator and its locks are released. A context that only
waits for its result to leave is not in flight for rules 2 and 3, and it
counts as locked, allocated and written for rules 1, 4 and 5.

Rule 5b reads the free map, and its terms are fixed by the allocator's
latencies:

* A free is granted in cycle t, is held in the engine's free register in
  t+1 and in the allocator's free register in t+2, and is in the map from
  t+3. A freeing delete can finish and retire in t+1, so rule 5b compares
  both free registers with the run as well as every older delete in
  flight. A delete that checked only the contexts would see the run still
  allocated and no older delete, and read a count that the free is about
  to clear.
* An install's search marks its run at the end of its search cycle s, the
  answer with ``alloc_base`` arrives in s+1, and the install's index holds
  the run from s+2. Rule 5b takes the install's run from ``alloc_base`` in
  s+1 and from its index after that. In s itself the units are still free
  in the map, so rule 5b does not hold.
* Each context keeps a flag that every unit of its run was allocated in
  the map in the cycle it was taken, and clears it when a free that
  overlaps the run reaches the map. The flag therefore says what a read of
  the map in the same cycle would say, except that a run that became
  allocated after the take reads as not allocated, which only makes the
  delete wait for rule 5a.

Why rule 5b is enough: with every unit of the run allocated and no
overlapping free on its way, each unit belongs to a template whose writes
have landed, to an older install that still writes it (excluded), or to an
older delete in flight (excluded). A younger install cannot be given a unit
before the delete has locked (rule 1), and no older install can be given
one, because a unit only becomes free through a free, and no older delete
frees the run, the delete's own free waits for every older install to
settle (rule 2), and a younger delete of an overlapping run waits for this
one (rule 5b). The count lanes and store units that the delete reads are
therefore those that command order gives. An older duplicate install of
the template can still raise its count; it locks before the delete does
and the delete decrements after it (rules 1 and 6).

Rule 2 is no longer implied by rule 5. With rule 5b a younger delete can
be ready to free while an older install has not yet searched, and that
install must not be given the younger delete's run, since command order
answers it from the map without that free. Two or more deletes can then
wait on one late install and become ready in the same cycle, and the free
path takes one free a cycle.

Rule 3 is judged on the state at the start of the search, not when the
no-run answer arrives. The allocator answers from the free map as it stood
in its first stage, and an older delete can hand over its free and finish
while the search runs. An install that checked for older deletes only at
the answer would then see none and return FULL where command order gives
NEW. The engine therefore retries an install that found no run whenever an
older delete is in flight or any free was handed to the allocator while
its search ran. It waits until no older delete is in flight and searches
again.

Both protocol models check the narrowed rules with the RTL's free latency
and mark gap, and pass with every collision reached (the Model checking
document, sections Findings and Choices made in the models). Removing rule
2, the map term, the older-delete term or the in-transit free of rule 5b
each gives a counterexample, so every term is needed. The hold that an
install puts on its run from the allocator's answer is needed in the
message model; in the pipeline model the count unit and the store serve
the older install first, so it passes without it, and in the RTL the run
flag already covers that cycle. The models decide rule 5 once, when the
delete leaves its order wait, and the RTL does the same. Two frees ready
in one cycle need four contexts in the pipeline model.

A delete whose index is not aligned to its size reads nothing and answers
NOT_FOUND as soon as it is taken. A freeing delete may remove its entry and
hand over its free in either order, and it releases its locks after both.

Results are queued in command order and delivered one per command on
``install_rsp_*``. A result is delivered only after every write of its
command has landed, so a lookup of a NEW or DUPLICATE index taken at or
after the edge that delivers the result sees the template.

Locks and read-modify-write
---------------------------

A bucket row is locked by at most one context. A read of a bucket row in
the cycle after a write of that row sees the new data, because the macro
has written the row by then.

Four templates share a count row, under different bucket rows and so under
different locks, and the macros have no write mask. ``refcount_table``
therefore updates a whole row: it reads the row in one cycle and writes the
modified row in the next. It performs one such read-modify-write at a time
over the whole bank, which is stricter than one per row, so two templates
in one row never lose a count.

Allocator
---------

The free map holds one bit per unit in flops. A find-and-mark takes two
cycles, back to back, and each cycle is a register stage of its own. The
first cycle registers, for each segment of the map, whether the segment
holds a free aligned run of 1, 2 and 4 units and the offset of its first
such run. The second cycle picks the first segment with a run, selects its
offset, decodes the run to 1,024 bits and marks it in the map. The search
is first-fit at the moment it runs: the lowest-address free aligned run of
the size in the map as it stands. Because frees wait for rule 2 and
searches for rule 4, NEW results are not first-fit in command order, and
the reference model accepts any free aligned run for a NEW. Frees are
merged into the same update, and a ``clear`` pulse (flush, core reset)
makes every unit free. ``units_used`` counts the allocated units.

Hash
----

The CRC is CRC-32C (reflected, polynomial 0x82F63B78, initial value
0xFFFFFFFF, final XOR 0xFFFFFFFF) over the bytes of units 0 to n-1 in
order, byte j of a unit being bits 8j+7:8j, and then one byte holding the
size code in bits 1:0. With the 32-bit seed S the finalizer gives::

    x0   = crc ^ S
    x1   = x0 + rotl(x0, 11)                    (mod 2^32)
    x2   = x1 ^ (rotl(x1, 7) & rotl(x1, 19))
    x3   = x2 + {S[15:0], S[31:16]}             (mod 2^32)
    hash = x3 ^ (x3 >> 15)

The CRC alone is affine, so a new seed would only XOR one constant into
every hash of a size, and templates that collide would still collide. The
AND term makes the finalizer non-linear, so a set of templates that fills
one bucket pair under one seed spreads out under another.

The seed in use is the core seed register. It is 0 after a core reset and
is loaded from SEED only by a flush, after the drain, so a delete in
flight always rehashes with the seed its template was installed under.

Table sweep
-----------

The sweep writes zero rows to row 0 to 255 of both bucket banks and the
count bank, one row per cycle, 256 cycles in all. It runs after every core
reset and in every flush. The template store is never cleared. Lookups are
served during the sweep and return whatever the store holds.

Sustained rate
==============

The engine must accept one new install per 8 cycles at 4 contexts, and
the rate scales with the number of contexts, so the goal is an interval of
at most 32 / ``CONTEXTS`` cycles. If you build with another ``CONTEXTS``,
the goal moves with it. The rate applies to new installs into a table
with room, with size-4 lookups in three cycles of four and the result
stream always ready.

.. list-table:: Goal by number of contexts
   :header-rows: 1

   * - ``CONTEXTS``
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Goal (cycles per new install)
     - 16
     - 10.7
     - 8
     - 6.4
     - 5.3

The limits on the interval are these:

* The store. Size-4 lookups in three cycles of four leave the engine one
  store cycle in four. A new install whose signature meets no candidate
  needs one store write, so the store allows one install per 4 cycles.
* The stream. A four-unit install takes 4 words, one per cycle.
* The allocator. One find-and-mark per 2 cycles.
* The contexts. A context lives about 16 to 20 cycles from its hash to its
  result, so C contexts allow one install per 16/C to 20/C cycles, which is
  4 to 5 cycles at 4 contexts.

At 4 contexts the interval is therefore about 5 cycles against the goal of
8, and at 6 contexts the store bounds it at 4 against 32 / 6 = 5.3. The
workload run measures new installs of one, two and four units apart, each
from a flushed table, and reports the slowest size as
``install_interval_cycles``. Release run S9 (commit ``ff60010``) measured:

.. list-table:: Install interval at 6 contexts (run S9)
   :header-rows: 1

   * - Template size
     - Figure
     - Cycles per new install
   * - 1 unit
     - ``install_interval_size1_cycles``
     - 4.04
   * - 2 units
     - ``install_interval_size2_cycles``
     - 4.02
   * - 4 units
     - ``install_interval_size4_cycles``
     - 4.02

The store limits every size, because a four-unit lookup holds all four
banks in three cycles of four. The interval times the contexts is 4.04 x 6
= 24.24 against the limit of 32. At 833 ps the same testbench draws other
templates and measures 4.08 x 6 = 24.48 (section Capacity gives the
cause).

Once the store is full, every new install needs a delete first, and the
delete reads its template from the store. A pair then needs two free store
cycles, so the store bounds the churn interval at 2 x 4 = 8 cycles a pair.
The workload run reports the churn interval as ``churn_interval_cycles``,
with a goal of at most 16 cycles a pair at 6 contexts, and 96 / CONTEXTS
with other values. Release 2.3 measures 11.43 cycles
at 833 ps and 11.08 at 909 ps, against 32.0 and 32.05 in release 2.2,
where rules 3 and 5 ran the two commands of a pair, and the pairs, end to
end.

With the narrowed rules a delete reads as soon as it is taken, while the
install of the pair before is still waiting for its free, and the pairs
overlap. A trace of the churn run in the simulator (11.38 cycles a pair,
run record Churn trace of releases 2.2 and 2.3, section Release 2.3) shows
what bounds the interval:

.. list-table:: Limits on the churn interval at 833 ps
   :header-rows: 1

   * - Limit
     - Basis
     - Cycles a pair
   * - Contexts
     - A delete holds its context 32.9 cycles from take to retire and the
       install 32.7, of which 13.7 wait for the delete's row locks (rule 1)
       and 4.7 for its free and the search after it. 67.6 / 6 contexts.
     - 11.3
   * - Store
     - A delete read and an install write, one store cycle in four.
     - 8
   * - Rehash unit
     - One delete at a time, busy 7 to 8 cycles a delete.
     - 8
   * - Free chain
     - Free grant to the next install's search 2.5 cycles, search to
       allocation 2.7, and the next free a cycle after the allocation
       settles (rule 2).
     - 6.2

The contexts bound the interval. The install of a pair cannot lock its
rows before its delete has locked (rule 1), and the delete locks only after
its count read, store read and rehash, so the install holds a context for
about 14 cycles before it does any work.

Number of contexts
------------------

``CONTEXTS`` is 6. The first design had 4 contexts and a budget of about
50,000 cells. Synthesis at SS with LVT and RVT cells, registers kept and
all seven macros included, gives:

.. list-table::
   :header-rows: 1

   * - ``CONTEXTS``
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Cells
     - 30,588
     - 32,198
     - 34,218
     - 35,680
     - 38,075

Of the legal values (2 to 6), 6 is the one nearest the budget. The
netlist stays below 50,000 cells at synthesis, and the layout adds the
clock tree, the hold and repair buffers and the spare cells, 45,429 placed
cells in release run S9 (commit ``ff60010``), of which 792 are spares. A later synthesis of the current RTL at 6 contexts
gives 37,700 cells, of which 10,491 are flops and 89 clock gates, with
5,904.6 um2 of cell area. The floorplan is sized from this netlist.

Capacity
========

The store holds 1,024 units, and the buckets hold 2 x 256 rows x 2 entries
= 1,024 entries. A template can only live in one of its two rows, and
there is no relocation, so BUCKET_FULL comes well before 1,024 single-unit
templates.

The estimate for single-unit templates with a uniform hash follows a
birthday argument. Install k meets two full rows with probability
p(k) = f0(k) x f1(k), where f0 and f1 are the shares of full rows in
bucket bank 0 and bank 1 after k installs. The chance that no install up
to n has failed is about exp(-(p(1) + ... + p(n))), so the median of the
first BUCKET_FULL is where the sum reaches ln 2 = 0.69. Integrating the
row occupancy under the emptier-row rule (ties to bank 0, which fills
bank 0 first) gives f0 of about 0.25 and f1 of about 0.05 at that point,
and a median of about 440 live templates, 43% of the store. The 10% and
90% points are near 355 and 515. With ties broken at random instead, the
same argument gives about 380, so the fixed tie rule is worth keeping.

Two-unit templates reach BUCKET_FULL near the same count, before the 512
that the store could hold. Four-unit templates fill the store at 256, well
before the buckets.

The capacity run measures 493 live single-unit templates at the first
BUCKET_FULL at 833 ps and 411 at 909 ps (``bucket_full_templates``), both
inside the estimated range. The estimate above is the capacity of the
table, and each measured figure is one draw from it. The workload run keeps
the table well below it.

The two grades run the same RTL and testbench, and the figures differ
because of the testbench's random stream, not the design. Every random
value of the testbench comes from one xorshift stream, seeded by
``+seed``, which also gives the idle values driven on the lookup, install
and AHB inputs at every core and fabric edge (ten draws a core edge, four
a fabric edge). The grades differ only in the core period passed to the
testbench, and the fabric clock stays at 2.5 ns in both, so a different
number of draws falls between two template draws. The capacity run then
inserts a different set of templates, and the workload run uses another
flush seed and other templates. Run Q1 (``runs/bench_figures.rst``) gave
the evidence:

.. list-table:: Bench figures against the core period
   :header-rows: 1

   * - Testbench and core period
     - First BUCKET_FULL
     - Install interval
   * - 833 ps (speed grade)
     - 493
     - 4.08
   * - 909 ps (mission)
     - 411
     - 4.04
   * - Built for 909 ps, run at 833 ps
     - 493
     - 4.08
   * - Built for 833 ps, run at 909 ps
     - 411
     - not run
   * - Copy with a separate stream for templates and the flush seed, any
       period from 0.6 to 2.0 ns
     - 426
     - 4.02

With the templates drawn from a stream of their own, the figures no
longer move with the period, and all twelve bench runs still pass. On that
copy, 200 seeds gave a median of 435 live templates at the first
BUCKET_FULL, with 10% and 90% points of 369 and 507, which matches the
estimate above. Over 20 seeds the worst install interval lay between 4.01
and 4.12 cycles on the locked testbench. The crossing that carries AHB
writes into the core (``rtl/cdc_handshake.v``) holds its data while the
request is up and acknowledges only a request that is still up, so no
clock ratio drops or repeats a write. Every bench run passed at core
periods from 0.5 to 1.6 ns. From 2.0 ns the handshake run outlasts its
watchdog of 1,000,000 core cycles, because its length grows with the
period, and with the watchdog raised it passed up to 5.0 ns. No finding in
the design follows from the difference. The locked testbench is unchanged, so each grade keeps
reporting its own draw.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Instance
     - Macro
     - Content
   * - ``u_store_bank0`` to ``u_store_bank3``
     - ``fakeram_256x128``
     - Unit u in bank u%4, row u/4.
   * - ``u_bucket_bank0``, ``u_bucket_bank1``
     - ``fakeram_256x64``
     - Two 32-bit bucket entries a row.
   * - ``u_refcount``
     - ``fakeram_256x64``
     - Four 16-bit counts a row.

Every macro sits in a wrapper (``sram_256x128`` or ``sram_256x64``) as
instance ``u_macro``, with pins ``clk``, ``ce_in``, ``we_in``,
``addr_in[7:0]``, ``wd_in`` and ``rd_out``. The platform's fakeram model
ORs a write into the old word, so the testbench uses the project's own
models with plain write semantics: a write stores ``wd_in`` and leaves
``rd_out`` unknown, a read updates ``rd_out``, and a cycle with ``ce_in``
at 0 holds it. The content starts unknown in four-state simulation.

The withdrawn ``fakeram7_256x256`` is removed from the run-time copy of the
platform by a build script, and a check fails if any netlist or layout
names it.

The macros have a typical view only. Their timing takes a 10% derate, and
every figure that rests on them (read time, setup and hold, macro power)
is an estimate.

Control port and crossings
==========================

Three four-phase handshakes (``cdc_handshake``) carry requests from the
fabric domain to the core, and every line returns to zero, so a reset of
either side can only drop a line and never starts a new request.

* FLUSH carries the 32-bit seed. The core stops taking commands at the
  next command boundary, waits until every context has retired and its
  result is delivered, sweeps the 256 rows, makes the whole free map free,
  clears the counters, loads the seed, and acknowledges.
* SNAPSHOT returns the counters. The core copies all seven counters into a
  holding register in one cycle and acknowledges. A snapshot is served at
  once whenever the core is out of reset, also during the drain and the
  sweep of a flush and during the sweep after a core reset. The fabric
  copies the holding register into the snapshot registers when it sees the
  acknowledge.
* ENABLE carries the install enable bit. The core loads it and
  acknowledges at once whenever it is out of reset, and the intake applies
  it at the next command boundary.

The fabric starts a handshake only when its request and its synchronized
acknowledge are both 0. A core reset drops the core side. A FLUSH request
that is still high after a core reset is served after the sweep that
follows, and a SNAPSHOT or ENABLE request at once. A fabric reset drops the
request, and a core that is already flushing completes its flush and loads
the captured seed. The core then sees no request, unless the fabric has
started a new FLUSH meanwhile, which that flush serves if the request is
pending in its FLUSH_FINISH cycle and a flush of its own serves otherwise.

The handshake data registers have no reset: the request data on the fabric
side, and on the core side the captured seed, the captured enable value and
the counter copy that goes back to the fabric. Each is loaded only when its
handshake starts, or for the counter copy when the core acknowledges, and
then stays still until the acknowledge has returned to 0. A reset of one
side therefore never changes data that the other side is capturing.

Every single-bit crossing goes through a ``sync_cell``, including the
status bits that the fabric reads (core in reset, sweep busy, active
enable).

The active install enable lives in the core. It is 1 after a core reset
and changes only through the ENABLE handshake, so a fabric reset never
changes it.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Uncertainty (hold, setup)
   * - ``core_clk``
     - 833 ps (1.2 GHz), or 909 ps (1.1 GHz) for the mission grade
     - 10 ns
     - 8 ps, 30 ps
   * - ``fabric_clk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - 8 ps, 75 ps

The layout is built for 833 ps, the 1,200 MHz speed grade, and the same
layout is also signed off with the core clock at the mission's 909 ps
(section Speed grades). The constraints take the core period from
``CORE_PERIOD_PS``, which each sign-off configuration sets.

The two clocks are asynchronous. Paths between them pass a synchronizer or
are data held still by a handshake, and are bounded to the faster period
with no hold check. Every clock gate is an ICG cell behind ``clock_gate``
and takes ``scan_en`` on its test enable. A gate in front of flops with a
reset is forced open while its domain's ``rst`` is 1, so that the
synchronous reset reaches every gated flop. The data registers of the
handshakes have no reset, and their gates open on their own load alone.

Clock tree
----------

The tree builder bounds the skew at 30 ps and prices clock wires on M5,
the middle of the clock layers M4 to M7. The SRAM clock pins are taken off
the clock net while the tree is built, because the tree builder would give
the macros a tree of their own, clocked well ahead of the registers that
they talk to. They are hung on the register tree afterwards, and from
release 2.4 each is built to a target arrival (section SRAM hold budget,
Windows of the SRAM clocks). The hook finds the nearest leaf of the free
tree and climbs its branch, through buffers only, to the lowest level
whose fastest build (a copy of the largest tree buffer, beside that
level's driver) reaches the target at FF. On that level and the ones
beside it it tries each of the four tree buffers as the copy, zero to two
of the smallest tree buffer near the pin, and, where the pin lies more
than 30 um from the copy or a chain buffer stands before it, each size of
the repeater that drives the pin. A chain buffer driving the pin itself
gives it about 70 ps of slew, over the aim.
Each trial is read at the slow corner (late) and the fast corner (early)
apart, against the register mean of the same reading, and the hook keeps
the trial nearest the target at FF among those within the slew aim and the
SS window and within 2 ps of the least register spread. The hook reads
placement wires before hold repair; trial T12 measured the routed layout 6
ps earlier at FF and 3 ps later at SS, and the hook aims off by these
shifts. The copy size and the repeater's size give steps of 2 to 6 ps at
FF and a chain buffer about 12 ps, and a window is at least 14 ps wide at
FF. Where every trial near the target breaks the slew aim on the long wire
from an upper level, the hook misses the target: store banks 2 and 3 by 8
and 6 ps in trial T13, inside their windows. Only free branches serve, so
that a macro is never clocked through a gate, and the hook reports each
macro against its target after repair. Until release 2.3 the hook took the
copy from the leaf's input or the two levels above and kept the trial with
the least register spread, which put store bank 0 anywhere from 0.6 ps
before the register mean (release 2.2) to 23.5 ps after it (release 2.3).
Port registers are checked against the mean clock arrival at the
registers, which is where the port budgets count from.

The tree builder and the hook aim at a clock path slew of 50 ps at SS,
10 ps under the limit that holds at every pin and corner. Release 2.1's
tree, aimed at the limit itself, met it with 0.5 ps to spare
(``clkbuf_2_2__f__11208_/A``, 59.5 ps), and extraction moves a trunk
net's slew by more than that.

Run S22, release 2.4, gave the figures below, with
``scripts/clock_report`` for the insertion delay and the slews, ``make
sram-windows`` for the SRAM clock pins and the sign-off command for the
port register skew and the register pin slew. The registers include the
88 spare flops. Release 2.3's figures (run S20, which its release run S21
repeated) are given for comparison.

.. list-table::
   :header-rows: 1

   * - Figure (``core_clk``)
     - Run S22
     - Run S20
     - Target
   * - Insertion delay at SS (mean)
     - 224.3 ps (211.0 to 238.0 ps)
     - 220.8 ps (209.0 to 234.3 ps)
     - 250 ps
   * - Register skew at SS, TT, FF
     - 27.0, 23.6, 22.9 ps
     - 25.3, 22.2, 23.3 ps
     - 40 ps
   * - Port register skew at SS
     - 13.7 ps
     - 13.5 ps
     - 40 ps
   * - Register clock pin slew at TT
     - 27.3 ps
     - 27.3 ps
     - 60 ps
   * - Worst clock path pin slew at SS
     - 49.4 ps
     - 53.2 ps
     - 60 ps
   * - SRAM clock pins from the register mean at SS
     - -81.4 to -49.6 ps
     - -18.7 to +14.8 ps
     - within each window
   * - SRAM clock pins from the register mean at FF
     - -45.1 to -26.0 ps
     - -4.2 to +16.1 ps
     - within each window
   * - Tree buffers, with the SRAM hooks' own
     - 1,182 (17 in the hooks)
     - 1,172 (7)
     - none

The hooks of S22 hang the macros on levels 4 to 7 of their branches (of 8
or 9), with seven copies, four chain buffers at the pins and six
repeaters, and miss their aims by 0.0 to 8.0 ps (store bank 2). The worst
clock path pin is the output of store bank 1's repeater (49.4 ps at SS),
under the aim of 50 ps; in S20 it was the input of a leaf buffer (53.2
ps). Each macro's arrival against its window is in section SRAM hold
budget.

Release 3.1's layout (run S28) has 246.3 ps of insertion delay at SS
(232.4 to 262.4 ps), register skew of 30.0, 21.1 and 20.4 ps at SS, TT and
FF, and its worst clock path pin is the input of a leaf buffer
(``clkbuf_leaf_0__11226_/A``, 58.6 ps at SS), over the 50 ps aim and
under the limit. Its SRAM clock pins sit at -72.6 to -42.7 ps from the
register mean at SS and -40.9 to -23.3 ps at FF.

Resets
======

Each reset port is sampled by one ``reset_register`` in its own domain.
Its output ``rst`` (active high) is the synchronous reset of the whole
domain. There is no asynchronous reset in the design, because no ASAP7
scan flop has one. Both clocks must run during reset, and both resets must
be asserted at power-up.

Timing at the port
------------------

Let a reset port be sampled low first at edge j and last at edge k, and
high at edge k+1, of its own clock. The reset is in effect from edge j+1:
the reset register output ``rst`` is 1 at edges j+1 to k+1, and the domain
takes the reset at those edges. A transfer sampled at edge k+1 is ignored,
and one sampled at edge k+2 is the first one taken.

``install_cmd_ready`` and ``install_rsp_valid`` are gated by the core's
``rst``, so no command word and no result is transferred at edges j+1 to
k+1. ``lookup_rsp_valid`` is cleared by the reset.

Core reset alone
----------------

A core reset clears every core register: contexts, intake, the lookup
valid pipeline, the free map (all free), the counters, the core seed (0),
the install enable (1), and the core sides of the handshakes. Commands in
flight are dropped with no result. The sweep then runs for 256 cycles.
``install_cmd_ready`` is 0 during reset and sweep, and
``install_rsp_valid`` is 0 during reset. Lookups sampled while ``rst`` is
1, and lookups already in the pipeline when it rises, are dropped with no
response. Lookups are served during the sweep. The template store is not
cleared.

Fabric reset alone
------------------

A fabric reset clears the AHB registers: SEED, the snapshot copies, a
queued enable write, the fabric sides of the handshakes and the AHB
pipeline. It leaves the core's install enable, core seed, table and
counters alone, and lookups and installs keep running. While it lasts,
``ahb_hreadyout`` is 1, ``ahb_hresp`` is 0 and transfers are ignored.

Both resets
-----------

Each reset does what it does alone, and each must meet its own minimum
length. They may overlap in any way and be released in either order. When
the fabric leaves reset first, it sees the core in reset through STATUS
bit 0 until the core's release has crossed.

Minimum lengths
---------------

A reset must last long enough for its own domain and for the other domain
to see it:

* one edge for the reset register,
* one edge for the clock gates to open and the gated flops to take the
  reset,
* and three edges of the other clock (two synchronizer flops and one edge
  of sampling uncertainty), so that the other side sees the dropped
  acknowledge or request and the core-in-reset status.

At 833 ps the third term for the core reset is 3 x 2.5 ns = 7.5 ns = 9.0
core cycles (9.004, so 10 whole edges), and 2 + 10 = 12 core edges are
needed. The specification asks for at least 16 consecutive low edges of
``core_clk`` (13.3 ns at 833 ps, 14.5 ns at 909 ps) to leave margin. For
the fabric reset it is 3 x 0.833 ns = 2.5 ns = 1.0 fabric cycle, so 2 + 1
= 3 fabric cycles are needed, and the specification asks for at least 4
consecutive low edges of ``fabric_clk`` (10 ns). The core period of the
mission grade (909 ps) needs 11 and 3.09, so the same 16 and 4 hold at
both grades.

Modes and scan
==============

Mode ``func`` holds ``scan_en`` at 0, and mode ``shift`` holds it at 1 with
both clocks at 10 ns (100 MHz). The design has full scan. The RTL ties
``scan_out`` to zero and leaves ``scan_in`` unread. The layout flow swaps
in the scan flops after the floorplan and stitches 16 chains after a first
global placement. Chains 0 to 14 hold the ``core_clk`` flops and chain 15
the ``fabric_clk`` flops, and the chains of the core domain are balanced in
length. ``scan_en`` drives the test enable of every clock gate and gets a
buffer tree of its own.

Each domain is cut into strips by x, one per chain. A chain starts next to
its ``scan_in`` pin and takes the nearest remaining flop of its strip each
time, where a flop under another clock gate counts as 10 um farther away.
The penalty keeps the flops of one gate together. The clock paths of a scan
hop between flops under two different gates part four to six levels up,
and pessimism removal gives back only the shared part of the derates. Such
a hop is left below the 15 ps hold margin, and most of them took a hold
buffer. With the earlier serpentine order, run S4 had 5,208 hops across a
gate and 4,355 hold buffers on scan inputs. Release run S9 (commit
``ff60010``) had 714 changes of clock gate along its chains and 756 hold
buffers on scan inputs. The 88 spare flops are stitched like the others.

Power
=====

The sign-off power report takes the activity of the workload run
(``+test=workload +contexts=6``) at TT and each cell's Liberty power. It
adds 4 mW to each 256x128 macro and 2 mW to each 256x64 macro for the IR
analysis (section Power grid), 22 mW in all. The standard cells are the
clock tree and clock gates, the flops and the other logic, and their sum
(``stdcell_power_mw``) must stay within 10.0 mW at 1.2 GHz and 9.2 mW at
1.1 GHz.

Where the power goes
--------------------

.. list-table::
   :header-rows: 1

   * - Part, mW
     - Release 2.1, 1.2 GHz
     - Release 2.2, 1.2 GHz
     - Release 2.1, 1.1 GHz
     - Release 2.2, 1.1 GHz
   * - SRAMs, with the 22 mW added
     - 46.05
     - 46.04
     - 44.12
     - 44.11
   * - Clock tree and gates
     - 3.19
     - 2.70
     - 2.94
     - 2.48
   * - Flops
     - 6.32
     - 3.58
     - 5.80
     - 3.29
   * - Other logic
     - 2.91
     - 2.79
     - 2.66
     - 2.56
   * - Standard cells
     - 12.42
     - 9.08
     - 11.40
     - 8.33
   * - Total
     - 58.47
     - 55.11
     - 55.52
     - 52.44

Release 2.1's figures are those of its release run S16, and release 2.2's
those of run S18. ``make power-table`` reads the sign-off power report's
table of instances and the routed netlist, traces each flop's clock pin
back through the tree, shares each tree cell's power among the clock pins
below it, and sums flops, tree and gates by register group and by unit.
The routed netlist names the other logic cells by number, so their power
is given for the block as a whole.

.. list-table::
   :header-rows: 1

   * - Unit, mW at 1.2 GHz (flops, their tree and gates)
     - Release 2.1
     - Release 2.2
   * - ``u_engine``
     - 4.72
     - 1.77
   * - ``u_lookup``
     - 2.20
     - 2.20
   * - ``u_intake``
     - 1.13
     - 0.91
   * - ``u_allocator``
     - 0.67
     - 0.77
   * - ``u_ahb``
     - 0.52
     - 0.10
   * - Spare flops
     - 0.09
     - 0.31
   * - Other logic of the block
     - 2.91
     - 2.79

Release 2.3 (run S20) draws 9.53 mW of standard cells at 1.2 GHz and 8.76
mW at 1.1 GHz, 0.45 mW more than release 2.2, with the same gates. Its
churn phase is 2.8 times shorter, so the workload ends 16% sooner with
the same commands and takes 16% less energy, while the engine (1.90 mW),
the intake (1.03 mW), the allocator (0.85 mW) and the other logic (3.07
mW) do the same work in fewer cycles.

SRAM clock energy
-----------------

The SRAM views charge 1.345 pJ on every clock edge, rising and falling,
whether or not ``ce_in`` is asserted. For the seven macros that is 22.6 mW
at 1.2 GHz and 20.7 mW at 1.1 GHz, the largest single part of the report.
It is a property of the views, not of the design: a compiled memory with
its chip enable off draws little more than its clock pin load, about
15 uW a macro. The SRAM clocks are not gated, and the standard-cell goal
leaves the SRAMs out.

A gate in front of each macro would take about 10.6 mW out of the report
at 1.2 GHz, since the store banks are enabled in 72% of cycles, the bucket
banks in 28% and 24% and the count bank in 32%. It would cost more than it
shows. The macro clock pin carries 27 fF, which an ICGx1 drives with a
385 ps transition at SS against the 60 ps clock path limit, so the gate
would have to be an ICGx8DC. Its enable would then be checked a gate delay
ahead of the macro against the gate's own setup of 107 to 119 ps at SS, a
loss of 90 to 120 ps on the store enable paths, which keep 124.9 and
129.0 ps at 833 ps in release 2.1. Clocking the macros later to make up
for it breaks the count read and the hold of the macro inputs at FF.

Register clock gating
---------------------

Every group of about 16 or more flops that loads on an enable sits behind a
clock gate. Each gate is the ``clock_gate`` wrapper around an ICGx1 with
``scan_en`` on its test enable (section Clocks). A gate opens on the OR of
every condition that can change its group: the reset, each load, the flush
clear and any other write. Where that OR is exactly the group's load
condition, the flops drop their own enable mux and take a new value at
every edge of the gated clock. The others keep their mux, and their gate
only stops the clock in cycles where no condition can hold. Release 2.2
adds these gates to the 89 of release 2.1:

.. list-table::
   :header-rows: 1
   :widths: 36 10 38 16

   * - Group
     - Flops
     - Gate opens on
     - Own enable
   * - ``u_engine.g_context[i]``: ``row0``, ``row1``
     - 6 x 128
     - the rows returning in ``S_ROWS``
     - dropped
   * - ``u_engine.g_context[i].hash``
     - 6 x 32
     - a take, the rehash of a delete in ``S_DELETE_HASH``
     - dropped
   * - ``u_engine.g_context[i].index``
     - 6 x 10
     - a take, the rows returning, the end of a compare or of an
       allocation
     - kept
   * - ``u_engine.age``
     - 36
     - a take
     - kept
   * - ``units_used``, ``live_templates``
     - 22
     - the flush clear, a NEW or FREED result
     - kept
   * - ``err_malformed`` to ``err_saturated``
     - 80
     - the flush clear, a result of an error status
     - kept
   * - ``u_engine.snapshot_q``
     - 112
     - a snapshot taken
     - dropped
   * - ``u_engine.seed_q``
     - 32
     - the end of every flush
     - dropped
   * - ``u_buckets.bucket0_wdata``, ``bucket1_wdata``
     - 2 x 64
     - the sweep, a bucket write to the bank
     - dropped
   * - ``u_counts.refcount_wdata``
     - 64
     - the sweep, the write step of a count change
     - dropped
   * - ``u_counts``: ``old_count``, ``new_count``, ``lanes_used``
     - 36
     - the modify step
     - dropped
   * - ``u_compare``: ``group_result``, ``group_tag``, ``group_mask``
     - 39
     - a check
     - dropped
   * - ``u_rehash`` and ``u_intake.u_hash``: ``crc_state`` with size and
       tag
     - 37, 35
     - a word
     - dropped (size and tag kept)
   * - ``u_rehash`` and ``u_intake.u_hash``: ``mix_value`` with its tag
     - 35, 33
     - the CRC done
     - dropped
   * - ``u_rehash`` and ``u_intake.u_hash``: ``hash`` with its tag
     - 35, 33
     - the mix done
     - dropped
   * - ``u_intake.g_hash[b].value`` (buffer hashes)
     - 2 x 32
     - the hash of the buffer arriving
     - dropped
   * - ``u_ahb``: ``seed``, ``counters``, ``ahb_hrdata``
     - 32, 112, 32
     - a SEED write, the end of a snapshot, a read
     - dropped
   * - ``u_flush.request_data``, ``u_flush.captured_data``,
       ``u_snapshot.reply_data``
     - 32, 32, 112
     - the handshake's own load
     - kept

Every gate except those of the handshake data, which has no reset, also
opens on its domain's ``rst`` (section Clocks). The store write data, the
intake's word register and template slices, the context templates, the
lookup path's capture and output registers and the allocator's segments
were gated before release 2.2. A context's ``state``, ``candidates`` and
``status`` (5, 4 and 4 flops) change under different conditions from any
larger group and stay on the free clock, as do the store access stage
(17 flops, where the store enable paths start) and the free stage (12
flops). The lookup path's ``unit_select`` has no enable. In
``cdc_handshake`` a register of under 16 bits keeps the free clock, so the
enable handshake has no gate.

With release 2.2, 9,968 of the 10,492 flops (95.0%, spare flops left out)
are behind 131 gates, against 7,776 (74.1%) behind 89 in release 2.1
(``make power-table``). The sign-off equivalence check compares the
netlist with the same gated RTL, so it cannot see a gate whose enable
misses a condition. ``make gating-proofs`` checks this with ``scan_en`` at
0 and each gate read as an enable on its flops. The intake and the control
port are proved equal to their release 2.1 RTL. The engine changes
function in release 2.3, so it is proved equal, from reset and for all
inputs, to an open copy of itself. In that copy a gate whose flops keep
their own enable always passes the clock, and a gate whose flops dropped
it passes the clock on its group's write condition as the table above
gives it. The context templates load on the take of a well-formed install,
the store write data when a compare or write access is loaded, and the
rehash data on the capture of a delete's read. Besides every output, the
proof compares the flops of every group in every cycle, so a gate that
misses a write fails in the next cycle even where no output shows it.
``make gating-proofs-bad`` shows the engine proof failing on a copy whose
error-counter gate misses the flush clear, and on one whose context hash
gate misses the rehash load.

The proof takes the write conditions from its own list, because nothing
in the RTL states them apart from the gates. If you change a gate whose
flops have no enable of their own, or add one, change its condition in
that list as well. A gate of that kind that is missing from the list
stays open and fails the proof, and a condition whose gate is gone stops
the run.
Each condition must equal the gate's enable in every state, reachable or
not, since the sweep proves the flops of both copies equal by induction
without invariants. Both copies start from zeros, so the proof alone
cannot see a gate that misses only the reset of a flop that resets to 0.
Ahead of the proofs, a check with undefined power-up values and ``scan_en``
at 0 requires every flop of each copy to be set after the reset cycles,
and that check fails on such a gate.

Floorplan
=========

Outline
-------

The outline is a rectangle whose east edge is the long side, with the
height 1.25 times the width and a margin of 2.16 um, a whole number of both
sites (0.054 um) and rows (0.27 um). From release 2.1 the die is the
compact outline of at most 25,200 um2. Releases 1.0 to 2.0 used the
outline of the first RTL freeze, sized at the 48% starting utilization of
the statement of work, and release 2.0 (commit ``2c03e81``) stays
buildable as that layout.

The first outline was derived from the 6-context netlist, with its 5,905
um2 of cells and 7,725 um2 of macros::

    macros   = 4 x 16.72 x 84 + 3 x 16.72 x 42
             = 5,617.9 + 2,106.7 = 7,724.6 um2
    core     = (5,905 + 7,725) / 0.48 = 13,630 / 0.48 = 28,396 um2
    width    = sqrt(28,396 / 1.25) = 150.72 um -> 2,791 sites = 150.714 um
    height   = 1.25 x 150.714 = 188.39 um -> 698 rows = 188.46 um
    die      = 155.034 x 192.78 um = 29,887.5 um2

The 48% start assumed a read path bound by wiring. Release 2.0 routed at
53.4% with no global-route overflow and met both grades, and sixteen
copies of the block sit on each router chip, so release 2.1 gives that
margin back. Its starting utilization is about 57%, a deliberate departure
from the statement of work, and the die goal is at most 25,200 um2::

    width    = 138.0 um -> 2,556 sites = 138.024 um
    height   = 1.25 x 138.0 = 172.5 um -> 639 rows = 172.53 um
    core     = 138.024 x 172.53 = 23,813.3 um2
    die      = 142.344 x 176.85 um = 25,173.5 um2
    start    = (5,905 + 7,725) / 23,813.3 = 57.2%

The flow sets this with ``CORE_WIDTH`` 138.0. A width of 138.15 um or more
rounds to 640 rows, and the die then exceeds 25,200 um2. The macro columns
set the floor: two 84 um store macros stacked 0.192 um apart need a core
at least 168.2 um tall, or about 134.6 um wide at aspect 1.25 (a die of
about 24,000 um2).

Routed, the cells of this RTL have taken between 7,355 and 7,766 um2
(runs S3 to S14 of the run table), which is 63.3% to 65.1%
of the compact core with the macros. The floorplan check accepts 54% to
67%, cells without taps and macros over the core. The low end is the
start less 3 points, and the high end covers the widest routed figure,
plus 110 um2 for a north strip of install port registers (R20-2) and
about 330 um2 for repair.

Columns
-------

From west to east the core holds:

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Region
     - Width (um)
     - Content
   * - West macro column
     - 16.72
     - ``u_bucket_bank0``, ``u_bucket_bank1``, ``u_refcount`` stacked down
       from the north edge of the core (126.4 um), orientation MY, pins
       facing east.
   * - Logic region
     - 49.86
     - Intake, hash, contexts, engine, allocator, AHB registers. The north
       pins lie over this region.
   * - Store column A
     - 16.72
     - Banks 0 and 1 stacked down from the north edge (168.2 um),
       orientation MY, pins facing east into the channel.
   * - Read channel
     - 20.0
     - Row adders, bank arbitration, read capture, rotate, the 512-bit
       compare, hold buffers of both store columns.
   * - Store column B
     - 16.72
     - Banks 2 and 3, orientation R0, pins facing west into the channel.
       Banks 0 and 2 are level with each other, as are banks 1 and 3.
   * - East strip
     - 18.0
     - Lookup port and output registers.

The macros of a column stand 0.192 um apart (four M4 pitches, less than a
row, so no cell lands in the gap). The lowest read pin of a macro sits
0.048 um above its bottom edge, and with the macros abutting, the via to
that pin broke the M4 spacing to the macro below.

The logic region takes what is left: 138.024 - 3 x 16.72 - 20.0 - 18.0 =
49.86 um. Its rows, outside the macro keep-outs, cover 8,295 um2, and the
rows below the west column another 749 um2, 9,044 um2 in all (the
hold-buffer strips beside the macro pins are kept free for repair). The
plan put about 5,905 - 630 - 200 = 5,075 um2 of synthesized cells there
(the channel's and the strip's cells are derived below), a density of
0.56, against about 0.40 in the 2.0 outline. The placer spreads cells to
its target density over the free area, so at the density of 0.50 used up
to release 2.0 the region would hold only about 4,500 um2 and push engine
and hash cells into the read channel. The density is 0.62 from release
2.1, a little above the region's share, so that repair has room.

In run T3 the placed layout held 4,695 um2 in the logic region (0.52 of
its rows), 1,106 um2 in the read channel (0.36) and 1,221 um2 in the east
strip (0.42). The placer moved engine and intake cells east into the
channel and the strip, more than the plan assumed, which left the logic
region below the plan's density. Global routing ended without overflow.

The compare sits in the channel, so the engine's 512-bit reads never cross
column A westward. The 512 write bits cross column A from the contexts on
M5 and M6, and the 512 read bits cross column B to the east strip on M5
and M6. The macros block M1 to M4 only.

Read channel width
------------------

The cells of the channel need little width. The 512 capture flops (about
190 um2 as scan flops), the rotate (about 150 um2), the compare (about
100 um2), the adders, arbitration and repeaters (about 70 um2) and the
hold buffers of the store inputs (120 um2, see below) come to about 630
um2, which fits in 630 / 0.48 / 168 = 7.8 um along the 168 um of a column.

The width is set by the wiring. The rotate needs bit i of all four banks
together, and banks 1 and 3 sit 84 um above banks 0 and 2, so at least 256
read bits run vertically past the middle of the channel, with about 64
address, control and select nets. M3, M5 and M7 give 1/0.036 + 1/0.048 +
1/0.064 = 64 vertical tracks per micron, of which about half remain after
pin access and power straps, so 320 nets need 320 / 32 = 10 um. Cells and
wiring together come to about 18 um, and the channel is 20.0 um. Note that
a row narrower than about 14 um beside a macro receives no tap cells in
this flow, so the channel must never shrink below that.

On the compact outline the channel keeps its 20.0 um. The placer put
1,106 um2 of cells in it (a density of 0.36 of its rows) in trial T3, 563
um2 of them from the engine and 110 um2 from the intake, and
the global route left 16 of its gcells at 90% of capacity or more, along
the pins of column B, and none above. A narrower channel would give that
wiring fewer tracks and the logic region only what it does not need.

East strip width
----------------

The strip holds the 25 request registers and the 527 response registers,
552 scan flops or about 200 um2, which would fit in 200 / 0.48 / 172 =
2.2 um. Its width is set instead by the landing of the 512 read bits from
M6 onto the output registers and on to the M4 pins, and by the tap-cell
limit above. It must be at least 15 um wide, and the layout uses 18.0 um.
On the compact outline the placer filled the strip to 0.42 of its rows
in trial T3, with 409 um2 of lookup cells, 275 um2 of engine cells and
432 um2 of cells that synthesis left without a module name. Its
congestion stayed below 90%, so the width is unchanged.

Pins
----

The east and west edges take pins on M4 (48 nm pitch) and the north and
south edges on M5 (48 nm pitch). The pins of an edge are spread evenly
over their span, starting half a pitch in from its ends, and each is
snapped to a routing track.

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 50

   * - Edge
     - Ports
     - Pins
     - Span and pitch
   * - East
     - ``lookup_req_*`` (25), ``lookup_rsp_*`` (527)
     - 552
     - The core height, 172.53 / 552 = 0.313 um (6.5 M4 tracks)
   * - North
     - ``ahb_*`` (86), ``install_*`` (150)
     - 236
     - The logic region only, 49.86 / 236 = 0.211 um (4.4 M5 tracks); the
       150 ``install_*`` pins take about 31.7 um of it
   * - South
     - clocks, resets, ``scan_en`` (5), ``scan_in``, ``scan_out`` (32)
     - 37
     - The core width, 138.024 / 37 = 3.730 um
   * - West
     - none
     - 0
     -

The pin order is given in the integration notes.

M7 reservation
--------------

Signals route on M1 to M7, and M8 and M9 carry power only. At least one
third of the M7 tracks is reserved for the top level. M7 runs vertically
at a 64 nm pitch, so the 142.344 um die has 2,224 tracks. Three
full-height bands, one over each macro column, cover the column's 16.72 um
and 1 um of halo on each side. The west band runs on to the die's west
edge, because its halo ends within the core margin. Together the bands
cover 57.32 um, 40.3% of the die width, and hold 896 of the 2,224 tracks
(37.0% of the 2.0 outline's 2,422).
The block routes no signal in the bands. The abstract leaves the bands
open and obstructs the rest of M7.

Power grid
----------

The grid uses M1 and M2 rails, M5 and M6 straps, M7 straps outside the
reserved bands, and M8 and M9 straps, with the supply pins on M9 and M8.
The static drop must stay within 2.5% of the supply on each rail.

The analysis takes the cells' power from the activity of the workload run
at TT. Each SRAM instance draws its Liberty power with 4 mW added
for a 256x128 macro and 2 mW for a 256x64 macro, 4 x 4 + 3 x 2 = 22 mW in
all. The sign-off command adds these figures (``power.macro_mw`` of its
configuration) on top of each instance's Liberty power. In run S20
(release 2.3, at 833 ps) the seven SRAMs drew 45.93 mW of the 55.46 mW,
and the worst static drop was 1.88% (13.2 mV) on ``VDD`` and 1.88% on
``VSS``, both at ``u_bucket_bank0``, where that macro's power enters the
grid. The logic region has a mean drop of 0.85 mV and a worst point of
6.12 mV (0.87%) on ``VDD``, and 0.78 and 4.30 mV on ``VSS``
(``make drop-map``). Release 2.2's run S18 gave 0.86 and 6.22 mV on
``VDD`` and 0.79 and 5.93 mV on ``VSS``; this section gave the ``VSS``
pair of S18 as ``VDD`` figures until release 2.3.

Spare cells
===========

From release 1.1 the base layout holds a pool of spare cells, so that a
later change to the logic can be made in the metal and via layers alone.
The plan stands in ``flow/spare_cells.cfg``, which both the layout hook
``flow/spare_cells.tcl`` and the check ``scripts/check_spares.py`` read.

Group
-----

The spares come in groups of 18 cells, each group three rows tall and
about 3.2 um wide:

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Cell
     - Count
     - Use in a change
   * - ``INVx2``, ``INVx4``
     - 2, 1
     - Polarity, the select of a multiplexer, the true output of a spare
       flop
   * - ``BUFx2``, ``BUFx4``
     - 1, 1
     - A repeater over the distance to the logic, or hold delay
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - Any small function; two of each make a gate with three inputs
   * - ``AOI22x1``, ``OAI22x1``
     - 1, 1
     - An and-or term, such as an enable or a bypass, in one cell
   * - ``XOR2x1``
     - 1
     - A compare or parity bit, which the hash and compare logic is made of
   * - ``AO22x1``
     - 1
     - With an inverter on the select, a 2:1 multiplexer; the library has
       no multiplexer cell
   * - ``SDFHx1``
     - 2
     - A new register or pipeline stage, on a scan chain already
   * - ``ICGx1``
     - 1
     - A clock gate for a new register group
   * - ``TIEHIx1``, ``TIELOx1``
     - 1, 1
     - The group's constants

Every spare is an LVT cell, the flavour of the flops, taps and hold
buffers and the one that most of the logic maps to. A spare's flavour is
drawn in the base layers, so a change cannot swap it later. RVT would be
slow on a repaired path, and SLVT would leak several times more and count
against the 25% SLVT share. The strengths are the smallest that the
flow's don't-use list allows, since a change needs many small functions
more than large drivers.

Grid
----

The groups sit on a regular grid in each standard-cell region, a group at
the centre of each grid cell, with a finer grid in the logic region, where
the cells are densest. The regions end at the row cut around each macro
(1 um halo). The hold-buffer strips beside the SRAM pins, taps and macros
are kept clear.

.. list-table::
   :header-rows: 1

   * - Region
     - Extent
     - Grid
     - Groups
   * - Logic region
     - between the west column and store column A, full height
     - 4 x 7 (12.0 x 24.6 um)
     - 28
   * - Under store column A
     - below the two store banks
     - 1 x 1
     - 1
   * - Read channel
     - between the store columns, full height
     - 1 x 6 (28.8 um)
     - 6
   * - Under store column B
     - below the two store banks
     - 1 x 1
     - 1
   * - Lookup strip
     - east of store column B, full height
     - 1 x 6 (28.8 um)
     - 6
   * - Beside the bucket and count column
     - below the three small banks
     - 1 x 2 (22.5 um)
     - 2

The 44 groups hold 792 cells and 105.9 um2, about 1.7% of the placed
cells and 1.4% of the standard cell area. No standard-cell site may lie
more than 26 um (Manhattan) from the centre of a group. On the compact
outline (runs S15, S18 and S20) the farthest site lies 23.3 um from a group, in
the read channel, against 24.6 um on the 2.0 outline. Over that distance a ``BUFx2`` at SS spends
about 13.6 ps: 11.9 ps more cell delay for the wire's 4.3 fF and 1.7 ps in
the wire itself, with the platform's wire estimate of 0.032 kohm and
0.173 fF per um. A change spends about that on the way to a spare and
again on the way back.

Ties and placement
------------------

The groups are placed by the hook of the global placement stage, after
timing-driven global placement and ahead of the scan stitching, timing
repair and legalization. Every spare is fixed in place, and the logic is
legalized around them. Decap and filler cells come later and fill what
is left. Every input of a combinational spare is on one of its group's two
tie nets (``spare_gNN_hi`` or ``spare_gNN_lo``), so that a change can
connect it or tie it the other way in metal, and no combinational output
drives a net. The NAND2, AOI22 and AO22 inputs are tied high and the others
low. Combinational spares, tie cells and tie nets carry dont_touch, so that
repair never sizes, buffers or removes them. A change clears dont_touch on
the cells and nets that it rewires. The instances are named
``spare_gNN_ROLE`` (for example ``spare_g07_nand2_1``).

One site is left free between the TIEHI and the TIELO of each group, so
that a filler cell stands between them. Abutted, as in releases 1.1 and
1.2, the two tie cells break the LISD spacing rule ``LIG.LISD.S.7``, which
gave 120 markers in the DRC run of release 1.1.

The spare flops are scan flops with only D tied (low). Each takes the
clock net of the nearest flop on the free clock at the time of placement,
and ``scan_en`` on SE, and the stitcher puts it on the chain of its strip.
Up to release 2.1 a spare flop took the nearest flop's clock, gated or
not. With 95% of the flops behind gates in release 2.2, that put 82 of the
88 spare flops behind a gate, where a change could only use them for logic
that loads under that gate's enable. The
design thus stays full scan, and the clock tree and sign-off see no
unclocked register. A flop tied off entirely would stop the stitcher, and
its tied clock would stop the clock tree stage. The flops carry no
dont_touch, because the tree builder stops on a dont_touch flop and a
dont_touch cell cannot be rewired. Fixed placement holds them.

The spare clock gate has its clock, enable and test enable tied low, and
its output open. Both the layout flow and sign-off accept it so: it is no
sink of the clock tree and reaches no register.

Using a spare flop
------------------

A change takes a spare flop into the logic by moving D from the tie net to
the new logic, and taking the output from QN, through a spare inverter
where the true value is needed. SI, SE and the place in the chain stay as
they are, so the flop keeps its scan coverage and no chain changes. Its
clock pin is already a sink of a leaf net: the tree was built with it, so
taking the flop into use adds no clock load and changes no skew. The 88
spare flops are 0.8% of the tree's sinks.

A flop that needs another clock, for example that of a clock gate, moves
its CLK pin to a leaf net of that clock in metal. That adds the pin's
0.46 fF (SS) to the new leaf and takes it off the old one, well under 1
ps of arrival on either leaf. The scan hop into and out of the flop then
crosses a clock gate, which costs about 20 ps of hold margin (section
Modes and scan), so the change may need a spare buffer on the next SI. A
new D path is timed for setup and hold like any other, and spare buffers
serve as hold delay.

Revision 2
==========

Revision 2 of the control port (interface document, sections Error
responses and Refused writes) is part of the RTL from release 2.0. It sits
in ``ahb_regs`` and runs on ``fabric_clk``:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Function
     - Logic
   * - ERROR decision
     - ``take_error`` is ``take & hwrite & core_write & (in_reset_sync |
       refused)``, where ``refused`` is STATUS bit 2 for a FLUSH write and
       bit 3 for a SNAPSHOT write, as a read in the same cycle returns them.
       ``ahb_hreadyout``, ``ahb_hresp`` and ``write_phase`` follow
       ``take_error``.
   * - ``write_refused``
     - A register cleared by the fabric reset. It is set by ``take_error``
       and cleared by a data-phase write of STATUS with ``ahb_hwdata[5]``
       at 1, and a set wins over a clear in the same cycle.
   * - STATUS bit 5
     - ``write_refused``'s next state, as for the other STATUS bits, so a
       read right behind a clearing write returns 0.
   * - ID
     - 0x4F485402.

Release 1.2 (commit ``ab1ab38``) made the same behaviour in the metal and
via layers of release 1.1 from 17 spare cells, and its specification
describes that change and how its edit list was derived (section Revision 2
in metal). In release 1.2 the reset of ``write_refused`` came from the
next state of ``ahb_hreadyout``, because the spare flop had no reset. The
RTL of release 2.0 resets it directly, and the bench's cases of a transfer
in the last cycle of a fabric reset hold both.

Timing budgets
==============

All budgets are at SS, 0.63 V, 100 C, with a 5% derate on cells and nets
and 10% on the macros, for the core clock at 833 ps. At the mission's 909
ps every core budget grows by 76 ps.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Path
     - Budget
   * - Core cycle
     - 833 - 30 = 803 ps, which with the 5% late derate leaves 803 / 1.05 =
       765 ps of underated path delay.
   * - Macro read
     - 218 ps clock to output, 218 x 1.1 = 240 ps derated.
   * - Macro setup and hold
     - 50 ps each, 55 ps derated.
   * - Port registers to macro pins (edge 1)
     - One cycle, 803 - 55 = 748 ps, including the hold buffers. The
       estimate is about 400 ps: clock to output 85 ps, row adders and
       arbitration 150 ps, wire across column B 50 ps, three hold buffers
       105 ps.
   * - Macro to capture (edge 2)
     - 803 - 240 ps less the capture setup, about 520 ps of margin.
   * - Capture to output registers (edge 3)
     - One cycle for the rotate and the crossing of column B.
   * - Lookup input and output
     - 360 ps outside, so 833 - 360 - 30 = 443 ps, about 440 ps, inside.
   * - Install input and output
     - 500 ps outside, so 833 - 500 - 30 = 303 ps inside, less derate, for
       the pin buffer, the wire to the port register and its clock to
       output or setup.
   * - AHB input and output
     - 1,250 ps outside, so 2,500 - 1,250 - 75 = 1,175 ps inside.
   * - Allocator find-and-mark
     - Two register stages of one cycle each (803 ps less derate each).
   * - Trial netlist
     - Placed WNS within 42 ps (5% of 833 ps) at SS, with scan flops,
       clock gates, derates and uncertainty.

Port delays count from the mean clock arrival at the registers. Synthesis
maps to LVT and RVT, and SLVT enters only by repair and as the clock tree's
buffers, for at most 25% of the cells.

Design rules
------------

The constraints set the transition and fanout limits that the flow and
sign-off use:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Limit
     - Value
     - Reason
   * - Data transition
     - 320 ps
     - The library's own limit, which repair works to.
   * - Clock path transition
     - 60 ps
     - The limit at every pin of the clock tree, at every corner, and the
       sign-off limit at clock pins at TT. The SRAM clock buffers are
       chosen within it.
   * - Fanout
     - 64
     - Well above the tree's clusters of 24 sinks, so that a leaf net can
       take a moved register or a spare flop, and above the 61 loads of
       the largest data net after repair in run S7. Synthesis and repair
       now hold every net to it; in run S9 the two largest data nets have
       64 loads.

A fanout limit at or below the cluster size would fail the electrical
check on the leaf nets of the built tree.

SRAM hold budget
----------------

The macro inputs need 50 ps of hold (55 ps derated) at every corner,
because the typical view is used at the fast corner too. The fast corner
sets the number of hold buffers::

    needed   = 55 hold + 8 uncertainty + 15 local clock skew = 78 ps
    flop     = 37 ps clock to output at FF x 0.95           = 35 ps
    missing  = 78 - 35                                      = 43 ps
    BUFx2    = about 15 ps at FF x 0.95                     = 14 ps
    buffers  = 43 / 14 = 3.1, so three per input with the wire delay,
               and a fourth where the wire is very short

There are 4 x 138 + 3 x 74 = 774 macro inputs (data, address, ``ce_in``
and ``we_in``), so about 2,320 buffers of 0.073 um2, 169 um2 in all. Of
these, 1,656 buffers (121 um2, about 250 um2 of row at 48%) sit in the
read channel next to the pins of columns A and B, and 666 (49 um2) next to
the west column. At SS the three buffers add about 105 ps to the edge 1
path, which the budget above includes. The platform's don't-use list
removes the small delay cells that would do this with one cell per input.

Hold repair runs with a 15 ps margin. In release run S9 (commit
``ff60010``) it inserted 2,468 hold buffers, 102 at placement, 2,053 after
the clock tree and 313 after global routing, and 2,466 stand in the final
netlist. They take 210.4 um2, 2.8% of the standard cell area. Each is
counted below by the first kind of endpoint it serves:

.. list-table:: Hold buffers of run S9
   :header-rows: 1

   * - Endpoints served
     - Buffers
     - Area (um2)
   * - SRAM inputs
     - 1,161
     - 102.0
   * - Scan inputs
     - 756
     - 59.7
   * - Port registers and outputs
     - 437
     - 40.5
   * - Other registers
     - 112
     - 8.2

The count follows the clock tree's draw. Release 1.0 (run S7) had 3,200,
673 of them on the engine contexts' template registers, whose clock gates
sat one tree level higher than in S9.

The SRAM inputs took fewer buffers than the estimate above, and the scan
order of section Modes and scan keeps the scan class small.

Windows of the SRAM clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.3 (run S20) had 3,684 hold buffers, 1,970 of them on the SRAM
inputs, against 1,360 in release 2.2 on the same clock hook. Run W1 (run
record Release 2.4 runs: hold recovery at the SRAM inputs) read every
SRAM input of S20's routed layout at SS and FF, with and without its
buffers. Write data carries 1,912 of the 1,964 buffers on the pins' worst
hold paths; its registers are clocked with the register mean, and without
buffers its pins lack up to 47 ps of the hold that the 15 ps repair margin
asks (bare hold down to -32.2 ps at FF). A pin lacking 30 to 40 ps took
four buffers, and pins with 15 to 35 ps of bare hold still took about
one, since the repair reads placement and global-route wires. The macro
clock pins sat at -18.7 to +14.8 ps from the register mean at SS and -4.2
to +16.1 ps at FF; the hook's own note put store bank 0 at +23.5 ps.

A macro clocked earlier by *d* gives every one of its inputs *d* more hold
at FF, and takes its inputs' setup at SS and its read paths' hold. The
lead at SS is not 1.6 times the lead at FF, the ratio of a tree buffer:
the pins' full latencies scale by 1.51 to 1.57 and the registers' by 1.62,
and on the branches that the hook builds from higher up, a lead at SS
came out 1.80 to 1.98 times the lead at FF (trial T12). The windows are
therefore set at each corner on its own:

* Early edge at SS: the least bare setup of a macro's inputs at SS, kept
  31.2 ps above zero (release 2.3's worst path, +21.2 ps, plus 10 ps),
  which is 11.2 ps above the setup repair's 20 ps margin. Store bank 0's ``we_in`` (+116.0 ps from the
  lookup port registers) and the lookup addresses of banks 1 and 2
  (+127.4 and +125.9 ps with ``ce_in`` at +109.1 ps) bind; the +34 to +43
  ps of DR-1 came from release 1.0's runs S6 and T2 and no longer hold.
  The other macros' inputs have 260 ps or more, and their edge stops at
  -100 ps, past which no buffer is left to save.
* Early edge at FF: the SS edge over 2.0, the largest branch ratio.
* Late edge at FF: -20 ps, and at SS -36 ps by the least ratio of 1.8.
  At -20 ps W1's shortfall table leaves about 780 SRAM buffers.
* The refcount macro's read paths into the count update move its late
  edges: once the macro leads, the repair leaves those paths at its
  margin, and trial T13 read them at +19.2 ps with the macro at -55.6 ps
  at SS. Its edges are -68 ps at SS and -36 ps at FF.

.. list-table:: SRAM clock windows and targets, ps from the register mean
   :header-rows: 1

   * - Macro
     - Target at FF
     - Window at FF
     - Window at SS
     - Bound by
   * - Bucket banks 0 and 1
     - -35
     - -50 to -20
     - -100 to -36
     - buffers left
   * - Refcount
     - -43
     - -50 to -36
     - -100 to -68
     - read paths into the count update
   * - Store bank 0
     - -28
     - -35 to -20
     - -70 to -36
     - ``we_in`` setup from the lookup port
   * - Store bank 1
     - -35
     - -44 to -20
     - -89 to -36
     - lookup address setup
   * - Store bank 2
     - -35
     - -47 to -20
     - -95 to -36
     - ``ce_in`` setup from the lookup port
   * - Store bank 3
     - -35
     - -50 to -20
     - -100 to -36
     - buffers left

Each target is the middle of its FF window. The shortfall table of W1
(buffers a pin against the bare hold it lacks, in 10 ps steps) gives 430
SRAM buffers at the targets, 747 at the late edges and 549 with every
macro at -30 ps, so the SRAM class was designed to 430 at most. The table
counts the repair's extra buffers of release 2.3, so it overstates what a
layout takes (trials T12 to T15 took 77 to 97), and the budget that ``make
signoff`` holds comes from the routed counts instead (section Hold buffer
budget).

The registers that write a macro could be clocked later instead, but a
later clock takes hold from their own fan-in, not setup (it gives the
fan-in setup). The write data registers' fan-in has 16.4 to 23.6 ps of
hold at FF, 1 to 9 ps above the margin, so a lag moves the buffers from
the SRAM pins to those registers. No launch group is skewed.

Hold buffer budget
~~~~~~~~~~~~~~~~~~

``make hold-budget`` counts the hold buffers of the routed netlist by the
first class of endpoints that each serves and holds two classes to a
budget: the SRAM inputs, which the designed clock arrivals keep small, and
all hold buffers. Each line is the highest count of a routed layout on the
released settings plus the spread of that class over placements of one
netlist, rounded up to the next ten.

The only spread measured is the product's: the netlist and settings of
trial T15 on placement densities of 0.62 (T15, the layout of run S22),
0.60 (P1) and 0.64 (P2) took 97, 84 and 88 SRAM buffers and 2,177, 1,574
and 1,778 in all. The total moves by 603 because the other class moves
from 141 (P1) to 627 (T15): it follows the repair's reading of paths near
its margin, not the clock tree (run record Release 2.4 runs: hold
recovery at the SRAM inputs). No second placement of the derivative was
routed, so its lines take the product's spread.

.. list-table:: Hold buffer budget
   :header-rows: 1

   * - Design, class
     - Highest count on release 3.0's settings
     - Spread
     - Budget
   * - Product, SRAM inputs
     - 97 (T15 = S22, S24, S25; P1 84, P2 88)
     - 13
     - 110
   * - Product, all
     - 2,177 (T15 = S22, S24, S25; P1 1,574, P2 1,778)
     - 603
     - 2,780
   * - Derivative, SRAM inputs
     - 189 (N6 = S24, S25)
     - 13
     - 210
   * - Derivative, all
     - 1,734 (N6 = S24, S25)
     - 603
     - 2,340

Against the other routed layouts in the run records, read from their
recorded counts and not run again: the product's trials T12 to T14, on a
provisional SRAM clock target (T12) or a 10 ps setup margin (T13, T14),
took 77 to 81 SRAM buffers and 1,821 to 2,095 in all, within the lines; release 2.3 (run S20), with the SRAM clocks on
the register mean, took 1,970 and 3,684 and is over both, which is the
regression that the budget guards against. Of the derivative's trials,
N1 (144, 1,894), N3 (184, 2,120) and N5 (188, 2,014) are within, and N4
(241, 2,154), the first with a 10 ps setup margin and still on the SRAM
clock targets set before run W2, is over the SRAM line. N1 to N5 repaired
hold to 15 ps where N6 repairs to 10 ps, so their totals are higher.
Release 3.1's layouts (run S28) took 66 SRAM buffers and 1,628 in all in
the product and 132 and 1,597 in the derivative, within the lines, which were not
set again from them.

``make hold-budget-bad`` holds the same netlist to 50 SRAM buffers and
500 in all (``tests/cases/hold_budget_tight.cfg``), and must fail on both
lines.

Speed grades
============

One layout serves two grades. It is built and signed off with the core
clock at 833 ps (1.2 GHz, the speed grade of release 2.0), and signed off
again at the mission's 909 ps (1.1 GHz). Every other limit is the same at
both grades, in the same units: the fabric clock, the port budgets as
absolute times outside the block, the outline, the power and the
cycle-counted rates. At one lookup per cycle the speed grade answers 1,200
lookups per microsecond. The install rate is stated, as at 909 ps, with
lookups in three cycles of four, because lookups keep their priority at the
store and take more of its cycles at a higher lookup load.

Paths at 833 ps
---------------

The paths that release 1.1 left within 76 ps of the limit at 909 ps would
fail at 833 ps if their logic stayed as it was synthesized for 909 ps. The
planned changes were a register on the refcount read data, a register
between the CRC state and the first mix add of each hash, a CRC data term
computed a cycle ahead, a north strip of install port registers with an
input skid and a result buffer, and counters with a predicted carry. Each
was to be made only where a placed path at 833 ps called for it.

Synthesis and placement of the revision 2 RTL at 833 ps (trial runs T1
and T2 in the run records) gave a placed WNS of +42.4 ps at SS, with scan
flops, clock gates, derates and uncertainty, so none of them is called
for. The synthesis maps the same RTL to faster logic for the shorter
period, and repair finishes the job. The table gives the worst endpoint of
each planned path at placement (T2) and after routing with sign-off's
parasitics (S13), both at SS in mode ``func``.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Path
     - Placed (T2)
     - Routed (S13)
     - Planned change
   * - Refcount read into the count arithmetic
     - +60.8 ps
     - +29.5 ps
     - Register on the read data, not made
   * - CRC word step of the delete rehash (into ``crc_state``)
     - +42.4 ps
     - +45.2 ps
     - Data term a cycle ahead, not made
   * - First mix step after the CRC state (into ``mix_value``)
     - +53.9 ps
     - +44.5 ps
     - Register before the add, not made
   * - ``install_rsp_ready`` into the result skid
     - +78.2 ps
     - +29.6 ps
     - North strip with a result buffer, not made
   * - ``install_cmd_valid`` into ``u_intake.ready_q``
     - +95.9 ps
     - +18.1 ps
     - North strip with an input skid, not made
   * - Error counters
     - +130.7 ps
     - +88.3 ps
     - Predicted carry, not made
   * - Allocator find-and-mark
     - +103.6 ps
     - +69.9 ps
     - None planned

The placed figures use wires estimated from placement and ideal clocks, so
the port paths read better there than after the tree, where the port
budgets count from the mean clock arrival and hold repair has added
buffers on the inputs. The install input path is the worst path of the
routed layout at 833 ps, with 18.1 ps to spare. If a later layout misses
there, the north strip of port registers is the planned fix. The error
counters keep their single-edge increment, and ``make counter-proof``
proves that each one only holds, steps by one, saturates or clears. The lookup latency (4 cycles),
the install interval and ``CONTEXTS`` are those of release 1.2, since the
RTL is unchanged apart from revision 2.

RTL freeze
==========

The RTL of release 2.0 is frozen from commit e4271ff, which folds revision
2 into the RTL of release 1.2, and release 2.1 keeps it unchanged. The
outline frozen with the first RTL freeze at commit 2d7838f served up to
release 2.0. Release 2.1 moves to the compact outline on purpose (section
Outline). From then on, an RTL change needs a reason
from a report, a review or a failing test, and its commit names that
reason. Release 2.2 changes the RTL in commits d78d619 and d4d1567 for the
power goal, with the groups taken from the power table of release 2.1
(section Register clock gating), and every changed unit is proved equal to
release 2.1's with ``scan_en`` at 0.

Narrow-memory derivative
========================

From release 3.0 the project also builds ``pinner_oht_narrow``, a
derivative of the block for a chip whose memory release offers the
256-word single-port shape only up to 32 bits wide. Every memory is built
from ``fakeram7_256x32`` (8.36 x 42 um, 218 ps access, a typical view
only, like the other two). The top module, its ports, their sides and
order, the function, both grades and every goal stay as they are. The
product layout of release 2.4 is built beside it, unchanged.

You build the derivative with ``VARIANT=narrow`` on any make target (for
example ``make VARIANT=narrow final``), which reads the settings in
``flow/narrow`` and builds in ``build/narrow``. ``make signoff`` builds and
signs off the product and then the derivative, under the configurations
``pinner_oht_1200`` and ``pinner_oht`` for the product and
``pinner_oht_narrow_1200`` and ``pinner_oht_narrow`` for the derivative.

Memories
--------

The derivative's file list takes its own two wrapper files in
``rtl/narrow``, with the module names and ports of the product's. Each
wrapper splits the word by width, so every macro of a bank takes the
bank's address, ``ce_in`` and ``we_in``, and a bank writes and reads all
its macros at once.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Instance
     - Macros
     - Bits
   * - ``u_store_bank0`` to ``u_store_bank3`` (``sram_256x128``)
     - ``u_macro0`` to ``u_macro3``
     - bits 32k to 32k+31 in ``u_macro``\ k
   * - ``u_bucket_bank0``, ``u_bucket_bank1`` (``sram_256x64``)
     - ``u_macro0``, ``u_macro1``
     - bits 31:0 and 63:32
   * - ``u_refcount`` (``sram_256x64``)
     - ``u_macro0``, ``u_macro1``
     - bits 31:0 and 63:32

The 22 macros take the same area as the product's seven (7,724.6 um2),
but carry twice the pin edge: each has its 75 signal pins on one 42 um
edge, on M4, so 924 um of pin edge against 462 um, 1,650 signal pins
against 1,485 and 924 SRAM inputs against 774. The platform copy of the
derivative keeps ``fakeram7_256x32`` alone of the kit's memories
(``flow/make_platform.sh``), and ``scripts/check_macro_set`` fails if a
netlist, DEF or GDS of the derivative names any other macro or holds
other than 22 of them.

``make wrapper-check`` runs each derivative wrapper beside the product's
wrapper of the same name on 4,000 cycles of random reads and writes. It
compares the read data every cycle and, after every write, each macro's
word against its 32-bit slice of the product macro's word, since a
wrapper with two macros' ranges swapped for both write and read returns
the right data. ``make wrapper-check-bad`` runs it on two such store
wrappers, which must fail.

Outline
-------

The die goal of the derivative is at most 27,500 um2: the product's
25,173.5 um2 and about 5 um of room along each of the 462 um of macro pin
edge that the narrow macros add. The core takes the widest width that
keeps the die within it, at aspect 1.25 with the east edge long and the
2.16 um margin::

    width    = 144.396 um = 2,674 sites
    height   = 1.25 x 144.396 = 180.495 um -> 668 rows = 180.36 um
    core     = 144.396 x 180.36 = 26,043.3 um2
    die      = 148.716 x 184.68 um = 27,464.9 um2
    start    = (5,967 + 7,725) / 26,043.3 = 52.6%

The flow sets this with ``CORE_WIDTH`` 144.396 in
``flow/narrow/config.mk``. One more site rounds to 669 rows and a die of
27,515 um2.

Columns
-------

The data flow order of the product stays. From west to east the core
holds:

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Region
     - x (um)
     - Content
   * - Bucket column
     - 2.16 to 10.52
     - ``u_bucket_bank0`` over ``u_bucket_bank1``, stacked down from the
       north edge of the core, pins facing east.
   * - West channel
     - 10.52 to 16.52
     - Both halos and the 4 um hold-buffer room, shared by the bucket
       column and the count pair, whose pins face each other across it.
   * - Count pair
     - 16.52 to 24.88
     - ``u_refcount``, at the middle height of the core (y 50.2 to 134.4
       um), pins facing west. The logic wraps round it above and below.
   * - Logic region
     - 24.88 to 70.09
     - Intake, hash, contexts, engine, allocator, AHB registers. The north
       pins lie over the region from the bucket column to column A.
   * - Store column A
     - 70.09 to 86.81
     - Bank 0 with its pins facing west, back to back with bank 1, whose
       pins face east into the read channel.
   * - Read channel
     - 86.81 to 106.81
     - As in the product, with the hold-buffer rooms of banks 1 and 2.
   * - Store column B
     - 106.81 to 123.53
     - Bank 2 with its pins facing west into the read channel, back to
       back with bank 3, whose pins face east.
   * - East strip
     - 123.53 to 146.56
     - Bank 3's hold-buffer room, then the lookup port and output
       registers.

Two 8.36 um macros side by side would fill a 16.72 um column with their
pins touching. Each store column therefore holds its two banks back to
back, so no two pin edges face each other there, and the column is as
wide as the product's. Bank 0's pins face the write data coming from the
logic region, and bank 3's face the lookup strip that drives the
addresses. The read data of banks 0 and 3 and the write data of banks 1
and 3 cross the macros on M5 and M6, as the product's write data crossed
column A. The bucket column cannot face the die edge, so it faces east,
and the count pair faces it across a channel of two halos and one
hold-buffer room (6 um), where both keep their hold buffers. The count
pair's east edge then meets the logic with a halo alone.

Each bank's macros sit together in one column, four macros of a store
bank over 168.7 um and two of a bucket or count bank over 84.2 um. The
macro carries its address, ``ce_in``, ``we_in`` and ``clk`` at the top of
its pin edge, so the upper macro of each pair is mirrored about x (MX with
pins west, R180 with pins east), and the control pins of a pair meet at
the pair's middle, 1.3 um apart. One driver and one clock repeater pair
then serve a pair from one point. The macros of a pair stand 0.216 um
apart. Between pairs the ``rd_out[0]`` pins, 0.048 um from the macro edges,
face each other, so that gap is 0.48 um. A mirrored macro is lowered half
an M4 pitch (0.024 um), because its pins, 0.06 um off a pitch from the
bottom edge, otherwise fall 0.06 um off from the top edge, between the
tracks. The first trial (N1) placed them unshifted, and global routing
stopped on 825 macro pins without an access point.

The regions' rows and the cells that the placer put on them, in trial N3
(the first placement of this arrangement; the figures were taken after
the first trial, not before it):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Region
     - Rows (um2)
     - Cells (um2)
     - Density
   * - West of column A (logic, channel, count pair's surround)
     - 9,579
     - 4,343
     - 0.45
   * - Read channel
     - 3,255
     - 1,177
     - 0.36
   * - East strip
     - 3,975
     - 1,393
     - 0.35

The product's trial T3 placed 0.52, 0.36 and 0.42 there. The placement
density target stays the product's 0.62, above each region's share.

``flow/narrow/floorplan.tcl`` holds the column plan and
``flow/narrow/macro_place.tcl`` places the macros. Every script finds the
macros by query, by master and instance name. The hold-buffer rooms are
soft blockages, 4 um wide after the 1 um halo, on each macro's pin side.

M7 bands and power grid
-----------------------

As in the product, each macro column has a full-height M7 band over the
column and its 1 um halo, and the bucket column's band runs on to the die's
west edge. The four bands (bucket column 0 to 11.52 um, count pair 15.52 to
25.88 um, column A 69.09 to 87.81 um, column B 105.81 to 124.53 um) cover
59.32 um, 39.9% of the 148.716 um die width. The abstract leaves them open.

The plan had the bands over the pin rooms too, 79.3 um with the shared
west channel. With no M7 strap inside a band, the power of a macro there
reaches M7 sideways through the M5 and M6 straps, and in trial N1 (bands
over columns and rooms, 83.3 um) the bucket column stood 19.6 um from the
nearest M7 strap and dropped 3.58% on ``VDD`` and 3.48% on ``VSS``, over
the 2.5% limit. The bands therefore keep to the columns, and the M7 strap
pairs of the derivative start 3.728 um from the core's west edge
(``PDN_M7_OFFSET``) instead of 2.0 um, so that one pair (x 13.09 and
13.95 um) stands in the middle of the west channel. The other layers and
pitches of the grid are the product's, and the macro grid joins each
macro's M4 rails through the M5 straps, found by query.

The IR analysis takes 1 mW for each ``fakeram7_256x32``, the product's 4
mW for a 256x128 macro over its width, 22 mW in all as in the product. In
trials N3 and S24 the worst static drop was 1.34% (9.4 mV).

Clock tree and SRAM clocks
--------------------------

The register tree is built as in the product. A ``fakeram7_256x32`` clock
pin is 25 fF, so one repeater for a bank's four pins would drive about 100
fF and, at SS, give over 90 ps of slew on the largest tree buffer, past
the 60 ps limit. Each entry of ``flow/narrow/sram_clock.cfg`` is therefore
a bank. The finish hook of the clock tree builds one copy of a tree buffer
for the bank, with its chain, and a repeater beside each macro's clock
pin, all fed from that copy, and reads the bank at the mean of its
macros. The product's entries name one macro each, and the hook builds
them as before. In trial N3 the macros of a bank arrived within 1.3 ps of
each other at FF.

A bank's repeaters switch on every cycle, so the hook may give up to 6 ps
of its aim (``SRAM_CLOCK_BANK_SLACK``) for smaller repeaters and copy. The
22 clock pins draw 0.33 mW at 1.2 GHz whatever drives them, 0.22 mW more
than the product's seven.

The windows of the derivative come from run W2, the window measurement
(``scripts/sram_windows``) of trial N3's routed layout with its sign-off
parasitics, not from the product's:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Derivation (W2)
   * - Early, SS and FF
     - The least bare input setup at SS, kept 31.2 ps above zero, allows
       -137.8 ps (store bank 0) to -492.5 ps (count bank), so no input
       binds. The edges stop at -100 ps at SS and -50 ps at FF, as in
       the product, past which no SRAM input buffer is left to save.
   * - Late, FF
     - -20 ps, where W2's estimate leaves 365 SRAM input buffers in all.
   * - Late, SS
     - -29 ps, the FF edge by the least ratio of a bank's SS offset to
       its FF offset (1.45, store bank 2). The count bank's read paths
       allow +7.4 ps and do not bind.
   * - Target, FF
     - -26 ps, 6 ps before the late edge (W2's estimate: about 250
       buffers in all), and -34 ps for the count bank, whose write data
       has the least bare hold (23.8 ps). The targets stand as late as
       the hold budget allows, because every ps of lead costs the bank
       hooks clock power.

The hook aims off its own reading by the shifts measured on trial N6,
where the banks read a median 1.8 ps earlier at FF and 9 ps later at SS
once routed (``SRAM_CLOCK_FAST_SHIFT`` -2, ``SRAM_CLOCK_SLOW_SHIFT`` 9);
the product's 6 and 3 ps do not hold for the banks. An SS late edge
first taken from the ratio of the pins' whole latencies (1.58, -32 ps)
failed store bank 0 in N6 by 2 ps.

The lookup port registers reach the store addresses, ``ce_in`` and
``we_in`` with +116.3 to +288.8 ps of setup at SS in N3 (W2) and +103.9
ps at the worst in S24, against release 2.3's +109.1 ps, so the fan-out to
four macros binds no window. The repair still drives half of a bank's
macros through a buffer on some of those nets instead of sizing or
cloning the driver (release notes, release 3.0, What stays open).

Repair margins and power
------------------------

The 15 added clock pins (25 fF each) draw 0.22 mW at 1.2 GHz, and the
standard cells of the first routed trial (N1) drew 10.19 mW against the
goal of 10.0 mW, 0.62 mW over the product: 0.31 mW in the SRAM clock
branches, 0.15 mW more in the register tree, and the rest in repair
buffers and logic on the larger outline. The derivative therefore repairs
setup and hold to 10 ps margins (``flow/narrow/backend_config.mk``), where
the product keeps 20 and 15 ps, and its SRAM clock targets stand as late as
its hold budget allows. Trials N3 to N6 took the standard cells from 10.08
to 9.98 mW at 1.2 GHz, and run S24 signed off the layout of N6 at 9.98 mW
(goal 10.0) and 9.17 mW at 1.1 GHz (goal 9.2), with setup +23.8 ps and
hold +9.4 ps (run record Release 3.0 runs: the narrow-memory
derivative).

Checks of the derivative
------------------------

Every project check runs on the derivative with the derivative's own
settings (``VARIANT=narrow``):

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Derivative's own input
   * - ``make wrapper-check``, ``wrapper-check-bad``
     - the wrappers in ``rtl/narrow`` against the product's
   * - ``scripts/check_macro_set``, ``make macro-set-bad``
     - 22 ``fakeram7_256x32`` and no other macro, in the synthesized,
       placed and routed netlists, DEF and GDS
   * - ``scripts/check_floorplan.py --settings flow/narrow``,
       ``make check-floorplan-narrow-bad``
     - outline from ``CORE_WIDTH`` 144.396, die within 27,500 um2, banks,
       columns, pin sides, pair orientations, the 6 um channel, the 20 um
       read channel, pin rooms, bands over the columns (at least a third
       of the M7 tracks), pin order, utilization within 53.9 to 61.2%
       (the placed 56.9% less 3 points, and the product's 1,128 um2 of room
       for repair above its placed cells)
   * - ``scripts/check_spares.py --settings flow/narrow``
     - the regions of ``floorplan_spare_regions`` in
       ``flow/narrow/floorplan.tcl`` and the grid of
       ``flow/narrow/spare_cells.cfg`` (46 groups)
   * - ``make sram-windows``, ``sram-windows-bad``
     - ``flow/narrow/sram_clock.cfg``, one entry a bank; the bad case moves
       store bank 0's entry 80 ps later, which each of its four macros
       must fail
   * - ``make hold-budget``, ``hold-budget-bad``
     - ``flow/narrow/hold_buffer_budget.cfg``: 210 SRAM-class buffers,
       2,340 in all (section Hold buffer budget)

Verification and sign-off
=========================

Testbench
---------

The self-checking testbench ``tb/pinner_oht_tb.sv`` compares the block
with the reference model ``model/pinner_ref_pkg.sv``. You select a run
with plusargs. There are twelve runs:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Covers
   * - ``+test=lookup``
     - Every size and alignment, the wrap at unit 1023, size code 3,
       lookups against template writes, full-rate size-4 lookups against
       installs.
   * - ``+test=install``
     - NEW, DUPLICATE, FULL, BUCKET_FULL, every malformed framing.
   * - ``+test=delete``
     - RELEASED, FREED, NOT_FOUND, install and delete of one template in
       flight.
   * - ``+test=order``
     - The six order rules, on an open and on a full table, with lookups
       holding the store.
   * - ``+test=flush``
     - Flush and install disable at every word of 1-, 2- and 4-word
       commands, flush during flush with deletes in flight, snapshot
       during a stalled flush.
   * - ``+test=ahb``
     - Register map, access rules, ERROR responses, flush and snapshot
       writes during a core reset.
   * - ``+test=reset``
     - Each reset alone and both together at the minimum length, in
       traffic, the tail of a cut command, the first access after each
       reset.
   * - ``+test=handshake``
     - Each reset alone in each cycle of the flush and snapshot
       handshakes.
   * - ``+test=capacity``
     - First BUCKET_FULL, seed spread.
   * - ``+test=saturate``
     - Count saturation and deletes after it.
   * - ``+test=random +seed=7``
     - Random commands and lookups with flushes, snapshots, install
       disable, store holds and a stalled result stream.
   * - ``+test=workload +contexts=6``
     - Sustained rate, churn, activity for power.

All twelve runs end in ``BENCH PASS`` on the current RTL. Coverage over all
runs meets 90% of lines and of branches, and the mutant check passes its
bars.

The bench prints these figures, and its last line is ``BENCH PASS`` or it
prints ``BENCH FAIL``:

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Figure
     - Meaning
     - Goal
   * - ``lookup_latency_cycles``
     - Largest port-to-port latency in the run, at one lookup per cycle.
     - 5 at most
   * - ``lookups_per_kcycle``
     - Responses per 1,000 cycles, from the first to the last response of
       an unbroken run of lookups offered every cycle.
     - 1,000 at least
   * - ``install_interval_cycles``
     - Mean cycles between accepted new installs into a table with room,
       size-4 lookups in three cycles of four. The slowest of the one-,
       two- and four-unit runs, which print their own figure
       (``install_interval_size1_cycles`` and so on).
     - times contexts, 32 at most
   * - ``install_contexts``
     - ``CONTEXTS`` of the build.
     -
   * - ``churn_interval_cycles``
     - Mean cycles per delete and new install pair at full occupancy.
     - reported
   * - ``bucket_full_templates``
     - Live single-unit templates at the first BUCKET_FULL.
     - reported

Command order testbench
-----------------------

The testbench ``tests/order/order_tb.sv`` checks the narrowed command order
of release 2.3 with directed cases. It drives the block through its ports
with the core clock at 833 ps and the fabric clock at 2.5 ns, and checks
every result against the reference model in command order. Each case also
states the results that command order gives, looks up every live template
once its commands have settled, and compares a counter snapshot with the
model. The RTL is compiled with ``PINNER_OHT_ASSERT``, so a failed engine
assertion fails the run. Because the bench belongs to the project, it also
watches the engine through hierarchical references and counts, for each
command, the collisions that the case is built to reach. A test whose
collision is not reached fails.

You run it with ``make order``. The whole run simulates about 243,000 core
cycles and takes a few seconds, and it ends with ``order: N passed, N
failed`` and ``ORDER PASS``. ``ORDER_TESTS`` selects tests by name,
``ORDER_SCRIPTS`` names the case scripts and ``ORDER_PERIOD`` sets the core
period in ns. ``make order-flush`` runs the two flush tests at 833 and 909
ps, and with ``VARIANT=narrow`` the bench runs on the derivative's RTL. The stalled-store tests need five
contexts, so at ``CONTEXTS`` below 5 their collisions are not reached and
they fail.

.. list-table:: Tests of the command order bench
   :header-rows: 1
   :widths: 20 48 32

   * - Test
     - Commands
     - Targets, and the collision it must reach
   * - ``r23_1``
     - On a store full of four-unit templates, a delete of run 0, an
       install of a new four-unit template and a second delete of run 0,
       sent 0 to 44 idle cycles after the install. Each offset is its own
       case and puts the original template back on run 0. Command order
       gives FREED 0, NEW 0, FREED 0.
     - Rule 5b against a free on its way to the map. The second delete is
       taken before the free grant at offsets 0 to 18, with the free in a
       free register at 19 and 20, and after it lands from 21 on. Its order
       check runs with the free in a free register at 20 offsets.
   * - ``r23_2``
     - Two deletes of unit 1020, a duplicate install of unit 1023 and
       deletes of units 1021 and 1022. Lookups of unit 1023 in every cycle
       keep the duplicate from comparing, for 0 to 64 cycles in steps of 8.
       Two single installs must then take exactly units 1021 and 1022, and
       a third must be FULL.
     - Rule 2, one free a cycle. Both deletes are ready to free in the same
       cycle while the duplicate has not settled (holds of 32 and more).
   * - ``free_before_alloc``
     - As ``r23_2``, with a single install behind the duplicate and one
       delete of unit 1021 behind it. Command order gives the install FULL.
     - Rule 2, the wait on older installs. The delete starts and is ready
       to free while an older install has not settled.
   * - ``duplicate_release``
     - A duplicate install of a live template, then three deletes of it, the
       first 0 to 6 cycles behind the install. Command order gives
       DUPLICATE, RELEASED, FREED, NOT_FOUND.
     - Rules 1, 5b and 6. The first delete starts while the install is in
       flight.
   * - ``delete_behind_writer``
     - On a store with one free run, an install that takes it and a delete
       of that run 0 to 12 cycles behind it. Command order gives NEW and
       FREED.
     - Rule 5b against an install that holds the run. The order check sees
       the install's writes pending (gaps 0 to 8) and the cycle of its
       allocator answer (gaps 0 to 4).
   * - Case scripts
     - ``tests/order/collisions.cases``: a two-unit delete inside a
       four-unit delete in flight, aligned and misaligned, a four-unit
       delete over two-unit templates, a four-unit delete over a single
       template that an older install still writes, and a reinstall
       behind a free.
     - Rule 5b against older deletes of an overlapping run, and the count
       check for a template that starts inside the run.
   * - ``neighbour_transit``
     - The pair at unit 2 freed, then behind a new install a delete of the
       pair at unit 0 of the same row, its gap swept, once for each
       context.
     - Rule 5b against a two-unit free in the engine's free register. The
       delete starts in the cycle that the register holds the other pair.
   * - ``late_start``
     - A release of a template of count 2 at run 0, a new install, and a
       second delete of run 0, once for each context.
     - Rule 5b after an older release of the same run. The last delete
       starts by rule 5b while the install is in flight.
   * - ``grant_order``
     - ``r23_2`` with the younger of the two ready deletes in each context
       in turn.
     - Rule 2, the oldest ready delete granted first, in every context.
   * - ``model_counterexamples.cases``
     - The protocol models' counterexamples. Variants 9 and 12: a delete of
       unit 1022, a new single install and a second delete of 1022, at gaps
       16 to 21 and 0 to 17. Variant 13: an install and a delete of unit 0
       on an empty table, at gaps 0 to 5. Variant 2: a delete of 1020, a
       pair install that command order answers FULL and a delete of 1021,
       behind lookups of unit 1016 held 12 to 40 cycles. Variant 11: as
       variant 2, with a duplicate install of 1023 and a delete of 1022,
       behind lookups of 1023 held 32 to 64 cycles.
     - Rule 5b against a free in a free register (gaps 16 to 19), an older
       delete of the run (gaps 0 to 17) and a run not yet allocated (gaps
       0 to 3, probe ``map_wait``). Rule 2: a free held for the pair
       install, and two frees ready in one cycle.
   * - ``flush_cut_seed``
     - From both resets, a flush with a new seed whose request a fabric
       reset drops, in the drain (about 300 cycles after the FLUSH write,
       with three results held) and in the sweep (60 to 210 cycles after
       it, in steps of 30). Then five single-unit templates that share
       both bucket rows under the new seed and five that share them under
       the old one.
     - The cut flush loads its seed: the fifth template made for the new
       seed gives BUCKET_FULL and the old seed's five give NEW. The probe
       checks that the request fell in the drain or the sweep.
   * - ``flush_after_cut``
     - From both resets, a flush cut in its drain, a new SEED, the held
       result released one to four core cycles after a fabric edge, and a
       FLUSH write 234 to 284 cycles later, in 74 runs.
     - The new request first pending at every cycle from 4 before to 4
       after ``FLUSH_FINISH`` of the cut flush. STATUS bit 2 must drop
       within two sweeps and the crossings (570 cycles at 833 ps), only
       after the serving flush has finished, with the table empty and the
       new seed in use.

Each test is seen to fail on a copy of the RTL with the fault it targets.
``make order-bad`` builds the copies and passes only when each fails its
test with the message given, and with an engine assertion where the fault
breaks one. It also checks that a case script with a line the bench cannot
read fails.

.. list-table:: Faulty copies
   :header-rows: 1
   :widths: 8 36 22 34

   * - Copy
     - Change in the engine
     - Caught by
     - Failure
   * - F1
     - ``free_transit_overlap`` held at 0
     - ``r23_1``, offsets 0 to 19, and ``model_v9_transit_free``, gaps 16
       to 19
     - The second delete gives NOT_FOUND where command order gives FREED,
       after its order check met the free in a free register.
   * - F2
     - ``free_grant`` equal to ``free_ready``
     - ``r23_2``, holds 32 to 64, and ``model_v11_two_frees``, every hold
     - Both frees granted in one cycle, the one-hot assertion, and a
       single install placed on a unit that is not free. In the model case
       the pair refill gives FULL, because a freed unit was lost.
   * - F3
     - ``free_ready`` without ``~older_alloc_pending``
     - ``free_before_alloc``, every hold, and
       ``model_v2_free_before_search``, holds 12 to 40
     - The single install gives NEW 1021 where command order gives FULL,
       and the assertion on the free grant fails.
   * - F4
     - The ``alloc_finish`` term of ``older_install_holds`` removed
     - not caught
     - See below.
   * - F5
     - ``delete_start`` without ``~older_delete_overlap``
     - ``r23_1``, offsets 0 to 17, and ``model_v12_older_delete``, every
       gap
     - The second delete gives NOT_FOUND where command order gives FREED.
   * - F6
     - ``delete_start`` held at 1, so rule 5 is gone
     - ``delete_behind_writer``, every gap, and the script case
       ``inner_template_in_flight``
     - The delete gives NOT_FOUND where command order gives FREED, and the
       counter snapshot disagrees with the model.
   * - F7
     - ``delete_start`` without ``context_run_allocated``
     - ``model_v13_unallocated_run``, gaps 0 to 3
     - The delete gives NOT_FOUND 0 where command order gives FREED.
   * - F8
     - ``seed_load`` only with the request still pending
     - ``flush_cut_seed``, every offset
     - The fifth template made for the new seed gives NEW, because the
       core seed is still the old one.
   * - F9
     - ``FLUSH_RELEASE`` left only with no request pending
     - ``flush_after_cut``, the run whose request is first pending one
       cycle after ``FLUSH_FINISH``
     - STATUS bit 2 stays 1 and ``install_cmd_ready`` 0 past the limit.
   * - M31
     - Mutant 31 of the sign-off's draw: the two-unit case of
       ``run_cover`` lost in context 1's compare with the engine's free
       register
     - ``neighbour_transit``, context 1
     - The collision is not reached, because the delete waits.
   * - M95
     - Mutant 95: context 0's run flag cleared in every cycle
     - ``late_start``, context 0
     - The collision is not reached, because the delete waits for rule 5a.
   * - M104
     - Mutant 104: context 1's free granted whenever it is ready, past
       older ready deletes
     - ``grant_order``, context 1
     - Two frees granted in one cycle, a wrong run freed, and the one-hot
       assertion.

M31, M95 and M104 carry the numbers of release 2.3's mutant draw. The draw
of release 3.1 numbers mutant 31 as 30 and keeps 95 and 104 (run record
Mutant proofs).

The model cases replay the counterexamples of the protocol models on the
RTL. The models' cycles do not carry over, so each counterexample is swept
over the gap before a command or over a store hold, and each case is named
after its model variant and sweep value. A script can send an install
that command order answers FULL (``install SIZE full``) and hold a store
bank with lookups of one unit (``hold INDEX CYCLES``). ``cover PROBE``
asks that one case of a sweep meets a collision; the variant 2 and 11
sweeps use it because a drawn template can share a bucket row with
another command. In the RTL, variant 11 needs a duplicate install, stalled
by lookups, to hold both frees back, because the deletes read the store
four cycles apart.

The sign-off's mutant check of release 2.3 left three survivors in the new
order logic, and the last three tests reach them. Each runs once for every
context, because the context logic is replicated and a fault can sit in
one copy. A test places its last command in a context by holding
``install_rsp_ready`` low: two results fill the engine's result and skid
registers, after which each result accepted lets exactly one context
retire, and deletes of a misaligned pair hold the other contexts. These
tests need six contexts. M31 and M95 only delay a delete, so no result can
show them, and their tests catch them through a collision that is no
longer reached in the mutated context.

No case can catch F4. The term it removes covers the cycle in which the
allocator's answer carries an install's run and its index does not yet
hold it. The bench reaches that cycle with a delete of the same run waiting
(``delete_behind_writer``, gaps 0 to 4), but the delete's run flag is clear
there. The units of the run were free in the map when the install searched,
so they were free when the delete was taken, or a free of them has reached
the map since, and either leaves the flag clear. Rule 5b therefore cannot
hold in that cycle, and the delete waits for rule 5a with or without the
term.

The second delete of ``r23_1`` cannot be sent before the install's last
word, because the words of a command are consecutive on the install port.

Adding a case
~~~~~~~~~~~~~

You add a case to a script, one command or check a line, and the bench
runs it from a flushed table with seed 0. A ``#`` starts a comment.

.. list-table:: Case script lines
   :header-rows: 1
   :widths: 34 66

   * - Line
     - Meaning
   * - ``case NAME``
     - Starts a case on a flushed table.
   * - ``fill FOURS TWOS ONES``
     - Installs new templates, four-unit first, and waits for them. First
       fit packs them from unit 0.
   * - ``gap N``
     - Idle cycles before the next command.
   * - ``install SIZE new [LABEL]``
     - A template that command order answers NEW. The label keeps the
       template and the run planned for it.
   * - ``install SIZE @LABEL``, ``install SIZE =INDEX``
     - The template of a label, or the live template at an index, again.
   * - ``delete INDEX SIZE``
     - A delete. ``@LABEL`` stands for the label's run.
   * - ``expect STATUS [INDEX]``
     - The result that command order gives the command above.
   * - ``reach PROBE``
     - The command above must meet this collision before the case ends.
   * - ``quiet``
     - Waits for every result, then checks lookups, counters and the
       collisions asked for.

.. list-table:: Collisions counted for a command
   :header-rows: 1
   :widths: 26 74

   * - Probe
     - The command's context
   * - ``transit``
     - Runs its delete order check with the run allocated, no older
       overlapping delete or install, and a free of an overlapping run in
       the engine's or the allocator's free register.
   * - ``two_ready``
     - Is ready to free in a cycle in which another context is too.
   * - ``free_held``
     - Asks to free while an older install has not settled.
   * - ``start_before_alloc``
     - Passes its delete order check while an older install has not
       settled.
   * - ``start_past_install``
     - Passes its delete order check while an older install is in flight.
   * - ``overlap_wait``
     - Waits in its delete order check on an older delete of an
       overlapping run.
   * - ``misaligned_overlap``
     - Answers a misaligned delete while an older delete of an overlapping
       run is in flight.
   * - ``inner_template``
     - Reads a count row in which a template starts inside its run.
   * - ``write_wait``
     - Waits in its delete order check on an older install that holds an
       overlapping run.
   * - ``alloc_answer``
     - Is in its delete order check in the cycle that an older install's
       allocator answer carries an overlapping run.

Project checks
--------------

The sign-off command checks the testbench on RTL and netlists, coverage
and mutants, equivalence, crossings, timing in both modes at the slow and
fast corners, electrical rules, the layout, the power grid and static IR
drop, DRC and LVS. The project's own scripts cover the rest:

* the SLVT share, at most 25% of cells,
* no ``fakeram7_256x256`` in any netlist or layout,
* utilization of the compact outline, 54% to 67% of the core (section
  Outline), which ``make check-floorplan-bad`` shows failing on a layout
  packed past the top of the window (68.5% from release 2.1's routed
  layout, 67.9% from release 2.2's global placement in CI),
* clock skew and insertion delay of each clock at each corner, against
  targets of 40 ps skew (5% of the 833 ps core cycle) and 250 ps insertion delay
  for ``core_clk`` at SS (the script reports both and fails on clock-tree
  slew),
* each SRAM clock pin of the routed layout within its windows at SS and
  FF (section SRAM hold budget), read one corner a session on the
  sign-off parasitics (``make sram-windows``; ``make sram-windows-bad``
  moves store bank 0's windows 80 ps later, and the check must fail),
* the hold buffers of the routed netlist, counted by endpoint class,
  within their budget: 110 on the SRAM inputs and 2,780 in all (section
  Hold buffer budget; ``make hold-budget``; ``make hold-budget-bad`` holds
  them to 50 and 500, and the check must fail),
* a scan shift simulation through every chain, in mode ``shift``,
* a short four-state simulation in which no control output and no clock
  gate's enable is unknown after both resets,
* in CI, the command order testbench (``make order``), and its faulty
  copies of the engine, each of which must fail (``make order-bad``),
* in CI, the clock gating proofs with ``scan_en`` at 0, in which the
  engine's gates open on every write of their groups and the intake and
  the control port equal their release 2.1 RTL (``make gating-proofs``,
  whose engine proof fails on a gate that misses the flush clear or the
  rehash load),
* the floorplan targets: pin sides, keep-outs, macro orientation, the 16
  chains and their clocks, routing layers, and the open M7 bands in the
  written abstract,
* the hand-off views, each read back in the tool that uses it,
* the timing model of each corner against flat timing at the ports, every
  figure within 10 ps,
* the spare cells against their plan: groups, mix and count per region,
  ties and open outputs, the scan and clock of the spare flops, and the
  26 um reach, and for a change the pins of its edit list,
* in CI, a proof by induction that each error counter only holds, steps by
  one, saturates or clears, and that a snapshot copies values that the
  counters held (``make counter-proof``, which fails on a split counter).

Results
-------

Every figure comes from run S28, the first whole ``make signoff`` of
release 3.1, which gave SIGNOFF PASS under every configuration and
``make signoff: PASS``. Figures at 909 ps are those of
``signoff/pinner_oht.toml`` on the same layout. The bench figures are
those of the bench check at 6 contexts and 833 ps.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
   * - Lookup latency
     - 5 cycles at most
     - 4 cycles
   * - Lookup rate
     - 1,000 per 1,000 cycles, and 1,200 per microsecond at 833 ps
     - 1,000, and 1,200.5 per microsecond
   * - Install interval x contexts
     - 32 at most
     - 4.08 x 6 = 24.48 (one-unit installs, the slowest size)
   * - Churn interval
     - 16 cycles a pair at most
     - 11.43 cycles a pair (11.08 at 909 ps)
   * - First BUCKET_FULL
     - reported
     - 493 templates (411 at 909 ps, section Capacity)
   * - Setup and hold, both modes, SS and FF
     - met
     - setup +43.9 ps at 833 ps and +119.9 ps at 909 ps (func, SS, an
       SRAM read path), hold +11.9 ps (FF)
   * - Standard-cell power on the workload
     - 10.0 mW at 1.2 GHz, 9.2 mW at 1.1 GHz
     - 9.62 mW and 8.83 mW (section Power)
   * - Standard cell area (``cell_area_um2``)
     - 7,520 um2 at most
     - 7,356.8 um2
   * - Hold buffers (project count)
     - 110 on the SRAM inputs, 2,780 in all
     - 66 and 1,628
   * - SRAM clock pins
     - within their windows at SS and FF (section SRAM hold budget)
     - all seven, 3.3 ps or more inside
   * - Static IR drop
     - 2.5% per rail
     - 1.88% (13.2 mV), an estimate on the SRAMs' Liberty power plus
       the 22 mW of section Power grid
   * - SLVT share
     - 25% at most
     - 6.12% of 43,683 cells
   * - Utilization
     - 54% to 67% (section Outline)
     - 63.3%
   * - Clock insertion delay, ``core_clk`` at SS
     - 250 ps target
     - 246.3 ps
   * - Clock skew, ``core_clk``
     - 40 ps target
     - 30.0 ps at SS (the worst corner), 21.1 ps at TT, 20.4 ps at FF
   * - Clock path slew
     - 60 ps at every tree pin and corner
     - 58.6 ps at SS, at the input of a leaf buffer
   * - Spare cells
     - every site within 26 um of a group
     - 792 cells in 44 groups, farthest site 23.3 um

Protocol models
===============

The install and delete protocol is model-checked in Murphi, with one model
of the commands against the table state and one of the engine pipeline
cycle by cycle. Their findings are part of the command order section
above. The choices the models make where the rules leave points open, and
the counterexamples that the testbench replays, are given in the Model
checking document, under Choices made in the models and Counterexamples.
