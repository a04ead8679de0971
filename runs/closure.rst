Closure runs after S4
=====================

These runs followed sign-off run S4 (fc106a9). They hold the result at
SIGNOFF PASS while the equivalence proof, the hold buffers, the install
rate and the hand-off views were put right. Trials H1 to H3 ran from
placement to GDS in the working build folder on 8 threads, and were judged
with the sign-off command's slack and clock checks alone. S5 was a whole
``make signoff`` in that folder.

Equivalence with x free
-----------------------

The CI proof of the placed netlist used to take the RTL's x as any value
that serves. The equivalence reference of the current RTL reports one kind
of x: 62 selectors whose default input is x, one for each register that a
``case`` assigns in some arms and holds in its ``default`` arm. The
reference writes the hold as the register's enable and leaves the
selector's default unknown, so that x never reaches a register. An explicit
``default: q <= q;`` gives the same x in a ten-line example. Only a value
assigned in the ``default`` arm removes it, and that would change the
function. The proof now takes every x as a free value that the netlist must
match whatever it holds, and passes on the synthesized netlist (12 s) and
on the placed netlist of the clean-clone CI run C5 below. Nothing is left as
don't care, so no x source stands in the pending list. The log lines stand
in ``tools/README.rst``.

Install rate for every size
---------------------------

The ``workload`` run now measures new installs of one, two and four units
apart, each from a flushed table with four-unit lookups in three cycles of
four, and prints the worst as ``install_interval_cycles``:

==========================  ===========  ======
Figure                      Before (S4)  S5
==========================  ===========  ======
One-unit installs, cycles   4.00         4.04
Two-unit installs, cycles   not run      4.02
Four-unit installs, cycles  not run      4.02
Interval x 6 contexts       24.0         24.24
==========================  ===========  ======

The store limits every size: a four-unit lookup holds all four banks in
three cycles of four, so the engine writes in one cycle of four. The
limit is 32, so every size meets it.

Hold buffers
------------

``runs/path_classes.rst`` counts S4's 6,421 hold buffers by the endpoint
they serve. 4,355 sat on scan inputs, and 3,808 of the 5,208 scan hops
whose flops sit under different clock gates had one. The tree's own skew on
those hops is near zero. The 5 % derates open about 20 ps between a late
capture and an early launch, and pessimism removal gives back only the
shared part of the two clock paths, which ends four to six levels up when a
gate lies between them. With the 8 ps uncertainty such a hop was left at
+7.5 ps, under the repair margin of 15 ps.

The stitch (d74a78d) now orders each chain by the nearest remaining flop of
its strip, counting a change of clock gate as 10 um of extra wire. The
margin stays at 15 ps, because it covers the 3 to 4 ps by which the repair's
reading of hold is better than sign-off's, and a lower margin alone would
have left sign-off hold near 4 ps.

Trial H3 tested a second change, which was dropped: each SRAM clock pin was
aimed 30 ps ahead of the register mean (instead of at it), so that the
macros' read paths, which limit setup, and their 50 ps input hold checks
would gain. The refcount macro came out 24 ps ahead of the mean, but the
registers that capture its read data sit on early leaves as well (launch
209.7 ps, capture 209.5 ps at SS), so its read path gained nothing, and
the slack fell to +31.6 ps with the old stitch.

==========================  ==========  ==========  ==========  ==========  ==========
Figure                      S4          H1          H2          H3          S5
==========================  ==========  ==========  ==========  ==========  ==========
Scan order                  serpentine  by gate     by gate     serpentine  by gate
SRAM clock aim              mean        mean        30 ps lead  30 ps lead  mean
Scan hops across a gate     5,208                                           728
Hold buffers, placement     95          89          89          95          89
Hold buffers, after tree    5,019       2,076       1,802       4,702       2,076
Hold buffers, global route  1,307       1,035       1,159       1,178       1,035
Hold buffers in final.v     6,421       3,200       3,050       5,975       3,200
Scan hold buffers           4,355                                           809
Setup WNS, func, SS         +51.1 ps    +33.2 ps    +27.3 ps    +31.6 ps    +33.2 ps
Hold WNS, FF                +11.3 ps    +10.3 ps    +10.4 ps    +13.2 ps    +10.3 ps
Standard cell area          7,628 um2                                       7,355 um2
Hold buffer area            522.9 um2                                       264.0 um2
Placed cells                48,218                                          45,093
Workload power              55.42 mW                                        55.28 mW
==========================  ==========  ==========  ==========  ==========  ==========

Blank cells were not measured. S5 is H1 rebuilt and signed off whole. The
workload power of both columns comes from the current ``workload`` run,
which now includes the two- and four-unit installs: S4's layout was timed
again with it (55.42 mW, against the 55.02 mW of S4's own, shorter
workload). The hold buffers of S5 by class:

=========  =====  ========  =====  =====
Class      S4     Area S4   S5     Area S5
=========  =====  ========  =====  =====
scan       4,355  345.3     809    64.7
sram       1,258  109.4     1,307  112.0
port       584    51.9      411    37.2
other      224    16.4      673    50.2
total      6,421  522.9     3,200  264.0
=========  =====  ========  =====  =====

Areas are in um2. The SRAM class is the next largest. The macros' Liberty
gives every input a flat 50 ps hold check, so those buffers are real
repairs.

The setup slack moved between runs by more than the change explains. H1
and S5 differ from S4 in the scan order alone and end at +33.2 ps, with
the refcount macro's read data into the count arithmetic limiting, as in
S4 (+51.1 ps there). H3 has S4's scan order and ends at +31.6 ps on the
same path. The limiting paths (the refcount read, the hash's first mix
step and the ``install_rsp_ready`` input) touch no scan net, and the tree
of each placement draw decides where the macros and their capture
registers fall in it. ``runs/clock_tree_repeatability.rst`` shows the same
netlist giving trees 30 ps apart on other placement draws.

Whole run S5 and the model comparison
-------------------------------------

S5 (``make signoff`` on d74a78d) passed every sign-off check but one, and
every project script but one::

    FAIL  record       20 of 22 items passed, 0 s
            fail listed: 3 figures are not in runs/signoff.csv (--record writes them): ...
            fail cell_area_um2: 7355, recorded as 7627.9 (within 153)
    SIGNOFF FAIL pinner_oht (not signed off): 28 passed; failed: record; ...
    SS      ahb        input setup slack  597.8      586.9       -10.9         OVER
    compare_timing_model: FAIL, 1 figures beyond 10 ps or missing
    make signoff: FAIL: signoff compare_timing_model

The record check failed because S5 ran without ``--record`` after the bench
had gained the three size figures and the hold buffers had left the cell
area; a run with ``--record`` rewrites the file. The timing model of the SS
corner read the AHB input setup 10.9 ps worse than flat timing on the
sign-off parasitics. Flat timing on the hand-off SPEF gave 587.10 ps, within
0.2 ps of the model, so the model was true to its own parasitics and the
extraction differed. The hand-off SPEF had come from the router's own
extraction of its database, and sign-off extracts the DEF in OpenROAD.
Since d1de075 the views extract the DEF in OpenROAD too, and the SPEF equals
sign-off's apart from its header. The comparison then passed at every
corner, with the AHB input setup within 0.2 ps.

CI in a clean clone (C5)
------------------------

``.ci/run`` ran on a fresh clone of d74a78d with an empty HOME and passed
in 5 minutes 0 seconds, with the equivalence proof of the placed netlist
taking every x of the reference as a free value. The proof found the
netlists equivalent, and the floorplan check and the mutants passed::

    check_floorplan: PASS
    PASS  mutants      2 of 2 items passed, 298 s

Clean rebuilds S6 and S7
------------------------

S6 and S7 each ran ``make signoff`` with ``--record`` on 8 threads from a
fresh clone with an empty build folder: S6 on 476277c and S7, the release
run, on 51b24c5. Between the two commits only documents, run records and
the mutant proofs changed, none of them a build input. Each run took
23 minutes, about 2 of them from synthesis to GDS. Both gave::

    SIGNOFF PASS pinner_oht: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slvt_share: PASS 4.46% SLVT of 45093 cells (limit 25%)
    check_floorplan: PASS
    compare_timing_model: PASS, every figure within 10 ps
    check_views: PASS
    SCAN PASS
    XSIM PASS
    make signoff: PASS

The two runs print the same figures line, and the files they built are
the same:

========================  ================  ================
File                      S6 (sha256)       S7 (sha256)
========================  ================  ================
``flow/cts.def``          d3838a19c79d5052  d3838a19c79d5052
``flow/final.def``        033bdad25a0643e8  033bdad25a0643e8
``flow/final.v``          bf430bc00c81cb37  bf430bc00c81cb37
``views/pinner_oht.lef``  910f5a1172ba7b85  910f5a1172ba7b85
``views/*_SS.lib``        a6d0af375f039427  a6d0af375f039427
``views/*_func.sdc``      025ba3c8616c877b  025ba3c8616c877b
``flow/final.gds``        0202d6b40ba8f73f  eda545328ba25368
========================  ================  ================

The GDS files differ only in the date of their library header (byte 18),
and KLayout's layout comparison finds them the same. The clock tree of the
clock tree stage and of the final layout is therefore the same in both,
and ``scripts/clock_tree_summary.tcl`` on S6's final database gives:

=======================================  =========================
Figure, ``core_clk`` at SS               S6 and S7
=======================================  =========================
Register arrival min / mean / max        199.4 / 217.0 / 230.1 ps
Register skew                            30.7 ps
Sink depth                               7 to 9
Leaf drivers, sinks per leaf             698, 14.7
Trunk and leaf wire                      10,937 and 18,812 um
SRAM clock pins from the register mean   -22.1 to +6.5 ps
=======================================  =========================

In both runs the scan simulation, which make signoff starts after the
sign-off command, found the ECO stage out of date, because the sign-off
command had written new parasitics into the folder that the ECO reads.
The ECO ran again, read setup +28.4 ps and hold +8.4 ps on its own
extraction with no slew or capacitance miss, as in its first pass, changed
nothing and copied the database through,
and the final DEF and GDS kept the hashes that sign-off had recorded in
its report. The summary script stops at line 483 when OpenROAD reads a
routed DEF; it was run on the router's database instead.

The sign-off command was then run once more on S7's build with its
release bars (``--release``), which allow nothing open, and compared every
figure with the committed ``runs/signoff.csv``::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS pinner_oht: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI in a clean clone (C6)
------------------------

``.ci/run`` ran on a fresh clone of ed2c94c, after the release run and its
records, with an empty HOME, and passed in 5 minutes 34 seconds: lock,
design, bench, coverage and mutants (331 s), the four-state reset check and
its bad case, synthesis, the netlist checks, placement through global
placement with its checks on good and bad constraints, the equivalence
proof of the placed netlist with x free, the early sign-off check and the
floorplan check.

