=============================
Pinner-OHT integration notes
=============================

``pinner_oht`` is delivered as one hard block on ASAP7. It is hardened
flat, with its seven fakeram macros inside, and you place it as a single
macro with its long edge on the east, where the lookup port faces the
header-insertion stage. Every port is registered inside the block and no
path runs combinationally from an input to an output, so the block's
timing views have no port-to-port arcs.

The figures in these notes come from sign-off run S4 at commit
``fc106a9``, the latest whole ``make signoff``, which gave SIGNOFF PASS.
Each table and paragraph that gives a figure names the run. The outline,
the pin positions and the M7 bands are frozen with the RTL and do not
change between runs.

Outline
=======

The origin (0, 0) is the south-west corner of the die. The abstract has
no origin offset and places its foreign cell at (0, 0), and the top cell
of the GDS spans (0, 0) to (155.034, 192.78). Every coordinate in these
notes is measured from that corner, with the block in orientation R0.

.. list-table:: Outline (frozen at RTL freeze, read back from S4)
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

.. list-table:: Columns, west to east (S4 floorplan check)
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

.. list-table:: Pins by edge (S4 abstract)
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
output.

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

.. list-table:: Worst port paths (S4, sign-off parasitics)
   :header-rows: 1
   :widths: 22 10 14 54

   * - Check
     - Corner
     - Slack
     - Path
   * - Input hold
     - FF
     - +11.3 ps
     - ``fabric_rst_n`` to ``u_fabric_reset.rst``, the block's worst
       hold path
   * - Output hold
     - FF
     - +53.4 ps
     - ``u_engine.g_context[5].template[181]`` to ``scan_out[10]``
   * - Output setup
     - SS
     - +90.2 ps
     - ``u_core_reset.rst`` to ``install_cmd_ready``
   * - Input setup
     - TT
     - +158.5 ps
     - ``install_rsp_ready`` to ``u_engine.skid_index[9]``, the
       block's worst setup path at TT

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

.. list-table:: Reserved M7 bands (S4 abstract)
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
stays open to you. The floorplan check of S4 read the abstract and
found 896 of the 2,422 M7 tracks open.

Because M6 and M8 are obstructed over the whole block, a wire that you
route in a band must run straight across the block on M7 and change
layer outside it. Note that the block's 512-bit buses cross the store
columns on M5 and M6 under the middle and east bands, and that the
block's parasitics hold none of your M7 wires. Outside the bands, M7
belongs to the block.

Power
=====

``VDD`` and ``VSS`` are pins on M9 only. M8 carries horizontal straps of
the same width and pitch inside the block, but it is obstructed in the
abstract and has no pin shapes.

.. list-table:: Supply pins (S4 abstract)
   :header-rows: 1
   :widths: 12 10 12 14 52

   * - Net
     - Layer
     - Straps
     - Width
     - Position
   * - ``VDD``
     - M9
     - 14
     - 1.6 um
     - Vertical, from y = 2.151 to 190.629 um, west edges at x = 8.56 +
       10.8 k um (k = 0 to 13)
   * - ``VSS``
     - M9
     - 14
     - 1.6 um
     - Vertical, from y = 2.151 to 190.629 um, west edges at x = 5.36 +
       10.8 k um (k = 0 to 13)

The straps of each net are 10.8 um apart, and a ``VSS`` strap lies 3.2
um west of each ``VDD`` strap, leaving 1.6 um between them. The abstract
obstructs the rest of M9 over the block, so connect your grid to the
block's straps where they lie, either with M9 straps of your own on the
same positions or from the layer above. Inside the block the grid uses
M1 and M2 rails, M5 straps (0.12 um, 2.16 um pitch), M6 straps (0.288
um, 4.32 um pitch), M7 straps outside the bands (0.544 um, 7.2 um pitch)
and the M8 and M9 straps.

The sign-off limit is a static drop of 2.5% of the supply on each rail,
measured from the block's M9 pins with ideal sources on all 14 straps
of the rail.

.. list-table:: Static IR drop at 0.70 V (S4)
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
     - 1.75% (12.2 mV)
     - 0.75% (5.3 mV)
     - ``u_bucket_bank0.u_macro``, (10.52, 169.39)

In a hierarchy the drops add. The drop of your grid from the bumps to the
block's M9 pins comes on top of the block's own, so if your chip holds
the same 2.5% per rail from bump to cell, your grid may drop no more than
the "left to the top" column at the block's pins. The analysis took the
power of the workload run, 55.02 mW in all, of which the SRAMs draw 44.0
mW (about 7.2 mW for each 256x128 macro and 5.1 mW for each 256x64
macro). That is twice the 22 mW that the Pinner-OHT specification plans
for the SRAMs (section Power grid), and it comes from their typical-only
views, so the drop is an estimate. Only the static drop was judged.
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
     - 10,251 (7)
   * - ``fabric_clk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - 8 ps, 75 ps
     - 240

The two clocks are asynchronous and the block synchronizes every
crossing itself, so you need no phase relation between them. Both clocks
must run while either reset is asserted.

The clock report below was read on the routed S4 layout with the
sign-off parasitics. Insertion delay is the mean of early and late
arrival from the clock port to each register clock pin, and skew is the
spread over the registers. The tree is the same in both modes, and the
report gives the same figures for ``shift``.

.. list-table:: Insertion delay and skew (S4, clock report)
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
     - 214.9
     - 228.1
     - 246.1
     - 31.2
     - -19.7 to +5.7
   * - ``core_clk``
     - TT
     - 163.3
     - 172.8
     - 188.1
     - 24.9
     - -7.9 to +7.3
   * - ``core_clk``
     - FF
     - 133.0
     - 142.8
     - 157.9
     - 24.9
     - -1.1 to +8.9
   * - ``fabric_clk``
     - SS
     - 127.9
     - 129.1
     - 130.0
     - 2.1
     -
   * - ``fabric_clk``
     - TT
     - 99.4
     - 100.5
     - 101.6
     - 2.2
     -
   * - ``fabric_clk``
     - FF
     - 84.3
     - 85.5
     - 86.6
     - 2.3
     -

The port registers are the ones that meet your paths. Their largest
distance from the mean arrival, which is where the port budgets count
from, is the port register skew.

.. list-table:: Port register skew in mode func (S4, sign-off clock check)
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Clock
     - Port registers
     - SS
     - TT
     - FF
     - Bar
   * - ``core_clk``
     - 746
     - 16.7 ps
     - 15.2 ps
     - 14.5 ps
     - 45.5 ps (5% of the period)
   * - ``fabric_clk``
     - 112
     - 1.1 ps
     - 1.1 ps
     - 1.2 ps
     - 125 ps (5% of the period)

The worst register clock pin slew is 46.2 ps at SS, 33.2 ps at TT and
27.0 ps at FF (S4), against the project's 60 ps at TT. Balance your own
tree to the mean insertion delay of the corner you close at. The Liberty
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
margin of the block (11.3 ps at FF in S4), so it must not arrive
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

The block has full scan in 16 chains, and every one of its 10,491
registers is on a chain. The RTL ties ``scan_out`` to 0, so only the
routed netlist carries the chains. There is no separate test-mode port.
Mode ``shift`` is the test mode, with ``scan_en`` at 1 and both clocks
at 10 ns (100 MHz). ``scan_en`` also drives the test enable of every clock gate,
so a 1 opens every gate. Hold ``scan_en`` at 0 in functional operation.

.. list-table:: Scan chains (S4, routed netlist)
   :header-rows: 1
   :widths: 36 16 16 32

   * - Chains
     - Clock
     - Flops each
     - Polarity
   * - 0, 1, 3, 5, 6, 8, 10, 11, 13
     - ``core_clk``
     - 683
     - inverting
   * - 2, 4, 7, 9, 12, 14
     - ``core_clk``
     - 684
     - not inverting
   * - 15
     - ``fabric_clk``
     - 240
     - not inverting

An inverting chain returns at ``scan_out`` the complement of the bits
shifted in at ``scan_in``, so your test program must know the polarity
of each chain. A full load takes 684 shift cycles, 6.84 us at 100 MHz.
Each chain stays within one clock domain, so the two clocks need no
phase relation during shift either.

In S4 the scan shift check traced the chains in the routed netlist and
shifted random bits through all 16 for 984 cycles at 10 ns, and every
chain passed. Mode ``shift`` had a setup slack of +4.72 ns at SS and a
hold slack of +11.3 ps at FF, and the scan outputs +7.61 ns of output
setup at SS. The layout gave ``scan_en`` a buffer tree of its own
(10,580 pins, 12 buffer levels in S4) and timed it as a ``core_clk``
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
  out of a macro. The worst setup path of S4 at SS, +51.1 ps, starts at
  ``u_refcount.u_macro/rd_out[0]``,
* the hold buffers at the macro inputs, which were sized to the typical
  hold time at the fast corner,
* the SRAM power, 44.0 of the 55.02 mW of the workload run (S4),
* the static IR drop, whose worst point lies at a macro.

The DRC and the connectivity check of the sign-off take the macros as
black boxes with their LEF pins. Their clock pins are on the block's
register tree, and their arrival is given in the clock table above.

Metal fill
==========

The block carries no metal fill. The layout runs with ``USE_FILL = 0``,
and the S4 GDS holds no fill shapes, only the kit's filler cells in the
standard cell rows. The ASAP7 DRC deck of the sign-off has no density
rules, and none were checked.

If your chip needs fill, insert it over the block as part of the chip,
with the block's GDS in place. The block's parasitics and therefore all
of its S4 timing include no fill, so re-extract the block with your fill
and time it again, and treat the hold margin of 11.3 ps at FF as the
first figure to watch. Fill in the M7 bands is yours to place.

Views
=====

``make views`` writes the hand-off views under ``build/views/`` from the
final layout. The S4 views were written from the layout that the
sign-off command judged, and the view GDS is identical to the GDS it
checked.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - View
     - File
     - Content
   * - GDS
     - ``pinner_oht.gds``
     - The routed block with the kit's standard cell layouts merged. Pin
       shapes are on the pin datatype and copied onto the drawn metal,
       with labels on the label datatype. The seven SRAMs are empty cells
       named ``fakeram_256x128`` and ``fakeram_256x64``, because the
       platform gives no layout for them.
   * - LEF
     - ``pinner_oht.lef``
     - The abstract, class BLOCK, 155.034 by 192.78 um, with the 825
       signal pins and the two supply pins. M1 to M6, M8, M9 and the
       threshold voltage layers are obstructed over the whole die, and M7
       outside the three bands.
   * - Liberty
     - ``pinner_oht_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - The timing model in mode ``func`` at SS (0.63 V, 100 C), TT (0.70
       V, 25 C) and FF (0.77 V, 0 C), written from the routed layout
       with its parasitics and the propagated clocks. The port drivers are
       left out, so the model gives the top no hold that flat timing
       would not.
   * - Netlist
     - ``pinner_oht.v``
     - The routed netlist with its hold buffers and scan chains, the
       macros as instances.
   * - SPEF
     - ``pinner_oht.spef`` and one copy per corner
     - The parasitics of the routed block. ASAP7 has one set of
       extraction rules, so the three corner files are copies of one
       extraction.
   * - SDC
     - ``pinner_oht_func.sdc``, ``pinner_oht_shift.sdc``
     - Each mode's constraints as the timer holds them on the built
       tree. Port delays refer to a register clock pin inside the block,
       so these files need the block's netlist. Their sources are
       ``constraints/func.sdc`` and ``constraints/shift.sdc``.

Read-back and model against flat
--------------------------------

The table of this section comes from the check that ``make views`` runs.

Known limits
============

The sign-off record (Sign-off runs, section What stays open) lists the
items that stay open in the design. The limits below gather them with
those that the S4 reports show.

* The churn interval is 32.05 cycles for each delete and new install pair
  at full occupancy (S4 bench check), four times the 8 cycles that the store allows. Order
  rules 3 and 5 serialize each pair. Plan your control software for at
  most one replacement every 32 core cycles on a full table.
* The first BUCKET_FULL came at 411 live single-unit templates in the
  bench's capacity run (S4 bench check), well short of the 1,024 units of
  the store, because a template can live only in one of its two bucket
  rows.
* Every figure that rests on the SRAM views is an estimate (see
  Memories), and the GDS holds no SRAM layout.
* The sign-off DRC ran on a fifth of the die (64 of 320 windows of 10 um),
  and 72,277 markers in 12 rules that stock blocks also break were not
  judged. ASAP7 has no LVS deck, so the connectivity check traced metal
  and vias to the cell pins and extracted no devices.
* A delete whose size code is larger than the live template at its index,
  over units never written, gives an unknown bucket row for a few cycles
  in four-state simulation. The answer was NOT_FOUND in the engine's own
  four-state runs, and the project's four-state check does not cover the
  case.
* Four mutants survive the first draw of the mutant check. Each was shown
  to change no port in any cycle.
* The bench replays the counterexamples of the protocol models only at
  the offsets and stall patterns that it sweeps.
* The equivalence proof that CI runs takes the RTL's x values from case
  statements without a default as any value. The sign-off equivalence
  does not rely on it.
