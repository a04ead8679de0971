=========================
Pinner-OHT release notes
=========================

Releases
========

Each release stays buildable from its commit: check it out and run ``make
signoff`` with an empty build folder. Release 1.2's patch, change stage
and configuration are in its commit and no longer in the head.

.. list-table:: Releases, their commits and release runs
   :header-rows: 1
   :widths: 10 14 14 62

   * - Release
     - Commit
     - Release run
     - Content
   * - 3.1
     - ``cd24979``
     - S29
     - the flush after a fabric reset mended in both designs, which are
       laid out anew
   * - 3.0.1
     - ``ebfb677``
     - S26
     - release 3.0 with a short README, hold buffer budgets set from the
       routed counts and a smaller picture; layouts unchanged
   * - 3.0
     - ``9677b5b``
     - S25
     - adds the narrow-memory derivative ``pinner_oht_narrow``; the
       product's layout is release 2.4's
   * - 2.4
     - ``06264c6``
     - S23
     - designed SRAM clock arrivals: 97 hold buffers on the SRAM inputs in
       place of 1,970 (``runs/sram_hold_recovery.rst``)
   * - 2.3
     - ``c2a93f9``
     - S21
     - command order rules 2, 3 and 5 narrowed; churn interval from 32.0
       to 11.43 cycles a pair (``runs/churn_at_full_table.rst``)
   * - 2.2
     - ``c9e7bf4``
     - S19
     - register clock gating
   * - 2.1
     - ``86388a2``
     - S16
     - the compact outline, 25,173.5 um2
   * - 2.0
     - ``2c03e81``
     - S14
     - the 1,200 MHz speed grade, on the statement of work's 48% starting
       utilization
   * - 1.2
     - ``ab1ab38``
     - S11
     - revision 2 of the control port, in the metal layers of release 1.1
   * - 1.1
     - ``ff60010``
     - S9
     - spare cells in the base layout
   * - 1.0
     - ``51b24c5``
     - S7
     - the first signed-off block and its hand-off views

Release 3.1
===========

Release 3.1 mends two faults of the flush that a fabric reset could
cause, in the RTL that both designs share, and lays out the product and
the derivative anew. The ports, pin order and positions, outlines, M7
bands, supply straps, budgets, grades and every command's outcome without
a fabric reset are those of release 3.0. Every mask is new, and every
timing model, netlist, SPEF, GDS and hand-off constraint was written
again, so replace every view of release 3.0. Release 3.0.1 (commit
``ebfb677``) stays buildable from its commit.

Flush after a fabric reset
--------------------------

In releases 1.0 to 3.0.1, a fabric reset that dropped the FLUSH request
of a flush that the core had started had two effects:

* The flush completed without loading its seed. The table was empty and
  the counters 0, and the old seed stayed in use.
* A FLUSH written after the reset whose request reached the core in the
  cycle after the cut flush's last step was never answered. STATUS bit 2
  stayed 1, ``install_cmd_ready`` stayed 0, and every later FLUSH write
  got ERROR until a core reset.

In release 3.1 a flush that the core had started always completes and
loads its seed, and a FLUSH accepted after the fabric reset is served by
that flush or by one after it, with the table empty and the new SEED
(Pinner-OHT interface, section Fabric reset alone). With an earlier
release, follow a fabric reset that may have cut a flush with a core
reset, and then flush with the seed that you want.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Where
   * - Every flush loads the captured seed in its last step, and the flush
       sequence returns to idle one cycle later whatever request is
       pending
     - ``rtl/install_engine.v``; specification, section Control port and
       crossings
   * - The order tests ``flush_cut_seed`` and ``flush_after_cut`` and the
       fault copies F8 and F9, in CI at 833 and 909 ps on both designs;
       the order bench runs the derivative's RTL under ``VARIANT=narrow``
     - ``tests/order``, ``make order-flush``; specification, section
       Command order testbench
   * - The SRAM clock hook ends every chained build in a repeater, and a
       bank's cheaper build keeps its latest macro 2 ps inside the late
       FF edge (``SRAM_CLOCK_BANK_EDGE``)
     - ``flow/clock_tree_finish.tcl``, ``flow/narrow/backend_config.mk``;
       specification, section Clock tree
   * - Interface and specification: what reads before STATUS bits 3 and 4
       drop return, STATUS bit 1, the first command word after a core
       reset (edge k+259), the snapshot copies after a fabric reset, when
       the core starts a flush, lookups in every cycle, the result latency
       of a command alone (33 cycles at most), the churn goal at other
       values of ``CONTEXTS``, the ENABLE acknowledge, the clock slew
       limit and the early SRAM clock edge's margin
     - interface, sections Registers, Handshakes, Result stream, Resets
       and Where requests meet; specification, sections Lookup path,
       Sustained rate, Control port and crossings, Design rules and SRAM
       hold budget

Signed off
----------

Release 3.1 is commit ``cd24979``. Run S28, the first whole ``make
signoff SIGNOFF_ARGS=--record`` of release 3.1 (at ``18891fa``, every
thread count 8), signed off both designs of trials T17 and N8 and gave
SIGNOFF PASS under ``pinner_oht_1200``, ``pinner_oht``,
``pinner_oht_narrow_1200`` and ``pinner_oht_narrow`` in modes ``func``
and ``shift`` at SS, TT and FF, with every goal met at both grades, and
``make signoff: PASS`` for the product and the derivative. Its rows
replace release 3.0's in ``runs/signoff.csv``. The release run S29, the
same command from a clean clone of ``18891fa`` with an empty build folder
(92 minutes 15 seconds), rebuilt both designs and gave SIGNOFF PASS under all four
configurations and ``make signoff: PASS`` for both. Its netlists, DEF,
abstracts, Liberty views and constraints equal S28's byte for byte, the
GDS apart from its date records and the SPEF apart from its date line,
and its figures and recorded rows equal S28's but the RTL simulation
time. The commits from ``18891fa`` to ``cd24979`` change records,
documents and the picture only. CI passed in a clean clone on
``cd24979`` (C30, 13 minutes 36 seconds). The record is
``runs/flush_after_fabric_reset.rst``.

.. list-table:: Release 3.1 (S28) against release 3.0 (S25), 833 ps unless a grade is named
   :header-rows: 1

   * - Figure
     - Product, 3.1
     - Product, 3.0
     - Derivative, 3.1
     - Derivative, 3.0
   * - Setup at SS, 833 ps and 909 ps
     - +43.9, +119.9 ps
     - +30.5, +106.5 ps
     - +30.7, +106.7 ps
     - +23.8, +99.8 ps
   * - Hold at FF
     - +11.9 ps
     - +11.7 ps
     - +10.5 ps
     - +9.4 ps
   * - Standard-cell power at 1.2 GHz and 1.1 GHz (goals 10.0 and 9.2 mW)
     - 9.62, 8.83 mW
     - 9.57, 8.79 mW
     - 9.96, 9.15 mW
     - 9.98, 9.17 mW
   * - Power at 1.2 GHz (SRAMs)
     - 55.54 mW (45.92 mW)
     - 55.49 mW (45.93 mW)
     - 106.21 mW (96.25 mW)
     - 106.23 mW (96.25 mW)
   * - Standard cell area, cells placed
     - 7,356.8 um2, 43,683
     - 7,423.4 um2, 44,675
     - 7,368.1 um2, 43,979
     - 7,411.2 um2, 44,443
   * - Hold buffers on SRAM inputs, all
     - 66, 1,628
     - 97, 2,177
     - 132, 1,597
     - 189, 1,734
   * - ``core_clk`` insertion delay at SS (mean), skew at SS
     - 246.3 ps, 30.0 ps
     - 224.3 ps, 27.0 ps
     - 231.1 ps, 26.1 ps
     - 228.8 ps, 25.7 ps
   * - Worst clock path pin slew at SS
     - 58.6 ps (a leaf buffer's input)
     - 49.4 ps
     - 53.2 ps (store bank 1's repeater)
     - 52.8 ps
   * - SRAM clock pins, least margin to a window edge
     - 3.3 ps (store bank 0 at FF)
     - 1.6 ps (refcount at SS)
     - 3.5 ps (store bank 1 at FF)
     - 0.3 ps (store bank 0 at FF)
   * - SLVT share, static IR drop
     - 6.12%, 1.88%
     - 5.01%, 1.89%
     - 8.67%, 1.34%
     - 6.52%, 1.34%
   * - Coverage (lines, branches), mutants (all, control)
     - 99.9%, 98.2%; 86.7%, 85.0%
     - 99.9%, 98.0%; 86.7%, 85.0%
     - 99.9%, 98.2%; 86.7%, 85.0%
     - 99.9%, 98.0%; 90.0%, 85.0%

The worst setup path of the product is now an SRAM read, from the
refcount macro into the count update, and its figure is an estimate. The
product's ``core_clk`` tree has 22 ps more insertion delay at SS than
release 3.0's, 3.7 ps under the 250 ps target, and its worst clock path
pin slew (58.6 ps at the input of ``clkbuf_leaf_0__11226_``) misses the
tree builder's 50 ps aim and keeps 1.4 ps to the 60 ps limit. Hold
buffers are the project's count (``make hold-budget``), and the budget
lines stay as release 3.0.1 set them from release 3.0's layouts.

Targets and results of the derivative
-------------------------------------

Figures come from run S28 (``pinner_oht_narrow_1200`` at 833 ps and
``pinner_oht_narrow`` at 909 ps, one layout). SRAM timing, power and drop
rest on the macros' typical-only views and are estimates.

.. list-table:: Targets and results of the derivative (S28)
   :header-rows: 1

   * - Target
     - Limit
     - 1,200 MHz (833 ps)
     - 1,100 MHz (909 ps)
   * - Sign-off
     - SIGNOFF PASS, ``func`` and ``shift``, SS, TT and FF
     - PASS
     - PASS
   * - ``core_clk`` setup at SS (func)
     - 30 ps uncertainty, 5% OCV
     - +30.7 ps (refcount read), port class +32.0 ps
     - +106.7 ps
   * - Hold at FF (both modes)
     - 8 ps uncertainty
     - +10.5 ps
     - +10.5 ps
   * - Scan shift (10 ns)
     - met
     - shift setup +4.72 ns at SS
     - same layout
   * - Churn interval (``bench_churn_interval_cycles``)
     - 16 cycles at most
     - 11.43 cycles
     - 11.08 cycles
   * - Standard-cell power on the workload (``stdcell_power_mw``)
     - 10.0 mW and 9.2 mW at most
     - 9.96 mW
     - 9.15 mW
   * - Standard cell area (``cell_area_um2``)
     - 7,520 um2 at most
     - 7,368.1 um2
     - same layout
   * - Outline (``die_area_um2`` goal)
     - 27,500 um2 at most, east edge long, aspect 1.25
     - core 144.396 x 180.36 um, die 148.716 x 184.68 um (27,464.9 um2)
     - same layout
   * - Lookup latency, lookups per 1,000 cycles
     - 5 cycles at most, 1,000 at least
     - 4, 1,000
     - 4, 1,000
   * - Lookups per microsecond
     - 1,200 at least (speed grade)
     - 1,200.5
     - 1,100
   * - Install interval x contexts
     - 32 at most
     - 4.08 x 6 = 24.48
     - 4.04 x 6 = 24.24
   * - Macros
     - 22 ``fakeram7_256x32``, no other
     - 22, no other (``scripts/check_macro_set`` on the netlists, DEF and GDS)
     - same layout
   * - Static IR drop per rail, 1 mW a macro
     - 2.5%
     - 1.34% (estimate)
     - 1.26%
   * - SLVT share
     - 25% of cells at most
     - 8.67% of 43,979 cells
     - same layout
   * - M7 for the top level
     - a third of the tracks
     - 926 of 2,324 (39.8%), open in the abstract
     - same layout
   * - Clock skew, ``core_clk``
     - 40 ps at every corner
     - 26.1 ps at SS, 19.8 ps at TT, 21.9 ps at FF
     - same layout
   * - Clock insertion delay, ``core_clk`` at SS
     - 250 ps
     - 231.1 ps
     - same layout
   * - Clock path slew, every tree pin, every corner
     - 60 ps
     - 53.2 ps at SS (store bank 1's repeater)
     - same layout
   * - SRAM clock pins (``make sram-windows``)
     - within their windows at SS and FF
     - all 22, 3.5 ps or more inside
     - same layout
   * - Hold buffers (``make hold-budget``)
     - 210 on SRAM inputs, 2,340 in all
     - 132, 1,597
     - same layout
   * - Timing model against flat timing at the ports
     - 10 ps
     - within 2.6 ps at every corner
     - ..
   * - Spare cells
     - every site within 26 um of a group
     - 828 in 46 groups, farthest site 24.41 um
     - same layout
   * - Scan, four-state, floorplan and spare checks
     - pass
     - pass
     - same layout
   * - Coverage (lines, branches)
     - 90%
     - 99.9%, 98.2%
     - ..
   * - DRC, LVS, routing
     - clean
     - clean: 0 violations; 67,142 markers of stock rules in the sampled windows
     - same layout

What stays open
---------------

* The product's clock tree misses its 50 ps slew aim at one leaf buffer
  (58.6 ps at SS) and comes within 3.7 ps of the 250 ps insertion target.
  No cause was looked for in this release.
* The hold buffer budget lines were not derived again from release 3.1's
  layouts, which take fewer buffers, so they allow more than the rule of
  section Hold buffer budget would give.
* The items of release 3.0 and 3.0.1 stay open, but for store bank 0's
  window margin in the derivative, which is now 10.3 ps.

Release 3.0.1
=============

Release 3.0.1 is release 3.0 with the hand-off documents reordered for a
chip team, the hold buffer budgets of both designs set from the routed
counts, and a smaller layout picture. Nothing in the RTL, the constraints,
the flow or the layouts changes: both designs' netlists, DEF, views and
GDS are release 3.0's.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Where
   * - The README keeps what the block is, one picture, the product's
       targets against results, the status, a few rows of the derivative,
       the main commands and the documents
     - ``README.md``
   * - The derivative against the product, its SRAM clock arrivals and
       its full table of targets and results, the two designs and their
       configurations, and the pictures of the derivative and of both
       designs' global-route congestion
     - this document, release 3.0
   * - Release 2.4 against release 2.3, with every row that the README
       gave
     - this document, release 2.4
   * - The earlier releases with their commits and release runs
     - this document, Releases
   * - Power by part of both designs and power by unit of the product
     - integration notes, section Power draw
   * - The folders of the repository
     - integration notes, section Repository
   * - What ``make ci`` runs
     - ``make help``
   * - Hold buffer budget lines: product 110 on the SRAM inputs and 2,780
       in all (were 430 and 3,000), derivative 210 and 2,340 (were 400
       and 3,000)
     - ``flow/hold_buffer_budget.cfg``, ``flow/narrow/hold_buffer_budget.cfg``;
       specification, section Hold buffer budget
   * - The routed picture drawn 600 pixels wide and reduced to 128
       colours (143 KB and 157 KB, from 1.05 MB and 1.16 MB), from the
       same routed DEF
     - ``make routed-picture`` (``ROUTED_PICTURE_WIDTH``,
       ``PICTURE_COLOURS``), ``scripts/png_palette.py``

Hold buffer budget
------------------

Each line is the highest count of a routed layout on the released settings
plus the spread of that class over placements of one netlist, rounded up
to the next ten. The one spread measured is the product's, over trial T15
(the layout of S22), P1 and P2: 84 to 97 SRAM buffers (13) and 1,574 to
2,177 in all (603), most of it the other class, 141 to 627. The derivative
has one routed layout on its released settings (N6, the layout of S24 and
S25: 189 and 1,734) and takes the product's spread.

.. list-table:: Hold buffer budget
   :header-rows: 1

   * - Design
     - SRAM inputs: counted, budget
     - All: counted, budget
   * - Product (S22, S24, S25)
     - 97, 110 (was 430)
     - 2,177, 2,780 (was 3,000)
   * - Derivative (S24, S25)
     - 189, 210 (was 400)
     - 1,734, 2,340 (was 3,000)

Release 2.3's layout (1,970 SRAM buffers, 3,684 in all, run S20), whose
SRAM clocks sat on the register mean, is over both product lines, and the
derivative's trial N4 (241 SRAM buffers, on its SRAM clock targets before
run W2) is over its SRAM line; the other routed trials in the run records
are within. ``make hold-budget`` passes on both designs' released layouts
(those of S24, equal to S25's) with the new lines, and ``make
hold-budget-bad`` still fails on both lines of both designs.

Signed off
----------

Release 3.0.1 is commit ``ebfb677``. Its release run S26, ``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` (every thread count 8, as in S25) from a
clean clone with an empty build folder, 66 minutes 47 seconds, rebuilt
both designs from synthesis and gave SIGNOFF PASS under
``pinner_oht_1200``, ``pinner_oht``, ``pinner_oht_narrow_1200`` and
``pinner_oht_narrow`` in modes ``func`` and ``shift`` at SS, TT and FF,
and ``make signoff: PASS`` for the product and the derivative, with the
new budget lines (97 of 110 and 2,177 of 2,780; 189 of 210 and 1,734 of
2,340). Its netlists, DEF, abstracts, Liberty views and constraints equal
release 3.0's run S25 byte for byte, the GDS and SPEF apart from their
date stamps; every figure of its four reports equals S25's but the RTL
simulation time, and its recorded rows leave ``runs/signoff.csv``
unchanged. CI passed in a clean clone on ``ebfb677`` (C27, 10 minutes 38
seconds). The record is ``runs/narrow_derivative.rst``.

What stays open
---------------

* The hold buffers outside the SRAM class move by hundreds between
  placements of one netlist (the other class 141 to 627), so the total
  lines sit 603 buffers above the highest count, and they catch a
  regression of that size or larger.
* The spread rests on three placements of the product. No second
  placement of the derivative was routed, so its lines borrow the
  product's spread; its SRAM class (22 macros) may spread more.
* The items of release 3.0 stay open.

Release 3.0
===========

Release 3.0 adds the narrow-memory derivative ``pinner_oht_narrow``, the
block built from the same RTL but for its two SRAM wrappers, with 22
``fakeram7_256x32`` macros, for a chip whose memory release offers the
256-word shape only up to 32 bits wide. The function, the ports, their
sides and order, the aspect, both grades and every goal stay as they are.
The product's layout is release 2.4's and is built beside the derivative
(``make signoff`` builds and signs off both). Release 2.4 (commit
``06264c6``) stays buildable from its commit.

.. list-table:: The two designs
   :header-rows: 1

   * - Design
     - Memories
     - Die
     - Sign-off configurations
   * - Product (release 2.4's layout)
     - four ``fakeram_256x128`` template banks, two ``fakeram_256x64`` bucket banks, one ``fakeram_256x64`` count bank
     - 142.344 x 176.85 um (25,173.5 um2)
     - ``pinner_oht_1200`` (833 ps), ``pinner_oht`` (909 ps)
   * - Derivative ``pinner_oht_narrow``
     - 22 ``fakeram7_256x32``: four a template bank, two a bucket or count bank
     - 148.716 x 184.68 um (27,464.9 um2)
     - ``pinner_oht_narrow_1200`` (833 ps), ``pinner_oht_narrow`` (909 ps)

.. list-table:: Configurations by grade
   :header-rows: 1

   * - Grade
     - ``core_clk``
     - Product
     - Derivative
     - Lookups per microsecond
   * - 1,200 MHz (speed grade)
     - 833 ps
     - ``signoff/pinner_oht_1200.toml``
     - ``signoff/pinner_oht_narrow_1200.toml``
     - 1,200
   * - 1,100 MHz (mission)
     - 909 ps
     - ``signoff/pinner_oht.toml``
     - ``signoff/pinner_oht_narrow.toml``
     - 1,100

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Change
     - Where
   * - Two locked limits files of the derivative, equal to the product's
       but for 1 mW of IR power a ``fakeram7_256x32`` and a die goal of
       at most 27,500 um2
     - ``signoff/pinner_oht_narrow_1200.limits.toml``,
       ``signoff/pinner_oht_narrow.limits.toml``
   * - The derivative's wrappers (four macros a store bank, two a bucket
       or count bank, split by width), the model of the new macro, its
       design files and sign-off configurations
     - ``rtl/narrow``, ``tb/models/fakeram7_256x32.v``, ``designs/``,
       ``signoff/pinner_oht_narrow*.toml``
   * - ``VARIANT=narrow`` builds the derivative in ``build/narrow`` from
       ``flow/narrow``; its platform copy keeps ``fakeram7_256x32`` alone
       of the kit's memories
     - ``Makefile``, ``flow/make_platform.sh``, ``tools/``
   * - The derivative's outline, columns, pair orientations, channels,
       rooms, M7 bands, M7 strap offset, spare regions and repair margins
     - ``flow/narrow``; specification, section Narrow-memory derivative
   * - The SRAM clock hook builds a bank from one copy with a repeater a
       macro; the derivative's targets and windows come from its own
       measurement (run W2)
     - ``flow/clock_tree_finish.tcl``, ``flow/narrow/sram_clock.cfg``
   * - Shared layout scripts take the column plan, spare plan, SRAM count,
       band count and M7 strap offset from the settings, and the report
       and check scripts find the macros by query. The product's
       netlists, DEF, views and GDS are unchanged (runs V1, V2, S24)
     - ``flow/``, ``scripts/``
   * - New checks: the narrow wrapper check, the macro set check, the
       derivative's floorplan, spare, window and hold budget checks, each
       with a bad case
     - ``tests/wrappers``, ``scripts/check_macro_set``,
       ``scripts/check_floorplan.py``, ``scripts/check_spares.py``,
       ``make wrapper-check-bad macro-set-bad check-floorplan-narrow-bad``
   * - CI adds the derivative's bench and coverage, the wrapper check, its
       flow through global placement with the macro set, equivalence,
       early sign-off and floorplan checks
     - ``make ci-narrow``

Signed off
----------

Release 3.0 is commit ``9677b5b``. Run S24, the first whole ``make signoff
SIGNOFF_ARGS=--record`` of release 3.0 (at ``bc14ae3``), rebuilt both
designs from synthesis and gave SIGNOFF PASS under ``pinner_oht_1200``,
``pinner_oht``, ``pinner_oht_narrow_1200`` and ``pinner_oht_narrow`` in
modes ``func`` and ``shift`` at SS, TT and FF, with every goal met at both
grades, and ``make signoff: PASS`` for the product and the derivative.
The product's synthesized netlist, routed DEF and netlist, abstract,
Liberty views, netlists and constraints equal release 2.4's (run S22)
byte for byte, the GDS and SPEF apart from their date stamps, and its
figures and rows equal S22's. The derivative's rows join them in
``runs/signoff.csv``. The release run S25, the same command from a clean clone of ``9677b5b`` with an empty build folder (73 minutes 52 seconds), rebuilt both designs and gave SIGNOFF PASS under all four configurations and ``make signoff: PASS`` for both; its netlists, DEF, views and figures equal S24's (the GDS and SPEF apart from their date stamps, the figures apart from the RTL simulation time), and its recorded rows equal the committed ones. The commits after ``9677b5b`` change documents, run records and make help text only. CI passed in a clean clone on
``385fc79`` (C24) and on ``9677b5b`` (C25). The record is ``runs/narrow_derivative.rst``.

.. list-table:: The derivative against the product (S24, 833 ps unless a grade is named)
   :header-rows: 1

   * - Figure
     - Derivative (S24)
     - Product (S24 = S22)
   * - Die (goal at most 27,500 and 25,200 um2)
     - 148.716 x 184.68 um, 27,464.9 um2
     - 142.344 x 176.85 um, 25,173.5 um2
   * - Utilization (floorplan check, taps left out)
     - 58.1%
     - 63.6%
   * - Cells synthesized, placed
     - 37,747, 44,443 (828 spare cells in 46 groups)
     - 37,633, 44,675 (792 in 44)
   * - Standard cell area (goal at most 7,520 um2)
     - 7,411.2 um2
     - 7,423.4 um2
   * - Hold buffers, all
     - 1,734
     - 2,177
   * - Hold buffers on SRAM inputs
     - 189
     - 97
   * - Hold buffers on scan, port, other, crossing paths
     - 842, 527, 176, 0
     - 896, 556, 627, 1
   * - Setup at SS, port class (worst of the block)
     - +23.8 ps (``install_rsp_ready``)
     - +30.5 ps (``install_cmd_last``)
   * - Setup at SS, hash, SRAM read paths
     - +34.3 ps, +38.1 ps
     - +38.3 ps, +36.2 ps
   * - Setup at SS, port and other registers into SRAM pins
     - +103.9 ps, +302.9 ps
     - +88.6 ps, +234.2 ps
   * - Setup at 909 ps
     - +99.8 ps
     - +106.5 ps
   * - Hold at FF, scan class (worst of the block)
     - +9.4 ps
     - +11.7 ps
   * - Hold at FF, port, into SRAM pins, other registers
     - +12.2, +13.6, +18.4 ps
     - +15.3, +19.2, +18.0 ps
   * - Hold repair margin, setup repair margin
     - 10 ps, 10 ps
     - 15 ps, 20 ps
   * - Standard-cell power at 1.2 GHz, 1.1 GHz (goals 10.0 and 9.2 mW)
     - 9.98 mW, 9.17 mW
     - 9.57 mW, 8.79 mW
   * - Power at 1.2 GHz (SRAMs)
     - 106.23 mW (96.25 mW)
     - 55.49 mW (45.93 mW)
   * - ``core_clk`` insertion delay at SS (mean)
     - 228.8 ps
     - 224.3 ps
   * - ``core_clk`` skew at SS, TT, FF
     - 25.7, 21.8, 22.4 ps
     - 27.0, 23.6, 22.9 ps
   * - Port register skew at SS
     - 13.6 ps
     - 13.7 ps
   * - Worst clock path pin slew at SS
     - 52.8 ps (store bank 0's repeater)
     - 49.4 ps
   * - Tree buffers (with the SRAM copies, chains and repeaters)
     - 1,268 (33 at the SRAMs)
     - 1,182 (17)
   * - SLVT share
     - 6.52%
     - 5.01%
   * - Static IR drop (worst rail)
     - 1.34%
     - 1.89%
   * - M7 for the top level
     - four bands, 59.32 um (39.9%)
     - three bands, 57.32 um (40.3%)
   * - Wire length
     - 421,816 um
     - 421,063 um
   * - Coverage (lines, branches), mutants (all, control)
     - 99.9%, 98.0%; 90.0%, 85.0%
     - 99.9%, 98.0%; 86.7%, 85.0%

Hold buffers are the project's count on the routed netlist (``make
hold-budget``) and slack by path class comes from ``scripts/path_classes``
on the sign-off parasitics. The derivative's SRAM power is that of the
``fakeram7_256x32`` view, which charges each of the 22 macros more clock
energy than the product's views charge the seven; it is an estimate, as
every SRAM figure is.

.. list-table:: SRAM clock arrivals of the derivative in S24 (equal in S25), ps from the mean clock arrival of the core_clk registers
   :header-rows: 1

   * - Bank
     - FF, S24
     - FF window, target
     - SS, S24
     - SS window
   * - Bucket bank 0
     - -28.3 to -28.2
     - -50 to -20, -26
     - -49.9
     - -100 to -29
   * - Bucket bank 1
     - -28.4
     - -50 to -20, -26
     - -44.3
     - -100 to -29
   * - Count bank
     - -28.7
     - -50 to -20, -34
     - -47.3
     - -100 to -29
   * - Store bank 0
     - -20.8 to -20.3
     - -50 to -20, -26
     - -30.3 to -29.8
     - -100 to -29
   * - Store bank 1
     - -32.8 to -32.2
     - -50 to -20, -26
     - -49.2 to -48.5
     - -100 to -29
   * - Store bank 2
     - -28.9 to -28.4
     - -50 to -20, -26
     - -42.3 to -41.7
     - -100 to -29
   * - Store bank 3
     - -30.8 to -28.7
     - -50 to -20, -26
     - -53.4 to -51.2
     - -100 to -29

Each bank's macros arrive together (``make VARIANT=narrow sram-windows``).
Store bank 0 lies 0.3 ps inside its late FF edge and 0.8 ps inside its
late SS edge: its hook kept 6 ps of its aim for smaller buffers, since the
derivative's standard cells have 0.02 mW of margin to the power goal at
1.2 GHz.

Targets and results of the derivative
-------------------------------------

Figures come from run S24 (``pinner_oht_narrow_1200`` at 833 ps and
``pinner_oht_narrow`` at 909 ps, one layout), which S25 repeated. SRAM
timing, power and drop rest on the macros' typical-only views and are
estimates. The hold buffer limit is release 3.0's budget; release 3.0.1
sets 210 and 2,340.

.. list-table:: Targets and results of the derivative (S24)
   :header-rows: 1

   * - Target
     - Limit
     - 1,200 MHz (833 ps)
     - 1,100 MHz (909 ps)
   * - Sign-off
     - SIGNOFF PASS, ``func`` and ``shift``, SS, TT and FF
     - PASS
     - PASS
   * - ``core_clk`` setup at SS (func)
     - 30 ps uncertainty, 5% OCV
     - +23.8 ps
     - +99.8 ps
   * - Hold at FF (both modes)
     - 8 ps uncertainty
     - +9.4 ps
     - +9.4 ps
   * - Scan shift (10 ns)
     - met
     - shift setup +4.70 ns at SS
     - same layout
   * - Churn interval (``bench_churn_interval_cycles``)
     - 16 cycles at most
     - 11.43 cycles
     - 11.08 cycles
   * - Standard-cell power on the workload (``stdcell_power_mw``)
     - 10.0 mW and 9.2 mW at most
     - 9.98 mW
     - 9.17 mW
   * - Standard cell area (``cell_area_um2``)
     - 7,520 um2 at most
     - 7,411.2 um2
     - same layout
   * - Outline (``die_area_um2`` goal)
     - 27,500 um2 at most, east edge long, aspect 1.25
     - core 144.396 x 180.36 um, die 148.716 x 184.68 um (27,464.9 um2)
     - same layout
   * - Lookup latency, lookups per 1,000 cycles
     - 5 cycles at most, 1,000 at least
     - 4, 1,000
     - 4, 1,000
   * - Lookups per microsecond
     - 1,200 at least (speed grade)
     - 1,200.5
     - 1,100
   * - Install interval x contexts
     - 32 at most
     - 4.08 x 6 = 24.48
     - 4.04 x 6 = 24.24
   * - Macros
     - 22 ``fakeram7_256x32``, no other
     - 22, no other (``scripts/check_macro_set`` on the netlists, DEF and GDS)
     - same layout
   * - Static IR drop per rail, 1 mW a macro
     - 2.5%
     - 1.34% (estimate)
     - 1.26%
   * - SLVT share
     - 25% of cells at most
     - 6.52%
     - same layout
   * - M7 for the top level
     - a third of the tracks
     - 926 of 2,324 (39.8%), open in the abstract
     - same layout
   * - Clock skew, ``core_clk``
     - 40 ps at every corner
     - 25.7 ps at SS, 21.8 ps at TT, 22.4 ps at FF
     - same layout
   * - Clock insertion delay, ``core_clk`` at SS
     - 250 ps
     - 228.8 ps
     - same layout
   * - Clock path slew, every tree pin, every corner
     - 60 ps
     - 52.8 ps at SS
     - same layout
   * - SRAM clock pins (``make sram-windows``)
     - within their windows at SS and FF
     - all 22
     - same layout
   * - Hold buffers (``make hold-budget``)
     - 400 on SRAM inputs, 3,000 in all
     - 189, 1,734
     - same layout
   * - Timing model against flat timing at the ports
     - 10 ps
     - within 2.0 ps at every corner
     - ..
   * - Spare cells
     - every site within 26 um of a group
     - 828 in 46 groups, farthest site 24.41 um
     - same layout
   * - Scan, four-state, floorplan and spare checks
     - pass
     - pass
     - same layout
   * - Coverage (lines, branches)
     - 90%
     - 99.9%, 98.0%
     - ..
   * - DRC, LVS, routing
     - clean
     - clean: 0 violations; 68,861 markers of stock rules in the sampled windows
     - same layout

Pictures
--------

Each picture is drawn by its ``make`` target from the layout of the run
named; ``VARIANT=narrow`` draws the derivative's.

.. image:: images/narrow/routed.png
   :alt: Routed layout of pinner_oht_narrow, run S24

The derivative's routed layout (S24, ``make VARIANT=narrow
routed-picture``). The count pair faces the bucket column across a 6 um
channel in the middle of the west side, and each store column holds two
banks back to back.

.. image:: images/narrow/congestion.png
   :alt: Global-route congestion of pinner_oht_narrow, run S24

.. image:: images/congestion.png
   :alt: Global-route congestion of pinner_oht, run S22

Global-route congestion of the derivative's placement (S24, above) and of
the product's (S22, below), by ``make congestion-map``.

.. image:: images/narrow/spares.png
   :alt: Routed layout of pinner_oht_narrow with its spare cells marked, run S24

The derivative's spare cells (S24, ``make VARIANT=narrow
spares-picture``); the product's are in the integration notes, section
Spare cells.

What stays open
---------------

* The derivative's standard cells are within 0.02 mW of the power goal at
  1.2 GHz (9.98 against 10.0 mW) and within 0.03 mW (9.17 against 9.2 mW) at 1.1 GHz. The 22 SRAM
  clock pins alone draw 0.33 mW; the repair margins of 10 ps and the late
  SRAM targets were needed to meet the goal (trials N1 and N3 to N6).
* Store bank 0 lies 0.3 ps inside its late FF edge and 0.8 ps inside its
  late SS edge. Its hook spends part of its aim on smaller buffers for
  power. A layout that moves by a ps there fails the window check.
* The plan asked that the fan-out of the store addresses, ``ce_in`` and
  ``we_in`` to four macros add no stage on the lookup side. The repair
  drives one pair of a bank through a buffer on part of those nets; no
  window is bound by them (+116.3 ps or more at SS in run W2, +103.9 ps
  in S24), but the
  driver is not sized or cloned as the plan asked.
* The region densities of the derivative were taken on its first
  placement of the final arrangement (N3), not computed before the first
  trial. The M7 bands keep to the columns and their halos, not to the pin
  rooms as the plan wrote, because the bucket column dropped 3.6% with the
  rooms inside (N1).
* The derivative's hook shifts to the routed reading come from one trial
  (N6) and range 1.7 ps later to 4.5 ps earlier at FF and 3.4 to 14.4 ps
  later at SS.
* Every SRAM figure of the derivative rests on the typical-only view of
  ``fakeram7_256x32``, whose power per macro is larger than the product's
  views give; the derivative's SRAM power (96.25 mW at 1.2 GHz) is an
  estimate.
* The items of release 2.4 below stay open for both designs.

Release 2.4
===========

Release 2.4 is release 2.3 with the clock arrivals around the seven SRAMs
designed, so that their inputs take fewer hold buffers. The RTL, the
synthesized netlist, the function, the ports and pin order, the outline,
the floorplan, the memories, the clock gates and the two grades (833 ps
and 909 ps) are those of release 2.3. The clock tree, hold repair,
legalization and routing changed, so every mask is new. Release 2.3
(commit ``c2a93f9``) stays buildable from its commit.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Change
     - Where
   * - Goal ``cell_area_um2`` of at most 7,520 um2 in both locked limits
       files
     - ``signoff/pinner_oht_1200.limits.toml``,
       ``signoff/pinner_oht.limits.toml``
   * - Each SRAM's target clock arrival at FF and its windows at SS and
       FF, derived from the measurement of release 2.3
     - ``flow/sram_clock.cfg``; specification, section SRAM hold budget
   * - The SRAM clock hook builds each macro to its target: it climbs the
       macro's free branch, tries the copy's size, a chain at the pin and
       the repeater's size, reads SS and FF apart and aims off by the
       measured shift to the routed reading
     - ``flow/clock_tree_finish.tcl``, ``flow/backend_config.mk``;
       specification, section Clock tree
   * - Setup repair margin 20 ps in place of 10
     - ``flow/backend_config.mk``
   * - The SRAM window measurement: paths into and out of the SRAMs with
       and without their hold buffers, the clock arrivals around each
       macro, windows and the buffers each offset leaves
     - ``scripts/sram_windows``, ``scripts/sram_windows.tcl``
   * - Two project checks in ``make signoff``: the SRAM clock window check
       and the hold buffer budget, each with a bad input that must fail
     - ``scripts/check_sram_windows``, ``scripts/hold_buffers.py``
       (``--budget``), ``flow/hold_buffer_budget.cfg``, ``make
       sram-windows``, ``make hold-budget`` and their ``-bad`` targets

Signed off
----------

Release 2.4 is commit ``06264c6``. Run S22, the first whole ``make signoff
SIGNOFF_ARGS=--record`` of release 2.4, rebuilt every stage from
synthesis, whose netlist equals release 2.3's byte for byte, and gave
SIGNOFF PASS under both configurations in modes ``func`` and ``shift`` at
SS, TT and FF, with the ``cell_area_um2``, churn and ``stdcell_power_mw``
goals met at both grades. Every project check passed: the SRAM clock
window check (every macro within its windows at SS and FF), the hold
buffer budget (97 of 430 on the SRAM inputs, 2,177 of 3,000 in all),
clock slew at every tree pin and corner, scan shift through all 16
chains, the four-state runs, floorplan and M7 bands, SLVT share, no
256x256 macro, the spare check, the timing model against flat timing
(within 0.5 ps) and the read-back of every view. S22's rows replace
release 2.3's in ``runs/signoff.csv``. The release run S23, from a
clean clone of ``06264c6`` with an empty build folder, gave the same
layout, netlists, views and figures (the GDS and SPEF apart from their
date stamps), SIGNOFF PASS under both configurations and ``make signoff:
PASS``, and recorded rows equal to S22's. CI passed in a clean clone on
``06264c6`` (C21). The commits after ``06264c6`` change documents, run
records and the bad case of the hold buffer budget (``make
hold-budget-bad``, whose SRAM budget of 100 no longer lay under the SRAM
class of 97) only. The record is ``runs/sram_hold_recovery.rst``.

.. list-table:: Release 2.4 against release 2.3
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 2.4 (S22)
     - 2.3 (S20)
     - Change
   * - Standard cell area
     - 7,423.4 um2
     - 7,566.95 um2
     - -143.5 um2 (-1.9%)
   * - Hold buffers, all
     - 2,177 (175.8 um2)
     - 3,684 (312.1 um2)
     - -1,507
   * - Hold buffers on SRAM inputs
     - 97
     - 1,970
     - -1,873
   * - Hold buffers on scan inputs
     - 896
     - 864
     - +32
   * - Hold buffers on port paths
     - 556
     - 491
     - +65
   * - Hold buffers on other registers
     - 627
     - 358
     - +269
   * - Hold buffers on crossings
     - 1
     - 1
     - 0
   * - Cells placed
     - 44,675
     - 46,127
     - -1,452
   * - Setup at SS, port class (worst path of the block, ``install_cmd_last`` to ``u_intake.word_last``)
     - +30.5 ps
     - +21.2 ps
     - +9.3 ps
   * - Setup at SS, SRAM read paths
     - +36.2 ps
     - +35.2 ps
     - +1.0 ps
   * - Setup at SS, hash
     - +38.3 ps
     - +39.5 ps
     - -1.2 ps
   * - Setup at SS, port registers into SRAM pins
     - +88.6 ps
     - +109.1 ps
     - -20.5 ps
   * - Setup at SS, other registers into SRAM pins
     - +234.2 ps
     - +273.8 ps
     - -39.6 ps
   * - Setup at 909 ps
     - +106.5 ps
     - +97.2 ps
     - +9.3 ps
   * - Hold at FF, scan class (worst path of the block)
     - +11.7 ps
     - +13.9 ps
     - -2.2 ps
   * - Hold at FF, port class
     - +15.3 ps
     - +15.1 ps
     - +0.2 ps
   * - Hold at FF, other registers
     - +18.0 ps
     - +19.2 ps
     - -1.2 ps
   * - Hold at FF, into SRAM pins
     - +19.2 ps
     - +20.6 ps
     - -1.4 ps
   * - SRAM clock pins from the register mean at SS
     - -81.4 to -49.6 ps
     - -18.7 to +14.8 ps
     - ..
   * - SRAM clock pins from the register mean at FF
     - -45.1 to -26.0 ps
     - -4.2 to +16.1 ps
     - ..
   * - Standard-cell power at 1.2 GHz, 1.1 GHz
     - 9.57 mW, 8.79 mW
     - 9.53 mW, 8.76 mW
     - +0.4%
   * - Power at 1.2 GHz, 1.1 GHz
     - 55.49 mW, 52.79 mW
     - 55.46 mW, 52.77 mW
     - +0.05%
   * - ``core_clk`` insertion delay at SS (mean)
     - 224.3 ps
     - 220.8 ps
     - +3.5 ps
   * - ``core_clk`` skew at SS, TT, FF
     - 27.0, 23.6, 22.9 ps
     - 25.3, 22.2, 23.3 ps
     - +1.7 ps at SS
   * - Port register skew at SS
     - 13.7 ps
     - 13.5 ps
     - +0.2 ps
   * - Worst clock path pin slew at SS
     - 49.4 ps (store bank 1's repeater)
     - 53.2 ps
     - -3.8 ps
   * - Tree buffers (with the SRAM hooks' copies, chains and repeaters)
     - 1,182
     - 1,172
     - +10
   * - SLVT share
     - 5.01%
     - 4.08%
     - +0.93 points
   * - Utilization (floorplan check)
     - 63.6%
     - 64.2%
     - -0.6 points
   * - Static IR drop (worst rail)
     - 1.89%
     - 1.88%
     - +0.01 points
   * - Wire length
     - 421,063 um
     - 421,614 um
     - -0.1%
   * - Clock gates
     - 131 (44 spare gates apart)
     - 131
     - 0
   * - DRC markers of stock rules in the 54 sampled windows (no violation)
     - 64,957
     - 65,601
     - -644

Hold buffers are the project's count on the routed netlist (``make
hold-budget``), each buffer in the first class of the endpoints it serves;
slack by path class comes from ``scripts/path_classes`` on the sign-off
parasitics (func, 833 ps).

What stays open
---------------

* The windows rest on the SRAM views, which are typical-only with the
  same 50 ps hold and 218 ps access at every corner, as every SRAM figure
  does.
* The hook misses its target where every trial near it breaks the 50 ps
  slew aim on the long wire from an upper level (store bank 3 at -45.1 ps
  at FF against -35 in S22, 4.9 ps inside its window). A repeater halfway
  along that wire is not built.
* The refcount macro's SS window is 32 ps wide and S22 sits 1.6 ps inside
  its late edge (-69.6 against -68 ps): its read paths into the count
  update bound it.
* The shifts between the hook's reading and the routed one (6 ps at FF,
  3 ps at SS) were measured on one trial (T12) and range over 3 to 11 ps
  at FF; the windows hold that spread on the layouts built so far.
* Hold buffers of the other classes rose: other registers from 358 to 627,
  port paths from 491 to 556, scan from 864 to 896. The template
  registers, which carry most of the other class, are clocked within 2 ps
  of release 2.3, and the class took 141 to 627 on the five trials and
  placements of the same netlist, so it follows the repair's reading of paths near
  its margin; no cause was found to fix. The port class sits on the
  install and AHB inputs, whose minimum input delay of 0 sets it.
* Hold at FF fell from +13.9 to +11.7 ps, between two scan flops.
* The launch groups were measured and not skewed: the write data
  registers' fan-in has 1 to 9 ps of hold above the margin.
* The SRAM class aim (430) comes from release 2.3's table of buffers a
  pin against the shortfall, which counts the repair's extra buffers;
  the layouts take 77 to 97.
* The sign-off DRC runs on a fifth of the die.

Release 2.3
===========

Release 2.3 is release 2.2 with a faster delete and install pair once the
store is full. Command order rules 2, 3 and 5 are narrowed so that a
delete and the install behind it overlap, while every command's outcome
stays the one that running the commands one at a time in arrival order
gives. The ports, the pin order, the outline, the memories, the clock
gates and the two grades (833 ps and 909 ps) are those of release 2.2. The
engine's RTL changes, so every mask is new. Release 2.2 (commit
``c9e7bf4``) stays buildable from its commit.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Change
     - Where
   * - Goal ``bench_churn_interval_cycles`` of at most 16 cycles a pair in
       both locked limits files
     - ``signoff/pinner_oht_1200.limits.toml``,
       ``signoff/pinner_oht.limits.toml``
   * - Rule 5: a delete of a run whose units are all allocated, that no
       older delete names and no older install still writes, with no free
       of it on the way to the map, reads at once; rule 2: a free waits
       only until every older install has settled its allocation, and
       one free is granted a cycle, to the oldest ready delete
     - ``rtl/install_engine.v``; specification, section Command order
   * - A read of the free map for the delete's run at its take
     - ``rtl/unit_allocator.v`` (``probe_row``, ``probe_free``),
       ``rtl/pinner_oht.v``
   * - Both protocol models with the narrowed rules, the RTL's free
       latency and mark gap, and the new collisions
     - ``model/command_table.m``, ``model/engine_pipeline.m``; the Model
       checking document
   * - A command order testbench with the engine's assertions on, and
       faulty copies of the engine that each case must fail, in CI
     - ``tests/order/``, ``tests/cases/order_faults.py``, ``make order``,
       ``make order-bad``
   * - A churn trace that gives each pair's cycles by state and by rule
     - ``tests/trace/``, ``scripts/churn_trace.py``, ``make churn-trace``
   * - The engine's gating proof against an open copy of the engine in
       place of release 2.1, with a second failing case (a hash gate that
       misses the rehash load)
     - ``tests/proofs/``, ``make gating-proofs``, ``make
       gating-proofs-bad``
   * - A path class for the command order conditions
     - ``scripts/path_classes``

Signed off
----------

Release 2.3 is commit ``c2a93f9``. Its release run S21, from a clean
clone with an empty build folder, and the working run S20 before it, the
first whole ``make signoff SIGNOFF_ARGS=--record`` of release 2.3, gave
the same layout byte for byte and SIGNOFF PASS under both configurations in modes ``func`` and
``shift`` at SS, TT and FF, with the churn and ``stdcell_power_mw`` goals
met at both grades. Every project check passed: clock slew at every tree
pin and corner, scan shift through all 16 chains, the four-state runs
with every gate's enable, floorplan and M7 bands, SLVT share, no 256x256
macro, the spare check, the timing model against flat timing (within 0.5
ps) and the read-back of every view. The order testbench, its faulty
copies and the gating proofs pass in CI (C19). S20's rows replace release
2.2's in ``runs/signoff.csv``, and S21's equal them. The record is
``runs/churn_at_full_table.rst``.

.. list-table:: Release 2.3 against release 2.2
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 2.3 (S20)
     - 2.2 (S18)
     - Change
   * - Churn interval at 833 ps and 909 ps
     - 11.43, 11.08 cycles a pair
     - 32.0, 32.05
     - -64%, -65%
   * - Install interval x contexts at 833 ps
     - 24.48
     - 24.48
     - 0
   * - Standard-cell power at 1.2 GHz and 1.1 GHz
     - 9.53 mW, 8.76 mW
     - 9.08 mW, 8.33 mW
     - +5.0%
   * - Power at 1.2 GHz and 1.1 GHz
     - 55.46 mW, 52.77 mW
     - 55.11 mW, 52.44 mW
     - +0.6%
   * - ``core_clk`` setup at SS
     - +21.2 ps at 833 ps, +97.2 ps at 909 ps
     - +33.3 ps, +109.3 ps
     - -12.1 ps
   * - Hold at FF
     - +13.9 ps
     - +9.3 ps
     - +4.6 ps
   * - ``core_clk`` skew, worst corner
     - 25.3 ps (SS)
     - 29.0 ps (SS)
     - -3.7 ps
   * - ``core_clk`` insertion delay at SS
     - 220.8 ps
     - 229.0 ps
     - -8.2 ps
   * - Worst clock path pin slew at SS
     - 53.2 ps
     - 47.9 ps
     - +5.3 ps
   * - Tree buffers, hold buffers
     - 1,172, 3,684
     - 1,183, 2,773
     - -11, +911
   * - Cells synthesized, placed
     - 37,633, 46,127
     - 36,606, 44,347
     - +1,027, +1,780
   * - Standard cell area, utilization (floorplan check)
     - 7,567 um2, 64.2%
     - 7,355 um2, 63.3%
     - +2.9%, +0.9 points
   * - Static IR drop (estimate)
     - 1.88%
     - 1.88%
     - 0
   * - SLVT share
     - 4.08%
     - 4.15%
     - -0.07 points

What stays open
---------------

* The six contexts bound the churn interval at about 11 cycles a pair. An
  install holds its context about 14 cycles before it can lock its rows,
  because it locks after its delete (rule 1), which locks only after its
  count read, store read and rehash. The store's own bound is 8.
* The standard cells draw 0.45 mW more at 1.2 GHz than in release 2.2
  (9.53 against 9.08 mW, goal 10.0). The workload is 16% shorter with the
  same commands, so its energy fell by 16%, but the churn phase does its
  work in fewer cycles.
* Hold buffers grew from 2,773 to 3,684, 610 of them in the SRAM class.
  The hook that hangs each SRAM clock pin on the tree clocked store bank 0
  23.5 ps after the register mean (0.6 ps before it in release 2.2), and
  its write data took 397 buffers against 139
  (``runs/churn_at_full_table.rst``). The hook picks a feed by the spread
  of all registers and the mean, not by the registers that write each
  macro.
* Setup at 833 ps is +21.2 ps, on the port path ``install_cmd_last`` into
  the intake's ``word_last``, where hold repair has put buffers on the
  install inputs.
* The first engine of release 2.3 (``ab63e99``) called a function that was
  not automatic inside each context's clocked block. The simulator and
  synthesis read it as intended, and the reader of the mutant check and of
  the proofs took the function's arguments for registers that every
  context drove. The functions are now automatic and called from wires.
  Only the mutant check's run with no mutant on, which CI makes, saw the
  fault; the locked bench and the order testbench did not.
* The ``alloc_finish`` term of rule 5b (an install's run taken from the
  allocator's answer before its index loads) cannot be seen at the ports,
  because the run flag read at the take is already clear in that cycle.
  The order testbench cannot catch a copy without it, and the term stays
  in the RTL.
* The mutant check of S20 left seven survivors. 8 and 30 are proved
  equivalent, 90 is proved equivalent under the interface's minimum reset
  lengths and clock ratio, and 29 is caught by the engine invariant that a
  finished context has settled its allocation. 31 and 95 only delay a
  delete in one context, so no result shows them, and 104 grants one
  context's free past an older ready delete. The order testbench catches
  each of the three with a case placed in every context in turn, 31 and 95
  through a collision that is no longer reached. The mutant proofs run
  outside CI (about 20 and 9 minutes, ``runs/mutant_proofs.rst``).
* The protocol models run with three units, a two-unit template and at
  most seven commands, so they leave out four-unit templates, two-unit
  runs other than the pair at unit 0, misaligned deletes and the RTL's
  run flag, which they replace by a read of the map (the Model checking
  document). ``make model`` takes about 12 minutes and runs outside CI.
* The sign-off DRC runs on a fifth of the die, and every figure that rests
  on the SRAM views is an estimate.

Release 2.2
===========

Release 2.2 is release 2.1 with the power of its own logic cut by
register clock gating. The function, the ports and pin order, the outline
and the two grades (833 ps and 909 ps) are those of release 2.1. Every
register group of about 16 flops or more that loads on an enable sits
behind a clock gate, so the RTL changes and every mask is new. Release 2.1
(commit ``86388a2``) stays buildable from its commit.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Change
     - Where
   * - Goal ``stdcell_power_mw`` (clock, flops and other logic on the
       workload) of at most 10.0 mW at 1.2 GHz and 9.2 mW at 1.1 GHz in
       both locked limits files
     - ``signoff/pinner_oht_1200.limits.toml``,
       ``signoff/pinner_oht.limits.toml``
   * - 42 clock gates in the engine, the intake and the control port; 131
       gates in all and 95.0% of the flops behind one (74.1% before)
     - ``rtl/install_engine.v``, ``rtl/bucket_table.v``,
       ``rtl/refcount_table.v``, ``rtl/template_hash.v``,
       ``rtl/template_compare.v``, ``rtl/install_intake.v``,
       ``rtl/ahb_regs.v``, ``rtl/cdc_handshake.v``; specification,
       section Register clock gating
   * - Power table by unit and register group from the sign-off power
       report, with a damaged-report case that must fail
     - ``scripts/power_by_group.py``, ``make power-table``, ``make
       power-table-bad``
   * - Proofs that each gated unit equals its release 2.1 RTL with
       ``scan_en`` at 0, and a case whose gate misses the flush clear,
       in CI
     - ``tests/proofs/run_proofs.py``, ``make gating-proofs``, ``make
       gating-proofs-bad``
   * - Every gate's enable checked for unknowns in the four-state runs,
       with a failing case in CI
     - ``tests/xsim/gate_enable_check.sv``, ``make xsim-gate-bad``
   * - Clock tree aimed 10 ps under the 60 ps slew limit; an SRAM clock
       pin over 30 um from its free leaf gets a second buffer beside it
     - ``flow/backend_config.mk``, ``flow/clock_tree_finish.tcl``;
       specification, section Clock tree
   * - The seams between stacked macros blocked below M5 for global
       routing only
     - ``flow/global_route_prepare.tcl``, ``flow/global_route_checks.tcl``
   * - Spare flops on the free clock of their nearest flop
     - ``flow/spare_cells.tcl``; specification, section Spare cells
   * - A path class for the gates' enable pins
     - ``scripts/path_classes``
   * - The error counter proof holds ``scan_en`` at 0, because a group
       whose gate opens exactly on its load has no hold mux and moves in
       the RTL whenever ``scan_en`` holds the gate open (CI run C15)
     - ``tests/proofs/error_counters_check.sv``

The SRAMs, their wrappers, the store port, the lookup path and the
allocator are those of release 2.1. The SRAM clocks are not gated, because
the views charge the clock energy whatever ``ce_in`` is and a gate at the
macro pin would cost the store enables 90 to 120 ps (specification,
section SRAM clock energy).

Signed off
----------

Release 2.2 is commit ``c9e7bf4``. Its release run S19, from a clean
clone with an empty build folder, and the working run S18 before it, the
first whole ``make signoff SIGNOFF_ARGS=--record`` of release 2.2 to pass,
gave the same layout byte for byte and SIGNOFF PASS under both
configurations in modes ``func`` and ``shift`` at SS, TT and FF, with the
``stdcell_power_mw`` goal met at both grades. Every project check passed:
clock slew at every tree pin and corner, scan shift through all 16 chains,
the four-state runs with every gate's enable, floorplan and M7 bands,
SLVT share, no 256x256 macro, the spare check, the timing model against
flat timing (within 0.5 ps) and the read-back of every view. The proofs
of the gated units against release 2.1 pass in CI. S18's rows replace
release 2.1's in ``runs/signoff.csv``. Its record is
``runs/power_recovery.rst``.

.. list-table:: Release 2.2 against release 2.1
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 2.2 (S18)
     - 2.1 (S16)
     - Change
   * - Standard-cell power at 1.2 GHz and 1.1 GHz
     - 9.08 mW, 8.33 mW
     - 12.42 mW, 11.40 mW
     - -26.9%
   * - Power at 1.2 GHz and 1.1 GHz
     - 55.11 mW, 52.44 mW
     - 58.47 mW, 55.52 mW
     - -5.7%, -5.5%
   * - Flops behind a gate
     - 9,968 of 10,492 (95.0%)
     - 7,776 (74.1%)
     - +20.9 points
   * - Clock gates, tree buffers
     - 131, 1,183
     - 89, 942
     - +42, +241
   * - Hold buffers
     - 2,773
     - 2,937
     - -164
   * - ``core_clk`` setup at SS
     - +33.3 ps at 833 ps, +109.3 ps at 909 ps
     - +29.4 ps, +105.4 ps
     - +3.9 ps
   * - Hold at FF
     - +9.3 ps
     - +12.8 ps
     - -3.5 ps
   * - ``core_clk`` skew, worst corner
     - 29.0 ps (SS)
     - 26.5 ps (SS)
     - +2.5 ps
   * - ``core_clk`` insertion delay at SS
     - 229.0 ps
     - 215.7 ps
     - +13.3 ps
   * - Worst clock path pin slew at SS
     - 47.9 ps
     - 59.5 ps
     - -11.6 ps
   * - Static IR drop (estimate)
     - 1.88%
     - 1.91%
     - -0.03 points
   * - Cells placed (spares included), standard cell area
     - 44,347, 7,355 um2
     - 45,485, 7,462 um2
     - -1,138, -1.4%
   * - Utilization (floorplan check)
     - 63.3%
     - 63.8%
     - -0.5 points
   * - SLVT share
     - 4.15%
     - 5.50%
     - -1.35 points

What stays open
---------------

* Hold at FF is +9.3 ps, on ``install_cmd_data[127]`` into the intake's
  word register, against +12.8 ps in release 2.1. The clock insertion
  delay grew by 13.3 ps with the gates, and the port budgets count from
  the registers' mean arrival.
* The SRAM class of hold buffers grew from 1,090 to 1,360. The macros
  that the write buses reach are now clocked later against the registers
  that write them (store banks 1 and 3 by 13 to 14 ps at FF), because
  the free leaves that feed them are fewer and some feeds pass a
  repeater. The port and other classes fell by 453 and the scan class
  grew by 19, so the total fell by 164 (``runs/power_recovery.rst``).
* The spare flops on the free clock cost 0.22 mW at 1.2 GHz.
* Ten TIELO cells now drive the constant bits of the engine's snapshot
  copy, whose flops lost their enable mux. Each gives four stock-class
  ``LIG.LISD.S.7`` markers on its own, as the spare groups' tie cells do
  (32 in the sampled DRC windows of S18, 40 on the die). The sign-off DRC
  does not judge that class.
* Two branches of the counters' gated blocks (``rtl/install_engine.v``,
  the usage counters' hold and the error counters' default arm) run only
  when ``scan_en`` holds a gate open, so the bench cannot reach them.
  Coverage is 99.9% of lines and 97.7% of branches.
* The mutant check of S17 and S18 left five survivors. 8, 29 and 92 are
  proved equivalent. 90 drops the core reset from the snapshot reply
  load, and a one-edge core reset during an acknowledge shows it at the
  AHB port, so it is proved equivalent only under the interface's minimum
  reset lengths and clock ratio. 28 leaves a context in ``S_DONE`` with
  ``alloc_settled`` at 0, which the locked bench does not see and a new
  engine invariant catches. The mutant proofs run outside CI, in about 18
  and 6 minutes (``runs/mutant_proofs.rst``).
* The rows below the west column stay sparse (0.25), because the
  placement density of 0.62 leaves about 2,050 um2 of the core empty and
  nothing draws cells to that corner. A lower density fills it but takes
  cells out of the logic region and lengthens the wiring by 3.8%, so the
  rows are not used.
* The sign-off DRC runs on a fifth of the die, every figure that rests on
  the SRAM views is an estimate, and the churn interval is 32 cycles a
  pair.

Release 2.1
===========

Release 2.1 is release 2.0 on the compact outline: the same RTL, the same
two grades (833 ps and 909 ps) and the same ports and pin order, on a new
layout whose die is 142.344 x 176.85 um (25,173.5 um2) against 155.034 x
192.78 um (29,887.5 um2). Every mask is new.

One requirement of the statement of work changes on purpose. The floorplan
starts at 57.2% utilization instead of 48%, because release 2.0 routed at
53.4% with no global-route overflow and met both grades, and the block is
placed sixteen times on each router chip. Release 2.0 (commit ``2c03e81``)
stays buildable as the layout at 48%. Every other requirement and target
of release 2.0 stands, in the same units.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Change
     - Where
   * - Die goal of 25,200 um2 at most in both locked limits files
     - ``signoff/pinner_oht_1200.limits.toml``,
       ``signoff/pinner_oht.limits.toml``
   * - Core width 138.0 um (core 138.024 x 172.53 um), placement density
       0.62 from the logic region's rows and cells
     - ``flow/config.mk``; specification, section Outline
   * - Floorplan check window of 54% to 67% for the new core, with a case
       packed to 68.5% that must fail, in CI
     - ``scripts/check_floorplan.py``, ``tests/cases/overfill_layout.py``,
       ``make check-floorplan-bad``
   * - Congestion map of the global route and static drop by region
     - ``scripts/congestion_heatmap.tcl``, ``scripts/congestion_map.py``,
       ``make congestion-map``, ``scripts/drop_by_region.py``, ``make
       drop-map``
   * - The cause of the different bench figures of the two grades
     - specification, section Capacity; ``runs/bench_figures.rst``
   * - The tie-cell marker row left the pending list, which is now empty
     - ``signoff/pending`` removed

Nothing else of the flow changed. The channel and strip widths (20.0 and
18.0 um), the halos and the hold-buffer strips are those of release 2.0,
because the trial at the new outline met every criterion with them
(placed WNS +43.9 ps at SS, no global-route overflow, no gcell of the
logic region at 90% of capacity). The RTL is release 2.0's, and the north
strip of install port registers was not built, because the install inputs
meet 833 ps (+29.4 ps).

Signed off
----------

Release 2.1 is commit ``86388a2``. Its release run S16, from a clean
clone with an empty build folder, and the working run S15 before it, the
first whole ``make signoff SIGNOFF_ARGS=--record`` of the compact outline,
gave the same layout byte for byte and SIGNOFF PASS under both configurations in modes
``func`` and ``shift`` at SS, TT and FF, and every project check passed:
clock slew at every tree pin and corner, scan shift through all 16 chains,
the four-state runs, floorplan and M7 bands, SLVT share, no 256x256 macro,
the spare check, the timing model against flat timing (within 0.7 ps) and
the read-back of every view. Its rows replace release 2.0's in
``runs/signoff.csv``. Its record is ``runs/compact_outline.rst``.

.. list-table:: Release 2.1 against release 2.0
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 2.1 (S15)
     - 2.0 (S13)
     - Change
   * - Die
     - 25,173.5 um2
     - 29,887.5 um2
     - -15.8%
   * - Core
     - 23,813.3 um2
     - 28,403.6 um2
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
   * - Cells placed (spares included)
     - 45,485
     - 45,515
     - -30
   * - Flops
     - 10,580
     - 10,580
     - 0
   * - Hold buffers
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
     - 0.0%
   * - Static IR drop (estimate)
     - 1.91%
     - 1.90%
     - +0.01 points
   * - ``core_clk`` skew, worst corner
     - 26.5 ps (SS)
     - 30.0 ps (SS)
     - -3.5 ps
   * - ``core_clk`` insertion delay at SS
     - 215.7 ps
     - 217.3 ps
     - -1.6 ps

What stays open
---------------

* The spare groups show the ``LIG.LISD.S.7`` markers of their tie cells,
  four a tie cell (352 on the die). They are of a stock class, which the
  sign-off DRC does not judge, so the statement of work's rule of no DRC
  class beyond a stock block's holds. Release 2.0's target of no marker at
  a group rested on a wrong premise and is withdrawn.
* The worst clock path pin slew at SS is 59.5 ps against the 60 ps limit.
* The install input path is still the worst path at 833 ps (+29.4 ps).
  The north strip of port registers remains the planned fix if a later
  layout misses there.
* The hold buffers rose by 291, on paths between ordinary registers, and
  the cause was not traced.
* The sign-off DRC runs on a fifth of the die, every figure that rests on
  the SRAM views is an estimate, and the churn interval is 32 cycles a
  pair.

Release 2.0
===========

Release 2.0 is the 1,200 MHz speed grade: the same block, with revision 2
of the control port in the RTL, built from synthesis to GDS on a new base
layout with the core clock at 833 ps. The same layout is signed off at the
mission's 909 ps as well, so it serves both grades. Every mask is new: the
base layers (well, diffusion, gate and the local interconnect), M1 to M9
and every via layer. The ports, pin order, outline and every target of
release 1.1 stay as they were, in the same units, and release 1.2's change
of the control port is now part of the RTL, the bench and the four-state
run.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Change
     - Where
   * - Revision 2 of the control port in the RTL, the bench and the
       four-state run; the bench equals the locked revision 2 bench
     - ``rtl/ahb_regs.v``, ``tb/``, ``tests/xsim/reset_x_tb.sv``;
       specification, section Revision 2
   * - Two sign-off configurations on one layout: 833 ps with the speed
       grade's limits and its lookup rate goal, and 909 ps with the
       mission's limits
     - ``signoff/pinner_oht_1200.toml``, ``signoff/pinner_oht.toml``,
       ``signoff/pinner_oht_common.toml``, ``designs/pinner_oht_1200.json``,
       ``design.json``
   * - The core period taken from ``CORE_PERIOD_PS``, which each
       configuration's ``func`` mode sets; the flow builds for 833 ps
     - ``constraints/func.sdc``
   * - ``make signoff`` signs the layout off at both grades in turn
     - ``flow/backend.mk``
   * - A free site between the TIEHI and the TIELO of each spare group
     - ``flow/spare_cells.tcl``
   * - A proof that each error counter holds, steps by one, saturates or
       clears, and that a snapshot copies values the counters held, in CI
     - ``tests/proofs/error_counters_check.sv``, ``make counter-proof``,
       ``make counter-proof-bad``
   * - Path class tables of a placed layout
     - ``scripts/path_classes --placed``
   * - The LISD markers of lone tie cells under the flow's DRC deck
     - ``scripts/tie_cell_markers.py``, ``make tie-cell-markers``
   * - Release 1.2's patch, edit list, change stage, configuration and
       their scripts left the head; release 1.2 is commit ``ab1ab38``
     - 

No pipeline change was made for the shorter period. Synthesis and
placement at 833 ps met the trial target (placed WNS +42.4 ps), and every
path that the plan expected to fail met 833 ps after routing
(specification, section Paths at 833 ps). The lookup latency (4 cycles),
the install interval, ``CONTEXTS`` (6) and the ports' behaviour are those
of release 1.2.

Signed off
----------

Release 2.0 is commit ``2c03e81``. Its release run S14, from a clean
clone with an empty build folder, and the working run S13 before it gave
the same layout byte for byte and SIGNOFF PASS under both configurations
in modes ``func`` and ``shift`` at SS, TT and FF, and every project check
passed: clock slew at
every tree pin and corner, scan shift through all 16 chains, the
four-state runs, floorplan and M7 bands, SLVT share, no 256x256 macro, the
spare check, the timing model against flat timing (within 0.6 ps) and
the read-back of every view. Its record is ``runs/speed_grade.rst``.

.. list-table:: Release 2.0 against release 1.1
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 2.0 (S13)
     - 1.1 (S9)
     - Change
   * - ``core_clk`` setup at SS
     - +18.1 ps at 833 ps, +94.1 ps at 909 ps
     - +36.2 ps at 909 ps
     - 
   * - Hold at FF
     - +8.8 ps
     - +13.6 ps
     - -4.8 ps
   * - Cells placed (spares included)
     - 45,515
     - 45,429
     - +86
   * - Flops
     - 10,580
     - 10,579
     - +1 (``write_refused``)
   * - Standard cell area
     - 7,438 um2
     - 7,411 um2
     - +0.4%
   * - Utilization (floorplan check, taps left out)
     - 53.4%
     - 53.3%
     - +0.1 points
   * - SLVT share
     - 5.91%
     - 3.31%
     - +2.60 points
   * - Power on the workload
     - 58.48 mW at 1.2 GHz
     - 55.52 mW at 1.1 GHz
     - +5.3%
   * - Static IR drop (estimate)
     - 1.90%
     - 1.80%
     - +0.10 points
   * - ``core_clk`` skew, worst corner
     - 30.0 ps (SS)
     - 28.3 ps (FF)
     - +1.7 ps

What stays open
---------------

* The spare groups still show the ``LIG.LISD.S.7`` markers of their tie
  cells, eight a group, 352 on the whole die. The free site between the
  TIEHI and the TIELO removes none, because each tie cell gives four
  markers on its own in every flavour and orientation (``make
  tie-cell-markers``). The markers are of the stock class, which the
  sign-off DRC does not judge, and the target of no marker at a group is
  not met.
* The install input path is the worst path at 833 ps (+18.1 ps). The
  north strip of port registers remains the planned fix if a later layout
  misses there.
* The grade claims the lookup rate, 1,200 lookups per microsecond. The
  install rate is stated at the mission's lookup load (lookups in three
  cycles of four) only, because lookups keep their priority at the store.
* The sign-off DRC runs on a fifth of the die, and every figure that rests
  on the SRAM views is an estimate. The churn interval is 32 cycles a pair.

Release 1.2
===========

The files that this section names are those of commit ``ab1ab38``. Release
2.0 took the change out of the head.

Release 1.2 carries revision 2 of the control port, made on the routed
database of release 1.1 in the metal and via layers alone. Busy FLUSH and
SNAPSHOT writes get a two-cycle ERROR instead of OKAY, STATUS bit 5
(``write_refused``) records every ERROR until software writes 1 to it,
and the ID register reads 0x4F485402. The lookup and install ports, the
outline, the pins and every target of release 1.1 stay as they were.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Change
     - Where
   * - Revision 2 of the control port, with a table of what differs in
       revision 1
     - ``doc/interface.rst``, sections Error responses, Refused writes and
       Revision 1
   * - The RTL, bench and four-state change as a patch, applied to a copy
       under ``build/r12/src`` and synthesized with the base's script
     - ``eco/r12.patch``, ``flow/r12.mk`` (``make r12-src``, ``make
       r12-synth``, ``make r12-patch``)
   * - The edit list (17 spare cells, four rewired pins of the base logic) and the script
       that applies it to release 1.1's ``final.odb`` as a stage of its own
     - ``eco/r12_edits.csv``, ``flow/r12_eco.tcl``, ``tools/r12.mk``;
       specification, section Revision 2 in metal
   * - A sign-off configuration of the change with the same locked limits,
       its own design description, a ``[frozen]`` table and goals of no
       added, removed, moved or resized cell
     - ``signoff/pinner_oht_r12.toml``, ``designs/pinner_oht_r12.json``
   * - ``make signoff`` judges the change; release 1.1's sign-off is
       ``make signoff-base``
     - ``flow/r12.mk``, ``flow/backend.mk``
   * - The spare check reads the edit list, checks the used spares on their
       nets and reports the reach of each new connection
     - ``scripts/check_spares.py --edits``
   * - A list of the shapes that differ on each GDS layer, which fails on a
       base layer, with a bad case
     - ``scripts/gds_layer_diff.py``, ``tests/cases/gds_base_change.py``,
       ``make r12-masks``, ``make r12-masks-bad``
   * - A BDD proof of the CRC state registers, which stands in for the
       sign-off equivalence on them, with a bad case
     - ``scripts/cone_equivalence.py``, ``tests/cases/swap_cone_gate.py``,
       ``make r12-cone-proof``, ``make r12-cone-proof-bad``,
       ``signoff/pending``
   * - The cones from which the edit list is drawn
     - ``scripts/register_cones.py``, ``make r12-cones``
   * - Timing views written with the inputs of a gate that share a net
       timed one by one, as sign-off times them
     - ``tools/view_settings.tcl``, ``flow/timing_view.tcl``
   * - A picture of the change
     - ``scripts/change_picture.py``, ``doc/images/change_r12.png``
   * - CI runs the copy's lock, design and bench checks, its four-state run
       and its synthesis
     - ``Makefile``

Masks
-----

The change needs new masks for V1, M2, V2, M3, V3, M4, V4, M5, V5 and M6.
The base layers, M1 (its 14 new shapes lie inside existing M1), M7, M8, M9
and V6 to V8 are those of release 1.1 (run S10, ``make r12-masks``).

Release run
-----------

Release 1.2 is commit ``ab1ab38``. Its release run S11 was a whole ``make
signoff SIGNOFF_ARGS=--record`` from a clean clone of that commit with an
empty build folder, on 8 threads, in 23 minutes 49 seconds. It gave
SIGNOFF OPEN and ``make signoff: PASS``, rebuilt release 1.1's router
database byte for byte as in S9, and gave the change's router database,
DEF, netlists, views and recorded figures of run S10 byte for byte. CI in
a clean clone passed on the same commit (C9). The sign-off command's
release bars were not run, because they allow no open item.

Signed off, and what is not
---------------------------

Runs S10 and S11 gave SIGNOFF OPEN: 28 checks passed in both modes at SS, TT and FF,
among them the frozen check (no cell added, removed, moved or resized,
base layers, pins, pin order, outline and clock tree kept, 46 nets
rerouted), the bench on the patched RTL and on both netlists, coverage,
mutants, rtl, timing, DRC and LVS. The equivalence check stays open on 31
CRC state registers, which it leaves undecided (``runs/revision2.rst``).
The project's BDD proof covers them, and every project check passes. So
release 1.2 is not signed off by the sign-off command on that one item.

.. list-table:: Figures of S11 (equal to S10) against release 1.1 (S9)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit or target
     - S9 (1.1)
     - S11 (1.2)
   * - Setup, ``core_clk``, SS / hold, FF
     - 0
     - +36.2 ps / +13.6 ps
     - +36.2 ps / +13.6 ps
   * - Setup, ``fabric_clk``, SS / hold, FF
     - 0
     - +544.1 ps / +14.4 ps
     - +486.0 ps / +14.4 ps
   * - Setup, ``shift``, SS
     - 0
     - +4.72 ns
     - +4.72 ns
   * - Power on the workload
     - reported
     - 55.52 mW
     - 55.52 mW
   * - Nets rerouted
     - recorded
     - none
     - 46
   * - Timing model against flat timing
     - 10 ps
     - within 7.8 ps
     - within 0.6 ps
   * - Spare cells left
     - reported
     - 792
     - 775

What stays open in 1.2
----------------------

Everything listed for releases 1.1 and 1.0 below still holds, except the
timing model gap of 1.1, which is closed, and the lack of a metal-only
change, which this release is. In addition:

* The sign-off equivalence leaves 31 CRC state registers undecided (row in
  ``signoff/pending``), so the change's verdict is SIGNOFF OPEN. A later
  change will meet the same registers, because any change of the RTL text
  makes synthesis draw the netlist anew.
* The 120 ``LIG.LISD.S.7`` markers where each group's TIEHI and TIELO abut
  are in the base layers and stay. The specification (section Revision 2
  in metal) says how the next base-layer release removes them.
* The spare check still accepts inverter pairs on the scan enable path and
  does not check that a spare flop takes the nearest flop's clock.
* ``make signoff`` of S10 stopped after the sign-off command, when a check
  began to rebuild release 1.1's stages in the change's folder; the make
  rules were mended, and S11 ran every check through make.
* The timing model comparison judges the worst figure of each interface,
  not each port, which hid release 1.1's model gap until it became an
  interface's worst figure. With the fix the model reads the AHB hold 0.2
  ps optimistic, and the install hold 0.5 to 0.6 ps pessimistic, which was
  not traced; ``install_cmd_data[127]`` reads 1.45 ps apart, also not
  traced.
* The bench's AHB monitor accepts either response where the interface
  document leaves the timing open (STATUS bit 0 in the two or three fabric
  cycles around a core reset edge, a busy bit after a fabric reset until a
  STATUS read shows it), and the directed tests pin the exact outcomes.
* The change used no buffer, OAI22 or XOR2 spare, so those cells are not
  yet proved in a change.

Release 1.1
===========

Release 1.1 keeps the function, the RTL, the outline and every target of
release 1.0, and prepares the block for changes after tape-out. Its base
layout holds 792 spare cells, so that a later change to the logic can be
made in the metal and via layers alone, on the base layers of this
release. The routed database of its release run is the start of such a
change. The first metal-only change, with its script, its patch and its
own sign-off configuration with a frozen table, belongs to a later
release.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Change
     - Where
   * - 44 groups of 18 LVT spare cells, on a grid over every
       standard-cell region, placed and fixed after global placement,
       with inputs tied, outputs open and two scan flops a group on the
       chains
     - ``flow/spare_cells.cfg``, ``flow/spare_cells.tcl``,
       ``flow/global_place_finish.tcl``; Pinner-OHT specification,
       section Spare cells
   * - A check of the spare cells against their plan, run by ``make
       signoff``, with a bad case
     - ``scripts/check_spares.py``, ``tests/cases/spare_bad.py``, ``make
       spares-check``, ``make spares-bad``
   * - Design rules in the constraints: 320 ps transition on data, 60 ps
       on every clock path pin, fanout 64, named in the sign-off
       configuration
     - ``constraints/common.sdc``, ``signoff/pinner_oht.toml``;
       specification, section Design rules
   * - SRAM clock buffers chosen within the clock path limit (``BUFx12f``
       for all seven)
     - ``flow/clock_tree_finish.tcl``
   * - The ECO stage no longer reads the sign-off parasitics, so
       ``make signoff`` redoes no stage after its own sign-off
     - ``flow/backend.mk``, ``flow/eco.tcl`` as before
   * - The clock tree summary runs on the routed DEF
     - ``scripts/clock_tree_summary.tcl``
   * - A picture of the layout with the spare cells marked
     - ``scripts/spare_picture.py``, ``doc/images/spares.png``

The new constraints make synthesis give 37,998 cells where release 1.0
had 37,569, so the synthesized netlist of release 1.1 differs from that
of 1.0 while the RTL is the same.

Release run
-----------

Release 1.1 is commit ``ff60010``. Its release run S9 was a whole
``make signoff SIGNOFF_ARGS=--record`` from a clean clone of that commit
with an empty build folder, on 8 threads, in 22 minutes 40 seconds. It
gave SIGNOFF PASS (28 checks passed; the record check wrote its figures)
and ``make signoff: PASS``, and no layout stage ran again after the
sign-off. The sign-off command then ran once more on S9's build with its
release bars and gave SIGNOFF PASS. Run S8, at ``d73122c`` with the same
build inputs in the working build folder, gave the same router database
(``final.odb``), DEF and netlist byte for byte, and a GDS whose layout
KLayout finds equal. Release 1.0 stays buildable from commit ``51b24c5``:
run B1, ``make final`` from a clean clone of it, gave S7's router database,
DEF and netlist byte for byte.

Signed off
----------

.. list-table:: Figures of S9 against release 1.0 (S7)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit or target
     - S7 (1.0)
     - S9 (1.1)
   * - Setup slack, ``func``, SS
     - 0
     - +33.2 ps
     - +36.2 ps
   * - Hold slack, FF, both modes
     - 0
     - +10.3 ps
     - +13.6 ps
   * - Setup slack, ``shift``, SS
     - 0
     - +4.75 ns
     - +4.72 ns
   * - Cells, synthesized
     - about 50,000 placed
     - 37,569
     - 37,998
   * - Cells, placed
     - about 50,000
     - 45,093
     - 45,429, of which 792 spare cells and 2,466 hold buffers
   * - Standard cell area
     - reported
     - 7,355 um2
     - 7,411 um2, of which 105.9 um2 spare cells
   * - Utilization, sign-off (cells with taps, and macros, over the core)
     - 48% at start
     - 53.6%
     - 53.8%
   * - Utilization, floorplan check (cells without taps, and macros)
     - 48% at start
     - 53.1%
     - 53.3%
   * - Power on the workload
     - reported
     - 55.28 mW
     - 55.52 mW (SRAMs 44.06 mW, estimate)
   * - Static IR drop per rail
     - 2.5%
     - 1.80%
     - 1.80% (estimate)
   * - Clock skew, ``core_clk``, SS
     - 45 ps target
     - 30.7 ps
     - 24.2 ps
   * - Clock insertion delay, ``core_clk``, SS
     - 250 ps target
     - 217.0 ps
     - 220.4 ps
   * - Clock pin slew, TT
     - 60 ps
     - 32.8 ps
     - 33.0 ps
   * - Worst clock path pin, SS
     - 60 ps from 1.1
     - 96.1 ps
     - 56.3 ps
   * - SLVT share
     - 25% at most
     - 4.46%
     - 3.31%
   * - Timing model against flat timing
     - 10 ps
     - within 0.5 ps
     - within 7.8 ps (install input setup at SS)
   * - Spare cells, farthest standard-cell site from a group
     - 26 um
     - none
     - 24.6 um
   * - Bench figures, coverage, mutants
     - as in 1.0
     - as in 1.0
     - unchanged (same RTL)

The record of the runs (release 1.1 runs) gives the cause of each move
that is larger than the spread seen between earlier layouts: synthesis
read the new design rules, the hold buffers of the engine contexts'
template registers fell from 673 to 112 with a tree one level deeper
above their clock gates, and the SRAM clock buffers are now large.

What stays open in 1.1
----------------------

Everything listed under What stays open for release 1.0 below still
holds, with S9's figures in place of S7's. In addition:

* No metal-only change has been made on the new base. The steps stand in
  the integration notes (section Spare cells) and have not been run, and
  no sign-off configuration with a frozen table exists yet.
* The timing model reads the setup of the install inputs up to 7.8 ps
  more pessimistic than flat timing at SS (5.1 ps at TT, 3.2 ps at FF),
  where release 1.0 was within 0.5 ps. It lies on the safe side and
  within the 10 ps tolerance. The cause was not found.
* The spare check does not check that a spare flop takes the clock of the
  nearest functional flop, only that its clock reaches a clock port, and
  it accepts inverter pairs on the scan enable path.
* Spare cells have an LVT flavour only, so a change that needs RVT or
  SLVT timing cannot be made with them.
* Each group's ``TIEHIx1`` and ``TIELOx1`` stand side by side, and the
  sign-off DRC found 120 markers of rule ``LIG.LISD.S.7`` between them in
  the windows that it ran. The rule is one that stock blocks also break,
  so the DRC check passed, but the markers are new in release 1.1.
* The hold buffer count moves with the clock tree's draw: 3,200 in S7 and
  2,466 in S9, most of the difference on one class of registers.

Release 1.0
===========

Release 1.0 delivers ``pinner_oht``, the outer-header template interning
table of one router slice, as a flat ASAP7 hard block. It runs its lookup
and install ports on ``core_clk`` at 1.1 GHz and its AHB-Lite port on
``fabric_clk`` at 400 MHz, with 6 install contexts and seven fakeram
macros inside. The RTL and the outline are frozen from commit
``2d7838f``.

Release run
-----------

Release 1.0 is commit ``51b24c5``. Its release run S7 was a whole ``make
signoff`` from a clean clone of that commit with an empty build folder, on
8 threads, with ``--record``. It gave SIGNOFF PASS and ``make signoff:
PASS``. S6, a clean rebuild of ``476277c`` from the same build inputs, gave
the same figures, the same DEF, netlist and views, and a GDS with the same
layout (runs record Closure runs after S4, section Clean rebuilds S6 and
S7). The sign-off command then ran once more on S7's build with its
release bars, which allow nothing open and compare every figure with the
committed record, and gave SIGNOFF PASS with 29 checks passed. The figures
below are those of S7, and the notes name S6 where a figure was read from
its files alone.

Contents
========

Views
-----

``make views`` writes the views under ``build/views/`` from the final
layout. The Pinner-OHT integration notes describe each one (section
Views).

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - View
     - Files
     - Content
   * - GDS
     - ``pinner_oht.gds``
     - Routed block, with the SRAMs as empty cells
   * - LEF
     - ``pinner_oht.lef``
     - Abstract with the supply pins on M8 and M9 and the three M7 bands
       open to the top level
   * - Liberty
     - ``pinner_oht_SS.lib``, ``pinner_oht_TT.lib``, ``pinner_oht_FF.lib``
     - Timing model in mode ``func`` at each corner
   * - Netlist
     - ``pinner_oht.v``
     - Routed netlist with hold buffers and the 16 scan chains
   * - Netlist
     - ``pinner_oht_physical.v``
     - Every cell of the layout, taps, fillers and decaps included, with
       the supply connections
   * - SPEF
     - ``pinner_oht.spef`` and one copy per corner
     - Parasitics of the routed block, the same extraction as sign-off's
   * - SDC
     - ``pinner_oht_func.sdc``, ``pinner_oht_shift.sdc``
     - Constraints of each mode with plain port delays for each corner,
       readable without the block's netlist

Documents
---------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Title
     - Content
   * - Pinner-OHT specification
     - The design, its derived sizes and budgets, and the RTL freeze
   * - Pinner-OHT interface
     - Ports, registers, protocols, resets and the outcome wherever
       requests meet
   * - Pinner-OHT integration notes
     - Outline, pins, M7 bands, supplies and IR share, clocks, resets,
       scan, memories, metal fill, views and known limits
   * - Pinner-OHT design review
     - Review findings, their fixes and the runs that cover them
   * - Model checking
     - The two protocol models and what they found
   * - Runs, and the records Synthesis and first placement, First routed
       layouts, Sign-off runs, Closure runs after S4, Worst paths and hold
       buffers of S4 and S6, Clock tree repeatability, and Mutant
       proofs
     - Every run that decided something, with report excerpts
   * - Tools
     - Tool versions and the step that each tool runs

Sources and scripts
-------------------

The release holds the RTL, the self-checking testbench with its reference
model and SRAM models, the protocol models, the constraints of both modes,
the layout settings and hooks with the pin order file, the sign-off
configuration with its locked limits, and the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Check
     - Make target
     - What it checks
   * - ``scripts/slvt_share``
     - ``signoff``, ``ci``
     - SLVT cells at most 25% of the netlist
   * - ``scripts/check_no_256x256``
     - ``signoff``, ``ci``
     - No ``fakeram7_256x256`` in any netlist, DEF or GDS
   * - ``scripts/check_floorplan.py``
     - ``signoff``, ``ci``
     - Outline, utilization, macro columns and orientation, pin sides and
       layers, routing layers, scan chains and the open M7 bands in the
       abstract
   * - ``scripts/clock_report``
     - ``clock-report``, ``signoff``
     - Insertion delay, skew and clock pin slew per mode and corner
   * - ``scripts/scan_chains.py``
     - ``scan-sim``
     - Traces the 16 chains, which the scan shift simulation then shifts
   * - four-state reset check
     - ``xsim``
     - No unknown control output after both resets at minimum length, on
       the RTL and the routed netlist
   * - ``scripts/check_views.py``
     - ``views-check``, ``signoff``
     - Reads every hand-off view back in the tool that uses it and holds
       it to the layout
   * - ``scripts/compare_timing_model.py``
     - ``views-compare``, ``signoff``
     - The timing model of each corner against flat timing at the ports,
       within 10 ps
   * - ``scripts/path_classes``, ``scripts/hold_buffers.py``
     - none
     - Worst paths by class, and the hold buffers of a netlist by the
       endpoint they serve
   * - ``scripts/clock_tree_summary.tcl``
     - none
     - Levels, cells, wire and arrivals of each clock tree

``tests/cases`` holds a bad input for each of them: a netlist with a
256x256 macro, an SLVT-heavy netlist, a broken floorplan, a tight clock
slew limit, a cut scan chain, an RTL copy without the reset of
``install_rsp_valid``, bad placement constraints, hand-off constraints
that source a file, a timing model with one arc made 30 ps late,
constraints with a driving cell for the timing view, a clock tree with no
tree cell and a chain of hold buffers that reaches no endpoint. ``make
views-bad`` runs the three view cases. CI runs the bad cases of the
four-state reset check and of the placement checks.

``tests/proofs`` holds formal proofs for the four mutants that survive
the mutant check, each against the unmutated RTL at the ports of its unit
or units, and mutations that must give a counterexample. ``make
mutant-proofs`` and ``make mutant-proofs-bad`` run them, outside CI and
outside ``make signoff``.

Signed off
==========

``make signoff`` rebuilt every result from a clean checkout to GDS, ran
the sign-off command in modes ``func`` and ``shift`` at SS, TT and FF,
and then ran the project's own checks. In S7 it ended with
``make signoff: PASS``.

The sign-off command gave::

    SIGNOFF PASS pinner_oht: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 28 checks that passed are lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions and goals. Six had nothing to
judge. The configuration freezes nothing, ASAP7 has no antenna rules, no
rebuilt view and no hardened sub-block are listed, no fault is listed
for the run, and the record check wrote its figures to the run table
without comparing them.

.. list-table:: The project's own checks (S7)
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Result
   * - SLVT share
     - PASS, 4.46% of 45,093 cells (limit 25%)
   * - No 256x256 macro
     - PASS on the routed netlist, DEF and GDS
   * - Floorplan
     - PASS, 896 of 2,422 M7 tracks open in the abstract, 16 chains on
       their clocks, signals on M2 to M7
   * - Clock report
     - PASS, 0 faults
   * - Timing model against flat timing
     - PASS, every figure within 10 ps (within 0.5 ps at every corner)
   * - Read-back of the views
     - PASS, every view read in the tool that uses it
   * - Scan shift
     - SCAN PASS, 16 chains, 10,491 flops, both clocks at 10 ns
   * - Four-state reset
     - XSIM PASS on the RTL and on the routed netlist

CI passed in a clean clone of commit ``d74a78d`` (run C5),
with the equivalence proof of the placed netlist taking every x of the
RTL as a free value.

.. list-table:: Figures of S7
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Limit or target
     - S7
   * - Setup slack, ``func``, SS
     - 0
     - +33.2 ps
   * - Hold slack, FF, both modes
     - 0
     - +10.3 ps
   * - Setup slack, ``shift``, SS
     - 0
     - +4.75 ns
   * - Lookup latency
     - 5 cycles at most
     - 4 cycles
   * - Lookups per 1,000 cycles
     - 1,000 at least
     - 1,000
   * - Install interval x contexts
     - 32 at most
     - 4.04 x 6 = 24.24, the slowest of 1-, 2- and 4-unit installs
       (4.04, 4.02, 4.02)
   * - Churn interval
     - reported
     - 32.05 cycles a pair
   * - Live single-unit templates at the first BUCKET_FULL
     - reported
     - 411
   * - Static IR drop per rail
     - 2.5%
     - 1.80% (estimate)
   * - Power on the workload
     - reported
     - 55.28 mW, of which SRAMs 44.07 mW (estimate)
   * - Clock insertion delay, ``core_clk``, SS
     - 250 ps target
     - 217.0 ps
   * - Clock skew, ``core_clk``, SS
     - 45 ps target
     - 30.7 ps
   * - Port register skew, ``core_clk``, SS
     - 45.5 ps
     - 11.4 ps
   * - Clock pin slew, TT
     - 60 ps
     - 32.8 ps
   * - Cells, synthesized and placed
     - about 50,000 placed
     - 37,569 and 45,093
   * - Utilization, routed
     - 48% at start
     - 53.6%
   * - Die
     - 29,888 um2 at most
     - 155.034 x 192.78 um, 29,887.5 um2
   * - Line and branch coverage
     - 90%
     - 100% and 98.4%
   * - Mutants caught, all and control
     - 85% and 70%
     - 90% and 95%
   * - Hold buffers in the routed netlist
     - reported
     - 3,200 (264.0 um2)
   * - Router violations, DRC markers beyond the stock rules
     - 0
     - 0 and 0

What stays open
===============

* The churn interval is 32.05 cycles for each delete and new install pair
  at full occupancy, four times the 8 cycles that the store allows.
  Order rules 3 and 5 serialize each pair, because a delete reads the
  store only after the writes of older installs have landed and the
  install behind it waits for that delete before it searches again.
* Every figure that rests on the SRAMs is an estimate, because the
  platform's fakeram macros have a typical Liberty view only. This covers
  the slack of paths into and out of the macros at SS and FF (the worst
  setup path of S7 starts at ``u_refcount.u_macro``), the hold buffers at
  their inputs, their 44.07 mW of power and the 1.80% IR drop. That power
  is each macro's Liberty power plus the 4 mW for each 256x128 macro and 2
  mW for each 256x64 macro that the Pinner-OHT specification plans
  (section Power grid).
* The GDS holds the SRAMs as empty cells, because the platform gives no
  layout for them.
* The sign-off DRC ran on a fifth of the die, 64 of its 320 windows, and
  70,963 markers in 12 rules that stock blocks also break were not
  judged. ASAP7 has no LVS deck, so the connectivity check traced metal
  and vias to the cell pins and extracted no devices.
* The first BUCKET_FULL comes at 411 live single-unit templates, because a
  template can live only in one of its two bucket rows.
* Four mutants survive the first draw of the mutant check. Each has a
  proof without a depth bound against the unmutated RTL (runs record
  Mutant proofs), run outside ``make signoff`` and outside CI, because
  the engine's proofs take 10 to 20 minutes each.
* The bench replays the counterexamples of the protocol models only at
  the offsets and stall patterns that it sweeps, not at every one that the
  models reach.
* A delete whose size code is larger than the live template at its index,
  over units never written, gives an unknown bucket row for a few cycles
  in four-state simulation. The engine's own four-state runs still gave
  NOT_FOUND, and the project's four-state check does not cover the case.
* The clock tree depends on the placement draw. The LVT tree of S3 came
  out 30 ps later than that of S2 because its draw gave the engine's
  template gates one more buffer level, and the same netlist built both
  depths over three draws (Clock tree repeatability). The SLVT tree used
  since S4 kept one depth in three draws, too few to show how often the
  depth may change.
* The setup slack moves between layouts by more than their changes
  explain. S5 and S6 differ from S4 in the scan order alone and end at
  +33.2 ps against +51.1 ps, on the same refcount read path, which touches
  no scan net (Closure runs after S4, section Hold buffers).

Not run in S7
-------------

* The proofs of the surviving mutants in ``tests/proofs``, which ran on
  their own at ``1c869cb`` with the same RTL.
* Dynamic IR drop and electromigration. Only the static drop was judged.
* Density rules and metal fill. The block carries no fill, and the DRC
  deck has no density rules.
* The equivalence of the scan paths. The sign-off equivalence compared
  the netlists with ``scan_en`` at 0 and left the scan outputs out, and
  the scan shift simulation covers the chains instead.
* A full proof of the netlist against the RTL. 64 of the 32,831
  compare points, the CRC state of ``u_engine.u_rehash``, rest on 20,000
  random cycles.
* Glitch power. The activity comes from a simulation without cell delays.
* A search for crossings in mode ``shift``, which only shifts the chains.
* A timing check of ``scan_en`` switching between shift and capture. The
  sign-off holds it constant in each mode.
