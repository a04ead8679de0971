Release 3.1 runs: flush after a fabric reset
============================================

Release 3.1 mends two faults of the flush sequence that appear when a
fabric reset drops the FLUSH request of a flush that the core has already
started. Both are in the engine that the product and the derivative share,
so both designs were built again from synthesis on a new build machine,
with an empty build folder.

Faults and mend
---------------

The flush loaded the seed in ``FLUSH_FINISH`` only while its request was
still pending (``seed_load = (flush_state == FLUSH_FINISH) &
flush_pending``). A flush whose request a fabric reset had dropped swept
and cleared the table and kept the old seed. ``FLUSH_RELEASE`` went back
to ``FLUSH_IDLE`` only with no request pending, and the request was
acknowledged only in ``FLUSH_FINISH``. Once a fabric reset had dropped the
request of a flush under way, the fabric could start a new FLUSH at any
time, and a request first pending in the ``FLUSH_RELEASE`` cycle was never
acknowledged: STATUS bit 2 stayed 1 and ``install_cmd_ready`` 0 until a
core reset.

The mend (``b59020a``) loads the captured seed in every ``FLUSH_FINISH``
and leaves ``FLUSH_RELEASE`` after one cycle. The captured seed has no
reset and holds the seed of the last request seen, the cut flush's or a
newer one's. A request pending in ``FLUSH_FINISH`` is acknowledged there
and served by that flush; one first pending later starts a flush of its
own from ``FLUSH_IDLE``. Without a fabric reset nothing changes, because
the acknowledge of ``FLUSH_FINISH`` has always cleared the request by the
next cycle.

Tests
-----

Two order tests drive both resets and the AHB port (specification,
section Command order testbench). ``flush_cut_seed`` cuts a flush in its
drain and at six offsets of its sweep and judges the seed by five
templates that share both bucket rows under each seed. ``flush_after_cut``
puts the new request at every cycle from 4 before to 4 after
``FLUSH_FINISH`` of the cut flush, in 74 runs, and fails on any cycle of
that window that no run reached. On a copy of the RTL with the engine of
``a3089b5`` both designs failed at 833 and 909 ps::

    FAIL: flush_cut_seed drain: seed 0e6f7437 is not in use: the fifth template made for it got NEW 4, the fifth made for the old seed 4b716dec got BUCKET_FULL 0
    FAIL: flush_after_cut phase 2 write 256: STATUS bit 2 still 1 574 core cycles after the FLUSH write, install_cmd_ready 0, the new request first pending at FLUSH_FINISH+1 of the cut flush

Only the run whose request first showed one cycle after ``FLUSH_FINISH``
failed the second test. On the mended RTL both tests pass at both periods
on both designs. The fault copies F8 and F9 put each old line back alone,
and ``make order-bad`` requires each to fail its own test. The tests
found that the bench had run the product's RTL under ``VARIANT=narrow``;
it now reads the derivative's files and macros.

.. list-table:: Flush tests, run time alone at 4 threads
   :header-rows: 1

   * - Test
     - 833 ps
     - 909 ps
   * - ``flush_cut_seed``
     - 0.45 s, 7,400 core cycles
     - 0.37 s, 7,300 core cycles
   * - ``flush_after_cut``
     - 1.52 s, 70,700 core cycles
     - 1.40 s, 70,100 core cycles

S27: first whole run
--------------------

S27 built both designs from synthesis with ``make VARIANT=product final
views`` and ``make VARIANT=narrow final views`` on ``a590dd5``, from an
empty build folder, and signed them off with ``make signoff`` on
``b48c375``, whose later commits change tests and documents only. Every
thread count was 8. The sign-off command gave SIGNOFF PASS under all four
configurations, and two project checks failed:

* the product's store bank 1 at -45.3 ps at FF, 1.3 ps before its window
  (-44 to -20 ps);
* the derivative's store bank 0, macros 0 and 1, at -19.7 ps at FF, 0.3
  ps after its window (-50 to -20 ps).

The product's hook had found no trial near store bank 1's aim of -29 ps.
The macro lies within 30 um of the copy on its levels, so its builds had
no repeater, and a chain buffer (the smallest tree buffer) then drove the
pin with 71.5 ps of slew, over the 50 ps aim. Every chained trial was
dropped, and the hook kept an unchained BUFx12f copy at -37.7 ps. A
chained build now always ends in a repeater (``e20f241``). Trial T16, the
product from the clock tree on, built store bank 1 with a BUFx4 copy, one
chain buffer and a BUFx6f repeater at -28.7 ps, and the window check on
its routed layout read -31.9 ps, 11.9 ps inside.

The derivative's hook had given up 2.9 ps of store bank 0's aim for
cheaper buffers (a BUFx12f copy and BUFx6f repeaters, -21.1 ps against
-24 ps). The bank's mean stayed inside, but macros 0 and 1 read -18.9 ps,
0.9 ps inside the late FF edge by the hook's shifted reading, and their
routed shift was 1.2 ps smaller than the median of trial N6. A build
chosen on cost must now keep the bank's latest macro 2 ps inside that edge
(``SRAM_CLOCK_BANK_EDGE``, ``e8a585d``). Trial N8 built store bank 0 with
a BUFx4 copy, one chain buffer and BUFx8 repeaters at -29.1 ps, all four
macros within 0.1 ps of each other.

S27 was stopped during the derivative's scan simulation, after its
sign-off, because the hook had been edited meanwhile and the simulation
target began to rebuild the derivative's layout from the clock tree.

.. list-table:: S27 against release 3.0 (S25), 833 ps
   :header-rows: 1

   * - Figure
     - Product, S27
     - Product, S25
     - Derivative, S27
     - Derivative, S25
   * - Setup at SS, hold at FF
     - +38.4 ps, +12.3 ps
     - +30.5 ps, +11.7 ps
     - +19.9 ps, +9.2 ps
     - +23.8 ps, +9.4 ps
   * - Standard-cell power at 1.2 and 1.1 GHz
     - 9.61, 8.83 mW
     - 9.57, 8.79 mW
     - 9.95, 9.14 mW
     - 9.98, 9.17 mW
   * - Hold buffers, SRAM inputs and all
     - 63, 1,634
     - 97, 2,177
     - 151, 1,586
     - 189, 1,734

S28: sign-off of release 3.1
----------------------------

T17 and N8 are the product and the derivative built from the clock tree
on with ``e8a585d``'s hook, in the working build folder. The product's
hook choices equal T16's. S28 is ``make signoff
SIGNOFF_ARGS=--record THREADS=8`` (every thread count 8) on ``18891fa``,
which signed off both layouts and wrote the rows of all four
configurations into ``signoff.csv``::

    SIGNOFF PASS pinner_oht_1200: 28 passed; ...
    SIGNOFF PASS pinner_oht: 28 passed; ...
    SIGNOFF PASS pinner_oht_narrow_1200: 28 passed; ...
    SIGNOFF PASS pinner_oht_narrow: 28 passed; ...
    check_sram_windows: PASS
    hold_buffers: sram 66 buffers, budget 110: within
    hold_buffers: total 1628 buffers, budget 2780: within
    hold_buffers: sram 132 buffers, budget 210: within
    hold_buffers: total 1597 buffers, budget 2340: within
    make signoff: PASS for the product and the derivative

.. list-table:: S28 against release 3.0 (S25), 833 ps
   :header-rows: 1

   * - Figure
     - Product, S28
     - Product, S25
     - Derivative, S28
     - Derivative, S25
   * - Setup at SS, hold at FF
     - +43.9 ps, +11.9 ps
     - +30.5 ps, +11.7 ps
     - +30.7 ps, +10.5 ps
     - +23.8 ps, +9.4 ps
   * - Worst setup class
     - SRAM read (refcount), port +52.2 ps
     - port (``install_cmd_last``)
     - SRAM read (refcount), port +32.0 ps
     - port (``install_rsp_ready``)
   * - Standard-cell power at 1.2 and 1.1 GHz
     - 9.62, 8.83 mW
     - 9.57, 8.79 mW
     - 9.96, 9.15 mW
     - 9.98, 9.17 mW
   * - Hold buffers, SRAM inputs and all
     - 66, 1,628
     - 97, 2,177
     - 132, 1,597
     - 189, 1,734
   * - SRAM clock pins, least margin
     - 3.3 ps
     - 1.6 ps
     - 3.5 ps
     - 0.3 ps
   * - ``core_clk`` insertion at SS, worst clock pin slew
     - 246.3 ps, 58.6 ps
     - 224.3 ps, 49.4 ps
     - 231.1 ps, 53.2 ps
     - 228.8 ps, 52.8 ps

Slack by class comes from ``scripts/path_classes`` on S28's parasitics,
which matched the sign-off's worst setup and hold to 0.0 ps in both
designs.

S29: release run
----------------

S29 is the release run of release 3.1: the command of S28 in a clean
clone of ``18891fa`` with an empty build folder, 92 minutes 15 seconds,
beside CI C30 on the release commit ``cd24979`` (13 minutes 36 seconds,
passed). The commits from ``18891fa`` to ``cd24979`` change records,
documents and the picture only::

    SIGNOFF PASS pinner_oht_1200: 27 passed; not applicable: lock, ...
    SIGNOFF PASS pinner_oht: 27 passed; not applicable: lock, ...
    SIGNOFF PASS pinner_oht_narrow_1200: 28 passed; ...
    SIGNOFF PASS pinner_oht_narrow: 28 passed; ...
    make signoff: PASS for the product and the derivative

Both designs' synthesized and routed netlists, DEF, abstracts, Liberty
views, netlists and constraints equal S28's byte for byte, the GDS apart
from its date records (267 in the product, 266 in the derivative) and the
SPEF apart from its date line. Every figure of the four reports equals
S28's but the RTL simulation time, and the recorded rows equal the
committed ones. The clone had no copy of the locked limits beside it when
the product's two sign-offs started, so the sign-off command found
nothing to compare for the lock there; one was put beside it before the
derivative's, which checked it, and S28 checked it for all four.

What was not checked
--------------------

No cause was looked for in the product's clock tree, whose insertion delay
rose by 22 ps and whose worst clock pin slew (58.6 ps at a leaf buffer's
input) misses the 50 ps aim; both stay within their limits. The new
``SRAM_CLOCK_BANK_EDGE`` of 2 ps rests on one bank's miss of 1.2 ps. The
hold buffer budget lines were not set again from the new layouts. The
flush tests sweep the sweep offsets of ``flush_cut_seed`` 30 cycles apart,
and reach most cycles of ``flush_after_cut``'s window in one to three
runs; at 909 ps the cycle after ``FLUSH_FINISH`` was reached only by the
test's second pass, which searches near the closest run.
