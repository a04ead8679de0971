Release 2.2 runs: power recovery
================================

Release 2.2 is release 2.1 with the register groups that load on an enable
moved behind clock gates, built from synthesis to GDS on the same compact
outline and signed off at both grades. T4 to T8 were trials in the working
build folder on 8 threads. S17 was the first whole ``make signoff
SIGNOFF_ARGS=--record``, S18 the whole run that passed and wrote the rows
of ``runs/signoff.csv``, and S19 the release run.

Release 2.1 measured
--------------------

``make power-table`` on release 2.1's release run S16 reproduces the
report's standard-cell power (12.42 mW at 1.2 GHz, 11.40 mW at 1.1 GHz) and
finds 7,776 of the 10,492 flops (74.1%) behind 89 gates. Of the flops left
on the free clock, 2,110 in 33 groups of 16 or more load on an enable and
drew 4.24 mW with their share of the tree at 1.2 GHz::

    group                                 flops enable gated  flop_mW  tree_mW
    u_engine.g_context[*].row1              384    yes    no    0.550    0.224
    u_engine.g_context[*].row0              384    yes    no    0.546    0.223
    u_engine.g_context[*].hash              192    yes    no    0.288    0.114
    u_ahb.u_snapshot.reply_data             112    yes    no    0.162    0.066
    u_engine.snapshot_q                     112    yes    no    0.162    0.066
    u_engine.u_counts.refcount_wdata         64    yes    no    0.093    0.041
    u_engine.u_buckets.bucket0_wdata         64    yes    no    0.092    0.036
    u_intake.buffer_hash[*]                  64    yes    no    0.089    0.037
    u_engine.u_buckets.bucket1_wdata         64    yes    no    0.091    0.036
    u_engine.g_context[*].index              60    yes    no    0.084    0.037
    u_ahb.counters                          112     no    no    0.055    0.041

The table gave each RTL change its reason. The first change (``d78d619``)
gated the groups of the plan. The table also listed the hash stages of
both hash units, the compare's group results, the count step's results,
the age order and the AHB read data, each 32 to 39 flops on one enable,
and the second change (``d4d1567``) gated those. ``u_ahb.counters`` has no
enable in the netlist because its hold mux was written as a next-state
wire, but it loads only at the end of a snapshot.

Trial T4
--------

T4 built ``2142458`` (the RTL of ``d4d1567`` and a clock slew aim of 50 ps)
through global routing. Synthesis gave 36,613 cells and 131 gates
(37,920 and 89 in release 2.1). The placement report read::

    cells 6960 um2, macros 7725 um2, utilization 61.7 %
    worst slack max 43.4
    tns max 0.0

and global routing ended without overflow. The class table of the placed
layout (ideal clocks) put the new ``gate_enable`` class, the 128 enable
pins of the core domain's gates, at +212.8 ps, with hash +48.2, sram_read
+46.7 and other +44.8 ps the closest. Every criterion held, so T4 went on
to detailed routing. On the routed layout, ``signoff run --only
power,slack,electrical,clocks`` gave 8.65 mW of standard cells at 1.2 GHz
(12.42 in release 2.1), setup +25.5 ps and hold +17.2 ps, and the power
table put 9,968 flops (95.0%) behind a gate.

``make clock-report`` failed on one pin: ``u_store_bank2.u_macro/clk`` at
71.6 ps at SS against the 60 ps limit (64.4 ps at FF). The finish hook
hangs each SRAM clock pin on a copy of the nearest leaf driver of the free
tree. With the engine's and lookup path's registers behind gates, the
nearest free leaf to store banks 0 and 2 stood at the top of the read
channel 63 and 83 um from their pins, and the copy drove that whole wire.

Trials T5 to T7
---------------

T5 let a gate's clock input serve as the feed, so that the copy could
stand beside a gate near the macro. The tree report showed
``u_store_bank1`` clocked 71.4 ps ahead of the register mean, because a
gate's clock input lies a gate and a buffer above the registers, and the
trial was dropped at that report. T6 went back to the free leaves and puts
a second buffer of the largest size beside an SRAM clock pin more than
30 um from its leaf (``SRAM_CLOCK_REPEAT_UM``). Four macros took one. The
tree report read 28.9 to 44.7 ps at the macro pins, with the macros
-6.7 to +4.7 ps from the register mean, but global routing ended with one
M2 edge a track over its adjusted capacity, in the 0.19 um seam between
store banks 3 and 2, on nets from the east strip to the read channel. T7
blocked the seams between stacked macros on M1 to M4 for global routing,
and global routing ended without overflow. ``make clock-report`` passed:
the worst clock path pin is the input of ``clkbuf_leaf_38_core_clk`` at
54.0 ps at SS, a trunk net of the free tree, and the macro pins read 31.8
ps at most. Standard-cell power was 8.68 mW, setup +23.3 ps and hold
+12.8 ps.

S17: the first whole sign-off
-----------------------------

S17 was ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on ``8cc1184``,
27 minutes 36 seconds. Every project check passed, and both
configurations failed on the same two checks::

    ERROR equiv        5 of 6 items passed, 124 s
            error registers: 1 of 10564 registers' next states are undecided: spare_g22_sdf_0
    FAIL  routing      5 of 6 items passed, 552 s
            fail rules/Metal_Spacing/M4: 4 ... _10621_ and obstruction: ... at 85.450 90.696 um, ...

The four spacing faults are wires to macro pins at the seams, against the
seam blockages, which detailed routing also kept. The blockages now only
steer global routing, and the checks after it take them out again. The
undecided spare flop shared the clock of ``u_ahb.u_snapshot.reply_data``,
whose gate opens on the handshake's own load and not on reset, because
the handshake data has no reset. Since nearly every flop is now gated, 82
of the 88 spare flops had taken a gated clock from their nearest flop, and
such a flop can only serve logic that loads under that gate's enable. The
spare flops now take the clock of the nearest flop on the free clock.
These two changes are trial T8. The records that S17 wrote were not kept.
At 1.2 GHz S17's standard cells drew 8.68 mW, and at 1.1 GHz 7.97 mW,
against goals of 10.0 and 9.2 mW.

Trials T8 to T10
----------------

T8 passed sign-off's routing and equivalence checks (``--only
routing,equiv,electrical,slack,clocks``), with setup +30.0 ps and hold
+17.2 ps, but ``make clock-report`` failed at the input of the copy that
clocks store bank 2: 62.6 ps at SS. With the spare flops on the free
clock the tree had changed, and the copy now took a wide leaf net as its
feed, far from that net's driver. The hook's slew trials had measured the
copy's output and the macro pin only. T9 counted the copy's input in the
trials and read 66.3 ps there, because the copy still stood beside the
leaf driver it was modelled on, at the far end of that wide net. T10
stands a copy that drives a repeater beside its feed's own driver, so the
feed carries a stub. The clock report passed at every corner::

    func at SS
      core_clk         10332        216.9   229.0   245.9    29.0     -17.0 to +16.0
      buffer        2366        47.9       60.0  clkbuf_leaf_0__11207_/A
      macro            7        33.2       60.0  u_bucket_bank1.u_macro/clk

and sign-off's routing, equivalence, electrical, slack, clocks and power
checks passed, with setup +33.3 ps, hold +9.3 ps and 9.07 mW of standard
cells at 1.2 GHz. The spare flops on the free clock account for most of
the 0.39 mW that T10 draws over T7: in the power table they take 0.31 mW
with their share of the tree, against 0.09 mW in release 2.1.

S18: the whole sign-off
-----------------------

S18 was ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in the working
build folder on ``a372d02`` (the layout of T10), 27 minutes 30 seconds.
It gave SIGNOFF PASS under both configurations in modes ``func`` and
``shift`` at SS, TT and FF, and every project check passed::

    SIGNOFF PASS pinner_oht_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pinner_oht: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff: PASS

The record check wrote 25 figures of the speed grade and 24 of the
mission to ``runs/signoff.csv`` and compared none, because the power
moved by more than its 2% (55.11 mW against 58.47 mW at 1.2 GHz).

.. list-table:: S18 against release 2.1 (S16)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - S18
     - S16
     - Change
   * - Standard cells at 1.2 GHz: clock, flops, other logic
     - 2.70, 3.58, 2.79 mW (9.08)
     - 3.19, 6.32, 2.91 mW (12.42)
     - -26.9%
   * - Standard cells at 1.1 GHz: clock, flops, other logic
     - 2.48, 3.29, 2.56 mW (8.33)
     - 2.94, 5.80, 2.66 mW (11.40)
     - -26.9%
   * - Power at 1.2 GHz and 1.1 GHz
     - 55.11, 52.44 mW
     - 58.47, 55.52 mW
     - -5.7%, -5.5%
   * - ``core_clk`` setup at SS
     - +33.3 ps at 833 ps, +109.3 ps at 909 ps
     - +29.4 ps, +105.4 ps
     - +3.9 ps
   * - Hold at FF
     - +9.3 ps
     - +12.8 ps
     - -3.5 ps
   * - Clock gates, tree buffers, hold buffers
     - 131, 1,183, 2,773
     - 89, 942, 2,937
     - +42, +241, -164
   * - ``core_clk`` skew at SS, TT, FF
     - 29.0, 24.5, 23.8 ps
     - 26.5, 19.4, 17.7 ps
     - +2.5 ps at the worst corner
   * - ``core_clk`` insertion delay at SS (mean)
     - 229.0 ps
     - 215.7 ps
     - +13.3 ps
   * - Worst clock path pin slew at SS
     - 47.9 ps
     - 59.5 ps
     - -11.6 ps
   * - Static IR drop, worst rail
     - 1.88% (13.2 mV)
     - 1.91% (13.4 mV)
     - -0.03 points
   * - Cells placed, standard cell area
     - 44,347, 7,355 um2
     - 45,485, 7,462 um2
     - -2.5%, -1.4%
   * - SLVT share
     - 4.15%
     - 5.50%
     - -1.35 points
   * - Wire length
     - 405,856 um
     - 400,623 um
     - +1.3%

The worst setup path at 833 ps is now in the intake's hash, from
``crc_size`` into ``mix_value`` (+33.3 ps). The port class, which limited
release 2.1, has +45.1 ps (``install_rsp_ready`` into the result skid).
Hold at FF is +9.3 ps on
``install_cmd_data[127]`` into ``u_intake.word_data[127]``. The gates'
enable pins have +60.9 ps of setup at SS at the least, and the store bank
enables, which start at ``u_lookup.request_index`` in both releases, read
136.4 ps (bank 0) and 132.7 ps (bank 2) against 124.9 and 129.0 ps in
S15; no gate lies on them (R22-2).

S19: the release run
--------------------

S19 was ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone
of ``c9e7bf4`` with an empty build folder, 28 minutes 55 seconds. It
rebuilt every stage from synthesis and gave the same verdicts as S18::

    SIGNOFF PASS pinner_oht_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pinner_oht: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff: PASS

Its DEF, netlists, abstract, Liberty views and constraints equal S18's
byte for byte. The GDS equals S18's in every record but the date stamps,
and the SPEF in every line but its date. Every figure of both reports
equals S18's but the RTL simulation time, and the rows it recorded equal
the committed ``runs/signoff.csv``.

CI
--

C15, CI in a clean clone with an empty home folder on ``7526a2b``, failed
the error counter proof, which had not run on the gated RTL before::

    failed assertion error_counters_check.copy_still at error_counters_check.sv:154.7-154.63 step 5

The proof leaves every engine input free, ``scan_en`` included. The
snapshot copy's gate opens exactly on a snapshot, so its flops lost their
own hold mux, and with ``scan_en`` at 1 the gate was open and the copy
changed without a snapshot. ``scan_en`` at 1 is the shift mode, in which
the netlist's flops take their scan input, so the proof now holds it at
0 as the gating proofs do. The split-counter case fails on the counter's
step again. C16 on ``fcf64fc`` passed every CI check in 8 minutes 51
seconds, with the gating proofs and their failing case among them.

Hold buffers
------------

``scripts/hold_buffers.py`` on the routed netlists, by the class of the
endpoints each buffer serves::

    class       S18    S16   change
    scan        850    831      +19
    sram      1,360  1,090     +270
    port        388    524     -136
    other       175    492     -317
    total     2,773  2,937     -164

The SRAM class grew. Its buffers sit on the write buses of the store
banks (shared with the compare's group results, which read the same
``store_data`` register), the count bank and bucket bank 1. The path
class tables at FF show the macros that these buses reach clocked later
against the registers that write them: the mean skew from ``store_data``
to store banks 1 and 3 is +15.7 and +15.4 ps against +2.4 and +1.3 ps in
S15, and from ``refcount_wdata`` to the count bank +1.2 ps against
-3.0 ps. In release 2.1 the hook had hung the macros 2 to 25 ps ahead of
the register mean. In release 2.2 the free leaves that may feed them are
fewer, some feeds pass a repeater, and the macros sit -17.0 to +16.0 ps
from the mean at SS. The scan class grew by 19 because the chains now
cross a gate 883 times (702 in S16), and 585 of those hops took a buffer.

The rows below the west column
------------------------------

The rows below the west column (x 2.16 to 18.88 um, y 2.16 to 46.98 um,
749 um2) hold cells at a density of 0.25 in release 2.1 and in release
2.2, against about 0.54 in the logic region. No placement blockage, halo,
strap or tap takes their sites: the only blockage there is the M7 band,
the rails and M5 and M6 straps cover them as they cover the logic region,
and the routed layout fills them with filler cells. Global placement needs
only about 11,230 of the 13,275 um2 of free area at the density of 0.62,
and nothing draws cells into that corner. Its cells connect mostly to
each other, the west column's pins face east, and the five south pins
near it carry little logic. Global placement on its own at densities of
0.56 and 0.53 filled the corner to 0.43 and 0.50, but took cells out of
the logic region and lengthened the wiring by 3.8% and 5.0%. Filling the
rows would add at most about 215 um2, under 1% of the core, so they are
left as they are. Those trials stopped after global placement and were
not timed or routed.

Congestion
----------

``make congestion-map`` on S18's global route::

    region                    tiles   mean    p95    max  >=90%  >100%
    logic region              26040   45.1   66.7   89.2      0      0
    below the west column      2905   44.3   67.6   83.8      0      0
    read channel               9610   53.0   75.7  100.0     26      0
    lookup strip              10230   46.5   77.8   94.6     14      0

No gcell is over capacity. The read channel has 26 gcells at 90% or more
(16 in release 2.1) and the lookup strip 14 (none in release 2.1).

Not checked
-----------

* The SRAM clocks are not gated, so their clock energy stays in the
  report as the views charge it.
* Trials T5, T6 and T9 were judged on their tree report, global route or
  clock report alone and were not signed off.
* The power of the other logic is not split by unit, because the routed
  netlist names those cells by number.
