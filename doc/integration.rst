=============================
Pinner-OHT integration notes
=============================

``pinner_oht`` is delivered as one hard block on ASAP7. It is hardened
flat, with its seven fakeram macros inside, and you place it as a single
macro with its long edge on the east, where the lookup port faces the
header-insertion stage. Every port is registered inside the block and no
path runs combinationally from an input to an output, so the block's
timing views have no port-to-port arcs.

The figures in these notes come from run S9 at commit ``ff60010``, the
release run of release 1.1. It was a whole ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone with an empty build folder,
and gave SIGNOFF PASS and ``make signoff: PASS``. Release 1.0 (commit
``51b24c5``, run S7) had the figures of the earlier notes. Each table and
paragraph that gives a figure names the run. The outline, the pin
positions and the M7 bands are frozen with the RTL and do not change
between runs.

Outline
=======

The origin (0, 0) is the south-west corner of the die. The abstract has
no origin offset and places its foreign cell at (0, 0), and the top cell
of the GDS spans (0, 0) to (155.034, 192.78). Every coordinate in these
notes is measured from that corner, with the block in orientation R0.

.. list-table:: Outline (frozen at RTL freeze, read back from S9)
   :header-rows: 1
   :widths: 14 22 22 42

   * - Box
     - Lower left (um)
     - Upper right (um)
     - Size
   * - Die
     - 0, 0
     - 155.034, 192.78
     - 155.034 x 192.78 um, 29,887.5 um2
   * - Core
     - 2.16, 2.16
     - 152.874, 190.62
     - 150.714 x 188.46 um, 28,403.6 um2

The margin between core and die is 2.16 um on every side, which is 40
sites of 0.054 um and 8 rows of 0.27 um. The core holds six columns, and
the macros of each column are stacked down from the north edge of the
core.

.. list-table:: Columns, west to east (S9 floorplan check)
   :header-rows: 1
   :widths: 20 18 10 52

   * - Column
     - x (um)
     - Width
     - Content
   * - West macro column
     - 2.16 to 18.88
     - 16.72
     - ``u_bucket_bank0``, ``u_bucket_bank1``, ``u_refcount``
       (fakeram_256x64, MY)
   * - Logic region
     - 18.88 to 81.43
     - 62.55
     - Intake, engine, allocator, AHB registers. The north pins lie
       above it.
   * - Store column A
     - 81.43 to 98.15
     - 16.72
     - ``u_store_bank0``, ``u_store_bank1`` (fakeram_256x128, MY)
   * - Read channel
     - 98.15 to 118.15
     - 20.0
     - Row adders, arbitration, read capture, rotate, compare, hold
       buffers
   * - Store column B
     - 118.15 to 134.87
     - 16.72
     - ``u_store_bank2``, ``u_store_bank3`` (fakeram_256x128, R0)
   * - East strip
     - 134.87 to 152.87
     - 18.0
     - Lookup port and output registers

Pins
====

The pin order file ``flow/pin_order.cfg`` is the source of every pin
position. It names, for each edge, the layer, the span and the ports in
order, and the floorplan spreads them evenly over the span, starting half
a pitch in from its ends, and snaps each to a routing track. A bus name
stands for all its bits, highest bit first. Every port appears exactly
once, or the floorplan stops. The order is frozen with the outline, so a
change to the file means a new layout and a new sign-off run.

.. list-table:: Pins by edge (S9 abstract)
   :header-rows: 1
   :widths: 9 8 7 34 42

   * - Edge
     - Layer
     - Pins
     - Span
     - Pitch
   * - East
     - M4
     - 552
     - Core height, y = 2.16 to 190.62 um
     - 0.341 um on average, 0.336 to 0.384 um after snapping
   * - North
     - M5
     - 236
     - Logic region, x = 18.88 to 81.43 um
     - 0.265 um on average, 0.240 to 0.288 um after snapping
   * - South
     - M5
     - 37
     - Core width, x = 2.16 to 152.87 um
     - 4.073 um on average, 4.032 to 4.080 um after snapping
   * - West
     - none
     - 0
     -
     -

Each pin is a 0.024 by 0.084 um shape that touches the die edge. The
table below sums up the order by interface. Positions are pin centres,
west to east on the north and south edges and north to south on the
east edge.

.. list-table:: Pin order by interface
   :header-rows: 1
   :widths: 8 20 7 18 47

   * - Edge
     - Group
     - Pins
     - Position (um)
     - Order
   * - North
     - AHB-Lite
     - 86
     - x = 19.02 to 41.53
     - ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
       ``ahb_hready``, ``ahb_haddr``, ``ahb_hwdata``, ``ahb_hrdata``,
       ``ahb_hreadyout``, ``ahb_hresp``
   * - North
     - Install result
     - 16
     - x = 41.82 to 45.80
     - ``install_rsp_valid``, ``install_rsp_ready``,
       ``install_rsp_status``, ``install_rsp_index``
   * - North
     - Install command
     - 134
     - x = 46.04 to 81.32
     - ``install_cmd_valid``, ``install_cmd_ready``, ``install_cmd_op``,
       ``install_cmd_size``, ``install_cmd_last``, ``install_cmd_data``
   * - East
     - Upper response data
     - 256
     - y = 190.43 to 103.40
     - ``lookup_rsp_data[511]`` to ``lookup_rsp_data[256]``
   * - East
     - Lookup request
     - 25
     - y = 103.07 to 94.86
     - ``lookup_req_valid``, ``lookup_req_size``, ``lookup_req_index``,
       ``lookup_req_tag``
   * - East
     - Response control
     - 15
     - y = 94.52 to 89.72
     - ``lookup_rsp_valid``, ``lookup_rsp_size``, ``lookup_rsp_tag``
   * - East
     - Lower response data
     - 256
     - y = 89.39 to 2.32
     - ``lookup_rsp_data[255]`` to ``lookup_rsp_data[0]``
   * - South
     - Clocks, resets, scan
     - 37
     - x = 4.19 to 150.83
     - ``scan_in[15]``, ``scan_out[15]``, ``fabric_clk`` (12.35),
       ``fabric_rst_n`` (16.43), the pairs ``scan_in[c]``,
       ``scan_out[c]`` for c = 0 and 1, ``scan_en`` (36.78), the pairs
       for c = 2 and 3, ``core_rst_n`` (57.13), ``core_clk`` (61.21),
       then the pairs for c = 4 to 14

The lookup request and response control sit in the middle of the east
edge, between the two halves of the response data, so the upper 256 data
bits run south from the north-east corner and the lower 256 from the
middle down to the south-east corner.

Port timing
===========

Budgets count from the mean clock arrival at the block's registers, so
an input that arrives 360 ps after a clock edge taken at the mean
register arrival inside the block uses exactly its budget. The minimum
delay outside is 0 on every port, so the block meets hold by itself for
any outside path that is not faster than its own clock arrival. The block's
constraints assume a BUFx2 driver on every input and 4 fF on every
output. From release 1.1 they also set design rules: a transition limit
of 320 ps on data nets and of 60 ps on every pin of a clock path, and a
fanout limit of 64. The hand-off constraints carry the same rules and give
the budgets as plain delays at each corner (section Views).

.. list-table:: Port budgets in mode func
   :header-rows: 1
   :widths: 30 16 24 30

   * - Ports
     - Clock
     - Outside, min and max
     - Inside the block
   * - ``lookup_*``
     - ``core_clk``
     - 0, 360 ps
     - about 520 ps
   * - ``install_*``
     - ``core_clk``
     - 0, 500 ps
     - about 380 ps
   * - ``ahb_*``
     - ``fabric_clk``
     - 0, 1,250 ps
     - about 1,175 ps
   * - ``core_rst_n``, ``fabric_rst_n``
     - own clock
     - 0, half a period
     -
   * - ``scan_in``, ``scan_out``
     - own chain's clock
     - 0, a fifth of a period
     -

.. list-table:: Worst port paths (S9, committed constraints, sign-off parasitics)
   :header-rows: 1
   :widths: 22 10 14 54

   * - Check
     - Corner
     - Slack
     - Path
   * - Input hold
     - FF
     - +14.4 ps
     - ``fabric_rst_n`` to ``u_fabric_reset.rst``, the worst hold path
       from any input
   * - Output hold
     - FF
     - +50.2 ps
     - ``u_lookup.g_output[1].held[103]`` to ``lookup_rsp_data[231]``
   * - Output setup
     - SS
     - +94.9 ps
     - ``u_core_reset.rst`` to ``install_rsp_valid``
   * - Input setup
     - SS
     - +46.9 ps
     - ``install_cmd_valid`` to ``u_intake.ready_q``
   * - Input setup
     - TT
     - +157.3 ps
     - The same path, the block's worst setup path at TT

The lookup port has no backpressure. The header-insertion stage must take
a response in every cycle in which ``lookup_rsp_valid`` is 1, four cycles
after its request.

M7 bands
========

Signals in the block route on M2 to M7, and M8 and M9 carry power only.
M7 runs vertically at a 64 nm pitch, which gives 2,422 tracks over the
155.034 um die width. Three full-height bands, one over each macro
column and its 1 um halo, are reserved for your routing. They hold 896
of the 2,422 M7 tracks (57.32 um, 37.0% of the width). The block routes
no signal in them and has no M7 strap there.

.. list-table:: Reserved M7 bands (S9 abstract)
   :header-rows: 1
   :widths: 22 20 12 46

   * - Band
     - x (um)
     - Width
     - Over
   * - West
     - 0 to 19.88
     - 19.88
     - West macro column, run on to the die edge because its halo ends
       in the core margin
   * - Middle
     - 80.43 to 99.15
     - 18.72
     - Store column A
   * - East
     - 117.15 to 135.87
     - 18.72
     - Store column B

``flow/m7_bands.tcl`` derives the bands from the macro columns and puts
an M7 routing blockage on each. The abstract shows them as the gaps in
its M7 obstruction, which covers 19.881 to 80.431, 99.153 to 117.151 and
135.873 to 155.034 um over the full height, so a track on a band's edge
stays open to you. The floorplan check of S9 read the abstract and
found 896 of the 2,422 M7 tracks open.

Because M6 and M8 are obstructed over the whole block, a wire that you
route in a band must run straight across the block on M7 and change
layer outside it. Note that the block's 512-bit buses cross the store
columns on M5 and M6 under the middle and east bands, and that the
block's parasitics hold none of your M7 wires. Outside the bands, M7
belongs to the block.

Power
=====

``VDD`` and ``VSS`` are pins on M9 and M8. The M9 pins are the block's
vertical M9 straps, and the M8 pins its horizontal M8 straps, each 1.6 um
wide at a 10.8 um pitch. The abstract obstructs the rest of M8 and M9
over the block, so connect your grid to the block's straps where they
lie, either with straps of your own on the same positions or from the
layer above.

.. list-table:: Supply pins (S9 abstract)
   :header-rows: 1
   :widths: 10 8 8 74

   * - Net
     - Layer
     - Straps
     - Position
   * - ``VDD``
     - M9
     - 14
     - Vertical, from y = 2.151 to 190.629 um, west edges at x = 8.56 +
       10.8 k um (k = 0 to 13)
   * - ``VSS``
     - M9
     - 14
     - Vertical, from y = 2.151 to 190.629 um, west edges at x = 5.36 +
       10.8 k um (k = 0 to 13)
   * - ``VDD``
     - M8
     - 17
     - Horizontal, from x = 8.56 to 150.56 um, lower edges at y = 8.56 +
       10.8 k um (k = 0 to 16)
   * - ``VSS``
     - M8
     - 18
     - Horizontal, from x = 5.36 to 148.432 um, lower edges at y = 5.36 +
       10.8 k um (k = 0 to 17)

A ``VSS`` strap lies 3.2 um west of each ``VDD`` strap on M9 and 3.2 um
south of it on M8, leaving 1.6 um between them. Inside the block the grid
uses M1 and M2 rails, M5 straps (0.12 um, 2.16 um pitch), M6 straps (0.288
um, 4.32 um pitch), M7 straps outside the bands (0.544 um, 7.2 um pitch)
and the M8 and M9 straps.

The sign-off limit is a static drop of 2.5% of the supply on each rail,
measured from the block's M9 pins with ideal sources on all 14 straps
of the rail. The M8 pins were not used as sources.

.. list-table:: Static IR drop at 0.70 V (S9)
   :header-rows: 1
   :widths: 12 22 22 44

   * - Rail
     - Block drop
     - Left to the top
     - Worst point
   * - ``VDD``
     - 1.80% (12.6 mV)
     - 0.70% (4.9 mV)
     - ``u_bucket_bank0.u_macro``, (10.52, 169.78)
   * - ``VSS``
     - 1.75% (12.3 mV)
     - 0.75% (5.2 mV)
     - ``u_bucket_bank0.u_macro``, (10.52, 169.39)

In a hierarchy the drops add. The drop of your grid from the bumps to the
block's M9 pins comes on top of the block's own, so if your chip holds the
same 2.5% per rail from bump to cell, your grid may drop no more than the
"left to the top" column at the block's pins. The analysis took the power
of the workload run at TT, 55.52 mW in all, of which the SRAMs draw 44.06
mW. Each SRAM draws its Liberty power, about 3.1 to 3.2 mW, plus the 4 mW
for each 256x128 macro and 2 mW for each 256x64 macro that the Pinner-OHT
specification plans (section Power grid), which gives about 7.2 and 5.1
mW. The SRAM power rests on their typical-only views and on the planned
figures, so the drop is an estimate. Only the static drop was judged.
Dynamic drop and electromigration were not.

Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 20 16 24 24

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty (hold, setup)
     - Registers (macros)
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - 10 ns
     - 8 ps, 30 ps
     - 10,337 (7)
   * - ``fabric_clk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - 8 ps, 75 ps
     - 242

The two clocks are asynchronous and the block synchronizes every
crossing itself, so you need no phase relation between them. Both clocks
must run while either reset is asserted.

The register counts are those of the S9 layout and include the 88 spare
flops (section Spare cells). The clock report below was read on the
routed S9 layout with the sign-off parasitics. Insertion delay is the
mean of early and late arrival from the clock port to each register
clock pin, and skew is the spread over the registers. The tree is the
same in both modes, and the report gives the same figures for
``shift``.

.. list-table:: Insertion delay and skew (S9, clock report)
   :header-rows: 1
   :widths: 14 8 14 14 14 12 24

   * - Clock
     - Corner
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
     - SRAM clocks from the mean (ps)
   * - ``core_clk``
     - SS
     - 209.6
     - 220.4
     - 233.8
     - 24.2
     - -16.7 to +12.4
   * - ``core_clk``
     - TT
     - 155.5
     - 165.8
     - 181.9
     - 26.4
     - -7.2 to +14.8
   * - ``core_clk``
     - FF
     - 126.3
     - 136.4
     - 154.7
     - 28.3
     - -1.8 to +16.1
   * - ``fabric_clk``
     - SS
     - 138.4
     - 139.2
     - 140.4
     - 2.0
     -
   * - ``fabric_clk``
     - TT
     - 107.5
     - 108.5
     - 110.2
     - 2.8
     -
   * - ``fabric_clk``
     - FF
     - 90.9
     - 92.2
     - 94.3
     - 3.4
     -

The port registers are the ones that meet your paths. Their largest
distance from the mean arrival, which is where the port budgets count
from, is the port register skew.

.. list-table:: Port register skew in mode func (S9, sign-off clock check)
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Clock
     - Port registers
     - SS
     - TT
     - FF
     - Bar
   * - ``core_clk``
     - 747
     - 9.5 ps
     - 10.3 ps
     - 11.8 ps
     - 45.5 ps (5% of the period)
   * - ``fabric_clk``
     - 112
     - 1.1 ps
     - 1.8 ps
     - 2.2 ps
     - 125 ps (5% of the period)

The worst register clock pin slew is 45.0 ps at SS, 33.0 ps at TT and
27.4 ps at FF (S9), against the project's 60 ps at TT. From release 1.1
the constraints hold every other pin of the clock tree to 60 ps at each
corner as well. The worst of those pins is a buffer input at 56.3 ps
(SS). Each SRAM clock pin has a ``BUFx12f`` of its own and sees at most
49.8 ps. Balance your own tree to the mean insertion delay of the corner
you close at. The Liberty
views carry the block's insertion delay in their clock arcs, so a top
level timed with them sees it without further settings.

Resets
======

Both resets are active low and synchronous. Your reset controller must
assert and release each one synchronously to its own clock, and both must
be asserted at power-up. After that they are independent. Either can be
asserted alone, they may overlap in any way, and no order of release is
required.

.. list-table:: Resets
   :header-rows: 1
   :widths: 18 14 36 32

   * - Port
     - Clock
     - Minimum length
     - Budget outside (func)
   * - ``core_rst_n``
     - ``core_clk``
     - Low at 16 consecutive rising edges (14.5 ns)
     - Half a period, 454.5 ps
   * - ``fabric_rst_n``
     - ``fabric_clk``
     - Low at 4 consecutive rising edges (10 ns)
     - Half a period, 1,250 ps

A reset shorter than its minimum may leave the other domain without
seeing it, because each minimum covers the reset register, the opening
of the clock gates and three edges of the other clock. ``fabric_rst_n``
is the AHB HRESETn. Its path into ``u_fabric_reset`` has the least hold
margin of any input (14.4 ps at FF in S9), so it must not arrive
earlier than the mean arrival of ``fabric_clk`` at the block's
registers, which is the minimum delay of 0 that the constraints assume.

A core reset alone empties the table. Every unit becomes free, the
counters clear, install enable returns to 1 and the core seed to 0. The
template store keeps its content. Commands in flight get no result, and
the tail of a command cut by the reset is answered MALFORMED once the port
opens again. ``install_cmd_ready`` stays 0 during the reset and for the
256-cycle sweep that follows. Lookups are taken again from the second
edge at which ``core_rst_n`` is high and are served during the sweep. The
AHB port keeps working throughout. STATUS bit 0 reads 1 during the
reset, and FLUSH and SNAPSHOT writes get ERROR while it does so.

A fabric reset alone clears SEED, the snapshot copies and a queued enable
value, and abandons the AHB transfer in progress. The table, the counters,
the active install enable and the core seed keep their values, and the
lookup and install ports run on. A flush that the core has already
started completes.

The cycle-exact behaviour at each port is given in the Pinner-OHT
interface, section Resets.

Scan
====

The block has full scan in 16 chains, and every one of its 10,579
registers is on a chain, the 88 spare flops among them. The RTL ties
``scan_out`` to 0, so only the routed netlist carries the chains. There
is no separate test-mode port. Mode ``shift`` is the test mode, with
``scan_en`` at 1 and both clocks at 10 ns (100 MHz). ``scan_en`` also
drives the test enable of every clock gate in use, so a 1 opens every
gate (the spare clock gates are tied off). Hold ``scan_en`` at 0 in
functional operation.

.. list-table:: Scan chains (S9, routed netlist)
   :header-rows: 1
   :widths: 36 16 16 32

   * - Chains
     - Clock
     - Flops each
     - Polarity
   * - 0 to 6, 8 to 13
     - ``core_clk``
     - 689
     - inverting
   * - 7, 14
     - ``core_clk``
     - 690
     - not inverting
   * - 15
     - ``fabric_clk``
     - 242
     - not inverting

An inverting chain returns at ``scan_out`` the complement of the bits
shifted in at ``scan_in``, so your test program must know the polarity
of each chain. A full load takes 690 shift cycles, 6.90 us at 100 MHz.
Each chain stays within one clock domain, so the two clocks need no
phase relation during shift either.

In S9 the scan shift check traced the chains in the routed netlist and
shifted random bits through all 16 for 990 cycles at 10 ns, and every
chain passed. Mode ``shift`` had a setup slack of +4.72 ns at SS and a
hold slack of +13.6 ps at FF, and the scan outputs +7.51 ns of output
setup at SS. The layout gave ``scan_en`` a buffer tree of its own
(10,668 pins, 12 buffer levels in S9) and timed it as a ``core_clk``
input with a fifth of the period outside. The sign-off holds ``scan_en``
constant in each mode, so the switch between shift and capture is timed
only by the layout. Capture is timed by mode ``func``.

Memories
========

The seven SRAMs are the ASAP7 platform's fakeram macros, four
``fakeram_256x128`` for the template store and three ``fakeram_256x64``
for the bucket and count banks. The platform gives each a LEF and a
single typical Liberty view, and no layout. The block's timing uses the
typical view at SS, TT and FF with a 10% derate in place of the 5% of
the cells.

Every figure that rests on these views is an estimate:

* the macro read time (218 ps, taken as 240 ps) and setup and hold (50
  ps, taken as 55 ps), and with them the slack of every path into and
  out of a macro. The worst setup path of S9 at SS, +36.2 ps, starts at
  ``u_refcount.u_macro/rd_out[52]``,
* the hold buffers at the macro inputs, which were sized to the typical
  hold time at the fast corner,
* the SRAM power, 44.06 of the 55.52 mW of the workload run (S9), which
  adds the planned 4 or 2 mW to each macro's Liberty power (see Power),
* the static IR drop, whose worst point lies at a macro.

The DRC and the connectivity check of the sign-off take the macros as
black boxes with their LEF pins. Their clock pins are on the block's
register tree, and their arrival is given in the clock table above.

Spare cells
===========

From release 1.1 the block carries 792 spare cells in 44 groups of 18, so
that a later change to its logic can be made in the metal and via layers
alone, on the base layers of release 1.1. The picture below marks them in
red over the routed M2 and M3 of release run S9.

.. image:: images/spares.png
   :alt: Routed layout with the spare cells marked

.. list-table:: One spare group (all LVT)
   :header-rows: 1

   * - Cells
     - Count
   * - ``INVx2``, ``INVx4``, ``BUFx2``, ``BUFx4``
     - 2, 1, 1, 1
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
   * - ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``AO22x1``
     - 1 each
   * - ``SDFHx1`` (scan flop)
     - 2
   * - ``ICGx1`` (clock gate)
     - 1
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each

.. list-table:: Spare groups by region
   :header-rows: 1

   * - Region
     - Groups
     - Grid points (um)
   * - Beside the bucket and count column
     - 2
     - x 11.0; y 17.4 and 48.0
   * - Logic region
     - 28
     - x 27.5, 42.6, 57.7 and 72.9; y 15.6 to 177.2 every 26.9
   * - Under store column A
     - 1
     - x 89.8, y 11.8
   * - Read channel
     - 6
     - x 108.2; y 17.9 to 174.9 every 31.4
   * - Under store column B
     - 1
     - x 126.5, y 11.8
   * - Lookup strip
     - 6
     - x 144.4; y 17.9 to 174.9 every 31.4

No standard-cell site lies more than 26 um from the centre of a group
(24.6 um in S9). The instances are named ``spare_gNN_ROLE``, with the
group number NN from 00 to 43 in the order of the table above (by region,
then by column and row), for example ``spare_g07_nand2_1``. Each group
has two tie nets, ``spare_gNN_hi`` and ``spare_gNN_lo``. Every input of a
combinational spare is on one of them, and its output is open. The spare
cells are fixed, and the combinational spares, tie cells and tie nets
carry dont_touch. ``make spares-check`` checks all of this on the final
layout.

The two spare flops of a group are on the scan chains, with SE on
``scan_en`` and CLK on the clock of the nearest flop, and only D tied
low. They count in the chain lengths of section Scan and in the clock
tree's sinks. In functional mode they hold 0 and drive only the next
flop's SI, so they change no output.

A metal-only change
-------------------

A change starts from the routed database of release 1.1,
``build/flow/final.odb``, which ``make final`` rebuilds from the release
commit (release run S9 and run S8 gave the same final DEF). Its steps
are:

#. Load the database and the sign-off parasitics of each corner.
#. Clear dont_touch on each spare and tie net that the change rewires.
#. Disconnect the spares' inputs from their tie nets and connect them,
   and their outputs, to the logic. A spare flop keeps SI, SE, CLK and
   its place in the chain, and takes D from the new logic and QN through
   a spare inverter where the true value is needed.
#. Destroy the wires of every net whose pins changed, and route them
   incrementally. Place no cell and move none.
#. Extract, time both modes at SS and FF, and write the GDS.

Sign the change off with a configuration of its own, with the same
limits and a ``[frozen]`` table whose start is the final DEF of release
1.1, keeping the base layers, the pins and the outline. Only the metal
and via layers may then differ. A spare flop that moves to another clock
changes the tree's sinks, which that table lists with its reason.

Revision 2 in release 1.2
-------------------------

Release 1.2 is the first metal-only change on release 1.1. It carries
revision 2 of the control port (interface document, sections Error
responses, Refused writes and Revision 1). At the ports nothing changes
but the AHB behaviour:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Revision 2
   * - ID register
     - 0x4F485402 (0x4F485401 in releases 1.0 and 1.1)
   * - FLUSH write while STATUS bit 2 is 1, SNAPSHOT write while bit 3 is 1
     - two-cycle ERROR, no effect (OKAY and ignored in revision 1)
   * - STATUS bit 5 ``write_refused``
     - set by every ERROR, cleared by a STATUS write with bit 5 at 1 and by
       a fabric reset
   * - Port list, pin shapes, pin order, outline, clock tree
     - unchanged

The figures in this section come from release run S11 at commit
``ab1ab38``. The hand-off views of release 1.2 are written from the changed database
(``make signoff`` writes them into ``build/r12/views``). The LEF abstract
is byte for byte that of release 1.1, because the change touches no pin,
no obstruction and no M7 band. The Liberty views and the netlist change
with the new AHB logic, and the SPEF with the 46 rerouted nets. The
port constraints move by less than 0.1 ps. Take all of them from release
1.2 together, and check your AHB driver against the ID before you rely on
bit 5.

The change used 17 of the 792 spare cells, in groups ``spare_g08``,
``spare_g15`` and ``spare_g22`` at the top of the logic region. 775
remain for later changes. Every other group is whole. In these three the
NAND2 and AO22 cells are used up, and so are the NOR2 cells of
``spare_g08`` and ``spare_g15``. Their buffers, OAI22, XOR2 and clock
gates remain, with every inverter but ``spare_g08_inv2_0``, the AOI22 of
``spare_g08`` and ``spare_g15``, ``spare_g22_nor2_1`` and every flop but
``spare_g22_sdf_0``. ``eco/r12_edits.csv`` lists
the cells used, and ``make signoff`` prints the spares left in
``build/r12/spares/spares.rpt``. The used spare flop
``spare_g22_sdf_0`` holds ``write_refused``, stays on scan chain 15 and
shifts like any other flop, so the scan chains are unchanged. A later
change starts from the routed database of release 1.2,
``build/r12/flow/final.odb``, in the same way as this one started from
release 1.1.

Metal fill
==========

The block carries no metal fill. The layout runs with ``USE_FILL = 0``,
and the S9 GDS holds no fill shapes, only the kit's filler cells in the
standard cell rows. The ASAP7 DRC deck of the sign-off has no density
rules, and none were checked.

If your chip needs fill, insert it over the block as part of the chip,
with the block's GDS in place. The block's parasitics and therefore all
of its S9 timing include no fill, so re-extract the block with your fill
and time it again, and treat the hold margin of 13.6 ps at FF as the
first figure to watch. Fill in the M7 bands is yours to place.

Views
=====

``make views`` writes the hand-off views of ``pinner_oht`` under
``build/views/`` from the routed database. The views of run S9 were written
by its ``make signoff`` at commit ``ff60010`` from the layout that the
sign-off command judged, and every figure in this section comes from those
views and from the logs of S9, which include the read-back and the model
comparison below. The view GDS is identical to the GDS that sign-off
checked. The SPEF is extracted in OpenROAD from the final DEF with the
kit's rules, as sign-off extracts it, and equals the sign-off parasitics
apart from the date in its header.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - File
     - Content
   * - GDS
     - ``pinner_oht.gds``
     - The routed block with the kit's standard cell layouts merged. Pin
       shapes are on the pin datatype and copied onto the drawn metal,
       with labels on the label datatype. The seven SRAMs are the empty
       cells ``fakeram_256x128`` and ``fakeram_256x64``, because the
       platform gives no layout for them.
   * - LEF
     - ``pinner_oht.lef``
     - The abstract, class BLOCK, 155.034 by 192.78 um, with the 825
       signal pins and the supply pins ``VDD`` and ``VSS`` on M8 and M9.
       M1 to M6, M8, M9 and the threshold voltage layers are obstructed
       over the whole die, and M7 outside the three bands.
   * - Liberty
     - ``pinner_oht_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - The timing model in mode ``func`` at SS (0.63 V, 100 C), TT (0.70
       V, 25 C) and FF (0.77 V, 0 C), each corner written in a session of
       its own from the routed layout, its parasitics and
       ``pinner_oht_func.sdc`` with the driving cells taken out, so the
       model gives the top no hold that flat timing would not.
   * - Netlist
     - ``pinner_oht.v``
     - The routed netlist without taps, fillers and decaps: 45,436 cells,
       the seven SRAMs and the 792 spare cells among them, with the 2,466
       hold buffers and the 16 scan chains.
   * - Netlist
     - ``pinner_oht_physical.v``
     - Every cell of the layout, 127,994 in all, of which 82,558 are taps,
       fillers and decaps, with the ``VDD`` and ``VSS`` connections.
   * - SPEF
     - ``pinner_oht.spef`` and one copy per corner
     - The parasitics of the routed block, the same extraction as
       sign-off's. ASAP7 has one set of extraction rules, so the three
       corner files are copies of one extraction.
   * - SDC
     - ``pinner_oht_func.sdc``, ``pinner_oht_shift.sdc``
     - Each mode's constraints with plain port delays for each corner. The
       files source nothing and name no pin, cell or net inside the block,
       so you can read them without the block's netlist. Their sources are
       ``constraints/func.sdc`` and ``constraints/shift.sdc``.

Hand-off constraints
--------------------

The committed constraints count every port delay from the clock arrival
at one register of the block, the register nearest the mean arrival, by
``-reference_pin``. That needs the block's netlist and a script that the
sign-off command supplies. The hand-off files give the resulting delays as plain numbers,
counted from the clock edge at the block's clock pin. An input launched by
the reference register arrives at its late clock arrival for ``-max`` and
its early one for ``-min``, so that arrival is added. An output is
captured there, at the early arrival for ``-max`` and the late one for
``-min``, so that arrival is taken off. The arrivals were read in one
session per corner, with the block's parasitics and without the test
driver on the clock ports, because your tree drives those pins.

Since the numbers contain the block's clock tree delay, they differ by
corner. Set the Tcl variable ``pinner_oht_corner`` (or
``PINNER_OHT_CORNER`` in the environment) to ``SS``, ``TT`` or ``FF``
before you read a file, or it stops with an error.

.. list-table:: Reference registers and their clock arrival (S9)
   :header-rows: 1
   :widths: 14 8 50 14 14

   * - Clock
     - Corner
     - Register
     - Early (ps)
     - Late (ps)
   * - ``core_clk``
     - SS
     - ``u_engine.g_context[4].template[402]``
     - 194.5
     - 228.4
   * - ``core_clk``
     - TT
     - ``u_allocator.g_segment[3].quad_offset[2]``
     - 146.9
     - 173.1
   * - ``core_clk``
     - FF
     - ``u_engine.g_context[1].template[130]``
     - 122.1
     - 142.3
   * - ``fabric_clk``
     - SS
     - ``u_ahb.counters[12]``
     - 121.5
     - 141.0
   * - ``fabric_clk``
     - TT
     - ``u_ahb.counters[86]``
     - 95.7
     - 110.6
   * - ``fabric_clk``
     - FF
     - ``u_ahb.counters[54]``
     - 82.2
     - 94.5

Your budget at each interface is the one of the block's limits, counted
from the block's mean register clock arrival: 360 ps for the lookup port
on the east edge, 500 ps for the install port and 1,250 ps for the AHB
port on the north edge, as the largest delay outside the block in each
direction, and 0 as the smallest. If your registers at an interface get
their clock at the block's mean arrival, your side of each path has
exactly that budget. A register clocked earlier gains the difference for
inputs to the block and loses it for outputs, and one clocked later does
the opposite. Measured from the edge at the block's clock pin, the
budgets become the numbers below.

.. list-table:: Port delays in mode func, ps from the edge at the block's clock pin (S9)
   :header-rows: 1
   :widths: 16 8 19 19 19 19

   * - Interface
     - Corner
     - Input, latest
     - Input, earliest
     - Output, max delay
     - Output, min delay
   * - Lookup
     - SS
     - 588.4
     - 194.5
     - 165.5
     - -228.4
   * - Lookup
     - TT
     - 533.1
     - 146.9
     - 213.1
     - -173.1
   * - Lookup
     - FF
     - 502.3
     - 122.1
     - 237.9
     - -142.3
   * - Install
     - SS
     - 728.4
     - 194.5
     - 305.5
     - -228.4
   * - Install
     - TT
     - 673.1
     - 146.9
     - 353.1
     - -173.1
   * - Install
     - FF
     - 642.3
     - 122.1
     - 377.9
     - -142.3
   * - AHB
     - SS
     - 1,391.0
     - 121.5
     - 1,128.5
     - -141.0
   * - AHB
     - TT
     - 1,360.6
     - 95.7
     - 1,154.3
     - -110.6
   * - AHB
     - FF
     - 1,344.5
     - 82.2
     - 1,167.8
     - -94.5

An input must reach the block's pin no later than the first column and
no earlier than the second. An output is checked as if your capture
register needed the third column before the next edge for setup and the
negative of the fourth after the edge for hold. ``core_rst_n`` and
``fabric_rst_n`` take half a period and the scan ports a fifth of one in
place of the interface budget, counted from the same registers.

The plain numbers reproduce the input checks of the committed
constraints to within 2.2 ps, the hand-off slack being the higher one,
because the reference arrivals were read without the test driver on the
clock ports. Output checks read up to 33.0 ps lower, because an output
path no longer gets credit for the clock path that its register shares
with the reference register. Your tree gives no such credit either, so
the lower figures are the ones to plan with.

.. list-table:: Worst port slack, committed against hand-off constraints (S9, flat, sign-off parasitics), ps
   :header-rows: 1
   :widths: 12 8 20 20 20 20

   * - Interface
     - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - Lookup
     - SS
     - 300.1, 301.4
     - 74.4, 75.6
     - 253.6, 220.6
     - 117.4, 84.5
   * - Lookup
     - FF
     - 410.2, 410.6
     - 22.8, 23.2
     - 402.2, 382.5
     - 50.2, 30.4
   * - Install
     - SS
     - 46.9, 48.2
     - 57.4, 58.6
     - 94.9, 61.8
     - 118.5, 85.5
   * - Install
     - FF
     - 213.1, 213.5
     - 15.3, 15.7
     - 221.4, 201.7
     - 59.5, 39.8
   * - AHB
     - SS
     - 544.1, 546.3
     - 52.9, 55.1
     - 977.4, 957.8
     - 119.4, 99.8
   * - AHB
     - FF
     - 870.5, 871.4
     - 16.6, 17.4
     - 1,085.3, 1,072.9
     - 52.9, 40.6

The committed figures are the worst port paths of each interface in the
sign-off timing of S9. The hand-off figures come from the flat timing of
the model comparison of S9 (see below), which reads the view netlist, the
sign-off parasitics and the hand-off constraints. Its input slacks are
used as they stand, and the output slacks follow from its latest and
earliest output arrivals and the port delays above.

Read-back and model against flat
--------------------------------

``make views-check`` reads every view back in a fresh session of the
tool that uses it and holds it to the layout's DEF. It fails on any error
and on any warning that it does not list as harmless. ``make signoff``
runs it on the views that it has just written, and it passed in S9.

.. list-table:: Read-back (S9 views, make views-check)
   :header-rows: 1
   :widths: 18 16 66

   * - View
     - Tool
     - What was read and found
   * - LEF and Liberty
     - OpenROAD
     - The kit's technology, cell and SRAM LEFs and the block LEF, the
       kit's Liberty and the block's model at each corner, and a test top
       that holds only the block. The top links. The abstract is a BLOCK
       of the die's size, its 825 signal pins are those of the Liberty
       model and of the netlist, both supply pins lie on M8 and M9, and
       the three M7 obstructions cover none of the bands.
   * - SDC
     - OpenROAD
     - Each mode's file read on that test top at each corner, with no
       netlist of the block: two clocks, and a worst slack of 40.3 ps
       (setup, SS) and 15.6 ps (hold, FF) in mode ``func``.
   * - Netlist and SPEF
     - OpenSTA
     - The netlist links with 45,436 cells, and each corner's SPEF reads
       onto it. 909 drivers have no parasitics: the 616 open outputs of
       the spare cells, 287 full adders' ``CON`` outputs that drive
       nothing, and the six AHB inputs that the design does not read
       (``ahb_haddr[1:0]``, ``ahb_hsize``, ``ahb_htrans[0]``).
   * - Physical netlist
     - OpenROAD
     - Read with the LEFs, it links with 127,994 cells, 82,558 of them
       taps, fillers and decaps, as in the layout.
   * - GDS
     - KLayout
     - One top cell, ``pinner_oht``, 253 cells, box (0, 0) to
       (155.034, 192.78) equal to the die, shapes on M1 to M9 and 43
       layers in all, the seven SRAM instances (their cells are empty)
       and a label for every port and supply.

What was not read: the SRAM layouts (their cells are empty), any DRC or
connectivity check of the views beyond the sign-off of the GDS, antenna
values (the abstract has none), the clock tree arcs of the models, which
no check uses, and a model of mode ``shift``, of which none is written.
The SRAM Liberty has no supply pins, so the supply connections of the
SRAMs in the physical netlist are dropped with a warning when it is read.

The comparison (``scripts/compare_timing_model.py``, ``make
views-compare``) times the view netlist flat with the sign-off
parasitics, and the test top with the block's model, at each corner and
with the same hand-off SDC of mode ``func``. For each interface it takes
the worst input setup and hold slack and the latest and earliest output
delay. Every figure must agree within 10 ps, about 1% of the core clock
period and a third of the 30 ps shift of the failing case. ``make
signoff`` runs the comparison on its own parasitics, and ``make
views-compare-bad`` shows it failing on a copy of the SS model with one
lookup clock-to-output arc 30 ps later. In S9 it passed at every corner:

.. list-table:: Model against flat, SS (S9), ps
   :header-rows: 1
   :widths: 14 26 15 15 15

   * - Interface
     - Figure
     - Flat
     - Model
     - Model - flat
   * - Lookup
     - Input setup slack
     - 301.4
     - 301.1
     - -0.2
   * - Lookup
     - Input hold slack
     - 75.6
     - 75.8
     - +0.2
   * - Lookup
     - Output delay, max
     - 492.9
     - 493.0
     - +0.1
   * - Lookup
     - Output delay, min
     - 320.9
     - 320.8
     - -0.1
   * - Install
     - Input setup slack
     - 48.2
     - 40.3
     - -7.8
   * - Install
     - Input hold slack
     - 58.6
     - 59.1
     - +0.6
   * - Install
     - Output delay, max
     - 511.6
     - 511.9
     - +0.3
   * - Install
     - Output delay, min
     - 322.0
     - 321.9
     - -0.1
   * - AHB
     - Input setup slack
     - 546.3
     - 545.9
     - -0.3
   * - AHB
     - Input hold slack
     - 55.1
     - 54.8
     - -0.2
   * - AHB
     - Output delay, max
     - 338.6
     - 338.9
     - +0.3
   * - AHB
     - Output delay, min
     - 248.9
     - 248.8
     - -0.0

.. list-table:: Model against flat, TT (S9), ps
   :header-rows: 1
   :widths: 14 26 15 15 15

   * - Interface
     - Figure
     - Flat
     - Model
     - Model - flat
   * - Lookup
     - Input setup slack
     - 376.6
     - 376.5
     - -0.1
   * - Lookup
     - Input hold slack
     - 42.1
     - 42.1
     - +0.1
   * - Lookup
     - Output delay, max
     - 341.8
     - 342.1
     - +0.3
   * - Lookup
     - Output delay, min
     - 231.0
     - 231.1
     - +0.0
   * - Install
     - Input setup slack
     - 157.1
     - 152.0
     - -5.1
   * - Install
     - Input hold slack
     - 30.2
     - 30.7
     - +0.5
   * - Install
     - Output delay, max
     - 373.9
     - 374.2
     - +0.4
   * - Install
     - Output delay, min
     - 237.2
     - 237.2
     - +0.0
   * - AHB
     - Input setup slack
     - 755.8
     - 755.4
     - -0.4
   * - AHB
     - Input hold slack
     - 29.3
     - 29.2
     - -0.1
   * - AHB
     - Output delay, max
     - 239.0
     - 239.3
     - +0.3
   * - AHB
     - Output delay, min
     - 180.8
     - 180.8
     - -0.0

.. list-table:: Model against flat, FF (S9), ps
   :header-rows: 1
   :widths: 14 26 15 15 15

   * - Interface
     - Figure
     - Flat
     - Model
     - Model - flat
   * - Lookup
     - Input setup slack
     - 410.6
     - 410.4
     - -0.1
   * - Lookup
     - Input hold slack
     - 23.2
     - 23.3
     - +0.1
   * - Lookup
     - Output delay, max
     - 258.6
     - 258.8
     - +0.1
   * - Lookup
     - Output delay, min
     - 180.8
     - 180.8
     - +0.0
   * - Install
     - Input setup slack
     - 213.5
     - 210.2
     - -3.2
   * - Install
     - Input hold slack
     - 15.7
     - 16.2
     - +0.5
   * - Install
     - Output delay, max
     - 299.4
     - 299.8
     - +0.4
   * - Install
     - Output delay, min
     - 190.1
     - 190.0
     - -0.1
   * - AHB
     - Input setup slack
     - 871.4
     - 871.0
     - -0.4
   * - AHB
     - Input hold slack
     - 17.4
     - 17.4
     - -0.1
   * - AHB
     - Output delay, max
     - 184.2
     - 184.3
     - +0.0
   * - AHB
     - Output delay, min
     - 143.1
     - 143.1
     - -0.0

All but one figure of the model agree with flat timing within 0.6 ps,
because the model was written from the hand-off SPEF, which equals the
parasitics that flat timing reads. The exception is the input setup
slack of the install port, which the model gives 7.8 ps lower than flat
timing at SS, 5.1 ps lower at TT and 3.2 ps lower at FF. The model errs
on the safe side there, and the cause of the gap has not been traced. The
model's input hold slack reads up to 0.6 ps higher than flat timing
(install port, at every corner), so keep that much of the hold margin at
those inputs.

The models' clock-to-output arcs carry no derate, while their setup and
hold arcs do. Time them with the 5% cell derate of the block's
constraints on the block instance, as the comparison did. In a trial of
the comparison on the S4 views with the block instance exempted from the
derate, the output delays read 12 to 23 ps optimistic at SS and 7 to 17
ps at TT and FF. That trial was not repeated for release 1.1.

Known limits
============

The sign-off record (Sign-off runs, section What stays open) lists the
items that stay open in the design. The limits below gather them with
those that the S9 reports show.

* The churn interval is 32.05 cycles for each delete and new install pair
  at full occupancy (S9 bench check), four times the 8 cycles that the
  store allows. Order rules 3 and 5 serialize each pair. Plan your control
  software for at most one replacement every 32 core cycles on a full
  table.
* The first BUCKET_FULL came at 411 live single-unit templates in the
  bench's capacity run (S9 bench check), well short of the 1,024 units of
  the store, because a template can live only in one of its two bucket
  rows.
* Every figure that rests on the SRAM views is an estimate (see Memories).
  The SRAM cells in the GDS are empty, because the platform gives no
  layout for them.
* The sign-off DRC ran on a fifth of the die (64 of 320 windows of 10 um),
  and 73,176 markers in 13 rules that stock blocks also break were not
  judged (S9). The thirteenth rule, ``LIG.LISD.S.7``, is new in release
  1.1, and its 120 markers all lie in the kit's tie cells of the spare
  groups. ASAP7 has no LVS deck, so the connectivity check traced
  metal and vias to the cell pins and extracted no devices.
* A delete whose size code is larger than the live template at its index,
  over units never written, gives an unknown bucket row for a few cycles
  in four-state simulation. The answer was NOT_FOUND in the engine's own
  four-state runs, and the project's four-state check does not cover the
  case.
* Four mutants survive the first draw of the mutant check. Each was shown
  to change no port in any cycle.
* The bench replays the counterexamples of the protocol models only at the
  offsets and stall patterns that it sweeps.
* The sign-off's comparison of the netlist with the RTL is not a full
  proof. 64 of its 32,905 compare points, the CRC state of
  ``u_engine.u_rehash``, rest on 20,000 random cycles (S9).
