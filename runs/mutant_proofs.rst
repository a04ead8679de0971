Mutant proofs
=============

The mutant check of release 2.3 (bed2c87, ``signoff`` with ``--only
lock,design,bench,mutants``) left seven survivors on the narrowed install
engine. Three of them are the mutations that release 2.2 left, under new
numbers: survivor 8 is still 8, release 2.2's survivor 28 is now 29 and its
survivor 29 is now 30. Their proofs carry over under the new numbers.
Survivors 31, 95 and 104 sit in the new logic of command order rules 2 and
5, and the order testbench now catches each of them. Survivor 90 is the
snapshot handshake's reset mutant of release 2.2 and keeps its proof.

========  =======  ======================  ==========================================  ===========================
Survivor  Draw     Place                   Disposition                                 Check
========  =======  ======================  ==========================================  ===========================
8         all      refcount_table.v:96     equivalent at the table's ports             ``mutant8``
29        all      install_engine.v:469    not equivalent, breaks ``done_settled``     ``bad_mutant29_lemmas``
30        all      install_intake.v:267    equivalent at the ports of ``pinner_oht``   ``mutant30_intake``,
                                                                                       ``mutant30_engine``
31        all      install_engine.v:166    delays only, collision no longer reached    ``make order-bad``, M31
90        control  cdc_handshake.v:133     equivalent under the interface's rules      ``mutant90``
95        control  install_engine.v:622    delays only, collision no longer reached    ``make order-bad``, M95
104       control  install_engine.v:144    not equivalent, wrong run freed             ``make order-bad``, M104
========  =======  ======================  ==========================================  ===========================

The mutant check of release 3.1 (runs S27 and S28) draws the same seven
survivors on the mended engine, with survivors 29, 30 and 31 numbered 28,
29 and 30; survivors 8, 90, 95 and 104 keep their numbers. The table, the
proofs and the fault copies keep the numbers of release 2.3. ``make
mutant-proofs`` on ``b48c375``, the mended engine, gave ``5 passed, 0
failed`` in 1,587 s (mutant8, mutant30_intake, mutant92, mutant30_engine
and mutant90, on the lemma proof, which passed), and ``make
mutant-proofs-bad`` saw each of its five cases fail as expected.

The check set mutant 92 aside by rule. It is release 2.2's survivor 92,
whose text edit still applies, and ``mutant92`` proves it equivalent on the
2.3 engine as well. No proof was dropped. The record of release 2.2 stays
in commit cf32802.

Run the proofs with ``make mutant-proofs`` and the cases that must fail
with ``make mutant-proofs-bad``. Both write into ``PROOFS_BUILD`` (default
``$(BUILD)/proofs``) and run three proofs at a time. They take longer than
CI allows for a check of this kind, so they run outside CI. The order
tests run in CI (``make order`` and ``make order-bad``).

How a proof is built
--------------------

``tests/proofs/run_proofs.py`` copies ``rtl/`` twice into the build
folder, renames the modules of the copies ``gold_*`` and ``gate_*`` and
applies the mutation to the gate copy as a text edit. Each edit gives
exactly the mutated mux of the mutant check's description (see the table
of mutations in the script). A mutant of one context is confined to it by
a compare on the loop index (``i == 5``), and a mutant of one handshake
instance by a compare on its reply width, which only ``u_snapshot`` has at
112. Each clock gate is replaced by an enable on its flops: the gate
latches ``enable | test_enable`` while the clock is low, so its flops take
their input at exactly the edges where that OR was 1.

A miter feeds both copies the same inputs, starts them from zeros, holds
``rst`` at 1 for the first two cycles and compares every output in every
later cycle, with ``rst`` free from then on. Before the proofs, a
simulation with undefined initial values shows that the reset cycles set
every flop of each unit (12 in ``refcount_table``, 46 in
``install_intake``, 229 in ``install_engine``), so a start from zeros
covers every power-up state. In ``ahb_regs`` three cycles set 28 of its 33
flops. The other five hold handshake data without a reset, and the control
port miter starts both copies from one shared value there. That miter
gives each clock its own edges, which covers every phase and ratio of the
fabric and core clocks. ``CONTEXTS`` is 6 throughout.

The engine miters give both copies one free input for the allocator's map
probe (``alloc_probe_free``), as they do for the allocator's answers, and
compare the row that each copy probes (``alloc_probe_row``). In the block
one allocator serves the engine, and its inputs are engine outputs that
the miter shows equal, so one shared value covers every map it can hold.
The lemma proof leaves the probe free as well, so the invariants hold for
any run flag that a context takes.

The refcount miter goes to property directed reachability. The other
miters go to signal correspondence, which merges every pair of signals
that 1-step induction proves equal. When every flop has merged, a SAT
check shows that no output can differ. Flops that are left go to property
directed reachability. Note that the sweep merges each constraint into a
constant as well, so the reduced model has lost its assumptions. A
counterexample of the reduced model therefore counts only when a bounded
check of the whole model, with its constraints, fails by the same frame.
The proof of survivor 90 needs its constraints in the reachability step,
so its sweep keeps them.

The engine miters assume a set of engine invariants on the unmutated
copy: every valid context is out of ``S_IDLE`` and every invalid one in
it, each state belongs to its operation, the age order is strict among
valid contexts, a delete's store read and rehash stay tied to one context
in ``S_DELETE_READ`` or ``S_DELETE_HASH`` at every stage, and a context
reaches ``S_DONE`` only with ``alloc_settled`` at 1. A separate proof,
``install_engine_lemmas``, asserts the same invariants on one copy and
proves them by 1-induction. The script runs it first, and a miter that
depends on it does not run if it fails.

Results
-------

Run of the working tree with the RTL of bed2c87, ``make mutant-proofs``
with three proofs at a time, while ``make mutant-proofs-bad`` ran beside
it for part of the time:

========  ====================  =====================  ============================  =====  =======  =======
Survivor  Place                 Proof                  Method                        Depth  Verdict  Time
========  ====================  =====================  ============================  =====  =======  =======
8         refcount_table.v:96   mutant8                reachability (PDR)            none   PASS     2 s
30        install_intake.v:267  mutant30_intake        correspondence, 1-step        none   PASS     7 s
30        install_intake.v:267  mutant30_engine        correspondence, 1-step        none   PASS     371 s
92        install_engine.v:442  mutant92               correspondence, 1-step        none   PASS     381 s
90        cdc_handshake.v:133   mutant90               correspondence, then PDR      none   PASS     1,164 s
(lemmas)  install_engine.v      install_engine_lemmas  k-induction, k = 1            none   PASS     26 s
========  ====================  =====================  ============================  =====  =======  =======

The whole target took 20 minutes 23 seconds. Its closing lines::

    mutant-proofs: install_engine: all 229 flops are set after 2 reset cycles, whatever their power-up values
    mutant-proofs: VERDICT install_engine_lemmas: PASS in 26 s (as expected)
    mutant-proofs: VERDICT mutant8: PASS in 2 s (as expected)
    mutant-proofs: VERDICT mutant30_intake: PASS in 7 s (as expected)
    mutant-proofs: VERDICT mutant30_engine: PASS in 371 s (as expected)
    mutant-proofs: VERDICT mutant92: PASS in 381 s (as expected)
    mutant-proofs: VERDICT mutant90: PASS in 1164 s (as expected)
    mutant-proofs: 5 passed, 0 failed in 1223 s

Each engine proof spends almost all of its time in signal correspondence,
where both copies of every flop merge, the run flags and the free copy
of the narrowed rules among them. The proof of survivor 90 spends about 1,100 s in
property directed reachability on the flops that are left. On release
2.2 the same proofs took 17 minutes 49 seconds.

Survivor 8 inverts bit 1 of ``lane`` whenever no operation is accepted. An
operation is accepted in ``STEP_IDLE`` or ``STEP_WRITE`` and always passes
one cycle in ``STEP_READ``, where none is accepted, so the bit is inverted
twice before ``STEP_MODIFY``, the only state that reads ``lane``.

Survivors 31, 95 and 104
------------------------

The three survivors sit in one context or one call each, and each is
written as a faulty copy of the engine in ``tests/cases/order_faults.py``
with exactly the mutant's change, confined to where the check placed it.
Each copy must fail its order test with its own message in ``make
order-bad``.

==========  =====================================================  ==================  ======================================
Copy        Change                                                 Test                Failure
==========  =====================================================  ==================  ======================================
M31         context 1 reads a two-unit run as its whole row in     neighbour_transit   collision not reached in context 1
            the engine register term of ``free_transit_overlap``
M95         ``run_allocated`` of context 0 cleared in every        late_start          collision not reached in context 0
            cycle that takes no command
M104        ``free_grant[1]`` equal to ``free_ready[1]``           grant_order         frees of contexts 4 and 1 granted in
                                                                                       one cycle, engine assertion fails
==========  =====================================================  ==================  ======================================

Survivor 31 makes the match of size 1 in ``run_cover`` fail for the run of
context 1, in the term that compares the engine's free register. The pair
then covers all four units of its row, so a two-unit delete in context 1
waits while the other pair of its row is in the engine's free register.
The allocator's register term is unchanged, so the wait lasts one cycle
at most. Survivor 95 keeps the run flag of context 0 only for the first
cycle after the take, so a delete in context 0 that cannot start in its
first order cycle waits for rule 5a. Neither can change a result, because
a later start only makes a delete wait for more of the older commands,
which command order allows. The order tests catch them by reach probes
inside the engine instead, each swept over all six contexts because the
context logic is replicated:

* ``neighbour_transit`` frees the pair at 2 and deletes the pair at 0 of
  the same row behind an install in flight. It sweeps the second delete's
  gap until the delete starts by rule 5b in the cycle that the engine's
  free register holds run 2 (gap 10 in every context). Under M31 context
  1 never meets it in 41 gaps.
* ``late_start`` releases a template of count 2 at run 0, installs a new
  template and deletes run 0 again. The last delete waits for the older
  release of its run and then starts by rule 5b while the install is
  still in flight (gap 0 in every context). Under M95 the delete in
  context 0 waits for the install instead.

Survivor 104 drops the age check of ``oldest`` for bit 1 of the free grant,
so context 1 is granted its free whenever it is ready, with an older ready
delete in the same cycle. The engine register then takes the run of the
context whose number is the OR of the two, and one free is lost. This
changes results. ``grant_order`` repeats R23-2 with the younger of the two
deletes placed in each context in turn. Under M104 the two frees of
contexts 4 and 1 are granted in one cycle at hold 40, the one-hot assertion
on ``free_grant`` fails, units 1021 and 1022 are not both freed, and the
lookups and the counter snapshot disagree with the model.

A test places a command in a context by holding ``install_rsp_ready``
low. Two plug results fill the engine's result and skid registers, and
after that each result that the bench accepts lets exactly one context
retire. Delete commands of a misaligned pair, which answer NOT_FOUND at
once and are not in flight, hold the other contexts. All three copies
pass the order tests that release 2.3 had before these three.

Mutant 92
---------

Mutant 92, a survivor of release 2.2 that the 2.3 check set aside, sets the status of context 5 to ``STATUS_NOT_FOUND`` whenever
its count read returns in ``S_DELETE_COUNT_WAIT``, also when the delete
goes on to ``S_DELETE_READ``. The status is read only through
``push_status``, when the context is the oldest and in ``S_DONE``, and
every way from ``S_DELETE_READ`` to ``S_DONE`` sets it again
(``STATUS_NOT_FOUND``, ``STATUS_RELEASED`` or ``STATUS_FREED``). The miter
of ``mutant92`` adds one compare, the status of context 5 in ``S_DONE``
only, which gives the sweep a pair of signals that is equal in both
copies. With it every flop merges. The proof also rests on the age order
invariant, which leaves at most one done context with no older one, so
``push_id`` cannot encode contexts 1 and 4 together as 5.

Survivor 90
-----------

Survivor 90 drops ``~dst_rst`` from ``reply_load`` of the snapshot
handshake, so a snapshot accepted in the first edge of a core reset loads
``snapshot_counters`` into the reply register. The original ignores it.
The acknowledge is 0 at such an edge, and the fabric side copies the reply
only at ``src_done``. The question is whether an acknowledge can still
reach the fabric side after such a load, without a new load of its own.

It can, if the resets are short. ``bad_mutant90_ports`` compares the
ports with every phase and ratio of the clocks and any reset, and fails
on ``ahb_hrdata`` in frame 22. A snapshot is acknowledged and its reply
loaded, and a core reset of one edge clears the acknowledge before the
fabric side has synchronized it. One core edge later the request is
pending again, and a second core reset starts while ``snapshot_accept`` is
1, so the mutant loads the reply. The fabric side, which sampled the first
acknowledge, completes the snapshot and reads the counter word, and the
original returns 0x4 against the mutant's 0x0.

The block requires a core reset of 16 core edges at least and a fabric
reset of 4 fabric edges at least (Pinner-OHT interface, Resets). In mode
``func`` the fabric period is 2.5 ns and the core period 833 ps or 909 ps
(Pinner-OHT interface, Ports), so a fabric period holds 2 to 4 core
edges. ``mutant90`` assumes exactly these rules and compares every port:

* A core reset holds ``dst_rst`` over 16 core edges, which spans at least
  four fabric periods, so an acknowledge that the reset cleared has
  passed the synchronizer long before the request can be pending again.
  Each later acknowledge comes with a load in both copies.
* The fabric reset length and the lower bound on core edges matter as
  well. Without them a fabric reset drops a request whose acknowledge is
  still on its way, a new request follows at once, and the old acknowledge
  completes it. A trial run with the core reset rule and an upper bound
  on core edges alone found that case.

Under these rules the mutant is equivalent at the ports of ``ahb_regs``.

Survivor 29
-----------

Survivor 29 leaves ``alloc_settled`` of context 5 at 0 when an install
finds its bucket full in ``S_ROWS``. The context then goes to ``S_DONE``
unsettled and stays so until it retires. A younger install in ``S_ALLOC``
meanwhile sees an older allocation pending and waits for context 5 to
retire, which delays ``alloc_req``. That delay can move an allocation
behind a free from an older delete and change the index that it returns,
so the mutant is not equivalent. On the 2.3 engine the frees of younger
deletes wait for context 5 too, because rule 2 now reads the same
``older_alloc_pending``. The bench does not show it.

The new invariant ``done_settled`` kills it: every context in ``S_DONE``
has ``alloc_settled`` at 1. Every way into ``S_DONE`` sets the flag or
comes from a state where it is set already (a delete, a count after an
equal compare, a write after a granted allocation), and a second invariant
keeps it set in those states, so the pair is 1-inductive. Rules 2, 3 and
5 of release 2.3 change when a context leaves ``S_DELETE_ORDER`` and when
a free is granted, but no way into ``S_DONE`` and no write of
``alloc_settled``, and every invariant still holds on the 2.3 engine
without a change (``install_engine_lemmas`` above).
``bad_mutant29_lemmas`` runs the invariants on the mutated copy.
The bucket table sweeps its 256 rows after reset before the first lock, so
a bounded check is too deep for the solver, and the random search of the
clock gating proofs finds the failure instead. On the 2.3 engine it fails
on ``g_order[5].done_settled`` in frame 265 and replays with the reset
input at 0.

Survivor 30
-----------

Survivor 30 sets bit 62 of the last unit of the second assembly buffer
whenever a first word clears it, which is bit 446 of ``cmd_template``. The
intake's ports show it: ``bad_mutant30_ports`` compares every output and
finds bit 446 differing at step 6 of its trace, where a reset cycle with a
first word held loads the mutated clear into that slice and the template
then shows the second buffer. Any command of fewer than four units in the
second buffer does the same. No test can see the bit at the ports of
``pinner_oht``, so a proof is the only disposition, and it follows the bit
through the engine. The intake did not change in release 2.3, and the
engine's new logic never reads the template:

#. ``mutant30_intake``: every intake output matches except bit 446 of
   ``cmd_template``, and that bit matches whenever ``cmd_valid`` is 1 for a
   well-formed install (``cmd_op`` 0, ``cmd_malformed`` 0) of four units
   (``cmd_size[1]`` 1).
#. ``mutant30_engine``: two unmutated engines, each with its own store
   port, get the same inputs except bit 446 of ``cmd_template``, which may
   differ except under that condition. Every engine output other than the
   store data matches, the store ports' grant, enables, write enables and
   addresses match, and the write data of each bank matches whenever that
   bank is written.

The engine has no output back to the bit, and every intake input other
than the bit comes from the engine or the ports, so in each cycle the
intake's outputs meet the engine proof's assumption and the engine's
outputs feed both intakes alike. A bank takes write data only when its
write enable is 1 (macro model of ``sram_256x128``), so the banks' contents
and read data match, and the mutant changes no port of ``pinner_oht``.

Assumptions
-----------

Both steps for survivor 30 hold ``scan_en`` at 0, as mode ``func`` does
(Pinner-OHT interface, Ports). With ``scan_en`` at 1 every clock gate is
open, a cleared slice of a held command is loaded again, and the bit
reaches the intake's ports for a four-unit install, which the first
attempt at the intake proof showed. Mode ``shift`` only shifts the scan
chains of the netlist. The control port miter holds ``scan_en`` at 0 too.
The reply register's load does not depend on it, because the register
loads only on ``reply_load`` whether its gate is open or not.
``mutant90`` also assumes the reset lengths and clock periods above. The
other proofs leave ``scan_en`` free. No proof assumes anything else about
its inputs: the engine invariants are proven, and the template bit's
condition is the guarantee of the intake proof.

Bad cases
---------

``make mutant-proofs-bad`` runs observable mutations through the same
miters. Each must give a counterexample, and each did on the RTL of
bed2c87 in a run of 8 minutes 33 seconds (``5 passed, 0 failed in 513 s``):

====================  ==================  ======================================================  ==========================
Case                  Unit                Mutation                                                Result
====================  ==================  ======================================================  ==========================
bad_mutant105         refcount_table      ``!sweep_write`` inverted in ``op_ready``               counterexample, step 2
bad_mutant30_ports    install_intake      survivor 30, every output compared                      counterexample, step 6
bad_mutant90_ports    ahb_regs            survivor 90, any reset length and clock ratio           counterexample, frame 22
bad_malformed0        install_engine      bit 0 of ``STATUS_MALFORMED`` inverted, context 0       counterexample, frame 4
bad_mutant29_lemmas   install_engine      survivor 29, engine invariants on the mutated copy      ``done_settled``, frame 265
====================  ==================  ======================================================  ==========================

The frames of ``bad_mutant90_ports`` and ``bad_malformed0`` come from
the bounded check of the whole model with its constraints. Mutant 105
comes from an earlier control draw, and the bench catches it. The
malformed status mutation is not a drawn mutant, but the bench checks
the status of malformed commands. It runs through the engine flow with the
invariants assumed, which shows that assuming them does not hide this
difference. A wrong invariant (a rehash tag that never reaches 2) made the
lemma proof fail its induction step.

What stays open
---------------

* The last step for survivor 30, that a bank ignores write data unless it
  is written, rests on the macro model and is not proven here.
* Survivor 90 is proven only under the reset lengths and clock periods of
  the interface. With a core reset shorter than 16 edges the fabric side
  can read a reply that the mutant loaded in reset.
* Survivor 29 is caught by the invariant proof, not by the locked bench.
  No run shows it changing a port of the engine or of ``pinner_oht``.
* Survivors 31 and 95 only delay a delete, and the order tests catch them
  through reach probes inside the engine, not through a result. The
  locked bench still lets them pass, and the sign-off's mutant check will
  list them again.
* The new order tests place a command in a chosen context by holding
  ``install_rsp_ready`` low. They need six contexts.
* The proofs run outside CI.
