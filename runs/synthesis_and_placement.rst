Synthesis and first placement
=============================

Number of contexts
------------------

The first synthesis (SS corner, LVT and RVT, registers kept, clock gates
in) was run on the RTL of commit 7b08656 at every legal number of contexts.
Counts include the seven macros::

    synth: CONTEXTS=4 cells 34218 flops 9144 clock_gates 86 ...

=========  ========  ======  ===========  ==============  ============================
CONTEXTS   Cells     Flops   Clock gates  Cell area um2   Estimate at 909 ps
=========  ========  ======  ===========  ==============  ============================
2          30,588    7,712   84           4,617.9         missed by 3 ps
3          32,198    8,427   85           4,933.5         met, 1 ps spare
4          34,218    9,144   86           5,271.9         met, 1 ps spare
5          35,680    9,863   87           5,568.3         met, 2 ps spare
6          38,075    10,584  88           5,965.6         missed by 1 ps
=========  ========  ======  ===========  ==============  ============================

No value reaches the planned 50,000 cells, and the design was neither padded
nor cut. Six contexts come nearest, and the bench measured 4 cycles per new
install there (24 context-cycles against the limit of 32), so CONTEXTS was
set to 6 in dbd30a6. The synthesis of the frozen RTL gives 37,693 cells,
10,491 flops and 89 clock gates. The layout adds the clock tree, about
7,000 hold buffers and repair, for 48,872 placed cells.

First placement
---------------

The first placement ran on the 4-context netlist of the same RTL, with the
floorplan, pins, bands, grid and scan swap of 47a385c, sized by 48 %
utilization.

========================  ===================
Figure                    Placement, 4 contexts
========================  ===================
Die                       151.50 x 188.29 um
Utilization               48.0 % at floorplan, 51.6 % placed
Cells                     37,568 and 4,639 taps and end caps
Setup WNS at SS, func     +43.6 ps (ideal clocks)
TNS                       0
Hold WNS at FF            +3.7 ps (ideal clocks)
SLVT share                2.5 %
Congestion                1 % of the die over 100 %, 128 % at most over column B
========================  ===================

The worst path ran through the delete rehash::

    u_engine.u_rehash.crc_state[6]/D  required 847.30  arrival 803.75  slack 43.55 (MET)

The port register to SRAM pin path (DR-1) had +131 ps and the allocator's
second stage (DR-8) +68 ps. The trial target of a placed WNS no worse than
-45 ps was met with margin, so no RTL change was made for timing.

The first power grid gave an estimated drop of 2.80 to 3.23 %, over the
2.5 % limit. The M7 strap pitch went from 10.8 to 7.2 um and the M8 and M9
pitch from 21.6 to 10.8 um, which brought the estimate to 1.93 % (VDD) and
2.07 % (VSS). The sign-off drop of the routed design is in the sign-off
record.

What went unchecked
-------------------

These placement figures rest on ideal clocks and on the typical-only SRAM
views. Synthesis's timing estimate is its own and was not compared with the
sign-off timer.
