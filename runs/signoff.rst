Sign-off runs
=============

The RTL was frozen and the outline fixed at 2d7838f, with 6 contexts. Four
whole runs of ``make signoff`` followed, each rebuilding synthesis, the
layout, the views and the GDS from the committed files and then running the
sign-off command in both modes at SS, TT and FF and the project's own
checks. A CI run of the layout half (C1) came before them.

CI layout half (C1)
-------------------

At 6 contexts, synthesis gave 37,700 cells, both netlist checks passed, the
placement checks found no unconstrained endpoint, unmatched constraint,
illegal macro or unconnected supply, and the equivalence proof of the
globally placed netlist passed, with the RTL's x values taken as don't
care. The early sign-off check and the floorplan check passed. The layout
half took 2.5 minutes. The proof needed x as don't care because the
equivalence reference found eight reads past the end of per-context buses in
the engine. The log lines of the proof stand in ``tools/README.rst``.

First run (S1)
--------------

S1 ran on 2d7838f. Every check but one passed, and the verdict was::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pinner_oht: run once with --record, and commit it
    SIGNOFF FAIL pinner_oht (not signed off): 28 passed; failed: record; ...

The earlier whole run on R1 had also failed on the M4 seams, six unread AHB
inputs, 266 unlisted crossings, coverage and mutants. For S1 the macros of a
column stand 0.192 um apart, the unread inputs and the crossings are listed
in the configuration with their reasons, and the bench had gained its
later cases. The project's own checks all passed on S1.

Second run (S2)
---------------

Between S1 and S2 the engine's per-context buses were padded to eight
contexts (db780ed), which removed the eight findings of the synthesis
reference. S2 ran with ``--record`` and wrote ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 155 s
    PASS  lvs          7 of 7 items passed, 201 s
    PASS  ir           2 of 2 items passed, 733 s
    PASS  drc          3 of 3 items passed, 788 s
            note: 73663 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 871 s
    SIGNOFF PASS pinner_oht: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slvt_share: PASS 1.90% SLVT of 49005 cells (limit 25%)
    check_no_256x256: PASS
    check_floorplan: PASS
    clock_report: PASS, 0 faults; tables in build/clock_report
    SCAN PASS
    XSIM PASS
    make signoff: PASS

The whole ``make signoff`` took 19 minutes on 8 threads, of which the
sign-off command took about 15.

CI in a clean clone (C2)
------------------------

``.ci/run`` ran on a fresh clone of 7dc7fe2 with an empty HOME and a copy of
the locked limits beside it. Both halves passed in 5 minutes 18 seconds:
lock, design, bench, coverage and mutants, the RTL four-state check and its
bad case, synthesis, the netlist checks, placement through global placement
with its checks, the equivalence proof, the early check and the floorplan
check. Its equivalence reference still found three reads past the end of a
per-context bus, which the padding of db780ed had missed.

Third run (S3)
--------------

f9703b0 padded those reads as well, and S3 ran with ``--record`` on it. It
rewrote ``runs/signoff.csv``, and every check and every project script
passed again::

    SIGNOFF PASS pinner_oht: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slvt_share: PASS 0.82% SLVT of 49565 cells (limit 25%)
      49565 standard cells against the planned 50000 (99 %)
    check_floorplan: PASS
    clock_report: PASS, 0 faults; tables in build/clock_report
    make signoff: PASS

The netlist changed only where the padded reads met out-of-range context
numbers, but the layout was rebuilt from synthesis, and the clock tree came
out about 30 ps longer with the same tree settings. The cause was not
diagnosed. The macros now sit between 36 ps before and 6 ps after the
register mean::

      clock        registers  latency min    mean     max    skew   macros from mean
      core_clk         10251        270.0   280.4   291.7    21.7      -36.4 to +5.5

Fourth run (S4)
---------------

S3's insertion delay of 280.4 ps missed the specification's 250 ps target,
and it had moved by 30 ps between runs with the same LVT tree buffers. The
tree was then built from SLVT buffers (c0ff733, fc106a9), which are faster
than LVT ones at the slow corner. A second clean-clone CI
run (C3, on 99c55c9) had passed in 4 minutes 21 seconds just before. S4 ran
with ``--record``::

    SIGNOFF PASS pinner_oht: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slvt_share: PASS 2.74% SLVT of 48218 cells (limit 25%)
      48218 standard cells against the planned 50000 (96 %)
    clock_report: PASS, 0 faults; tables in build/clock_report
    make signoff: PASS

      clock        registers  latency min    mean     max    skew   macros from mean
      core_clk         10251        214.9   228.1   246.1    31.2      -19.7 to +5.7

The insertion delay fell by 52 ps to 228.1 ps, the setup slack at SS rose
from +33.8 to +51.1 ps, and the tree and its repair took 1,347 fewer
cells. The register skew rose from 21.7 to 31.2 ps, still within the
45 ps target, and the SLVT share from 0.82 to 2.74 %.

========================  ============  ============  ============  ============  ================
Figure                    S1            S2            S3            S4            Limit or target
========================  ============  ============  ============  ============  ================
Setup WNS, func, SS       +36.3 ps      +37.2 ps      +33.8 ps      +51.1 ps      0
Setup WNS, func, TT       +152.4 ps     +146.0 ps     +149.0 ps     +158.5 ps     0
Setup WNS, shift, SS      +4,771 ps     +4,756 ps     +4,720 ps     +4,721 ps     0
Hold WNS, FF              +11.5 ps      +10.7 ps      +10.2 ps      +11.3 ps      0
Static IR drop            1.80 %        1.80 %        1.80 %        1.80 %        2.5 %
Power (workload)          55.05 mW      55.05 mW      55.32 mW      55.02 mW      reported
Placed cells              48,872        49,005        49,565        48,218        about 50,000
Synthesized cells         37,693        37,507        37,569        37,569        100,000 limit
SLVT share                1.19 %        1.90 %        0.82 %        2.74 %        25 %
Utilization               54.8 %        54.7 %        55.0 %        54.5 %        48 % at start
Clock skew                28.9 ps       23.6 ps       21.7 ps       31.2 ps       45 ps
Port register skew        7.5 ps        7.7 ps        9.0 ps        16.7 ps       sign-off bar
Clock pin slew, TT        30.6 ps       32.4 ps       30.8 ps       33.2 ps       60 ps
Insertion delay, SS       257.0 ps      250.7 ps      280.4 ps      228.1 ps      250 ps target
Router violations         0             0             0             0             0
DRC beyond stock          0             0             0             0             0
Line and branch coverage  100 / 98.4 %  100 / 98.4 %  100 / 98.4 %  100 / 98.4 %  90 %
Mutants caught            90 / 95 %     90 / 95 %     90 / 95 %     90 / 95 %     85 / 70 %
========================  ============  ============  ============  ============  ================

The SRAM figures (their timing, power and drop) rest on the macros'
typical-only views and are estimates. The worst paths at SS were read in a
separate timing session on each run's sign-off parasitics: the lookup port
registers to the store address pins have +112.8 ps in S2, +84.2 ps in S3
and +146.3 ps in S4 (DR-1), and the allocator's second stage ends at
``alloc_base`` with +93.3, +60.3 and +66.6 ps (DR-8).

What stays open
---------------

A last clean-clone CI run (C4, on 9d51ce1, with the placement checks also
run on the bad constraint set under ``tests/cases``) passed in 4 minutes 31
seconds. Nothing stands in the pending list.

The four mutants that survive the first draw changed no port in the
bench, which compared every output in every cycle with and without each of
them. The reasons first given for them are below, with the line numbers of
S4's mutant report (430 and 483 in the engine, not 418 and 471 as first
written). The runs record Mutant proofs replaces them with proofs without a
depth bound; it finds the third one visible at the intake's own ports and
proves that it never reaches a port of the block or a written SRAM word.

* ``refcount_table.v:101``: a lane bit that flips while idle cancels before
  it is read.
* ``install_engine.v:430``: the rehash result is only ever present while its
  context waits for it.
* ``install_intake.v:246``: units past the size are never written or
  compared, because the bank mask excludes them.
* ``install_engine.v:483``: an early index load is always overwritten before
  any read.

The churn interval of 32 cycles a pair is four times the store-bound
estimate, because order rules 3 and 5 serialize each delete and install
pair. The rule-level counterexamples of the protocol models are replayed by
the ``order`` run only at the offsets and stall patterns that the bench
sweeps, not at every one the models reach.

The equivalence reference of CI still holds x values from case statements
without a default, so that proof runs with the RTL's x taken as any value.
The sign-off equivalence and RTL checks do not rely on it.

A delete whose size is larger than the live template at its index, over
units that were never written, rehashes unknown store data in four-state
simulation, so the bucket row address is unknown for a few cycles. In the
engine's own four-state runs the answer was still NOT_FOUND and no unknown
value reached a port or a write. The project's four-state check does not
exercise this case.

The 30 ps move of the LVT tree between S2 and S3 was not diagnosed.
