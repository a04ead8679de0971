==========================
Pinner-OHT design review
==========================

The plan was read against the statement of work for faults in normal
operation, at limits, on errors and across mode changes, and its area,
pin, timing, clock and power budgets were recomputed. Every finding was
shown with a failing case, and the design was changed as the table says.
DR-21 to DR-24 come from a second reading of the plan. DR-25 and DR-26 come
from the protocol models and the workload run, and changed the
specification.

A bench run is named by its ``+test=`` name. All twelve bench runs pass on
the current RTL. "pass (model)" means that the protocol models cover the
finding as well. "Layout run" means a check on the placed or routed design,
and those results are taken from run S6 (commit ``476277c``), a whole
``make signoff`` from a clean clone. The release run S7 (commit
``51b24c5``) gave the same figures from the same build inputs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - DR-1
     - Port registers, a bank address register, the macro, capture and
       output registers put the response at the next stage's edge 5, so
       the planned spare cycle did not exist and any added stage gave 6.
     - high
     - Latency is counted at the ports. The bank address register is
       removed, and the port registers drive the row adders and
       arbitration straight into the macro pins. 4 cycles, one in reserve.
     - ``lookup`` (every size and alignment, wrap at unit 1023). Layout
       run, port registers to macro pins at SS.
     - pass: 4 cycles in every run; port register to macro address pin +110.4 ps at SS in run S6 (commit ``476277c``)
   * - DR-2
     - At full occupancy every new install also needs a freeing delete
       with a store read. Four contexts living 20 to 30 cycles then give
       10 to 15 cycles per install, and the store caps any number of
       contexts at 8.
     - high
     - The rate applies to new installs into a table with room, with
       size-4 lookups in three cycles of four. Contexts are taken after
       assembly and hash. Churn is bounded by the store at 8 cycles a pair
       and reported.
     - ``workload`` (``install_interval_cycles`` for one-, two- and
       four-unit installs, ``churn_interval_cycles``)
     - pass: every size 4.02 to 4.04 cycles at 6 contexts, 24.24 of 32, in run S6 (commit ``476277c``)
   * - DR-3
     - A younger install locked and allocated ahead of an older delete
       that was still rehashing, and got FULL where command order gives
       NEW. A younger delete's free went to an older install, so NEW X was
       reported before FREED X.
     - high
     - Locks in command order (rule 1), frees reach the allocator only
       from the oldest context (rule 2), an install with no run waits for
       older deletes (rule 3).
     - Both protocol models. ``order``, with lookups holding the store.
     - pass (model)
   * - DR-4
     - A flush or an install disable after word 2 of a 4-word install
       dropped ``install_cmd_ready``. The context never completed and the
       drain never ended.
     - high
     - Flush and install enable apply only at a command boundary.
     - ``flush``, at each word of 1-, 2- and 4-word commands.
     - pass
   * - DR-5
     - A delete released its row locks after the count update but before
       its entry removal landed. A following install of the same template
       found the dying entry and got DUPLICATE X, and X was then freed.
     - high
     - Locks are released only after the store, bucket and count writes
       have landed and the free is handed over, without waiting for
       retirement (rule 6).
     - ``order`` (delete then install at count 1, every relative offset).
       Pipeline model.
     - pass (model)
   * - DR-6
     - Templates at units 8 and 9 share count row 2 under different
       bucket locks, and the macros have no write mask. Two overlapping
       read-modify-writes lost a count.
     - high
     - Count updates are whole-row read-modify-writes, one at a time over
       the count bank.
     - Pipeline model with two templates in one row. ``order``, back to
       back on neighbouring units.
     - pass (model)
   * - DR-7
     - The reserved M7 bands, drawn as obstructions in the abstract, left
       the top level none of its reserved tracks.
     - high
     - The abstract leaves the bands open and obstructs the rest of M7.
     - Layout run, floorplan check counting the free M7 tracks in the
       written LEF.
     - pass: 896 of 2,422 M7 tracks open in the abstract of run S6 (commit ``476277c``)
   * - DR-8
     - The allocator had 1,818 ps over two cycles, but its second part
       (pick, select, decode to 1,024 bits, free merge) was one register
       stage of about 20 loaded levels.
     - medium
     - Two stages of one cycle each. The first registers each segment's
       flags and first-run offsets, the second picks, decodes and marks.
     - Layout run, placed timing of both stages at SS within the SLVT
       share.
     - pass: worst allocator endpoint +88.6 ps at SS in run S6 (commit ``476277c``), SLVT 4.46% of cells
   * - DR-9
     - A flat ASAP7 run to GDS at 50,000 cells takes 80 to 100 minutes,
       not the hour that was planned.
     - medium
     - The plan counts 80 to 100 minutes and judges experiments at global
       route.
     - Run records.
     - pass: run S6 (commit ``476277c``) rebuilt the layout to GDS in about 2 minutes and finished ``make signoff`` in 23, far under the estimate
   * - DR-10
     - W lookups offered over a window of W cycles give W - 5 responses,
       so ``lookups_per_kcycle`` read 999.
     - medium
     - The figure counts from the first to the last response of an
       unbroken run.
     - ``workload``
     - pass
   * - DR-11
     - Two rows of two entries and no relocation give the first
       BUCKET_FULL near 300 to 450 single-unit templates, far below 1,024.
     - medium
     - No relocation. The specification gives the estimate (about 440)
       and the measured figure (411), and the workload stays below it.
     - ``capacity`` (``bucket_full_templates``)
     - pass
   * - DR-12
     - CRC-32C is affine, so a new seed XORs one constant into every hash
       of a size, and templates that collide keep colliding.
     - medium
     - A keyed non-linear finalizer follows the CRC.
     - ``capacity``, a set that fills one bucket pair under one seed
       spreads under another.
     - pass
   * - DR-13
     - A flush written during a flush, or a seed loaded before the drain,
       made a delete in flight rehash with the new seed and get NOT_FOUND.
     - medium
     - The seed is loaded after the drain, a seed write alone changes
       nothing, and a flush during a flush is ignored.
     - ``flush``, flush during flush with deletes in flight.
     - pass
   * - DR-14
     - A size-0 install of two words was hashed over both and stored as
       one, so a unit leaked and a later install stored a second copy. All
       eight status codes were taken, so a malformed command had no
       answer. The tail of a command cut by a core reset passed as a new
       command.
     - high
     - Commands are framed by ``install_cmd_last``. Wrong word counts and
       size code 3 get MALFORMED with no change of state. The status is 4
       bits.
     - ``install`` (every malformed framing). ``reset`` (tail after a core
       reset).
     - pass
   * - DR-15
     - A fabric reset after an odd number of toggled flush requests left
       the request at 0 against an acknowledge at 1, and the core flushed
       the live table.
     - high
     - Flush and snapshot use four-phase handshakes whose lines return to
       zero.
     - ``handshake``, each reset alone in each cycle of the flush and
       snapshot handshakes.
     - pass
   * - DR-16
     - With a two-stage reset release, an AHB write in the first cycle
       after reset got OKAY and was lost. A flush during a core reset got
       OKAY. Every sweep dropped lookups for 256 cycles.
     - high
     - Each reset is registered once at its port, synchronous to its own
       clock. Core-domain requests get ERROR while the core is in reset.
       Lookups are served during the sweep.
     - ``reset`` (first access after each reset, lookups during the
       sweep). ``ahb`` (flush and snapshot during a core reset).
     - pass
   * - DR-17
     - After 65,535 installs the count saturated, and 65,535 deletes then
       freed a template that one route still used.
     - medium
     - A count of 65,535 is sticky until a flush.
     - ``saturate``, with deletes after saturation.
     - pass
   * - DR-18
     - Clock gates closed during reset left the free map with its old
       content and gated control flops unknown.
     - medium
     - Every clock gate is open while its domain is in reset.
     - ``reset``. Four-state simulation of both resets on the netlist.
     - pass
   * - DR-19
     - Lookups that claim all four banks in every cycle stop the engine,
       and the slice's minimum-size packets take 81% of core cycles.
     - low
     - None. The lookup has priority at the store by requirement, and the
       specification states that lookups can starve the engine.
     - ``lookup``, full-rate size-4 lookups: no lookup lost, no install
       accepted until a gap.
     - pass
   * - DR-20
     - Each AHB counter read took its own copy, so counters read in turn
       disagreed. The engine's 512-bit reads crossed column A westward to
       the compare.
     - low
     - A snapshot copies all counters in one cycle. The compare sits in
       the read channel.
     - ``ahb``. Layout run, floorplan review of the channel.
     - pass
   * - DR-21
     - Allocation was not in command order. An older install could get
       FULL while a younger one took the last free run.
     - high
     - An install searches the free map only after every older install
       has allocated or finished without a run (rule 4).
     - ``order``. Both protocol models.
     - pass (model)
   * - DR-22
     - A fabric reset cleared install enable, so resetting the AHB side
       alone stopped or changed installs.
     - high
     - The active enable lives in the core, is set by a core reset, and
       changes only through the ENABLE handshake.
     - ``reset``, fabric reset alone with installs running. ``ahb``.
     - pass
   * - DR-23
     - A delete read its template before an older install in flight had
       written it, rehashed stale data and got NOT_FOUND where command
       order gives FREED.
     - high
     - A delete reads the store only after every older install has
       finished its writes (rule 5).
     - ``order``. Pipeline model.
     - pass (model)
   * - DR-24
     - A snapshot written during a flush that was stalled by a held result
       stream either held the bus until the drain ended or returned the
       counters of an earlier snapshot.
     - high
     - The snapshot has its own handshake, served at once, also during
       drain and sweep, and AHB writes never wait.
     - ``flush``, snapshot with ``install_rsp_ready`` held at 0. ``ahb``.
     - pass
   * - DR-25
     - Rule 3 was judged when the no-run answer arrived. An older delete
       handed over its free while the install's search ran and finished
       before the answer, so the install saw no older delete and got FULL
       where command order gives NEW.
     - high
     - Rule 3 is judged at the start of the search. The engine retries an
       install that found no run whenever an older delete is in flight or
       any free was handed to the allocator during its search.
     - ``engine_pipeline.m``, whose variant with rule 3 judged at the
       answer fails. ``order``.
     - pass (model)
   * - DR-26
     - The churn interval is 32.05 cycles a delete and install pair, four
       times the store-bound estimate of 8, because rules 3 and 5
       serialize each pair.
     - low
     - None. The rate is reported, and the specification states the
       weakness.
     - ``workload`` (``churn_interval_cycles``)
     - pass

Release 1.1
===========

The plan of release 1.1 (spare cells in the base layout) was read against
the released project before the work began, and the release check of 1.0
found four faults in the project itself. Each row names the check or run
that covers it. The layout results are those of release run S9 (commit
``ff60010``), whose layout equals that of run S8 (commit ``d73122c``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - SP-1
     - Spare scan flops with every input tied fail the scan structure. The
       stitcher stops on an SI that is already driven or a CLK that
       reaches no port, the floorplan check rejects an SE that
       ``scan_en`` does not drive and a scan flop on no chain, and a plain
       flop fails full scan.
     - high
     - Spare flops are scan flops on the clock of the nearest flop, with
       SE on ``scan_en``, stitched into the chains, and only D tied. The
       spare check accepts SI, SE, CLK and QN on flops.
     - Scan shift simulation through every chain; floorplan check;
       ``scripts/check_spares.py``.
     - pass: 88 spare flops on 12 of the 16 chains, every chain shifts
   * - SP-2
     - A tied spare clock stops the clock tree finish hook and leaves an
       unclocked register at sign-off. A dont_touch flop stops the tree
       builder, and a dont_touch cell cannot be rewired.
     - high
     - Spare flops are held by fixed placement alone. Only combinational
       spares, tie cells and tie nets carry dont_touch, which a change
       clears before it rewires them.
     - Clock tree stage and sign-off on the layout with spares.
     - pass: tree built, 10,586 clock pins at sign-off (10,579 registers
       with the 88 spare flops, and 7 macros)
   * - SP-3
     - A fanout limit at or below the tree's 24-sink clusters fails the
       electrical check on leaf nets and leaves no room for a moved
       register or a spare flop.
     - medium
     - The fanout limit is 64, well above the cluster size.
     - Sign-off electrical check.
     - pass
   * - SP-4
     - ``make signoff --record`` is refused by make.
     - low
     - The release run is ``make signoff SIGNOFF_ARGS=--record``.
     - Release run.
     - pass
   * - RC-1
     - The README and the release notes gave 53.6% routed utilization,
       the floorplan check 53.1% and the flow's report 54%, without saying
       what each counts.
     - low
     - Each utilization figure is taken from a named run's report and
       says what it counts.
     - README, release notes, run S9.
     - pass: 53.8% (sign-off, taps counted), 53.3% (floorplan check), 54%
       (the flow's report, rounded)
   * - RC-2
     - ``make signoff`` redid the ECO layout stage after sign-off, because
       the ECO stamp read the folder into which sign-off writes its
       parasitics.
     - medium
     - The ECO stage takes sign-off parasitics only when a hand-run round
       names them (``ECO_SPEF_DIR``), and otherwise extracts its own.
     - Runs S8 and S9: no layout stage ran after the sign-off.
     - pass
   * - RC-3
     - ``scripts/clock_tree_summary.tcl`` stopped on a routed DEF, where a
       wire's length reaches Tcl as a pointer.
     - low
     - The wire length is summed along the wire's segments.
     - The summary on the final DEF of S7, which equals the router's
       reading of the database; the bad case still fails.
     - pass
   * - RC-4
     - The constraints set no design rules. Sign-off noted that nothing
       limits fanout, and two clock pins had no slew limit. Release 1.0's
       SRAM clock buffers reached 96 ps at SS.
     - medium
     - The constraints set 320 ps on data, 60 ps on every clock path pin
       and a fanout of 64. The tree finish hook keeps the SRAM clock
       buffers within 60 ps.
     - Sign-off electrical and clock checks; ``scripts/clock_report`` at
       every corner and mode.
     - pass: worst clock path pin 56.3 ps at SS

Release 1.2
===========

The plan of release 1.2 (revision 2 of the control port, made in metal on
release 1.1) was read against the released project before the work began.
Each row names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - R12-1
     - A fabric reset alone, with the core in reset, lets a FLUSH write
       sampled in the last reset cycle see ``take_error`` at 1 while it
       gets OKAY, because the synchronized core-reset bit has no reset. If
       a set won over the reset, bit 5 would read 1 after the reset with
       no ERROR given.
     - high
     - The reset wins over a set. The set term is the one that drives
       ERROR with the reset low (the complement of ``ahb_hreadyout``'s next
       state), and the reset also clears the hold term, since the spare
       flop has no reset.
     - Bench runs ``ahb`` and ``reset`` on the RTL and on the changed
       netlist (with the core held in reset, a FLUSH or SNAPSHOT write at
       every edge from the one before the fabric reset acts to the first
       after it, at reset lengths 4 and 6); four-state reset run of the
       patched RTL and the changed netlist. On a scratch copy of the RTL
       whose set won over the reset, the bench failed at the write of the
       last reset edge.
     - pass (S10)
   * - R12-2
     - A configuration that points ``design`` at a copy's design
       description still reads ``rtl/``, ``tb/`` and ``model/`` from the
       project's root, so the checks would judge revision 1 and pass
       without testing the change.
     - high
     - The change's design description names the copy's files by their
       paths from the root (``build/r12/src/...``), the SRAM models too,
       and make builds the copy before CI runs it. The first whole run
       uses ``--record``.
     - CI runs lock, design and bench of ``signoff/pinner_oht_r12.toml``
       on the copy; the bench fails on the copy before its tests were
       changed (ID 0x4f485402 read where 0x4f485401 was expected).
     - pass (S10)
   * - R12-3
     - The sign-off equivalence compares the changed layout with the
       patched copy's netlist. Synthesis of the copy draws the whole
       netlist anew, so the CRC XOR trees of the delete rehash share no
       inner point with the layout's, and the prover leaves 31 CRC state
       registers undecided, which fails the check.
     - medium
     - None in the design: the copy must use the base's synthesis script
       and settings, and the layout's logic is frozen. The item stands as
       a ``tool:`` row in ``signoff/pending``, and a BDD proof of the 32
       registers' cones stands in.
     - ``make r12-cone-proof`` in ``make signoff``;
       ``make r12-cone-proof-bad`` (one XOR made an XNOR) fails.
     - open (tool row)

The targets of release 1.2 named in R12-1 to R12-3 (``make r12-*``) are in
commit ``ab1ab38``. Release 2.0 builds revision 2 from the RTL, so R12-3
no longer applies: the sign-off equivalence of S13 passed.

Release 2.0
===========

The plan of release 2.0 (the 1,200 MHz speed grade, with revision 2 in the
RTL) was read against the released project before the work began. Each row
names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - R20-1
     - A locked pending list whose only row is ``*`` has no colon, so it
       might be read as a row of the project's own and let no sign-off
       item stand open, and every landing would fail the lock check while
       closure is open.
     - none
     - Not a fault: the lock check reads the locked row as covering every
       item.
     - The lock check of both configurations in CI on every landing.
     - pass (S13, S14)
   * - R20-2
     - At 833 ps an install port has 303 ps inside the block. With release
       1.1's netlist, ``install_cmd_valid`` into ``u_intake.ready_q`` and
       ``install_rsp_ready`` into the result skid would miss by about 30
       ps, and the time is pin buffering and wire from the north pins.
     - high
     - The netlist synthesized for 833 ps meets every install port (worst
       +18.1 ps, ``install_cmd_valid``), so the north strip of port
       registers was not built. It stays the planned fix if a later
       layout misses there. The floorplan check has no strip to hold.
     - Port setup of every ``install_*`` port at SS in both sign-off
       configurations (``runs/speed_grade.rst``).
     - pass (S13, S14)
   * - R20-3
     - A 16-bit counter whose increment is split over two cycles holds
       0x0000 for one edge between 0x00FF and 0x0100, and a SNAPSHOT
       served then copies a value that the counter never held. The bench
       takes exact snapshots only when the block is quiet.
     - high
     - No counter is split: the error counters keep their single-edge
       increment, which meets 833 ps with +88.3 ps to spare.
     - ``make counter-proof`` (CI): each counter only holds, steps by one,
       saturates or clears, and the snapshot copies the values of the
       cycle before, proved by induction, so for a snapshot in every
       cycle of every carry. ``make counter-proof-bad`` fails on a copy
       whose counter takes its carry an edge late.
     - pass (C11)
   * - R20-4
     - At 800 Gb/s of minimum-size packets lookups fill 99.2% of the
       cycles at 1.2 GHz, so the engine gets about one store cycle in 126
       and a new install takes 126 cycles or more, while the rate goal is
       measured with lookups in three cycles of four.
     - medium
     - The grade claims the lookup rate (1,200 lookups per microsecond)
       and states the install rate at the mission's lookup load only.
     - The workload run under ``signoff/pinner_oht_1200.toml``:
       ``lookups_per_us`` 1,200.5 and interval x contexts 24.48.
     - pass (S13, S14)
   * - R20-5
     - The list of paths at risk counted the allocator and left out the
       CRC word step of the delete rehash, which a register after
       ``crc_state`` does not shorten. A plain register inside the CRC
       loop would break one word per cycle.
     - medium
     - The CRC keeps one word per cycle. Its word step meets 833 ps
       (+42.4 ps placed, +45.2 ps routed), so the data term was not moved
       a cycle ahead.
     - Setup of the CRC state registers at SS in sign-off (S13); the
       bench's hash cases.
     - pass (S13, S14)

Release 2.1
===========

The plan of release 2.1 (the compact outline, a die of at most 25,200 um2)
was read against release 2.0 before the work began. Each row names the
test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - R21-1
     - A die of 25,200 um2 puts the starting utilization at (5,905 +
       7,725) / 23,813 = 57.2%, against the statement of work's 48%, and
       moves the outline after the first RTL freeze. Holding 48% needs
       release 2.0's die.
     - high
     - The change is made on purpose and stated with its reason (release
       2.0 routed at 53.4% with no overflow and met both grades), and
       release 2.0 stays buildable as the layout at 48%.
     - The specification, sections Outline and RTL freeze; the release
       notes of 2.1.
     - done
   * - R21-2
     - The floorplan check accepted 45% to 65%. At the new core 65%
       leaves 7,754 um2 of standard cells, and this RTL has routed at up
       to 7,766 um2 (S3), which would fail ``make signoff``.
     - medium
     - The window is 54% to 67%, derived for the new core in the
       specification (section Outline). It covers 63.3% to 65.1% seen on
       this RTL, a north strip (110 um2) and about 330 um2 for repair.
     - ``scripts/check_floorplan.py`` on the routed layout (63.8% in
       S15); ``make check-floorplan-bad`` fails on a copy packed to
       68.5%, in CI.
     - pass (S15, S16, C13)
   * - R21-3
     - The logic region falls to about 8,550 um2 of rows for about 5,075
       um2 of placed cells. At the placement density of 0.50 it holds
       about 4,300 um2, so placement overfills it or pushes engine and
       hash cells into the read channel.
     - medium
     - The placement density is 0.62, set from the region's rows (9,044
       um2 with those below the west column) and cells before the first
       trial. The trial was judged on placed slack, overflow, the
       congestion map and the class table.
     - Trial T3 (``runs/compact_outline.rst``): placed WNS +43.9 ps, no
       global-route overflow, no gcell of the logic region at 90%, 16 in
       the read channel.
     - pass (T3)
   * - R21-4
     - The record check holds die and core area to within 2% of
       ``runs/signoff.csv``, which held release 2.0's rows, so a first
       whole run of 2.1 without recording fails under both
       configurations.
     - low
     - The first whole run of 2.1 was made with ``--record`` and its rows
       are committed. Release 2.0's rows stay in its commit.
     - Run S15, 23 figures of each configuration written.
     - pass (S15, S16)
   * - R21-5
     - The plan put the 236 north pins on 138 um and the M7 bands at 50.2
       um. The pin order spreads the north pins over the logic region
       only (49.86 um, 0.21 um a pin), and the bands with their halos and
       the west band to the die edge cover 57.32 um.
     - low
     - The figures are corrected in the specification (sections Pins and
       M7 reservation).
     - ``scripts/check_floorplan.py`` on the routed layout and the
       abstract: pins east 552, north 236, south 37, and 896 of 2,224 M7
       tracks (40.3%) open.
     - pass (S15, S16)

Release 2.2
===========

The plan of release 2.2 (power recovery by register clock gating) was read
against release 2.1 before the work began. Each row names the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - R22-1
     - A gate at an SRAM clock pin would be an ICGx1, which the flow keeps
       out of repair, and the tree builder never buffers that net because
       the macro pins are off the tree while it runs. At SS an ICGx1 into
       the pin's 27 fF gives 385 ps against the 60 ps clock path limit.
     - high
     - The SRAM clocks are not gated (R22-3). The tree was read again with
       the 42 new register gates in it: it is aimed at 50 ps at SS, and an
       SRAM clock pin over 30 um from its free leaf gets a second buffer
       beside it, because the registers around the store banks are now
       gated and the nearest free leaf lay up to 83 um away (trial T4,
       71.6 ps at ``u_store_bank2.u_macro/clk``).
     - ``make clock-report`` at every corner on the layout of S18: worst
       clock path pin 47.9 ps at SS (``clkbuf_leaf_0__11207_/A``), 12.1
       ps under the limit; skew 29.0, 24.5 and 23.8 ps; insertion delay
       229.0 ps at SS.
     - pass (S18)
   * - R22-2
     - An SRAM gate's enable is checked at the gate, a gate delay ahead of
       the macro, against the gate's own setup, a loss of 90 to 120 ps on
       the store enables, which keep 124.9 and 129.0 ps at 833 ps.
     - high
     - The SRAM gates are dropped (R22-3), so no store enable path
       changes.
     - The class table of S18 against S15: the store bank 0 and 2 enables
       start at ``u_lookup.request_index`` in both and read 136.4 and
       132.7 ps (124.9 and 129.0 ps in S15). No gate lies on them. This
       row first gave 123.5 and 136.2 ps, which were read from the class
       table of the layout of trial T10 (run S17's parasitics), not S18's.
       In release 2.3 (S20) the same enables start at
       ``u_lookup.request_size[1]`` and read 163.0 and 109.1 ps.
     - pass (S18)
   * - R22-3
     - The SRAM views charge 1.345 pJ on every clock edge whatever
       ``ce_in`` is, so gating them would remove about 10.6 mW from the
       report where a compiled memory would save little. A whole-power
       goal of 46 mW would rest on that figure.
     - high
     - The only goal is ``stdcell_power_mw``: at most 10.0 mW at 1.2 GHz
       and 9.2 mW at 1.1 GHz. The specification states the SRAM clock
       energy as a property of the views (section SRAM clock energy).
     - The sign-off power report of S18 at both grades against S16:
       standard cells 9.08 mW at 1.2 GHz and 8.33 mW at 1.1 GHz against
       12.42 and 11.40 mW, SRAMs 46.04 and 44.11 mW against 46.05 and
       44.12 mW.
     - pass (S18)
   * - R22-4
     - A gate opened by a group's load enable alone stays closed in the
       cycle of any other write (the error counters' flush clear, a
       context hash's rehash). The sign-off equivalence check compares the
       netlist with the same gated RTL, so it passes such a gate.
     - medium
     - Each gate opens on the OR of every condition that can change its
       group. Each changed unit is proved equal to its release 2.1 RTL
       with ``scan_en`` at 0, with each gate read as an enable.
     - ``make gating-proofs`` (engine, intake and control port, in CI);
       ``make gating-proofs-bad`` fails at frame 547 on a copy whose
       error-counter gate misses the flush clear.
     - pass
   * - R22-5
     - The plan counted the store write data and the intake's word
       register as ungated (both are gated), a context's state,
       candidates and status (5, 4 and 4 flops) as groups of 16 or more,
       and said that the tree builder may clone a gate.
     - low
     - The list comes from ``make power-table`` on release 2.1, and the
       README gives the power by unit from the same table.
     - The README's power table by unit (S18 against S16).
     - pass (S18)

Release 2.3
===========

The plan of release 2.3 (churn at a full table, with command order rules
2, 3 and 5 narrowed) was read against release 2.2 before the work began.
Each row names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - R23-1
     - On a full table of four-unit templates, D1 = delete 0, I1 =
       install TN and D2 = delete 0. D1's free is granted in cycle t but
       reaches the map only at the end of t+2, and D1 can retire in t+1.
       A rule 5 that looks only at the contexts lets D2 read run 0 in t+1
       or t+2, find its count at 0 and answer NOT_FOUND, where command
       order gives FREED 0, NEW 0, FREED 0 and TN leaks.
     - high
     - Rule 5b compares the engine's and the allocator's free registers
       with the run as well as the older deletes in flight, takes an
       install's run from ``alloc_base`` in the cycle of the answer, and
       reads the map through a flag that the take sets and an overlapping
       free clears (specification, section Command order).
     - The pipeline model with the RTL's free latency and mark gap passes
       and reaches the collision, and its variant without the in-transit
       free gives FREED, NEW, NOT_FOUND on one run (the Model checking
       document, section Counterexamples). The order testbench's
       ``r23_1``, D2 sent 0 to 44 cycles after I1, fails on a copy without
       the in-transit compare (offsets 0 to 19).
     - pass
   * - R23-2
     - With rule 2 narrowed, several deletes can wait on one late install
       and become ready to free in the same cycle. The free path takes one
       free a cycle, and ``encode()`` of a two-hot grant gives the OR of
       the context numbers, so a third context's run is freed while both
       deletes report FREED.
     - medium
     - One free is granted a cycle, to the oldest ready delete
       (``oldest(free_ready, age)``), and the engine asserts that the
       grant is one-hot.
     - The pipeline model grants one free a step, reaches two deletes
       ready in one cycle, and its variant with both granted leaves a unit
       never freed. The order testbench's ``r23_2``, in which both deletes
       are ready in one cycle at holds of 32 to 64 cycles, fails on a copy
       with a two-hot grant, by its own check and by the one-hot
       assertion.
     - pass
   * - R23-3
     - The plan put a delete at about 18 cycles and the contexts' bound at
       about 7 cycles a pair. A delete takes about 25 cycles from its take
       to its free, the rehash unit keeps delete reads at least 8 cycles
       apart, and an install that waits for its delete's free lives about
       31 cycles, so the contexts bound the pair at about 10.
     - low
     - The figures were corrected in the plan, with 10 to 11 cycles a pair
       expected against the goal of 16.
     - The churn trace of releases 2.2 and 2.3 (a delete takes 22 cycles
       from its release to its free in 2.2), and the bench's churn figure
       in S20: 11.43 cycles a pair at 833 ps and 11.08 at 909 ps, bound by
       the contexts (67.6 context cycles a pair over 6 contexts in the
       trace), with the store at 8 and the free chain at 6.2.
     - pass (S20)

Release 2.4
===========

The plan of release 2.4 (hold recovery at the SRAM inputs, with the clock
arrivals around the seven SRAMs designed) was read against release 2.3
before the work began. Each row names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - R24-1
     - The lead is one per macro, but buffers sit per pin. The lookup
       port registers drive the store bank addresses with no hold buffer,
       at +34 to +43 ps of setup at 833 ps (DR-1, runs S6 and T2). A 45 ps
       lead at FF is about 93 ps at SS, so those paths would end at -50
       to -59 ps and a store bank's window would be empty.
     - high
     - Each macro's window comes from its inputs' bare setup at SS, kept
       at 31.2 ps, with the SS and FF edges set apart by the ratio that
       the hook's branches showed (1.8 to 2.0). The measurement found the
       store addresses at +125.9 to +147.0 ps and ``we_in`` of bank 0 at
       +116.0 ps in release 2.3, so the store banks' windows reach -70 to
       -95 ps at SS. The registers that write the macros were measured as
       the second lever and left alone: a lag takes their fan-in's hold,
       which has 1 to 9 ps above the margin.
     - Run W1 (the per-pin table of release 2.3), the class table of S22
       at 833 ps, and the SRAM clock window check on S22.
     - pass (S22)
   * - R24-2
     - "About 45 ps ahead needs no buffers" left out the repair's 15 ps
       margin: an input at 45 ps sits near +2 ps, under the repair
       target, and takes a buffer.
     - high
     - The shortfall is counted against the 15 ps margin from each pin's
       bare hold at FF, and W1's table of buffers a pin against that
       shortfall gives the SRAM class aim (430 at the targets).
     - Run W1's table, and the routed hold buffer count of S22 against
       the budget of ``make signoff``.
     - pass (S22)
   * - R24-3
     - The hook's note put store bank 0 at +23.5 ps (the mean of late and
       early over both corners, on placement wires, before repair),
       while the routed SS reading of the SRAM pins spans -18.7 to +14.8
       ps.
     - medium
     - Windows are set on the routed SS and FF readings, one corner a
       session. The hook reads the slow corner's late and the fast
       corner's early arrival apart and aims off by the shifts measured
       between its reading and the routed one (T12: 3.2 to 10.6 ps earlier
       at FF, 1.1 to 6.6 ps later at SS). S20's hook readings stand
       beside its routed ones in W1 (store bank 0: +23.5 against +14.8 at
       SS and +16.1 at FF).
     - The SRAM clock window check on S22's routed layout at SS and FF.
     - pass (S22)
   * - R24-4
     - The hook adjusted only by a tree level (13.5 to 43.1 ps at SS) and
       two buffer sizes, so a narrow window might hold no trial, and a
       branch on a fixed upper net does not follow the register mean
       from one placement to the next.
     - medium
     - The hook climbs from the macro's own nearest leaf on each layout,
       and adds the copy's size, the repeater's size and up to two chain
       buffers as a fine delay; each window is at least 14 ps wide at FF.
       Where the slew aim rules out the trials near the target, the hook
       misses it by up to 8 ps (store bank 2 in T13), inside the window.
     - The window check on two more placements, P1 and P2 (density 0.60
       and 0.64): every macro within its windows, SRAM class 84 and 88.
     - pass (P1, P2)
   * - R24-5
     - The plan gave the area and buffer counts as the reason for
       ``--record``, but 7,566.95 to 7,480 um2 is inside the record
       check's 2%, and the buffer counts are not recorded figures.
     - low
     - The first whole run is recorded so that the committed rows are its
       own.
     - Run S22, the first whole ``make signoff SIGNOFF_ARGS=--record`` of
       release 2.4.
     - pass (S22)

Release 3.0
===========

The plan of release 3.0 (the narrow-memory derivative, every memory built
from ``fakeram7_256x32``) was read against release 2.4 before the work
began. Each row names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - R30-1
     - Two 8.36 um sub-columns fill a 16.72 um column, so pins facing each
       other touch (75 shorts a pair) and have no access or hold-buffer
       room. A channel of at least 6 um a column widens the M7 bands from
       57.3 um to about 75 to 87 um, and taking it from the 138.024 um
       core leaves the logic region 30 to 38 um wide for about 5,075 um2
       of logic.
     - high
     - The derivative has its own outline: 144.396 x 180.36 um of core, a
       die of 27,464.9 um2 against the goal of 27,500. Each store column
       holds its two banks back to back, so no pin edges face each other
       there and the column stays 16.72 um wide. The bucket column and
       the count pair face each other across a 6 um channel. The logic
       region is 45.2 um wide beside the count pair and 59.6 um above and
       below it, with 9,579 um2 of rows at a placed density of 0.45
       (trial N3). The M7 bands keep to the columns and their halos
       (39.9% of the die width), because with the pin rooms inside them
       the bucket column dropped 3.6% (N1).
     - The derivative's floorplan check; global routing of trials N1 to
       N7 without overflow (congestion map of S24); the
       ``die_area_um2`` goal at sign-off.
     - pass (N3, S24)
   * - R30-2
     - One repeater for a bank's four clock pins (4 x 25 fF) has about 98
       ps of slew at SS on ``BUFx12f`` with no wire, over the 60 ps clock
       path slew limit; the pairs of the bucket and count banks are at
       about 51 ps bare and 65 ps with wire.
     - high
     - Each macro has its own repeater beside its clock pin, and a bank's
       repeaters are fed from one copy with its chain. The macros of a
       bank arrive within 1.3 ps of each other (N3).
     - The clock path slew check at every corner; the derivative's SRAM
       clock window check and its bad case.
     - pass (S24)
   * - R30-3
     - "+125.9 ps, so one buffer stage fits" quoted bank 2's address.
       Store bank 0's ``we_in`` (+116.0 ps) and bank 2's ``ce_in`` (+109.1
       ps) bind release 2.4's windows, and bank 0's FF window is 15 ps
       wide. One added buffer into four pins is about 39 ps at SS and
       empties the window.
     - high
     - Measured on the derivative's first signed-off layout (run W2, trial
       N3): the lookup side reaches the store addresses, ``ce_in`` and
       ``we_in`` with +116.3 to +288.8 ps at SS, and the early edges of
       the derivative's windows are bound by no input (-137.8 ps at SS or
       earlier); in S24 the worst is +103.9 ps. The windows come from W2.
       The repair still puts a buffer
       ahead of one pair of a bank on part of those nets, where the plan
       asked for a sized or cloned driver; no window binds, so it stands
       as a known limit.
     - Run W2; the derivative's window check.
     - open in part (repair buffers on some nets)
   * - R30-4
     - The standard-cell power has 0.43 and 0.41 mW of margin in release
       2.4. The 15 added clock pins cost about 0.22 mW at 1.2 GHz and
       their repeaters about 0.06 mW, and the added address and control
       pins a further estimated 0.1 to 0.2 mW.
     - medium
     - Measured on the first routed trial: 10.19 mW at 1.2 GHz (N1),
       0.62 mW over the product, of which 0.31 mW in the SRAM clock
       branches. The bank hook gives up some of its aim for smaller
       buffers, the setup and hold repair margins are 10 ps in the
       derivative, and the targets sit as late as the hold budget allows:
       10.08 (N3), 10.05 (N4), 10.02 (N5), 9.98 mW (N6). S24 signed off
       9.98 mW at 1.2 GHz and 9.17 mW at 1.1 GHz, 0.02 and 0.03 mW under
       the goals.
     - ``stdcell_power_mw`` in trials N1, N3 to N6 and in sign-off.
     - pass (S24)
