Release 1.1 runs: spare cells
=============================

Release 1.1 adds 44 groups of spare cells to the base layout (Pinner-OHT
specification, section Spare cells), sets design rules in the
constraints, and keeps the SRAM clock buffers within the clock path
limit. The RTL is that of release 1.0. S8 was a whole ``make signoff`` in
the working build folder on 8 threads at ``d73122c``, after the new
constraints had made synthesis run again. C7 was CI in a clean clone of
the same commit. S9, the release run, was a whole ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone of ``ff60010`` with an empty
build folder, on 8 threads, and the sign-off command then ran on its build
with the release bars. The commits between ``d73122c`` and
``ff60010`` change documents and the picture script only.

Trial and release
-----------------

S8 gave SIGNOFF PASS (29 checks, record included, against the figures of
S7) and ``make signoff: PASS`` in 20 minutes. The spare check reported::

    44 groups, 792 cells; the plan has 44 groups of 18
    1496 pins on their tie nets, 616 outputs open
    16 chains, 88 of 88 spare flops on chains 0, 1, 3, 5, 8, 9, 10, 11, 12, 13, 14, 15
    farthest site at (117.099, 96.255) um in read_channel, 24.62 um from spare_g33; the limit is 26 um
    a change over 24.62 um costs about 11.87 + 1.70 = 13.57 ps at the slow corner
    check_spares: PASS

``make spares-bad`` then failed the check on a copy with a group removed,
an input left open and an output joined to a functional net, naming each
fault. C7 passed in 5 minutes 54 seconds, with the equivalence proof of
the globally placed netlist, which holds the spares, against the RTL.

S9 took 22 minutes 40 seconds and ended::

    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pinner_oht: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check_spares: PASS
    PASS: 16 chains, 10579 flops
    SCAN PASS
    make signoff: PASS

No layout stage ran after the sign-off. The sign-off command then ran on
S9's build with ``--release`` in 14 minutes, and compared every figure
with the record that S9 wrote::

    SIGNOFF PASS pinner_oht: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

S9 rebuilt the same synthesized netlist, the same clock tree DEF, the same
final DEF, netlist and router database (``final.odb``, byte for byte),
and a GDS that KLayout's layout comparison finds equal; only the dates in
its headers differ. Its figures are therefore those of S8.

Release 1.0 rebuilt
-------------------

B1 was ``make final`` on 8 threads from a clean clone of ``51b24c5``
(release 1.0) with an empty build folder, after S9. It reached GDS in 2
minutes 17 seconds and gave S7's clock tree DEF, final DEF, netlist and
router database byte for byte, so release 1.0 stays buildable from its
commit beside release 1.1. Its sign-off was not run again.

Against release 1.0
-------------------

=================================  ===========  ===========  ========
Figure                             S7 (1.0)     S9 (1.1)     Change
=================================  ===========  ===========  ========
Setup slack, func, SS              +33.2 ps     +36.2 ps     +3.0
Hold slack, FF                     +10.3 ps     +13.6 ps     +3.3
Synthesized cells                  37,569       37,998       +429
Placed cells                       45,093       45,429       +336
of them spare cells                0            792          +792
of them hold buffers               3,200        2,466        -734
Standard cell area                 7,355 um2    7,411 um2    +56
Utilization, sign-off              53.6%        53.8%        +0.2
Power on the workload              55.28 mW     55.52 mW     +0.24
of it clock power                  2.89 mW      3.11 mW      +0.21
Static IR drop                     1.80%        1.80%        0
Clock skew, core_clk, SS           30.7 ps      24.2 ps      -6.5
Insertion delay, core_clk, SS      217.0 ps     220.4 ps     +3.4
Worst clock path pin, SS           96.1 ps      56.3 ps      -39.8
=================================  ===========  ===========  ========

Utilization is the sign-off figure: standard cells with taps, and macros,
over the core. The runs in ``runs/`` have already shown setup slack
moving by 18 ps between layouts with unrelated changes (S4 against S5),
hold slack between +10.2 and +13.2 ps, and hold buffers between 3,050 and
3,200 with the same scan order (H1, H2, S5). Setup, area, power, drop and
insertion delay moved within that, and hold slack by about as much as
between H1 and H3 (+2.9 ps).

Three moves are larger, and have these causes:

* **Synthesized cells.** The constraints now set a fanout limit of 64 and
  transition limits, which synthesis reads. Its netlist holds 146 more
  buffers and a different mapping (for example 219 more ``INVx1`` and 112
  fewer ``AOI22x1``).
* **Hold buffers.** The class that fell is that of the engine contexts'
  template registers, loaded from the intake slices: 673 buffers in S7, 112
  in S9. The other classes moved little (SRAM inputs 1,307 to 1,161, scan
  inputs 809 to 756, port registers 411 to 437), by
  ``scripts/hold_buffers.py``. In S9 the engine's template clock gates sit
  one level lower in the tree (level 4, their input at about 85 ps, against
  level 3 and 65 ps for context 1 in S7), and the tree is deeper and more
  even (3,012 registers at depth 9 against 256), by
  ``scripts/clock_tree_summary.tcl`` on the final DEFs with sign-off
  parasitics. The capture clocks of the template registers then share more
  of their path with the intake slices that launch into them. The same
  kind of placement-draw effect moved the tree by a level between S2 and S3
  (Clock tree repeatability).
* **Clock path slew and skew.** The SRAM clock buffers are now ``BUFx12f``,
  chosen within the 60 ps clock path limit, where S7 had five ``BUFx4``
  copies of leaf buffers driving long wires to the macro pins (96.1 ps at
  SS). The deeper tree above also narrowed the register skew.

The worst setup path is of the same class as in S7, from the refcount
SRAM's read data into the count arithmetic
(``u_refcount.u_macro/rd_out[52]`` to ``u_engine.u_counts.new_count[15]``).
The worst hold path is now a scan hop inside context 0, +13.6 ps.

Stage not redone
----------------

In S8 and S9, ``make signoff`` ran the project checks after the sign-off
command without redoing any layout stage: the ECO stage no longer stamps
the sign-off parasitics.

What was not checked
--------------------

* No metal-only change was made on the new base. Its steps stand in the
  integration notes (section Spare cells) and have not been run.
* The spare check does not check that a spare flop's clock is that of the
  nearest functional flop, only that it reaches a clock port.
* The spare flops' scan enable passes inverter pairs of the ``scan_en``
  tree; the check accepts an even number of inverters on that path.
* The timing model of S9 reads the setup of the install inputs up to
  7.8 ps more pessimistic than flat timing at SS (``install_cmd_valid``),
  where S7's was within 0.5 ps. The comparison passed its 10 ps
  tolerance; the cause was not traced.
* The sign-off DRC found 120 markers of ``LIG.LISD.S.7``, a rule that
  stock blocks also break, where each group's two tie cells stand side by
  side. The DRC check passed.
