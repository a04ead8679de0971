First routed layouts
====================

These runs took the placed ``pinner_oht`` through the clock tree, global and
detailed routing, the ECO round, the GDS merge and the hand-off views, with 8
threads for every stage after placement. The RTL changed between runs, so
each run had its own netlist. A run from the placed database to the GDS took
under two minutes. One whole sign-off ran, on run 1.

Results
-------

=====================  ===============  ===============  ===============  ===============
Figure                 Run 1            Run 2            Run 3            Run 4
=====================  ===============  ===============  ===============  ===============
Contexts               4                4                4                6
Macro columns          abutting         abutting         0.192 um apart   abutting
Stage reached          GDS, sign-off    detailed route   GDS, views       GDS, views
Setup WNS at SS        +28.7 ps         not timed        +29.5 ps         +18.7 ps
TNS                    0                not timed        0                0
Hold WNS               +12.7 ps         not timed        +11.6 ps         +12.6 ps
Route overflow         0                0                0                0
Router markers         4                6 (2 shorts)     0                4
KLayout DRC            0                not run          0                not run
Cell area              6691 um2         not measured     6790 um2         7684 um2
Utilization            54.0 %           not measured     54.3 %           54.3 %
=====================  ===============  ===============  ===============  ===============

The slack of runs 1 and 3 is the sign-off figure, and that of run 4 comes
from the ECO round, which times the routed database on parasitics extracted
with the platform's rules at both corners. The SRAM paths are estimates,
because the macros have a typical view only.

The clock figures of runs 1 and 3 are sign-off's, and those of run 4 come
from ``scripts/clock_report`` on extracted parasitics:

========================  =============  =============  =============  ========
Figure                    Run 1          Run 3          Run 4          Bar
========================  =============  =============  =============  ========
Latency at SS             252 ps         260 ps         258 ps
Register skew, worst      36.7 ps        30.8 ps        29.3 ps
Port register skew        23.5 ps        9.9 ps         not measured   45 ps
Clock pin slew at TT      30.6 ps        31.8 ps        29.9 ps        60 ps
========================  =============  =============  =============  ========

Run 1 had a static drop of 1.77 % and a power of 53.6 mW.

Abutting macro columns
----------------------

The detailed router ended run 1 with four M4 spacing markers, and sign-off
counted three of them::

    fail rules/Metal_Spacing/M4: 3 in .../routing/violations.txt: _09177_ and
    inst:u_store_bank1.u_macro at 94.306 101.736 um, ...

Each sits on the seam between two stacked macros. The macro placement stacks
each column with no gap, so the lowest read data pin (``rd_out[0]``, 0.048 um
above the macro's bottom edge) lies against the obstruction of the macro
below, and the via that reaches it breaks the M4 spacing. On the netlist of
run 2 the same seams also gave two shorts to the VSS pin of the macro above,
and the extraction of the final report refused the layout::

    [ERROR RCX-0577] 1 faults of the layout; no parasitics are kept.

Run 3 placed the macros of each column 0.192 um apart (four M4 pitches, less
than a row, so no cell lands in the gap) and routed with no marker. The gap
belongs in the macro placement script and is not in the repository yet, so
run 4 again has four markers.

Global route overflow
---------------------

The stock layer adjustment of 0.25 left 80 gcell edges over their adjusted
capacity at the pin edges of the store columns, where the read and write
buses reach the M4 pins and cross the columns on M5 and M6 (M7 is reserved
there). Every such edge still had free tracks. The global route now keeps
0.15 of M2 and M3 and none of M4 to M7. It ends with no overflow, and the
detailed router closed with no marker wherever the columns were apart.

SRAM clocks and register skew
-----------------------------

The SRAM clock pins are taken off the clock net before the tree is built and
hung on it afterwards, each through a copy of the nearest leaf buffer. Fed
from the leaf's own input, some macros were clocked 30 ps after the
registers, so the first version climbed the tree until the macro met the
register mean. The long wire to the macro then hung on nets high in the tree
and widened the register spread from 19.4 to 48.7 ps, with 49 port registers
over 30 ps from the mean. The copy now stands beside the leaf driver, so that
the long wire hangs on its output, and of the feeds up to two levels higher,
with the leaf's buffer or the largest one, the finish script takes the one
that keeps the register spread least. In run 3 the spread went from 18.2 to
23.7 ps, the macros were clocked between 6 ps before and 23 ps after the
register mean, and no port register lay more than 13.3 ps from it.

What failed or went unchecked
-----------------------------

The whole sign-off of run 1 failed on routing (the seams above), structure
(six unread AHB inputs not listed under ``[[allow]]``), crossings (266
crossings with no ``[[crossing]]`` entry), coverage (lines 87.6 %, branches
83.9 %), mutants (53 % and 55 %) and record (no ``runs/signoff.csv`` yet).
Every timing, power, drop, DRC and LVS check passed. Sign-off checked run 3
for placement, grid, electrical, slack, clocks, routing, DRC and LVS only,
and run 4 not at all. The scan shift and four-state simulations passed on
the netlists of runs 3 and 4, and the clock report on runs 1 and 4. Given
``tests/cases/clock_slew_tight.sdc``, which limits the clock slew to 5 ps,
the clock report failed on run 1 with 10,863 pins over, and ``make signoff``
(with ``SIGNOFF_ARGS="--only lock"``) failed on run 4 on the clock report
alone.
