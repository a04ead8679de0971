Release 2.3 runs: churn at a full table
=======================================

Release 2.3 is release 2.2 with command order rules 2, 3 and 5 narrowed, so
that the delete and the install of a churn pair overlap (Pinner-OHT
specification, section Command order). The engine's RTL and the
allocator's map probe changed, so the block was built again from
synthesis to GDS on the same outline and floorplan. T11 was the trial in
the working build folder on 8 threads, M1 the mutant check that found a
reading fault in the first engine, S20 the first whole ``make signoff
SIGNOFF_ARGS=--record`` of release 2.3, S21 the release run, and C18 and
C19 CI in a clean clone.

The churn trace of release 2.2 and 2.3 is its own record (Churn trace of
releases 2.2 and 2.3).

T11: the trial
--------------

T11 built ``ab63e99`` through global routing and judged it at placement
with scan flops, gates, derates and uncertainty. Synthesis gave 37,640
cells (36,613 in release 2.2), 10,511 flops and 131 gates. The placement
report read::

    cells 7102 um2, macros 7725 um2, utilization 62.3 %
    worst slack max 62.9  (u_engine.live_templates[10], core_clk)

and global routing ended without overflow. The class table of the placed
layout (ideal clocks) has a new class, ``order``: the command order
conditions into the contexts' state and run flags and the free path, 45
endpoints at +71.9 ps, behind other +62.9, hash +66.9 and sram_read
+69.4 ps. The new conditions stay clear of the critical paths, so none of
them is registered. Every criterion held, and T11 went on to detailed
routing. On the routed layout ``signoff run --only
power,slack,electrical,clocks`` gave setup +21.2 ps at 833 ps, hold +13.9
ps, and 9.53 mW of standard cells at 1.2 GHz (8.76 mW at 1.1 GHz). The ECO
stage found nothing to fix.

M1: the RTL as the mutant check reads it
----------------------------------------

The mutant check on ``ab63e99`` stopped before drawing a mutant: with no
mutant on, the lookup run failed on the RTL as Yosys reads it::

    BENCH FAIL lookup: core cycle 7622: #406 delete 752 size 2:
      got NOT_FOUND 492, expected FREED 752

The sign-off's bench run passed on the same RTL as written. A trace of the flattened RTL
showed context 5's index turn from 752 to 492, the index of context 4, a
cycle after its take. The new run flag called the function
``runs_overlap`` inside each context's clocked block. The function was
not automatic, and the reader made its argument variables registers,
which all six contexts' blocks drove, each with its own index. ``bed2c87``
makes ``run_cover`` and ``runs_overlap`` automatic and calls them from
wires outside the clocked blocks. Synthesis had read the function
correctly: its netlist of ``bed2c87`` equals that of ``ab63e99`` cell for
cell, so the layout of T11 stands. The gating proofs' reader met the same
fault on ``ab63e99``.

The mutant check on ``bed2c87`` passed its bars with 86.7% of 30 and 85%
of 20 control mutants caught. Its survivors are dealt with in the record
of the mutant proofs (Mutant proofs, section Release 2.3).

S20: the first whole sign-off
-----------------------------

S20 was ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on ``008b33f``
(the RTL of ``bed2c87``), 34 minutes 33 seconds on a machine shared with
model and proof runs. It gave SIGNOFF PASS under both configurations, with
the churn goal met at both grades, and ``make signoff: PASS``. It wrote
the rows of ``runs/signoff.csv``, since the churn figure moved far past
the record check's 2%.

.. list-table:: S20 (release 2.3) against S18 (release 2.2)
   :header-rows: 1

   * - Figure
     - S20
     - S18
   * - Churn interval, 833 ps and 909 ps
     - 11.43, 11.08 cycles a pair
     - 32.0, 32.05
   * - Install interval at 833 ps
     - 4.08 x 6 = 24.48
     - 4.08 x 6 = 24.48
   * - ``core_clk`` setup at SS, 833 ps and 909 ps
     - +21.2 ps, +97.2 ps
     - +33.3 ps, +109.3 ps
   * - Hold at FF
     - +13.9 ps
     - +9.3 ps
   * - Standard-cell power, 1.2 GHz and 1.1 GHz
     - 9.53 mW, 8.76 mW
     - 9.08 mW, 8.33 mW
   * - Power, 1.2 GHz and 1.1 GHz
     - 55.46 mW, 52.77 mW
     - 55.11 mW, 52.44 mW
   * - Workload length and energy at 1.2 GHz
     - 8,142 ns, 451.6 nJ
     - 9,766 ns, 538.2 nJ
   * - Cells synthesized, placed
     - 37,633, 46,127
     - 36,606, 44,347
   * - Standard cell area, utilization (floorplan check)
     - 7,567 um2, 64.2%
     - 7,355 um2, 63.3%
   * - Hold buffers
     - 3,684
     - 2,773
   * - Tree buffers, gates
     - 1,172, 131
     - 1,183, 131
   * - ``core_clk`` skew at SS, TT, FF
     - 25.3, 22.2, 23.3 ps
     - 29.0, 24.5, 23.8 ps
   * - ``core_clk`` insertion delay at SS (mean)
     - 220.8 ps
     - 229.0 ps
   * - Worst clock path pin slew at SS
     - 53.2 ps (``clkbuf_leaf_65_core_clk/A``)
     - 47.9 ps
   * - Static IR drop
     - 1.88%
     - 1.88%
   * - SLVT share
     - 4.08%
     - 4.15%
   * - Coverage, lines and branches
     - 99.9%, 98.0%
     - 99.9%, 97.7%
   * - Timing model against flat timing
     - within 0.5 ps
     - within 0.5 ps

The worst setup path is now a port path, ``install_cmd_last`` into
``u_intake.word_last`` (+21.2 ps). The port class carries 233 endpoints
with hold buffers, and the buffers that hold repair put on the install
inputs sit on their setup paths too. The order class has +49.2 ps routed.
The store bank enables, which R22-2 follows, start at
``u_lookup.request_size[1]`` and read 163.0 ps (bank 0) and 109.1 ps (bank
2).

Power moved with the workload. The churn phase is 2.8 times shorter, so
the workload ends 1,624 ns earlier with the same commands and its energy
falls by 16%, but the standard cells do the same work in fewer cycles.
By unit at 1.2 GHz (``make power-table``), the engine rose from 1.77 to
1.90 mW, the intake from 0.91 to 1.03 mW, the allocator from 0.77 to 0.85
mW and the other logic from 2.79 to 3.07 mW, and the lookup path fell from
2.20 to 2.12 mW. The goals keep 0.47 mW of margin at 1.2 GHz and 0.44 mW
at 1.1 GHz.

Hold buffers, by the class of the endpoints each serves
(``scripts/hold_buffers.py`` on the routed netlists)::

    class       S20    S18   change
    scan        864    850      +14
    sram      1,970  1,360     +610
    port        491    388     +103
    other       358    175     +183
    crossing      1      0       +1
    total     3,684  2,773     +911

Most of the growth is in the SRAM class, on the write data of store banks
0 and 2. The hook that hangs each SRAM clock pin on the tree
(``flow/clock_tree_finish.tcl``) picks the feed that keeps the register
spread least and, of those within 2 ps, the one nearest the register mean.
In this tree it clocked store bank 0 23.5 ps after the register mean
(0.6 ps before it in S18) and store bank 2 2.6 ps before it (12.9 ps
before), while banks 1 and 3 moved earlier (7.7 and 6.2 ps after the
mean, against 14.6 and 15.2 ps). A macro clocked later than the registers
that write it needs more delay on its inputs to meet its hold::

    write data buffers of   S20    S18
    u_store_bank0           397    139
    u_store_bank2           183     59
    u_store_bank1            15     80
    u_store_bank3            34    107

The compare's group results, which read the same ``store_data`` register,
share further buffers with banks 1 and 3. The buffers take 312 um2 (232
um2 in S18), about 1.2 points of the utilization. The hook does not look
at the registers that write each macro, so its choice can move these
counts from one layout to the next; it was left as it is, since every
target holds.

Global-route congestion (``make congestion-map``) fell: one gcell of the
read channel at 90% or more (26 in S18) and none in the lookup strip (14).

S21: the release run
--------------------

S21 was ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone
of ``c2a93f9`` with an empty build folder, 35 minutes 18 seconds beside CI
run C19. It rebuilt every stage from synthesis and gave the same verdicts
as S20::

    SIGNOFF PASS pinner_oht_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pinner_oht: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff: PASS

Its DEF, netlists, abstract, Liberty views and constraints equal S20's
byte for byte. The GDS differs from S20's in 1,566 bytes of date stamps
and the SPEF in its date. Every figure of both reports equals S20's but
the RTL simulation time, and the rows it recorded equal the committed
``runs/signoff.csv``.

CI
--

C18, CI in a clean clone with an empty home folder on ``2f50e45``, passed
in 9 minutes 48 seconds, with the order testbench and its faulty copies,
the new engine gating proof and the mutant check among its checks. C19 on
the release commit ``c2a93f9``, with the model counterexample cases,
passed in 11 minutes 27 seconds at a lower priority beside S21.

Not checked
-----------

The SRAM clock hook was not changed to weigh the registers that write
each macro. The sign-off DRC ran on 54 of the die's 270 windows, and every figure that
rests on the SRAM views is an estimate.
