Release 3.0 runs: the narrow-memory derivative
==============================================

Release 3.0 adds ``pinner_oht_narrow``, the block rebuilt with 22
``fakeram7_256x32`` macros in place of the product's seven (Pinner-OHT
specification, section Narrow-memory derivative). N1 to N7 are trials of
the derivative on 8 threads, each in a worktree of its own commit but N1,
W2 the window measurement of N3, V1 and V2 rebuilds of the product from
the generalized scripts, S24 the first whole ``make signoff
SIGNOFF_ARGS=--record`` of release 3.0, S25 the release run, and C23 to
C26 CI in a clean clone.

Synthesis and equivalence
-------------------------

The derivative's RTL is the product's with the two wrappers of
``rtl/narrow``. Synthesis took 11 seconds and gave 37,769 cells (the
product 37,640), 5,966.6 um2 of cells (5,952.2) and 22 macros. The
equivalence check proved the synthesized netlist equal to the RTL, with
the 22 macros compared at their pins, in 17 seconds. The locked bench
passed on the derivative's RTL at 833 ps, with every figure equal to the
product's (lookup latency 4, 1,000 lookups a thousand cycles, install
interval 4.08 cycles, churn 11.43 cycles a pair). The wrapper check
passed on both wrappers with seeds 20261, 7 and 424242 and failed on both
swapped store wrappers. The four-state run of the derivative's RTL passed.

Trials
------

N1 (``e45486b`` with the half-pitch shift of the mirrored macros, then
uncommitted) placed the count pair with its pins east and the M7 bands
over the columns and their pin rooms (83.3 um, 56.0% of the die width).
An earlier run of the same floorplan without the shift stopped in global
routing on 825 macro pins without an access point: the mirrored macros'
pins lay half an M4 pitch off the tracks. N1 routed without overflow and
without DRC markers, to GDS in 2 minutes 27 seconds. Its sign-off at 833
ps passed every check but two::

    FAIL  ir     drop/VDD: 3.5781 % (at most 2.5), 25 mV at u_bucket_bank0.u_macro1
                 drop/VSS: 3.4787 % (at most 2.5), 24.4 mV at u_bucket_bank0.u_macro1
    FAIL  goals  stdcell_power_mw 10.191 (at most 10.0)

The bucket column stood at the die edge under a band that ran 29.9 um
from it with no M7 strap, so its power reached M7 sideways over 19.6 um of
M5 and M6. Its standard cells drew 0.62 mW more than the product's S22:
+0.31 mW in the SRAM clock branches (22 repeaters and the 22 clock pins),
+0.15 mW in the register tree and +0.12 mW in repair buffers. The spare
check also found the channel beside the bucket column 37.8 um from the
nearest spare group.

N2 (``0e366ec``) turned the count pair to face the bucket column across a
6 um channel, which both use for hold buffers, and added a column of five
spare groups along the pair's east edge. It routed without overflow and
without DRC markers and was not signed off.

N3 (``14e08f1``) kept the bands to the columns and their halos (59.3 um,
39.9%), moved the M7 strap pairs so that one stands in the west channel,
and let a bank's hook spend 2 ps of its aim on smaller buffers. Its
sign-off at 833 ps passed every check but the power goal and the record:
drop 1.34% (9.4 mV), setup +34.9 ps, hold +13.2 ps, cell area 7,443.8
um2, standard cells 10.077 mW.

W2 (``scripts/sram_windows`` on N3's routed layout and sign-off
parasitics, 7 minutes 31 seconds) read the 924 SRAM inputs. The lookup
side reaches the store addresses, ``ce_in`` and ``we_in`` with +116.3 to
+288.8 ps of setup at SS; the early edges of the windows are bound by no
input (-137.8 ps at SS or earlier); the count bank's read paths allow
+7.4 ps at SS; the macros of a bank arrive within 1.3 ps; and the SRAM
class holds 184 buffers, as the project's count on the routed netlist.
The estimate of SRAM input buffers by FF offset::

    FF offset    -50   -40   -30   -20   -10     0
    buffers        1    68   174   365   520   755

N4 (``2239392``) repaired setup to a 10 ps margin: 10.045 mW, setup +19.7
ps. N5 (``3f6e2be``) took the targets and windows from W2 and let the bank
hook spend 6 ps of its aim: 10.020 mW at 1.2 GHz and 9.205 mW at 1.1 GHz,
setup +34.4 ps, hold +11.6 ps. N6 (``d8f01f5``) repaired hold to a 10 ps
margin: 9.977 mW, setup +23.8 ps, hold +9.4 ps, 1,734 hold buffers (189 on
the SRAM inputs). The window check on N6 found store bank 0 2 ps after its
SS late edge of -32 ps, which had been taken from the FF edge by the
ratio of the pins' whole latencies (1.58) where the ratio of the banks'
offsets (1.45 to 1.74) applies, and the hook's shifts to the routed
reading were 1.8 ps earlier at FF and 9 ps later at SS, not the product's
6 and 3. N7 (``bc14ae3``) set the derivative's own shifts, the SS late
edge of -29 ps and targets that keep the hook's aims: its layout equals
N6's byte for byte, and every macro lies within its windows (store bank 0
0.3 ps inside its FF edge).

Every trial's ECO stage read its own extraction of the routed layout and
found nothing to fix (no setup, hold, slew or capacitance miss), so the
database went through unchanged. Before S24, the derivative's own checks
ran on N7's layout with N6's sign-off parasitics: ``make VARIANT=narrow
sram-windows-bad`` and ``hold-budget-bad`` failed as they must (each of
store bank 0's four macros before its moved window; 189 SRAM-class
buffers over a budget of 50), and ``clock-report``, ``views-check``,
``views-compare``, ``spares-check``, ``scan-sim`` and ``xsim`` passed.

.. list-table:: Trials at 833 ps (sign-off figures; N2 the flow's reading)
   :header-rows: 1

   * - Trial
     - Setup (ps)
     - Hold (ps)
     - Drop
     - Standard cells (mW)
     - Hold buffers (SRAM)
   * - N1
     - +50.8
     - +13.8
     - 3.58%
     - 10.191
     - 1,894 (144)
   * - N2
     - +33.0
     - +12.9
     - n/a
     - n/a
     - n/a
   * - N3
     - +34.9
     - +13.2
     - 1.34%
     - 10.077
     - 2,120 (184)
   * - N4
     - +19.7
     - +12.3
     - n/a
     - 10.045
     - 2,154 (241)
   * - N5
     - +34.4
     - +11.6
     - n/a
     - 10.020
     - 2,014 (188)
   * - N6 = N7
     - +23.8
     - +9.4
     - n/a
     - 9.977
     - 1,734 (189)

The product
-----------

V1 (at ``e45486b``) and V2 (at ``3f6e2be``) rebuilt the product from
synthesis to its views in worktrees of their own, with the shared scripts
generalized. Their synthesized netlist, clock tree, global-route, routed
and final DEF, routed netlist, abstract, Liberty views, netlists and
constraints equal release 2.4's (run S22) byte for byte; the GDS differs
in the 264 date records and the SPEF in its date line. Every report
script was run on S22's build before and after its change, with identical
output but for the times it prints itself.

S24: the first whole run
------------------------

S24 is ``make signoff SIGNOFF_ARGS=--record THREADS=8 LAYOUT_THREADS=8
BACKEND_THREADS=8 SYNTH_THREADS=8`` in a worktree of ``bc14ae3`` with an
empty build folder, 79 minutes 46 seconds. It rebuilt both designs from
synthesis::

    SIGNOFF PASS pinner_oht_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pinner_oht: 28 passed; ...
    make signoff: PASS (product)
    SIGNOFF PASS pinner_oht_narrow_1200: 28 passed; ...
    SIGNOFF PASS pinner_oht_narrow: 28 passed; ...
    make signoff: PASS (narrow)
    make signoff: PASS for the product and the derivative

The product's netlists, DEF, views and figures equal S22's. The
derivative's routed DEF and netlist equal N7's, and its figures are:

.. list-table::
   :header-rows: 1

   * - Figure
     - 833 ps
     - 909 ps
   * - Setup at SS, hold at FF
     - +23.8 ps, +9.4 ps
     - +99.8 ps, +9.4 ps
   * - Standard cells (clock, flops, other)
     - 9.977 mW (3.133, 3.708, 3.136)
     - 9.166 mW (2.882, 3.408, 2.876)
   * - All, SRAMs
     - 106.23 mW, 96.25 mW
     - 99.46 mW, 90.29 mW
   * - Cell area, die
     - 7,411.2 um2, 27,464.9 um2
     - same layout
   * - Static drop
     - 1.34%
     - 1.26%
   * - Churn interval, install interval x contexts
     - 11.43, 24.48
     - 11.08, 24.24

Its project checks on the derivative: SLVT 6.52%, no 256x256 and 22
``fakeram7_256x32`` alone, floorplan (utilization 58.1%, 926 of 2,324 M7
tracks reserved and open in the abstract), clock report (skew 25.7, 21.8
and 22.4 ps, insertion 228.8 ps at SS, worst clock pin slew 52.8 ps),
SRAM windows (every macro within, store bank 0 0.3 ps inside its late FF
edge), hold budget (189 of 400, 1,734 of 3,000), the timing model within
2.0 ps of flat timing, the read-back of every view, spare cells (46
groups, farthest site 24.41 um), scan shift through 16 chains and both
four-state runs.

S25: the release run
--------------------

S25 is the same command in a clean clone of ``9677b5b`` with an empty
build folder, 73 minutes 52 seconds, with CI C25 beside it::

    SIGNOFF PASS pinner_oht_1200: 28 passed; ...
    SIGNOFF PASS pinner_oht: 28 passed; ...
    SIGNOFF PASS pinner_oht_narrow_1200: 28 passed; ...
    SIGNOFF PASS pinner_oht_narrow: 28 passed; ...
    make signoff: PASS for the product and the derivative

Both designs' synthesized and routed netlists, DEF, abstracts, Liberty
views, netlists and constraints equal S24's byte for byte, the GDS apart
from its date records (264 in the product, 267 in the derivative) and the
SPEF apart from its date line. Every figure of the four reports equals
S24's but the RTL simulation time, and the recorded rows leave
``signoff.csv`` unchanged. C25 passed on ``9677b5b`` in 11 minutes 31
seconds, and C26 on the documents of release 3.0 (``db1245c``) in 9
minutes 40 seconds.

Release 3.0.1: hold buffer budgets, picture and S26
---------------------------------------------------

The new budget lines (product 110 SRAM buffers and 2,780 in all,
derivative 210 and 2,340; specification, section Hold buffer budget) were
first run with ``make hold-budget`` and ``make VARIANT=narrow
hold-budget`` on S24's build, whose layouts equal S25's: 97 of 110 and
2,177 of 2,780, 189 of 210 and 1,734 of 2,340, both ``budget PASS``.
``make hold-budget-bad`` and ``make VARIANT=narrow hold-budget-bad`` still
failed on both lines (``hold_buffers: FAIL, 2 budget faults``). The
routed pictures were drawn again from the same build with ``make
routed-picture`` and ``make VARIANT=narrow routed-picture`` at 600 pixels
and 128 colours; the make call rebuilt both flows from their stamps on the
way, to the same final DEF and netlist as S25's.

S26 is the release run of release 3.0.1: the command of S25 in a clean
clone of ``ebfb677`` with an empty build folder, 66 minutes 47 seconds,
with CI C27
beside it::

    SIGNOFF PASS pinner_oht_1200: 28 passed; ...
    SIGNOFF PASS pinner_oht: 28 passed; ...
    SIGNOFF PASS pinner_oht_narrow_1200: 28 passed; ...
    SIGNOFF PASS pinner_oht_narrow: 28 passed; ...
    hold_buffers: sram 97 buffers, budget 110: within
    hold_buffers: total 2177 buffers, budget 2780: within
    hold_buffers: sram 189 buffers, budget 210: within
    hold_buffers: total 1734 buffers, budget 2340: within
    make signoff: PASS for the product and the derivative

Both designs' synthesized and routed netlists, DEF of every stage,
abstracts, Liberty views, netlists and constraints equal S25's byte for
byte, the GDS apart from its date records (264 in the product, 267 in the
derivative) and the SPEF apart from its date line. Every figure of the
four reports equals S25's but the RTL simulation time, and the recorded
rows leave ``signoff.csv`` unchanged. C27 passed on ``ebfb677`` in 10
minutes 38 seconds, and C28 on the run records of release 3.0.1
(``5614885``) in 9 minutes 36 seconds.

What was not checked
--------------------

The region densities were measured on N3's placement, not computed before
the first trial. The hook shifts of the derivative come from one trial
(N6). No second placement of the derivative was routed, so the spread of
its hold buffer classes over layouts is unknown, and its budget lines take
the product's spread. The power margins (0.02
and 0.03 mW) and store bank 0's window margins (0.3 and 0.8 ps) rest on
this one deterministic layout.
