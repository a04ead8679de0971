Release 2.1 runs: the compact outline
=====================================

Release 2.1 builds the RTL of release 2.0 from synthesis to GDS on a die of
25,173.5 um2 (core 138.024 x 172.53 um), against 29,887.5 um2 before, and
signs the layout off under both configurations. T3 was the trial in the
working build folder on 8 threads. S15 was the first whole ``make signoff
SIGNOFF_ARGS=--record`` at the new outline, and it wrote the rows of
``runs/signoff.csv``.

Trial T3: placement and global route
------------------------------------

T3 built commit ``b4c2a99`` (``CORE_WIDTH`` 138.0, placement density
0.62) through global routing. The density follows from the logic region's
rows and the cells the plan puts there (Pinner-OHT specification, section
Outline). Floorplan, placement, clock tree and global route took 44
seconds. The placement report read::

    core  138.024 x 172.530 um, 23813 um2
    cells 7095 um2, macros 7725 um2, utilization 62.2 %
    worst slack max 43.9
    tns max 0.0

so placed WNS at SS is +43.9 ps with scan flops, clock gates, derates and
uncertainty, against the trial target of no worse than 42 ps short of the
period. Release 2.0's trial read +42.4 ps on the larger outline.

The global router ended without overflow::

    Overflow of the first routes: 15055 tracks on 4651 gcell edges
    Overflow: 145 tracks on 134 gcell edges, 3 edges short of tracks.
    Overflow: 5 tracks on 5 gcell edges, 1 edges short of tracks.
    Total          3290077        694076           21.10%             0 /  0 /  0
    Tightest area (106.0, 93.5) (108.3, 95.8) um: 122% of what detailed routing can fill

The tightest area lies at the pins of store bank 2, where the write bus
and the address of column B land on M4. Timing repair at global route
started from -12.8 ps at ``u_store_bank2.u_macro/addr_in[6]`` and ended
with every endpoint inside the 10 ps repair margin.

The congestion map (``make congestion-map``, ``doc/images/congestion.png``)
comes from OpenROAD's global router run again on the DEF of the global
route stage, with the flow's layers and adjustments, so it is that
router's reading of the same placement and not the flow's own. Usage over
capacity by gcell, all layers together::

    region                    tiles   mean    p95    max  >=90%  >100%
    logic region              26040   44.4   64.9   88.9      0      0
    below the west column      2905   44.3   67.6   86.5      0      0
    read channel               9610   53.8   75.7   97.3     16      0
    lookup strip              10230   48.0   77.8   88.6      0      0

The read channel is the busiest region, with 16 gcells at 90% or more,
along the pins of column B. No gcell of the logic region reaches 90%. The
picture colours each gcell from blue (empty) through green and yellow to
red (full), and white above capacity. The macros show red because they
block M1 to M4.

.. image:: ../doc/images/congestion.png
   :width: 400

The class table of the placed layout (``scripts/path_classes --placed``,
ideal clocks, wires estimated from placement)::

    Worst setup slack by class, func at SS
      class          endpoints    worst  buffered  worst path
      hash                 214     46.5         0  u_engine.seed_q[0] to u_intake.u_hash.mix_value[19]
      other               6552     48.2         0  u_engine.err_not_found[1] to u_engine.err_not_found[7]
      allocator           1596     58.8         0  u_engine.alloc_size_q[0] to u_allocator.g_segment[4].map_bits[21]
      port                 334     66.5         0  install_rsp_ready to u_engine.skid_status[3]
      sram_read           1108     73.0         0  u_refcount.u_macro/rd_out[32] to u_engine.u_counts.new_count[13]

Every criterion of the trial held, so the trial went on to detailed
routing unchanged. The placed cells split over the regions as follows
(cells without taps, rows outside the keep-outs)::

    region                       rows um2   cells um2   density
    logic region                    8,295       4,506     0.54
    below the west column             749         189     0.25
    read channel                    3,100       1,106     0.36
    east strip                      2,929       1,221     0.42

The placer put more cells into the east strip and the read channel than
the plan assumed (200 and 630 um2). Of the strip's cells, 409 um2 are the
lookup port's, 275 um2 the engine's and 432 um2 have no module name, and
of the channel's, 563 um2 are the engine's and 110 um2 the intake's. The
logic region and the rows below the west column together hold 0.52 of
their rows rather than the planned 0.56. The rows below the west column stay
sparse, and the reason was not traced.

.. image:: ../doc/images/placed.png
   :width: 400

Detailed routing of the same database took 5 seconds and ended with no
violation (3,503, 714, 238, 69, 43, then 0 from the fifth optimization
pass). The ECO stage found nothing to fix (setup +20.7 ps and hold +13.3 ps
on the flow's own extraction).

S15: the first whole sign-off
-----------------------------

S15 was ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in the working
build folder on ``b4c2a99``, 27 minutes 44 seconds. It gave SIGNOFF PASS
under both configurations in modes ``func`` and ``shift`` at SS, TT and
FF, and ``make signoff: PASS``. The record check wrote 23 figures of each
configuration to ``runs/signoff.csv`` and compared none, so the die and
core area of the compact outline replace release 2.0's rows (29,887.5 and
28,403.6 um2), which stay in its commit.

::

    SIGNOFF PASS pinner_oht_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pinner_oht: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff: PASS

The layout files of ``flow/backend.mk`` changed while S15 ran (the
congestion and drop maps were added), so the scan shift step at the end
of the run found the clock tree stage stale and rebuilt the clock tree,
routing and GDS. The rebuilt DEF has the hash that sign-off recorded, and
the GDS differs only in its date stamp. The release run, from a clean
clone, does not repeat this.

The worst setup path at 833 ps is again ``install_cmd_valid`` into
``u_intake.ready_q``, now at +29.4 ps (+18.1 ps in S13), followed by
``install_rsp_ready`` into the engine's result skid at +29.6 ps. The install
inputs meet 833 ps, so the north strip of port registers (R20-2) was not
built. Hold at FF is +12.8 ps, on a spare flop's scan output into
``u_engine.rehash_data[144]``.

.. list-table:: S15 against release 2.0 (S13)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - S15
     - S13
     - Change
   * - Die
     - 142.344 x 176.85 um, 25,173.5 um2
     - 155.034 x 192.78 um, 29,887.5 um2
     - -15.8%
   * - Core
     - 138.024 x 172.53 um, 23,813.3 um2
     - 150.714 x 188.46 um, 28,403.6 um2
     - -16.2%
   * - Utilization (floorplan check, taps left out)
     - 63.8%
     - 53.4%
     - +10.4 points
   * - ``core_clk`` setup at SS
     - +29.4 ps at 833 ps, +105.4 ps at 909 ps
     - +18.1 ps, +94.1 ps
     - +11.3 ps
   * - Hold at FF
     - +12.8 ps
     - +8.8 ps
     - +4.0 ps
   * - Cells placed (792 spares included)
     - 45,485
     - 45,515
     - -30
   * - Flops
     - 10,580
     - 10,580
     - 0
   * - Hold buffers (``scripts/hold_buffers.py``)
     - 2,937
     - 2,646
     - +291
   * - Standard cell area
     - 7,462 um2
     - 7,438 um2
     - +0.3%
   * - SLVT share
     - 5.50%
     - 5.91%
     - -0.41 points
   * - Wire length
     - 400,623 um
     - 416,634 um
     - -3.8%
   * - Power on the workload
     - 58.47 mW at 1.2 GHz, 55.52 mW at 1.1 GHz
     - 58.48 mW, 55.54 mW
     - -0.0%
   * - Static IR drop, worst rail (estimate)
     - 1.91% (``VDD``, 13.4 mV)
     - 1.90%
     - +0.01 points
   * - ``core_clk`` skew at SS, TT, FF
     - 26.5, 19.4, 17.7 ps
     - 30.0, 28.4, 29.3 ps
     - -3.5 ps at the worst corner
   * - ``core_clk`` insertion delay at SS (mean)
     - 215.7 ps
     - 217.3 ps
     - -1.6 ps
   * - Worst clock path pin slew at SS
     - 59.5 ps
     - 57.8 ps
     - +1.7 ps
   * - Spare cells, farthest site
     - 23.27 um
     - 24.62 um
     - -1.35 um

The shorter outline cut the wire length by 3.8%, and the tree's skew fell
with the smaller die. The extra 291 hold buffers serve paths between
ordinary registers (class other, 490 against 61). Why the denser layout
needs them there was not traced.

The static drop map (``make drop-map``) reads the voltage of every cell
and macro terminal, per region::

    VDD drop in mV by region     S15 mean   p95   worst   S13 mean   p95   worst
    logic region                     0.93  3.33    6.38       0.70  2.81    6.96
    below the west column            1.95  5.38    8.16       1.28  5.12    8.30
    read channel                     1.31  1.93    2.43       1.14  1.85    2.59
    lookup strip                     0.82  1.50    1.89       0.84  1.91    2.92
    u_bucket_bank0                                13.37                    13.30

The denser logic region raises its mean drop by a third, and its worst
point stays below 1% (6.38 mV). The worst point of the die is still at
``u_bucket_bank0`` (13.4 mV, 1.91%), where the macro's added 2 mW enters
the grid, so the drop is set by the macros and not by the denser logic.
``VSS`` reads the same pattern (13.3 mV at the same macro).

The project's checks of S15:

* ``scripts/slvt_share``: 5.50% SLVT of 45,485 cells.
* ``scripts/check_floorplan.py``: core 138.02 x 172.53 um, utilization
  63.8% (window 54% to 67%), pins east 552, north 236, south 37, 3 M7
  bands of 57.32 um holding 896 of 2,224 tracks (40.3%), open in the
  abstract, 16 chains (15 of 689 or 690 core flops and one of 243 fabric
  flops).
* ``scripts/clock_report``: 0 faults; worst clock pin slew 59.5 ps at SS
  against 60 ps.
* ``scripts/compare_timing_model.py``: every figure within 0.7 ps.
* ``scripts/check_views.py``: abstract and GDS of 142.344 x 176.85 um,
  every view read back.
* ``scripts/check_spares.py``: 792 spares in 44 groups, farthest site
  23.27 um from ``spare_g34`` in the read channel.
* ``scripts/check_no_256x256``, the scan shift through all 16 chains and
  the four-state runs of the RTL and the netlist.

The sign-off DRC ran on 54 of the die's 270 windows (64 of 320 in S13) and
found no violation. It found 63,595 markers in 14 rules that the sign-off
command classes as stock, among them 92 ``LIG.LISD.S.7`` markers of the
spare groups' tie cells, which each kit tie cell gives four of on its own
(``make tie-cell-markers``). The 88 tie cells carry 352 on the die.
``GATE.S.1`` (22 markers, near the north edge of the logic region) is among
the stock rules here and did not appear in S13's windows.

S16: the release run
--------------------

S16 was the release run of release 2.1: a clean clone of ``86388a2`` with
an empty build folder, ``make signoff THREADS=8 SIGNOFF_ARGS=--record``,
27 minutes 29 seconds. It rebuilt every stage from synthesis and gave
SIGNOFF PASS under both configurations and ``make signoff: PASS``, with
every project check passing. Its routed DEF, netlists, abstract, Liberty
views and constraints equal those of S15 byte for byte. Its GDS and SPEF
differ only in their date stamps (the GDS in 1,596 bytes of its library
and structure dates, the SPEF in its date line). Its recorded rows equal
the committed ``runs/signoff.csv``, so the clone's work tree stayed clean.

Not checked: the congestion map of the flow's own router, which writes a
report only for gcells over capacity, and the drop under a real bump map.
