Clock tree repeatability
========================

The core_clk tree of pinner_oht drives 10,251 registers, 89 clock gates and
the seven SRAM clock pins, which the clock tree finish hook hangs on the
register tree after it is built. With the LVT tree buffers, its insertion
delay at SS was 250.7 ps in sign-off run S2 (db780ed) and 280.4 ps in S3
(f9703b0), although the tree settings were the same and the netlist differed
only in the engine's padded reads. This record finds the cause.

Both commits and the current HEAD (4b5bb5d, SLVT tree) were rebuilt from
their own checkouts, each into an empty build folder, through the clock tree
stage with ``make cts THREADS=8 BACKEND_THREADS=8 LAYOUT_THREADS=8``
(synthesis at its default of 4 threads), one build at a time. The rebuilds
of db780ed, f9703b0 and 4b5bb5d repeat the tree builder's report in the logs
of S2, S3 and S4 line for line::

    S2:  Created 849 clock buffers.   Leaf buffers 682   Path depth 7 - 9
         Latency 257.6 - 276.9 ps, skew 19.3 ps, ... wire 28470 um
    S3:  Created 1024 clock buffers.  Leaf buffers 788   Path depth 8 - 10
         Latency 289.3 - 304.8 ps, skew 15.5 ps, ... wire 30250 um

Each tree was then summarized by ``scripts/clock_tree_summary.tcl`` on its
clock tree database, at SS with parasitics estimated from placement. The
difference shows at the clock tree stage, so global routing was not run.

Cause
-----

The S3 tree has one buffer level more. The widest gated branches of the
tree are the engine's six per-context template gates, each clocking 512
registers spread over the whole core height. In S2, each of them has four
buffer levels below the gate. In S3, three of them (contexts 0, 4 and 5)
have five, with 34 to 36 leaf nets against 25 to 30. The tree builder
balances every register to its latest branch, so the other branches were
given a level as well, and the ungated registers moved from depth 8 to
depth 9. The mean register arrival rose by 31.8 ps at this stage, against
29.7 ps in the sign-off figures.

The level count follows the global placement, not the change of the RTL.
The flow is deterministic, but the padded netlist was placed as a different
draw. The template registers of S3 lie farther apart (a mean distance of
about 65 um from the centroid of each context against 57 um in S2), and
the clustering made more leaves of them. When only the placement seed was changed
(``GLOBAL_PLACEMENT_ARGS="-random_seed N"`` on the make command line), each
netlist built both kinds of tree:

==============  ===========  ===========  ==============  ======================
Netlist         Placement    Sink depth   Mean arrival    Longest gate branch
==============  ===========  ===========  ==============  ======================
db780ed         default      7 to 9       259.4 ps        160.3 ps, 4 levels
db780ed         seed 2       8 to 10      292.5 ps        179.8 ps
db780ed         seed 3       7 to 9       264.3 ps        164.2 ps
f9703b0         default      8 to 10      291.2 ps        185.3 ps, 5 levels
f9703b0         seed 2       7 to 9       262.1 ps        157.9 ps
f9703b0         seed 3       10 to 13     311.4 ps        174.1 ps, gate at 6
==============  ===========  ===========  ==============  ======================

The gate branch is the time from the gate's clock input to the mean arrival
of its registers, and the template register spread is their mean distance
from their centroid. The trunk is not the cause: the S3 tree reaches level 7
at 225.7 ps, earlier than S2 (244.8 ps), and its extra 2.2 mm of trunk wire
comes with the added level. The SRAM taps are not the cause either, because
the finish hook hangs them on the tree after it is built, and in S3 they lie
within a narrower range around the register mean than in S2.

The two trees
-------------

Figures of core_clk at the clock tree stage, at SS with estimated
parasitics (clock wires priced as M5), from the summary run on each
database with the router of the flow. Wire lengths are spanning-tree
estimates from placement.

=================================  ===================  ===================  ===================
Figure                             db780ed (S2)         f9703b0 (S3)         4b5bb5d (HEAD)
=================================  ===================  ===================  ===================
Tree buffers                       LVT                  LVT                  SLVT
Register arrival min, mean, max    249.2, 259.4, 271.3  282.5, 291.2, 303.8  224.1, 235.0, 250.3
Register skew                      22.1 ps              21.3 ps              26.3 ps
Sink depth (cells from the port)   7 to 9               8 to 10              8 to 9
Registers at each depth            2304, 7467, 480      1664, 6586, 2001     8491, 1760
Depth of ungated registers         8                    9                    8
Leaf drivers                       660                  738                  710
Sinks per leaf, mean               15.5                 13.9                 14.4
Leaf BUFx4, x6f, x8, x12f          205, 421, 19, 15     80, 547, 105, 6      452, 228, 26, 4
Trunk wire                         11,140 um            13,310 um            11,459 um
Leaf net wire                      19,935 um            19,750 um            19,803 um
Template gate branch               160.3 ps, 4 levels   185.3 ps, 5 levels   148.5 ps, 4 levels
Template register spread           about 57 um          about 65 um          about 65 um
SRAM clock pins from the mean      -11.4 to +33.0 ps    -19.8 to +7.7 ps     -5.1 to +17.9 ps
Farthest register from the port    249.1 um             257.1 um             257.1 um
=================================  ===================  ===================  ===================

The cells and their types by level, with the mean arrival at the outputs of
each level (ICGx1 is the clock gate)::

    db780ed
      level  cells  out arrival  cell types
          3      8        106.0  BUFx12f 3, BUFx4 2, BUFx6f 3
          4     22        140.9  BUFx12f 5, BUFx6f 1, ICGx1 16
          5     37        171.0  BUFx12f 7, BUFx6f 20, BUFx8 7, ICGx1 3
          6     84        201.7  BUFx12f 36, BUFx4 3, BUFx6f 18, BUFx8 4, ICGx1 23
          7    319        244.8  BUFx12f 21, BUFx4 109, BUFx6f 141, BUFx8 1, ICGx1 47
          8    436        258.3  BUFx12f 10, BUFx4 115, BUFx6f 293, BUFx8 18
          9     37        262.1  BUFx12f 4, BUFx6f 33
    f9703b0
          3      4        110.1  BUFx12f 3, BUFx6f 1
          4     14        139.7  BUFx12f 4, BUFx6f 3, ICGx1 7
          5     29        169.3  BUFx12f 2, BUFx4 3, BUFx6f 8, BUFx8 8, ICGx1 8
          6     35        197.1  BUFx12f 18, BUFx4 1, BUFx6f 8, BUFx8 5, ICGx1 3
          7    105        225.7  BUFx12f 27, BUFx4 29, BUFx6f 33, BUFx8 9, ICGx1 7
          8    242        268.9  BUFx12f 43, BUFx4 3, BUFx6f 154, BUFx8 6, ICGx1 36
          9    542        287.0  BUFx12f 8, BUFx4 60, BUFx6f 343, BUFx8 103, ICGx1 28
         10    147        290.7  BUFx4 24, BUFx6f 123

Levels 1 and 2 are the same in both trees (a BUFx6f at the port, then a
BUFx12f). The same two databases read as DEF in OpenROAD give a mean
register arrival of 276.9 and 311.2 ps, a difference of 34.3 ps with the
same depths and counts.

The HEAD netlist is the netlist of f9703b0, and its placement is the same
bit for bit. With SLVT buffers, the template branches need four levels
again. Over three placement draws the SLVT tree stayed at depth 7 to 9 and
a mean arrival of 235.0, 232.3 and 235.3 ps, so the SLVT tree did not show
the level flip in these draws.

Determinism
-----------

f9703b0 was built twice, each time from an empty build folder, at 8 threads
(``THREADS=8 BACKEND_THREADS=8 LAYOUT_THREADS=8``). The clock tree DEFs
(21,368,639 bytes) are identical byte for byte, with no date line to strip,
and so are the synthesized netlists, the placed databases and the clock
tree databases. A rebuild at the same thread count therefore gives the same
tree. Other thread counts were not tried.

Clock tree summary
------------------

``scripts/clock_tree_summary.tcl`` takes a database (``.odb``) or a DEF and
prints, for every clock: the register arrivals, the sink depth, the cells,
types, wire and output arrival of each level, the leaf drivers, the trunk
and leaf wire, the five gate branches with the longest way to their
registers, the farthest register and the SRAM clock pins against the
register mean. A net that has routed wires is measured along the centre
lines of its wire segments, without vias and patches. It fails
when a clock reaches no register, when a clock pin hangs on the port net
with no tree cell before it, when no cell lies on the clock, when a clock
pin has no arrival, or when an input is missing. A database must be read by
the router that wrote it. A DEF can also be read in OpenROAD, from the
clock tree stage or the routed final DEF (here with sign-off parasitics)::

    SUMMARY_INPUT=build/flow/cts.def openroad -exit -no_splash scripts/clock_tree_summary.tcl
    SUMMARY_INPUT=build/flow/final.def SUMMARY_SPEF=build/signoff/pinner_oht/parasitics/SS.spef \
        openroad -exit -no_splash scripts/clock_tree_summary.tcl

=====================  =========================================  =====================
Variable               Meaning                                    Default
=====================  =========================================  =====================
SUMMARY_INPUT          database or DEF                            none, required
SUMMARY_PLATFORM       run-time platform                          build/platform/asap7
SUMMARY_CORNER         Liberty corner                             SS
SUMMARY_SDC            constraints                                constraints/func.sdc
SUMMARY_SPEF           parasitics to read in place of estimates   none
SUMMARY_WIRE_LAYER     layer that prices clock wires              M5
=====================  =========================================  =====================

It was seen to fail on ``tests/cases/clock_tree_none.def`` (four registers
on the clock port, with ``tests/cases/clock_tree_none.sdc``) and on the
floorplan DEF of f9703b0, exiting with 1::

    Clock clk from port clk
      FAIL 4 clock pins hang on the port net with no tree cell before them
    clock_tree_summary: FAIL, clock tree faults: 1, in .../tests/cases/clock_tree_none.def

    Clock core_clk from port core_clk
      FAIL 2482 clock pins hang on the port net with no tree cell before them
    Clock fabric_clk from port fabric_clk
      FAIL 240 clock pins hang on the port net with no tree cell before them

What was not checked
--------------------

All figures here are from the clock tree stage with estimated parasitics.
Routing, the ECO round and the sign-off parasitics, which give the 250.7
and 280.4 ps of S2 and S3, were not rerun. Three placement draws of each
netlist show that both tree depths occur, not how often. The summary was not run
on a routed database.

Two clean rebuilds of the release
---------------------------------

The runs record Closure runs after S4 (section Clean rebuilds S6 and S7)
compares two whole ``make signoff`` runs from fresh clones with empty build
folders on 8 threads, S6 on 476277c and the release run S7 on 51b24c5,
with the same build inputs. Their clock tree stage DEF, final DEF, netlist
and views are byte for byte the same, their GDS files differ only in the
header date, and they print the same sign-off figures, so they have the
same tree: 698 leaf drivers, sink depth 7 to 9, register arrival 199.4 to
230.1 ps at SS with a mean of 217.0 ps.

