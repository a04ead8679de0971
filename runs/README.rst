Runs
====

One row for each run that decided something. Slack is in ps at the slow
corner for setup and the fast corner for hold, in mode ``func``. Records:
``synthesis_and_placement.rst`` (P1), ``first_route.rst`` (R1 to R4) and
``signoff.rst`` (C1 to C4, S1 to S4), ``closure.rst`` (H1 to H3, C5, S5
to S7, C6), ``path_classes.rst`` (worst paths and hold buffers by class of S4
and S6), ``clock_tree_repeatability.rst`` (the tree of S2 against S3) and
``mutant_proofs.rst``, ``spare_cells.rst`` (S8, C7, S9 and B1, release 1.1)
``revision2.rst`` (E1, S10, C9 and S11, release 1.2) and
``speed_grade.rst`` (T1, T2, S13, S14 and C11, release 2.0),
``compact_outline.rst`` (T3, S15 and S16, release 2.1),
``power_recovery.rst`` (T4 to T10, S17 to S19, release 2.2),
``churn_at_full_table.rst`` (T11, M1, S20, S21, C18 and C19, release
2.3),
``churn_trace.rst`` (the churn pairs of releases 2.2 and 2.3),
``sram_hold_recovery.rst`` (W1, T12 to T15, P1, P2, S22, S23, C21 and C22,
release 2.4),
``narrow_derivative.rst`` (N1 to N7, W2, V1, V2, S24, S25 and C23 to
C26, release 3.0; S26, C27 and C28, release 3.0.1),
``flush_after_fabric_reset.rst`` (S27, C29, T16, T17, N8, S28, C30 and
S29, release 3.1) and
``bench_figures.rst`` (Q1, the bench figures of the two grades).
C8 is CI in a clean clone with an empty home folder after the release 1.1
documents, in 4 minutes 23 seconds.
``signoff.csv`` holds the figures of S28 under the product's two
configurations (``pinner_oht_1200`` at 833 ps and ``pinner_oht`` at 909
ps) and the derivative's (``pinner_oht_narrow_1200`` and
``pinner_oht_narrow``), and the sign-off record check compares each
configuration against its own rows.
The rows of releases 1.1 to 3.0.1 are in their commits. C12 and C13
are CI in a clean clone with an empty home folder on ``276938b`` (5
minutes 53 seconds) and on ``e622417``, the compact outline with its
floorplan window (5 minutes 49 seconds).

====  ========  ========  ======================  =======  =====  =======  ========  =======  ==========
Run   Commit    Contexts  Stage reached           WNS      TNS    Hold     Overflow  DRC      Cell area
====  ========  ========  ======================  =======  =====  =======  ========  =======  ==========
P1    7b08656   4         placement               +43.6    0      +3.7     n/a       n/a      6,225 um2
R1    7b08656   4         GDS, sign-off           +28.7    0      +12.7    0         4 (M4)   6,691 um2
R2    7b08656   4         detailed route          n/a      n/a    n/a      0         6        n/a
R3    7b08656   4         GDS, views              +29.5    0      +11.6    0         0        6,790 um2
R4    dbd30a6   6         GDS, views              +18.7    0      +12.6    0         4 (M4)   7,684 um2
C1    0bc1bb5   6         global placement (CI)   n/a      n/a    n/a      n/a       n/a      5,905 um2
S1    2d7838f   6         GDS, sign-off           +36.3    0      +11.5    0         0        7,686 um2
S2    db780ed   6         GDS, sign-off           +37.2    0      +10.7    0         0        7,681 um2
C2    7dc7fe2   6         CI in a clean clone     n/a      n/a    n/a      n/a       n/a      n/a
S3    f9703b0   6         GDS, sign-off           +33.8    0      +10.2    0         0        7,766 um2
C3    99c55c9   6         CI in a clean clone     n/a      n/a    n/a      n/a       n/a      n/a
S4    fc106a9   6         GDS, sign-off           +51.1    0      +11.3    0         0        7,628 um2
C4    9d51ce1   6         CI in a clean clone     n/a      n/a    n/a      n/a       n/a      n/a
H1    d74a78d   6         GDS, slack and clocks   +33.2    0      +10.3    0         n/a      7,355 um2
H2    d74a78d+  6         GDS, slack              +27.3    0      +10.4    0         n/a      n/a
H3    fc106a9+  6         GDS, slack              +31.6    0      +13.2    0         n/a      n/a
C5    d74a78d   6         CI in a clean clone     n/a      n/a    n/a      n/a       n/a      n/a
S5    d74a78d   6         GDS, sign-off           +33.2    0      +10.3    0         0        7,355 um2
S6    476277c   6         GDS, sign-off (clean)   +33.2    0      +10.3    0         0        7,355 um2
S7    51b24c5   6         release run (clean)     +33.2    0      +10.3    0         0        7,355 um2
C6    ed2c94c   6         CI in a clean clone     n/a      n/a    n/a      n/a       n/a      n/a
S8    d73122c   6         GDS, sign-off           +36.2    0      +13.6    0         0        7,411 um2
C7    d73122c   6         CI in a clean clone     n/a      n/a    n/a      n/a       n/a      n/a
S9    ff60010   6         release run (clean)     +36.2    0      +13.6    0         0        7,411 um2
B1    51b24c5   6         GDS (clean, 1.0)        n/a      n/a    n/a      0         n/a      7,355 um2
C8    0907f0f   6         CI in a clean clone     n/a      n/a    n/a      n/a       n/a      n/a
E1    dad4974   6         metal change, checks    +36.2    0      +13.6    0         0        7,411 um2
S10   f68eddb   6         change, sign-off open   +36.2    0      +13.6    0         0        7,411 um2
C9    ab1ab38   6         CI in a clean clone     n/a      n/a    n/a      n/a       n/a      n/a
S11   ab1ab38   6         release run (clean)     +36.2    0      +13.6    0         0        7,411 um2
C10   03b02ef   6         CI in a clean clone     n/a      n/a    n/a      n/a       n/a      n/a
S12   dff22a9   6         base sign-off (1.1)     +36.2    0      +13.6    0         0        7,411 um2
T1    d0fcbbf   6         GDS, slack at 833 ps    +34.5    0      +13.6    0         n/a      n/a
T2    65d37ba   6         GDS, sign-off (833 ps)  +18.1    0      +8.8     0         0        7,438 um2
S13   0c6c531   6         sign-off, both grades   +18.1    0      +8.8     0         0        7,438 um2
S14   2c03e81   6         release run (clean)     +18.1    0      +8.8     0         0        7,438 um2
C11   2c03e81   6         CI in a clean clone     n/a      n/a    n/a      n/a       n/a      n/a
C12   276938b   6         CI in a clean clone     n/a      n/a    n/a      n/a       n/a      n/a
Q1    276938b   6         bench at both periods   n/a      n/a    n/a      n/a       n/a      n/a
T3    b4c2a99   6         global route, compact   +43.9    0      n/a      0         n/a      7,095 um2
S15   b4c2a99   6         sign-off, both grades   +29.4    0      +12.8    0         0        7,462 um2
C13   e622417   6         CI in a clean clone     n/a      n/a    n/a      n/a       n/a      n/a
S16   86388a2   6         release run (clean)     +29.4    0      +12.8    0         0        7,462 um2
C14   16862a3   6         CI in a clean clone     n/a      n/a    n/a      n/a       n/a      n/a
T4    2142458   6         GDS, power and slack    +25.5    0      +17.2    0         n/a      n/a
T5    2142458   6         clock tree report       n/a      n/a    n/a      n/a       n/a      n/a
T6    816ed4d   6         global route            n/a      n/a    n/a      1         n/a      n/a
T7    f8d4a81   6         GDS, power and slack    +23.3    0      +12.8    0         n/a      n/a
S17   8cc1184   6         sign-off, both grades   +23.3    0      +12.8    0         4 (M4)   7,339 um2
T8    bf73e2f   6         GDS, routing and equiv  +30.0    0      +17.2    0         0        n/a
T9    bf73e2f   6         GDS, clock report       n/a      n/a    n/a      0         n/a      n/a
T10   a372d02   6         GDS, power and slack    +33.3    0      +9.3     0         0        n/a
S18   a372d02   6         sign-off, both grades   +33.3    0      +9.3     0         0        7,355 um2
S19   c9e7bf4   6         release run (clean)     +33.3    0      +9.3     0         0        7,355 um2
C15   7526a2b   6         CI in a clean clone     n/a      n/a    n/a      n/a       n/a      n/a
C16   fcf64fc   6         CI in a clean clone     n/a      n/a    n/a      n/a       n/a      n/a
C17   ca96ff5   6         CI in a clean clone     n/a      n/a    n/a      n/a       n/a      n/a
T11   ab63e99   6         GDS, power and slack    +21.2    0      +13.9    0         n/a      n/a
M1    ab63e99   6         mutant check            n/a      n/a    n/a      n/a       n/a      n/a
S20   008b33f   6         sign-off, both grades   +21.2    0      +13.9    0         0        7,567 um2
C18   2f50e45   6         CI in a clean clone     n/a      n/a    n/a      n/a       n/a      n/a
S21   c2a93f9   6         release run (clean)     +21.2    0      +13.9    0         0        7,567 um2
C19   c2a93f9   6         CI in a clean clone     n/a      n/a    n/a      n/a       n/a      n/a
C20   58b47fe   6         CI in a clean clone     n/a      n/a    n/a      n/a       n/a      n/a
W1    c2a93f9   6         S20 measured            +21.2    0      +13.9    n/a       n/a      7,567 um2
T12   b5b458c+  6         GDS, ECO reading        +26.9    0      +12.7    0         n/a      7,429 um2
T13   b5b458c+  6         GDS, ECO reading        +18.9    0      +14.0    0         n/a      7,403 um2
T14   b5b458c+  6         GDS, ECO reading        +17.5    0      +13.3    0         n/a      7,424 um2
T15   05948c8+  6         GDS, ECO reading        +30.3    0      +13.1    0         n/a      7,423 um2
P1    c0d3d2e   6         GDS, density 0.60       +33.9    0      +13.6    0         n/a      7,388 um2
P2    c0d3d2e   6         GDS, density 0.64       +38.2    0      +12.4    0         n/a      7,392 um2
S22   c0d3d2e   6         sign-off, both grades   +30.5    0      +11.7    0         0        7,423 um2
S23   06264c6   6         release run (clean)     +30.5    0      +11.7    0         0        7,423 um2
C21   06264c6   6         CI in a clean clone     n/a      n/a    n/a      n/a       n/a      n/a
C22   6b049e2   6         CI in a clean clone     n/a      n/a    n/a      n/a       n/a      n/a
N1    e45486b+  6         sign-off at 833 ps      +50.8    0      +13.8    0         0        7,452 um2
N2    0e366ec   6         GDS, ECO reading        +33.0    0      +12.9    0         0        n/a
N3    14e08f1   6         sign-off at 833 ps      +34.9    0      +13.2    0         0        7,444 um2
W2    14e08f1   6         windows of N3           n/a      n/a    n/a      n/a       n/a      n/a
N4    2239392   6         power, slack at 833 ps  +19.7    0      +12.3    0         n/a      n/a
N5    3f6e2be   6         power, slack at 833 ps  +34.4    0      +11.6    0         n/a      n/a
N6    d8f01f5   6         power, slack at 833 ps  +23.8    0      +9.4     0         n/a      n/a
N7    bc14ae3   6         GDS, windows (= N6)     +23.8    0      +9.4     0         n/a      n/a
V1    e45486b   6         product to views        n/a      n/a    n/a      0         n/a      n/a
V2    3f6e2be   6         product to views        n/a      n/a    n/a      0         n/a      n/a
C23   bc14ae3   6         CI in a clean clone     n/a      n/a    n/a      n/a       n/a      n/a
C24   385fc79   6         CI in a clean clone     n/a      n/a    n/a      n/a       n/a      n/a
S24   bc14ae3   6         sign-off, four configs  +23.8    0      +9.4     0         0        7,411 um2
S25   9677b5b   6         release run (clean)     +23.8    0      +9.4     0         0        7,411 um2
C25   9677b5b   6         CI in a clean clone     n/a      n/a    n/a      n/a       n/a      n/a
C26   db1245c   6         CI in a clean clone     n/a      n/a    n/a      n/a       n/a      n/a
S26   ebfb677   6         release run (clean)     +23.8    0      +9.4     0         0        7,411 um2
C27   ebfb677   6         CI in a clean clone     n/a      n/a    n/a      n/a       n/a      n/a
C28   5614885   6         CI in a clean clone     n/a      n/a    n/a      n/a       n/a      n/a
S27   b48c375   6         sign-off, four configs  +38.4    0      +12.3    0         0        7,366 um2
C29   b48c375   6         CI in a clean clone     n/a      n/a    n/a      n/a       n/a      n/a
T16   e20f241   6         GDS, slack, windows     +43.9    0      +11.9    0         n/a      n/a
T17   e8a585d   6         GDS, views (= T16)      n/a      n/a    n/a      0         n/a      n/a
N8    e8a585d   6         GDS, views              n/a      n/a    n/a      0         n/a      n/a
S28   18891fa   6         sign-off, four configs  +43.9    0      +11.9    0         0        7,357 um2
C30   cd24979   6         CI in a clean clone     n/a      n/a    n/a      n/a       n/a      n/a
S29   18891fa   6         release run (clean)     +43.9    0      +11.9    0         0        7,357 um2
C32   450f645   6         CI in a clean clone     n/a      n/a    n/a      n/a       n/a      n/a
====  ========  ========  ======================  =======  =====  =======  ========  =======  ==========

P1 and R1 to R3 ran on the RTL of the working tree just before 7b08656, at
4 contexts and with the outline sized from the netlist. P1 slack rests on
ideal clocks. R2 stopped at detailed routing with two shorts at the macro
seams. C1 is the layout half of CI at 6 contexts. Cell area counts standard
cells without fill, taps or decap; the SRAM macros add 7,725 um2. H2 is
H1 with each SRAM clock pin aimed 30 ps ahead of the register mean, and H3
is S4's scan order with that aim; neither change was kept. H1 to H3 ran
the sign-off command's slack check alone (H1 its clock checks too), so
their DRC was not judged; the router reported no violation.

S7 is the release run of release 1.0; the sign-off command ran on its
build a second time with the release bars, and passed. S8 to S9 carry the
792 spare cells of release 1.1, whose cell area counts them (105.9 um2).
S9 is the release run of release 1.1, with the release bars run after it
on its build. B1 rebuilt release 1.0 to GDS and gave S7's layout; it was
not signed off again.

E1 and S10 are release 1.2's change in metal on release 1.1's routed
database; their slack, area and DRC are those of the changed layout, whose
cells are release 1.1's. E1 ran the sign-off command's logic and layout
checks alone. S10 gave SIGNOFF OPEN on the equivalence of 31 CRC state
registers, which a row in ``signoff/pending`` lists, and its project
checks ran one by one after the run. S11 is the release run of release
1.2, with every check run through make, and C9 is CI beside it. C10 is CI
on the release 1.2 documents, in 5 minutes 16 seconds. S12 is ``make
signoff-base`` in the working build folder: release 1.1's own sign-off
after the release 1.2 work, with SIGNOFF PASS (29 checks, the record
against S9 included), ``make signoff: PASS`` in 17 minutes, and release
1.1's timing model within 0.6 ps of flat timing with the new view
setting.

T1 to S13 are release 2.0, built for the core clock at 833 ps, and their
slack is that of ``core_clk`` at 833 ps; at 909 ps S13 gave +94.1 ps on
the same layout. T1 ran the sign-off command's slack and electrical checks
alone. T2 is T1 with a free site between the tie cells of each spare
group, and its whole sign-off of ``signoff/pinner_oht_1200.toml`` passed
every check but the record, which had no rows yet. S13 is the first whole
``make signoff SIGNOFF_ARGS=--record`` with both configurations, which
wrote the rows of ``signoff.csv``. S14 is the release run of release 2.0,
with the same layout and rows as S13, and C11 is CI beside it, in 5
minutes 51 seconds.

Q1 ran the bench outside the project's flow, under both configurations and
with the periods set by hand, to trace why the two grades give different
bench figures. T3 and S15 are release 2.1, the same RTL on the compact
outline (die 25,173.5 um2), with ``core_clk`` at 833 ps; at 909 ps S15
gave +105.4 ps. T3 stopped after global routing, and its slack is the
placement report's, with ideal clocks. S15 is the first whole ``make
signoff SIGNOFF_ARGS=--record`` at the new outline, which wrote the rows
of ``signoff.csv``. S16 is the release run of release 2.1, with the same
layout and rows as S15. C14 is CI on its records, in 5 minutes 23 seconds.

T4 to S19 are release 2.2, the RTL with register clock gating on the
compact outline, with ``core_clk`` at 833 ps; at 909 ps S18 gave +109.3
ps. T4, T7, T8 and T10 ran the sign-off command's slack check and others
alone on the routed layout; T4's placed WNS was +43.4 ps. T5 was dropped
at its clock tree report, T6 stopped at global routing with one edge over
capacity and T9 at a failing clock report. T9 is ``bf73e2f`` with the SRAM
clock copy's input counted in the hook's slew trials, and T10 the hook of
``a372d02``. S17 failed the routing and
equivalence checks, and its rows were not kept. S18 is the first whole
``make signoff SIGNOFF_ARGS=--record`` of release 2.2 that passed, which
wrote the rows of ``signoff.csv``. S19 is the release run of release 2.2.
C15 is CI in a clean clone with an empty home folder on the records of
S19, which failed the error counter proof: with ``scan_en`` free, the
snapshot copy's gate opened without a snapshot. The proof now holds
``scan_en`` at 0, and C16 passed in 8 minutes 51 seconds. C17 is CI on
the mutant proofs of release 2.2, whose engine invariants the gating
proofs share, in 9 minutes 22 seconds.

T11 to S20 are release 2.3, the narrowed command order on the compact
outline, with ``core_clk`` at 833 ps; at 909 ps S20 gave +97.2 ps. T11's
placed WNS was +62.9 ps, and it ran the sign-off command's power, slack,
electrical and clock checks alone on the routed layout. M1 is the mutant
check on T11's RTL, which failed with no mutant on because the RTL as its
reader takes it drove each context's index from every context. The fix
(``bed2c87``) left the netlist unchanged, so S20 signed off T11's layout.
S20 is the first whole ``make signoff SIGNOFF_ARGS=--record`` of release
2.3, which wrote the rows of ``signoff.csv``. S21 is the release run of
release 2.3, with the same layout and rows as S20. C18 and C19 are CI in a
clean clone with an empty home folder, in 9 minutes 48 seconds and 11
minutes 27 seconds (C19 beside S21), and C20 is CI on the documents of
release 2.3, in 9 minutes 43 seconds.

W1 to S22 are release 2.4, the SRAM clock arrivals designed on release
2.3's netlist, with ``core_clk`` at 833 ps; at 909 ps S22 gave +106.5 ps.
W1 measured S20's routed layout on its sign-off parasitics. T12 to T15,
P1 and P2 are judged on the routed layout with the ECO stage's own
extraction, and their slack is the ECO stage's reading. A ``+`` marks a
working copy on top of the commit: T12 to T14 ran the hook and its
settings before they were committed, and T15 ran ``05948c8`` with the
setup margin of 20 ps given on the command line, as ``c0d3d2e`` then
committed it. P1 and P2 placed the same netlist at densities 0.60 and
0.64 in worktrees of their own. S22 is the first whole ``make signoff
SIGNOFF_ARGS=--record`` of release 2.4, which wrote the rows of
``signoff.csv``; it rebuilt every stage from synthesis, whose netlist
equals release 2.3's byte for byte. S23 is the release run of release
2.4, with the same layout and rows as S22, and C21 is CI in a clean clone
with an empty home folder beside it, in 11 minutes 17 seconds. C22 is CI
on the documents of release 2.4 and the new bad case of the hold buffer
budget, in 11 minutes 37 seconds. The record is
``sram_hold_recovery.rst``.

N1 to S24 are release 3.0, the narrow-memory derivative, with
``core_clk`` at 833 ps; at 909 ps S24 gave +99.8 ps for the derivative
and +106.5 ps for the product. The N rows and S24's slack are the
derivative's; S24 reproduced the product's S22 figures and rows. A ``+``
marks a working copy on top of the commit: N1 ran with the mirrored
macros lowered half a pitch before ``0e366ec`` committed it. N2 was judged
on the ECO stage's own extraction; N1 and N3 were signed off at 833 ps
alone, and N4 to N6 with the sign-off's power and slack checks alone. N7
equals N6 byte for byte. V1 and V2 rebuilt the product to its views with
the generalized scripts, byte for byte release 2.4's. C23 is CI in a clean
clone on ``bc14ae3``, which failed on the placement checks' count of
seven macros (``385fc79`` takes the count from the settings); C24 passed
on ``385fc79`` in 11 minutes 38 seconds, beside S24. S24 is the first
whole ``make signoff SIGNOFF_ARGS=--record`` of release 3.0, which wrote
the derivative's rows of ``signoff.csv``. S25 is the release run of
release 3.0, with the same layouts and rows as S24, and C25 is CI in a
clean clone beside it, in 11 minutes 31 seconds. C26 is CI on the
documents of release 3.0, in 9 minutes 40 seconds. S26 is the release
run of release 3.0.1, with the layouts, figures and rows of S25 and the
new hold buffer budgets, and C27 is CI in a clean clone beside it, in 10
minutes 38 seconds. C28 is CI on the run records of release 3.0.1, in 9
minutes 36 seconds. The record is ``narrow_derivative.rst``.

S27 to S28 are release 3.1, the flush after a fabric reset mended, on a
new build machine. Their rows give the product's slack at 833 ps; the
derivative's is in the record. S27 built both designs on ``a590dd5`` and
signed them off on ``b48c375``, and two SRAM window checks failed. C29 is
CI in a clean clone on ``b48c375``, in 13 minutes 59 seconds, beside S27.
T16 rebuilt the product from the clock tree with the repeater after every
chain and was judged with the sign-off's parasitics and slack checks
alone and the window check. T17 and N8 are the product and the derivative
from the clock tree with the bank edge; T17's hooks equal T16's. S28 is
the first whole ``make signoff SIGNOFF_ARGS=--record`` of release 3.1,
which wrote the rows of all four configurations in ``signoff.csv``. C30
is CI in a clean clone on the release commit ``cd24979``, in 13 minutes 36
seconds. S29 is the release run of release 3.1, from a clean clone of
``18891fa``, whose layout inputs are the release commit's, with S28's
layouts, figures and rows. The record is
``flush_after_fabric_reset.rst``. C32 is CI in a clean clone on ``450f645``,
which changes documents only (the bucket table's next-cycle read), in 12
minutes 44 seconds.
