Mutant proofs
=============

The mutant check of sign-off run S4 (fc106a9) left four survivors in its
first draw. The sign-off command proves a mutant equivalent only from a
start of zeros and gives up after about a minute, and only survivor 7 had a
bounded proof, which was never kept. Survivors 7, 25 and 93 are now proven
equivalent at the ports of the smallest unit that holds them, without a
depth bound. Survivor 27 is not equivalent at the intake's ports, and its
proof follows the one bit it changes through the engine to the pins of the
template banks. The RTL has not changed since fc106a9.

Run the proofs with ``make mutant-proofs`` and the cases that must fail
with ``make mutant-proofs-bad``. Both write into ``PROOFS_BUILD`` (default
``$(BUILD)/proofs``) and run three proofs at a time. They take longer than
CI allows for a check of this kind, so they run outside CI.

How a proof is built
--------------------

``tests/proofs/run_proofs.py`` copies ``rtl/`` twice into the build
folder, renames the modules of the copies ``gold_*`` and ``gate_*`` and
applies the mutation to the gate copy as a text edit. Each edit is written
so that it gives exactly the mutated mux of the mutant check's description
(see the table of mutations in the script). Each clock gate is replaced by
an enable on its flops: the gate latches ``enable | test_enable`` while the
clock is low, so its flops take their input at exactly the edges where
that OR was 1.

A miter feeds both copies the same inputs, starts them from zeros, holds
``rst`` at 1 for the first two cycles and compares every output in every
later cycle, with ``rst`` free from then on. Before the proofs, a
simulation with undefined initial values shows that two reset cycles set
every flop of each unit (12 in ``refcount_table``, 47 in
``install_intake``, 220 in ``install_engine``), so a start from zeros
covers every power-up state. ``CONTEXTS`` is 6 throughout.

The refcount miter goes to property directed reachability. The intake and
engine miters go to signal correspondence, which merges every pair of
signals that 1-step induction proves equal. When every flop has merged, a
SAT check shows that no output can differ. Flops that are left would go to
property directed reachability.

The engine miters assume a set of engine invariants on the unmutated
copy: every valid context is out of ``S_IDLE`` and every invalid one in
it, each state belongs to its operation, the age order is strict among
valid contexts, and a delete's store read and rehash stay tied to one
context in ``S_DELETE_READ`` or ``S_DELETE_HASH`` at every stage. A
separate proof, ``install_engine_lemmas``, asserts the same invariants on
one copy and proves them by 1-induction. The script runs it first, and a
miter that depends on it does not run if it fails.

Results
-------

Run of 1c869cb, ``make mutant-proofs`` with three proofs at a time:

========  ====================  =====================  ======================  =====  =======  =======
Survivor  Place                 Proof                  Method                  Depth  Verdict  Time
========  ====================  =====================  ======================  =====  =======  =======
7         refcount_table.v:101  mutant7                reachability (PDR)      none   PASS     1 s
25        install_engine.v:430  mutant25               correspondence, 1-step  none   PASS     551 s
93        install_engine.v:483  mutant93               correspondence, 1-step  none   PASS     1,227 s
27        install_intake.v:246  mutant27_intake        correspondence, 1-step  none   PASS     6 s
27        install_intake.v:246  mutant27_engine        correspondence, 1-step  none   PASS     565 s
(lemmas)  install_engine.v      install_engine_lemmas  k-induction, k = 1      none   PASS     29 s
========  ====================  =====================  ======================  =====  =======  =======

The whole target took 21 minutes 46 seconds on three threads and peaked
at 3.6 GB. Its closing lines::

    mutant-proofs: install_engine: all 220 flops are set after two reset cycles, whatever their power-up values
    mutant-proofs: VERDICT install_engine_lemmas: PASS in 29 s (as expected)
    mutant-proofs: VERDICT mutant7: PASS in 1 s (as expected)
    mutant-proofs: VERDICT mutant27_intake: PASS in 6 s (as expected)
    mutant-proofs: VERDICT mutant25: PASS in 551 s (as expected)
    mutant-proofs: VERDICT mutant27_engine: PASS in 565 s (as expected)
    mutant-proofs: VERDICT mutant93: PASS in 1227 s (as expected)
    mutant-proofs: 5 passed, 0 failed in 1306 s

Almost all of each engine proof's time goes to signal correspondence on
about 12,200 flops, where both copies of every flop merge.

Survivor 7 inverts bit 1 of ``lane`` whenever no operation is accepted. An
operation is accepted in ``STEP_IDLE`` or ``STEP_WRITE`` and always passes
one cycle in ``STEP_READ``, where none is accepted, so the bit is inverted
twice before ``STEP_MODIFY``, the only state that reads ``lane``.

Survivor 25 lets context 4 take ``rehash_value`` whenever its rehash
result arrives, in any state. The invariants show that a rehash result for
a context arrives only while that context is in ``S_DELETE_HASH``, where
the original takes it too.

Survivor 93 loads the candidate index of context 0 while it waits for
another context's compare. Its index then differs from the original's
only in ``S_COMPARE`` to ``S_ALLOC_RETRY``, where no unit reads it, and
every way out of those states loads it again. The miter compares the
index outside those states as well.

Survivor 27
-----------

Survivor 27 sets bit 62 of the last unit of the second assembly buffer
whenever a first word clears it, which is bit 446 of ``cmd_template``. The
intake's ports show it: ``bad_mutant27_ports`` compares every output and
finds bit 446 differing at step 6 of its trace, where a reset cycle with a
first word held loads the mutated clear into that slice and the template
then shows the second buffer. Any command of fewer than four units in the
second buffer does the same. The bench cannot see the bit, so the proof
follows it:

#. ``mutant27_intake``: every intake output matches except bit 446 of
   ``cmd_template``, and that bit matches whenever ``cmd_valid`` is 1 for a
   well-formed install (``cmd_op`` 0, ``cmd_malformed`` 0) of four units
   (``cmd_size[1]`` 1).
#. ``mutant27_engine``: two unmutated engines, each with its own store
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

Both steps for survivor 27 hold ``scan_en`` at 0, as mode ``func`` does
(Pinner-OHT interface, Ports). With ``scan_en`` at 1 every clock gate is
open, a cleared slice of a held command is loaded again, and the bit
reaches the intake's ports for a four-unit install, which the first
attempt at the intake proof showed. Mode ``shift`` only shifts the scan
chains of the netlist. The other proofs leave ``scan_en`` free. No proof
assumes anything else about its inputs: the engine invariants are proven,
and the template bit's condition is the guarantee of the intake proof.

Bad cases
---------

``make mutant-proofs-bad`` runs observable mutations through the same
miters. Each must give a counterexample, and each did in the run
of 1c869cb, which took 9 minutes 41 seconds:

====================  ==================  ===================================================  ==========================
Case                  Unit                Mutation                                             Result
====================  ==================  ===================================================  ==========================
bad_mutant105         refcount_table      ``!sweep_write`` inverted in ``op_ready``            counterexample, step 2
bad_mutant27_ports    install_intake      survivor 27, every output compared                   counterexample, step 6
bad_malformed0        install_engine      bit 0 of ``STATUS_MALFORMED`` inverted, context 0    counterexample, frame 4
====================  ==================  ===================================================  ==========================

Mutant 105 comes from the control draw of S4, and the bench catches it.
The malformed status mutation is not a drawn mutant, but the bench checks
the status of malformed commands. It runs through the engine flow with the
invariants assumed, which shows that assuming them does not hide this
difference. A wrong invariant
(a rehash tag that never reaches 2) made the lemma proof fail its
induction step.

What stays open
---------------

The last step for survivor 27, that a bank ignores write data unless it is
written, rests on the macro model and is not proven here. The proofs run
outside CI.
