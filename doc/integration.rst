=============================
Pinner-OHT integration notes
=============================

``pinner_oht`` is delivered as one hard block on ASAP7. It is hardened
flat, with its seven fakeram macros inside, and you place it as a single
macro with its long edge on the east, where the lookup port faces the
header-insertion stage. Every port is registered inside the block and no
path runs combinationally from an input to an output, so the block's
timing views have no port-to-port arcs.

Release 2.1 is release 2.0 on a compact outline. The RTL, the ports, the
pin order, the two speed grades and the port budgets are those of release
2.0, but the block is laid out anew on a die of 25,173.5 um2 against
29,887.5 um2, so every mask and every view is new. For you the outline, the
pin positions and the M7 bands move, and the block comes with a new
abstract of 142.344 by 176.85 um. Replace every view of release 2.0 and
check your floorplan, pin access and M7 routing against the figures below.
The starting utilization rose on purpose from 48% to 57.2% (Pinner-OHT
specification, section Outline). Release 2.0 is the 48% outline and stays
available at commit ``2c03e81``.

.. list-table:: What moves from release 2.0 to release 2.1
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Release 2.1 (S15)
     - Release 2.0 (S13)
   * - Die
     - 142.344 x 176.85 um
     - 155.034 x 192.78 um
   * - Core
     - 138.024 x 172.53 um
     - 150.714 x 188.46 um
   * - East pins, M4
     - y = 2.32 to 174.54 um
     - y = 2.32 to 190.43 um
   * - North pins, M5
     - x = 18.97 to 68.65 um
     - x = 19.02 to 81.32 um
   * - South pins, M5
     - x = 4.04 to 138.30 um
     - x = 4.19 to 150.83 um
   * - M7 bands
     - 0 to 19.88, 67.742 to 86.462 and 104.462 to 123.182 um
     - 0 to 19.88, 80.43 to 99.15 and 117.15 to 135.87 um
   * - Supply straps on M9
     - 13 per rail
     - 14 per rail

The figures in these notes come from run S15, the first whole ``make
signoff SIGNOFF_ARGS=--record`` of the compact outline, in the working
build folder on commit ``b4c2a99``. It gave SIGNOFF PASS under both
sign-off configurations and ``make signoff: PASS``. The release run S16,
from a clean clone of the release commit ``86388a2`` with an empty build
folder, rebuilt the same layout, netlists and views byte for byte (the GDS
and SPEF apart from their date stamps) and passed the same way. Each table and
paragraph that gives a figure names the run, and a comparison with release
2.0 names run S13. Release 2.0 (commit ``2c03e81``) and releases 1.2
(``ab1ab38``), 1.1 (``ff60010``) and 1.0 (``51b24c5``) are each built by
checking out the commit and running ``make signoff`` with an empty build
folder.

Speed grades
============

Release 2.1 is the 1,200 MHz speed grade of the block. It has the RTL of
release 2.0, which is that of release 1.2 with revision 2 of the control
port in it, built from synthesis to GDS on the compact outline with
``core_clk`` at 833 ps. The same layout is signed off at the mission's 909
ps as well, so one block serves both grades. ``fabric_clk`` stays at 2.5
ns. No pipeline stage was added for the shorter period (Pinner-OHT
specification, sections Speed grades and Paths at 833 ps).

.. list-table:: Grades (S15)
   :header-rows: 1
   :widths: 20 12 12 32 12 12

   * - Grade
     - ``core_clk``
     - ``fabric_clk``
     - Sign-off configuration
     - Setup, SS
     - Hold, FF
   * - 1,200 MHz
     - 833 ps
     - 2.5 ns
     - ``signoff/pinner_oht_1200.toml``
     - +29.4 ps
     - +12.8 ps
   * - 1.1 GHz (mission)
     - 909 ps
     - 2.5 ns
     - ``signoff/pinner_oht.toml``
     - +105.4 ps
     - +12.8 ps

Constraints at either grade
---------------------------

The hand-off constraints are written at 833 ps. In
``pinner_oht_func.sdc`` the core period appears in three lines only, the
clock and the two bounds on the clock crossings::

    create_clock -name core_clk -period 833.000 [get_ports {core_clk}]
    set_max_delay -ignore_clock_latency -from [get_clocks {core_clk}] -to [get_clocks {fabric_clk}] 833.000
    set_max_delay -ignore_clock_latency -from [get_clocks {fabric_clk}] -to [get_clocks {core_clk}] 833.000

To integrate the block at 909 ps, change 833.000 to 909.000 in these
three lines and nothing else. The port budgets are absolute times outside
the block (360 ps at the lookup port, 500 ps at the install port and
1,250 ps at the AHB port), and the file counts them from the block's own
clock arrival, so its port delays hold at both grades. The reset and scan
ports take half and a fifth of the period, which the file gives for 833
ps (416 ps and 166 ps). At 909 ps these leave your side less time than
the block's sign-off at 909 ps assumed (454 ps and 181 ps), so they are
safe to keep. The arcs of the Liberty models do not depend on the core
period, and every other view is the same for both grades.

Install port
------------

The install port's pins, protocol and registers are those of release 2.0,
and only its pin positions moved with the outline. ``install_cmd_ready``
still comes from the register ``u_intake.ready_q``, gated by the core
reset register ``u_core_reset.rst``, and in S15 the worst setup path to
that output starts at the reset register. The port has less setup margin
at 833 ps, and its input ``install_cmd_valid`` starts the worst path of
the block at that grade.

.. list-table:: Setup slack of the install ports at SS and 833 ps (S15, path class tables on the sign-off parasitics)
   :header-rows: 1
   :widths: 40 20 40

   * - Port
     - Direction
     - Slack
   * - ``install_cmd_valid``
     - in
     - +29.4 ps
   * - ``install_rsp_ready``
     - in
     - +29.6 ps
   * - ``install_cmd_size``
     - in
     - +66.7 ps
   * - ``install_cmd_data``
     - in
     - +74.8 ps
   * - ``install_cmd_last``
     - in
     - +76.7 ps
   * - ``install_cmd_op``
     - in
     - +88.5 ps
   * - ``install_cmd_ready``
     - out
     - +82.1 ps
   * - ``install_rsp_valid``
     - out
     - +87.2 ps
   * - ``install_rsp_status``
     - out
     - +135.8 ps
   * - ``install_rsp_index``
     - out
     - +136.8 ps

The path class tables of S15 were run at 833 ps only. At 909 ps each of
these paths has 76 ps more, the difference in period, as the tables of S13
at 909 ps showed for every install port. The 909 ps sign-off of S15
confirms this for the worst input (+105.4 ps) and the worst output
(+158.1 ps).

Rates
-----

At one lookup per cycle the 1,200 MHz grade answers 1,200 lookups per
microsecond (1,200.5 in the goal check of S15). The install rate is
stated only at the mission's lookup load, size-4 lookups in three cycles
of four. There the workload bench of S15 at 833 ps took 4.08 cycles per
new install with six contexts, 4.08 x 6 = 24.48 against the limit of 32.
Lookups keep their priority at the store, so at a higher lookup load the
installs get fewer store cycles and take longer. No install rate is
claimed for a higher lookup load, such as that of 800 Gb/s of
minimum-size packets.

Outline
=======

The origin (0, 0) is the south-west corner of the die. The abstract has
no origin offset and places its foreign cell at (0, 0), and the top cell
of the GDS spans (0, 0) to (142.344, 176.85). Every coordinate in these
notes is measured from that corner, with the block in orientation R0.

.. list-table:: Outline (read back from S15)
   :header-rows: 1
   :widths: 14 22 22 42

   * - Box
     - Lower left (um)
     - Upper right (um)
     - Size
   * - Die
     - 0, 0
     - 142.344, 176.85
     - 142.344 x 176.85 um, 25,173.5 um2
   * - Core
     - 2.16, 2.16
     - 140.184, 174.69
     - 138.024 x 172.53 um, 23,813.3 um2

The margin between core and die is 2.16 um on every side, which is 40
sites of 0.054 um and 8 rows of 0.27 um. The core height is 1.25 times
its width, rounded to whole sites and rows. The floorplan check of S15
found the placed cells (7,462 um2) and macros (7,725 um2) at 63.8% of
the core. The core holds six columns, and the macros of each column are
stacked down from the north edge of the core.

.. list-table:: Columns, west to east (S15 floorplan check and DEF)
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
     - 18.88 to 68.742
     - 49.862
     - Intake, engine, allocator, AHB registers. The north pins lie
       above it.
   * - Store column A
     - 68.742 to 85.462
     - 16.72
     - ``u_store_bank0``, ``u_store_bank1`` (fakeram_256x128, MY)
   * - Read channel
     - 85.462 to 105.462
     - 20.0
     - Row adders, arbitration, read capture, rotate, compare, hold
       buffers
   * - Store column B
     - 105.462 to 122.182
     - 16.72
     - ``u_store_bank2``, ``u_store_bank3`` (fakeram_256x128, R0)
   * - East strip
     - 122.182 to 140.184
     - 18.002
     - Lookup port and output registers

Only the logic region is narrower than in release 2.0 (62.55 um). The
other columns keep their widths, and everything east of the logic region
lies 12.69 um further west.

Pins
====

The pin order file ``flow/pin_order.cfg`` is the source of every pin
position. It names, for each edge, the layer, the span and the ports in
order, and the floorplan spreads them evenly over the span, starting half
a pitch in from its ends, and snaps each to a routing track. A bus name
stands for all its bits, highest bit first. Every port appears exactly
once, or the floorplan stops. Release 2.1 keeps the file of release 2.0,
so each edge holds the same pins in the same order. The spans shrank with
the core, so every pin position and pitch changed. A change to the file
means a new layout and a new sign-off run.

.. list-table:: Pins by edge (S15 abstract)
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
     - Core height, y = 2.16 to 174.69 um
     - 0.313 um on average, 0.288 to 0.336 um after snapping
   * - North
     - M5
     - 236
     - Logic region, x = 18.88 to 68.742 um
     - 0.211 um on average, 0.192 to 0.240 um after snapping
   * - South
     - M5
     - 37
     - Core width, x = 2.16 to 140.184 um
     - 3.730 um on average, 3.696 to 3.744 um after snapping
   * - West
     - none
     - 0
     -
     -

Each pin is a 0.024 by 0.084 um shape that touches the die edge. The
table below sums up the order by interface. Positions are pin centres,
west to east on the north and south edges and north to south on the
east edge.

.. list-table:: Pin order by interface (S15 abstract)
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
     - x = 18.97 to 36.92
     - ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
       ``ahb_hready``, ``ahb_haddr``, ``ahb_hwdata``, ``ahb_hrdata``,
       ``ahb_hreadyout``, ``ahb_hresp``
   * - North
     - Install result
     - 16
     - x = 37.16 to 40.33
     - ``install_rsp_valid``, ``install_rsp_ready``,
       ``install_rsp_status``, ``install_rsp_index``
   * - North
     - Install command
     - 134
     - x = 40.52 to 68.65
     - ``install_cmd_valid``, ``install_cmd_ready``, ``install_cmd_op``,
       ``install_cmd_size``, ``install_cmd_last``, ``install_cmd_data``
   * - East
     - Upper response data
     - 256
     - y = 174.54 to 94.81
     - ``lookup_rsp_data[511]`` to ``lookup_rsp_data[256]``
   * - East
     - Lookup request
     - 25
     - y = 94.52 to 87.04
     - ``lookup_req_valid``, ``lookup_req_size``, ``lookup_req_index``,
       ``lookup_req_tag``
   * - East
     - Response control
     - 15
     - y = 86.70 to 82.33
     - ``lookup_rsp_valid``, ``lookup_rsp_size``, ``lookup_rsp_tag``
   * - East
     - Lower response data
     - 256
     - y = 82.00 to 2.32
     - ``lookup_rsp_data[255]`` to ``lookup_rsp_data[0]``
   * - South
     - Clocks, resets, scan
     - 37
     - x = 4.04 to 138.30
     - ``scan_in[15]``, ``scan_out[15]``, ``fabric_clk`` (11.48),
       ``fabric_rst_n`` (15.23), the pairs ``scan_in[c]``,
       ``scan_out[c]`` for c = 0 and 1, ``scan_en`` (33.85), the pairs
       for c = 2 and 3, ``core_rst_n`` (52.52), ``core_clk`` (56.27),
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
the budgets as plain delays at each corner (section Views). Release 2.1
changes none of the budgets.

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
     - about 440 ps at 833 ps, 520 ps at 909 ps
   * - ``install_*``
     - ``core_clk``
     - 0, 500 ps
     - about 300 ps at 833 ps, 380 ps at 909 ps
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

.. list-table:: Worst port paths (S15, committed constraints, sign-off parasitics)
   :header-rows: 1
   :widths: 16 9 12 12 51

   * - Check
     - Corner
     - 833 ps
     - 909 ps
     - Path
   * - Input hold
     - FF
     - +14.0 ps
     - +14.0 ps
     - ``fabric_rst_n`` to ``u_fabric_reset.rst``. The block's worst
       hold path, +12.8 ps, runs between scan flops.
   * - Output hold
     - FF
     - +52.8 ps
     - +52.8 ps
     - ``u_lookup.g_output[0].held[114]`` to ``lookup_rsp_data[114]``
   * - Output setup
     - SS
     - +82.1 ps
     - +158.1 ps
     - ``u_core_reset.rst`` to ``install_cmd_ready``
   * - Input setup
     - SS
     - +29.4 ps
     - +105.4 ps
     - ``install_cmd_valid`` to ``u_intake.ready_q``, the block's worst
       setup path
   * - Input setup
     - TT
     - +113.8 ps
     - +189.8 ps
     - ``install_rsp_ready`` to ``u_engine.skid_status[2]``, the block's
       worst setup path at TT

The 833 ps figures come from the path class tables of S15 and the setup
figures at 909 ps from the sign-off of S15 at that period. Hold does not
depend on the period. The output hold row counts only the interface ports
(lookup, install and AHB). The scan output ``scan_out[12]`` has slightly
less, +52.0 ps at FF, and is the worst output hold of the sign-off.

The lookup port has no backpressure. The header-insertion stage must take
a response in every cycle in which ``lookup_rsp_valid`` is 1, four cycles
after its request.

M7 bands
========

Signals in the block route on M2 to M7, and M8 and M9 carry power only.
M7 runs vertically at a 64 nm pitch, which gives 2,224 tracks over the
142.344 um die width. Three full-height bands, one over each macro
column and its 1 um halo, are reserved for your routing. They hold 896
of the 2,224 M7 tracks (57.32 um, 40.3% of the width). The block routes
no signal in them and has no M7 strap there. The bands keep their widths
and their 896 tracks from release 2.0, but the middle and east bands lie
12.69 um further west, with the store columns. The track grid shifts
against them, so the middle band holds one track fewer than before and
the east band one more.

.. list-table:: Reserved M7 bands (S15 abstract and DEF)
   :header-rows: 1
   :widths: 16 24 12 10 38

   * - Band
     - x (um)
     - Width
     - Tracks
     - Over
   * - West
     - 0 to 19.88
     - 19.88
     - 311
     - West macro column, run on to the die edge because its halo ends
       in the core margin
   * - Middle
     - 67.742 to 86.462
     - 18.72
     - 292
     - Store column A
   * - East
     - 104.462 to 123.182
     - 18.72
     - 293
     - Store column B

``flow/m7_bands.tcl`` derives the bands from the macro columns and puts
an M7 routing blockage on each. The abstract shows them as the gaps in
its M7 obstruction, which covers 19.881 to 67.741, 86.463 to 104.461 and
123.183 to 142.344 um over the full height, so a track on a band's edge
stays open to you. The floorplan check of S15 read the abstract and
found 896 of the 2,224 M7 tracks open.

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
layer above. The strap pitch and offsets are those of release 2.0, and
the smaller outline holds fewer and shorter straps.

.. list-table:: Supply pins (S15 abstract)
   :header-rows: 1
   :widths: 10 8 8 74

   * - Net
     - Layer
     - Straps
     - Position
   * - ``VDD``
     - M9
     - 13
     - Vertical, from y = 2.151 to 174.699 um, west edges at x = 8.56 +
       10.8 k um (k = 0 to 12)
   * - ``VSS``
     - M9
     - 13
     - Vertical, from y = 2.151 to 174.699 um, west edges at x = 5.36 +
       10.8 k um (k = 0 to 12)
   * - ``VDD``
     - M8
     - 16
     - Horizontal, from x = 8.56 to 139.76 um, lower edges at y = 8.56 +
       10.8 k um (k = 0 to 15)
   * - ``VSS``
     - M8
     - 16
     - Horizontal, from x = 5.36 to 136.56 um, lower edges at y = 5.36 +
       10.8 k um (k = 0 to 15)

A ``VSS`` strap lies 3.2 um west of each ``VDD`` strap on M9 and 3.2 um
south of it on M8, leaving 1.6 um between them. Inside the block the grid
uses M1 and M2 rails, M5 straps (0.12 um, 2.16 um pitch), M6 straps (0.288
um, 4.32 um pitch), M7 straps outside the bands (0.544 um, 7.2 um pitch)
and the M8 and M9 straps.

The sign-off limit is a static drop of 2.5% of the supply on each rail,
measured from the block's M9 pins with ideal sources on all 13 straps
of the rail. The M8 pins were not used as sources. The drop follows the
power of the workload, so it is larger at the 1,200 MHz grade.

.. list-table:: Static IR drop at 0.70 V (S15)
   :header-rows: 1
   :widths: 10 10 20 20 40

   * - Rail
     - Grade
     - Block drop
     - Left to the top
     - Worst point
   * - ``VDD``
     - 833 ps
     - 1.91% (13.4 mV)
     - 0.59% (4.1 mV)
     - ``u_bucket_bank0.u_macro``, (10.52, 153.84)
   * - ``VSS``
     - 833 ps
     - 1.90% (13.3 mV)
     - 0.60% (4.2 mV)
     - ``u_bucket_bank0.u_macro``, (10.52, 153.46)
   * - ``VDD``
     - 909 ps
     - 1.81% (12.7 mV)
     - 0.69% (4.8 mV)
     - ``u_bucket_bank0.u_macro``, (10.52, 153.84)
   * - ``VSS``
     - 909 ps
     - 1.80% (12.6 mV)
     - 0.70% (4.9 mV)
     - ``u_bucket_bank0.u_macro``, (10.52, 153.46)

In a hierarchy the drops add. The drop of your grid from the bumps to the
block's M9 pins comes on top of the block's own, so if your chip holds the
same 2.5% per rail from bump to cell, your grid may drop no more than the
"left to the top" column of your grade at the block's pins.

The worst drop lies at the bucket and count macros of the west column, and
the standard cells see much less. The table gives the drop at the cell and
macro terminals by region at 833 ps (``scripts/drop_by_region.py`` on the
S15 voltages). The denser logic region of release 2.1 has a higher mean
drop than release 2.0 (0.70 mV on ``VDD`` in S13) and a lower worst point
(6.96 mV in S13).

.. list-table:: Static drop by region at 833 ps (S15), mV
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Region
     - ``VDD`` mean
     - ``VDD`` worst
     - ``VSS`` mean
     - ``VSS`` worst
   * - Logic region
     - 0.93
     - 6.38
     - 0.87
     - 4.48
   * - Below the west column
     - 1.95
     - 8.16
     - 1.86
     - 8.45
   * - Read channel
     - 1.31
     - 2.43
     - 1.31
     - 2.67
   * - Lookup strip
     - 0.82
     - 1.89
     - 0.85
     - 1.81
   * - Bucket and count macros
     -
     - 11.61 to 13.37
     -
     - 11.46 to 13.27
   * - Store macros
     -
     - 4.22 to 4.39
     -
     - 4.20 to 4.45

The analysis took the power of the workload run at TT, 58.47 mW in all at
833 ps and 55.52 mW at 909 ps, of which the SRAMs draw 46.05 and 44.12
mW (S15). Each SRAM draws its Liberty power, about 3.4 to 3.5 mW at 833
ps and 3.1 to 3.2 mW at 909 ps, plus the 4 mW for each 256x128 macro and
2 mW for each 256x64 macro that the Pinner-OHT specification plans
(section Power grid). At 833 ps that gives about 7.5 and 5.4 mW. The SRAM
power rests on their typical-only views and on the planned figures, so
the drop is an estimate. Only the static drop was judged. Dynamic drop
and electromigration were not.

Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 22 14 24 24

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty (hold, setup)
     - Registers (macros)
   * - ``core_clk``
     - 833 ps (1.2 GHz), or 909 ps (1.1 GHz) at the mission grade
     - 10 ns
     - 8 ps, 30 ps
     - 10,337 (7)
   * - ``fabric_clk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - 8 ps, 75 ps
     - 243

The two clocks are asynchronous and the block synchronizes every
crossing itself, so you need no phase relation between them. Both clocks
must run while either reset is asserted.

The register counts are those of the S15 layout and include the 88 spare
flops, 86 on ``core_clk`` and 2 on ``fabric_clk`` (section Spare cells).
The clock report below was read on the routed S15 layout with the
sign-off parasitics. Insertion delay is the mean of early and late
arrival from the clock port to each register clock pin, and skew is the
spread over the registers. The tree is the same in both modes and at
both grades, and the report gives the same figures for ``shift``.

.. list-table:: Insertion delay and skew (S15, clock report)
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
     - 201.4
     - 215.7
     - 228.0
     - 26.5
     - -25.4 to -2.2
   * - ``core_clk``
     - TT
     - 152.2
     - 162.4
     - 171.6
     - 19.4
     - -13.6 to +2.0
   * - ``core_clk``
     - FF
     - 124.2
     - 133.3
     - 141.8
     - 17.7
     - -6.8 to +5.4
   * - ``fabric_clk``
     - SS
     - 129.1
     - 131.2
     - 132.9
     - 3.8
     -
   * - ``fabric_clk``
     - TT
     - 100.4
     - 102.3
     - 103.9
     - 3.6
     -
   * - ``fabric_clk``
     - FF
     - 84.8
     - 87.3
     - 88.9
     - 4.1
     -

The port registers are the ones that meet your paths. Their largest
distance from the mean arrival, which is where the port budgets count
from, is the port register skew.

.. list-table:: Port register skew in mode func (S15, sign-off clock check)
   :header-rows: 1
   :widths: 16 14 12 12 12 34

   * - Clock
     - Port registers
     - SS
     - TT
     - FF
     - Bar (5% of the period)
   * - ``core_clk``
     - 744
     - 9.9 ps
     - 7.6 ps
     - 6.9 ps
     - 41.65 ps at 833 ps, 45.45 ps at 909 ps
   * - ``fabric_clk``
     - 113
     - 2.1 ps
     - 1.9 ps
     - 2.5 ps
     - 125 ps

The worst register clock pin slew is 43.4 ps at SS, 31.2 ps at TT and
25.9 ps at FF (S15), against the project's 60 ps at TT. From release 1.1
the constraints hold every other pin of the clock tree to 60 ps at each
corner as well. The worst of those pins is a buffer input at 59.5 ps
(SS), 0.5 ps inside the limit. Each SRAM clock pin has a ``BUFx12f`` of
its own and sees at most 45.8 ps. Balance your own tree to the mean
insertion delay of the corner you close at. The Liberty views carry the
block's insertion delay in their clock arcs, so a top level timed with
them sees it without further settings.

Resets
======

Both resets are active low and synchronous. Your reset controller must
assert and release each one synchronously to its own clock, and both must
be asserted at power-up. After that they are independent. Either can be
asserted alone, they may overlap in any way, and no order of release is
required.

.. list-table:: Resets (budgets as in the S15 constraints)
   :header-rows: 1
   :widths: 18 14 34 34

   * - Port
     - Clock
     - Minimum length
     - Budget outside (func)
   * - ``core_rst_n``
     - ``core_clk``
     - Low at 16 consecutive rising edges (13.3 ns at 833 ps, 14.5 ns at
       909 ps)
     - Half a period, which the constraints round down to 416 ps at 833
       ps and 454 ps at 909 ps
   * - ``fabric_rst_n``
     - ``fabric_clk``
     - Low at 4 consecutive rising edges (10 ns)
     - Half a period, 1,250 ps

A reset shorter than its minimum may leave the other domain without
seeing it, because each minimum covers the reset register, the opening
of the clock gates and three edges of the other clock. The same minimum
lengths hold at both grades. ``fabric_rst_n`` is the AHB HRESETn. Its
path into ``u_fabric_reset`` has the least hold margin of any input port
(14.0 ps at FF in S15, against 12.8 ps for the block's worst hold path),
so it must not arrive earlier than the mean arrival of ``fabric_clk`` at
the block's registers, which is the minimum delay of 0 that the
constraints assume.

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

The block has full scan in 16 chains, and every one of its 10,580
registers is on a chain, the 88 spare flops among them. The RTL ties
``scan_out`` to 0, so only the routed netlist carries the chains. There
is no separate test-mode port. Mode ``shift`` is the test mode, with
``scan_en`` at 1 and both clocks at 10 ns (100 MHz) at either grade.
``scan_en`` also drives the test enable of every clock gate in use, so a
1 opens every gate (the spare clock gates are tied off). Hold ``scan_en``
at 0 in functional operation.

.. list-table:: Scan chains (S15, routed netlist)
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
     - 243
     - inverting

An inverting chain returns at ``scan_out`` the complement of the bits
shifted in at ``scan_in``, so your test program must know the polarity
of each chain. The polarities and the chain lengths are those of this
layout and differ from those of release 2.0, so take them from the S15
netlist, not from a test program of an earlier release. A full load
takes 690 shift cycles, 6.90 us at 100 MHz. Each chain stays within one
clock domain, so the two clocks need no phase relation during shift
either.

In S15 the scan shift check traced the chains in the routed netlist and
shifted random bits through all 16 for 990 cycles at 10 ns, and every
chain passed. Mode ``shift`` had a setup slack of +4.78 ns at SS and a
hold slack of +12.8 ps at FF, and the scan outputs +7.51 ns of output
setup at SS. The layout gave ``scan_en`` a buffer tree of its own
(10,669 pins and 12 buffer levels at the clock tree stage of S15) and
timed it as a ``core_clk`` input with a fifth of the period outside. The
sign-off holds ``scan_en`` constant in each mode, so the switch between
shift and capture is timed only by the layout. Capture is timed by mode
``func``.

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
  out of a macro. The worst setup path from a macro at SS and 833 ps in
  S15, +39.6 ps, starts at ``u_refcount.u_macro/rd_out[19]``. It was not
  tabled at 909 ps,
* the hold buffers at the macro inputs, which were sized to the typical
  hold time at the fast corner,
* the SRAM power, 46.05 of the 58.47 mW of the workload run at 833 ps
  (S15), which adds the planned 4 or 2 mW to each macro's Liberty power
  (see Power),
* the static IR drop, whose worst point lies at a macro.

The DRC and the connectivity check of the sign-off take the macros as
black boxes with their LEF pins. Their clock pins are on the block's
register tree, and their arrival is given in the clock table above.

Spare cells
===========

From release 1.1 the block carries 792 spare cells in 44 groups of 18, so
that a later change to its logic can be made in the metal and via layers
alone, on the base layers of the release. In release 2.1 every one of the
792 is unused. The spare check of S15 found every input of a
combinational spare on its tie net and every output open. The picture
below marks the spares in red over the routed M2 and M3 of the compact
outline.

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

The groups sit at the centres of a grid over each standard-cell region.
On the compact outline the logic region's grid of 4 by 7 has a pitch of
12.0 by 24.6 um, the read channel and the lookup strip have 6 groups
each at a pitch of 28.8 um, and the 2 groups beside the bucket and count
column lie 22.5 um apart.

.. list-table:: Spare groups by region (S15)
   :header-rows: 1

   * - Region
     - Groups
     - Grid points (um)
   * - Beside the bucket and count column
     - 2
     - x 11.0; y 13.4 and 36.0
   * - Logic region
     - 28
     - x 25.9, 37.8, 49.8 and 61.8; y 14.5 to 162.4 every 24.6
   * - Under store column A
     - 1
     - x 77.1, y 3.8
   * - Read channel
     - 6
     - x 95.5; y 16.5 to 160.3 every 28.8
   * - Under store column B
     - 1
     - x 113.8, y 3.8
   * - Lookup strip
     - 6
     - x 131.7; y 16.5 to 160.3 every 28.8

No standard-cell site lies more than 26 um from the centre of a group
(23.27 um in S15, in the read channel near ``spare_g34``). The instances
are named ``spare_gNN_ROLE``, with the group number NN from 00 to 43 in
the order of the table above (by region, then by column and row), for
example ``spare_g07_nand2_1``. Each group has two tie nets,
``spare_gNN_hi`` and ``spare_gNN_lo``. Every input of a combinational
spare is on one of them, and its output is open. The spare cells are
fixed, and the combinational spares, tie cells and tie nets carry
dont_touch. ``make spares-check`` checks all of this on the final layout.

From release 2.0 a free site, filled by a filler cell, stands between the
TIEHI and the TIELO of each group. Each kit tie cell gives four
``LIG.LISD.S.7`` markers on its own (``make tie-cell-markers``), so the
88 tie cells carry 352 on the die. The rule checks the corner spacing of
LIG and LISD shapes on different nets, and the deck reads the GDS
without nets, so it flags the cell's own gate-to-diffusion ties in every
flavour and orientation of the kit's tie cells (Release 2.0 runs: the
1,200 MHz speed grade, section Trial T2: tie cells of the spare groups).
The markers are of the stock class, which the sign-off DRC does not
judge, and the free site removes none of them. Release 2.0's target of
no marker at a spare group was withdrawn (see Known limits).

The two spare flops of a group are on the scan chains, with SE on
``scan_en`` and CLK on the clock of the nearest flop, and only D tied
low. They count in the chain lengths of section Scan and in the clock
tree's sinks. In functional mode they hold 0 and drive only the next
flop's SI, so they change no output.

A metal-only change
-------------------

A change starts from the routed database of release 2.1,
``build/flow/final.odb``, which ``make final`` rebuilds when you check
out the release commit and start from an empty build folder. Its steps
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

Sign the change off at each grade that it is to serve, with a
configuration of its own for each. Keep the limits of that grade and add
a ``[frozen]`` table whose start is the final DEF of release 2.1, keeping
the base layers, the pins and the outline. Only the metal and via layers
may then differ. A spare flop that moves to another clock changes the
tree's sinks, which that table lists with its reason. The Pinner-OHT
specification, section Spare cells, gives the rules for using a spare
flop. A change made on release 2.0 does not carry over to release 2.1,
because the two have different base layers.

Revision 2
----------

Release 1.2 (commit ``ab1ab38``) made revision 2 of the control port as a
metal-only change on release 1.1. From release 2.0 revision 2 is part of
the RTL, and the layout was built anew, so release 1.2's use of spare
cells does not apply. At the ports revision 2 changes only the AHB
behaviour. The ID register reads 0x4F485402, a FLUSH or SNAPSHOT write
while the port is busy gets a two-cycle ERROR and has no effect, and
STATUS bit 5 ``write_refused`` records every ERROR (Pinner-OHT interface,
sections Error responses and Refused writes). Check your AHB driver
against the ID before you rely on bit 5.

Metal fill
==========

The block carries no metal fill. The layout runs with ``USE_FILL = 0``,
and the S15 GDS holds no fill shapes, only the kit's filler cells in the
standard cell rows. The ASAP7 DRC deck of the sign-off has no density
rules, and none were checked.

If your chip needs fill, insert it over the block as part of the chip,
with the block's GDS in place. The block's parasitics and therefore all
of its S15 timing include no fill, so re-extract the block with your fill
and time it again, and treat the hold margin of 12.8 ps at FF as the
first figure to watch. Fill in the M7 bands is yours to place.

Views
=====

``make views`` writes the hand-off views of ``pinner_oht`` under
``build/views/`` from the routed database. The views of run S15 were
written by its ``make signoff`` from the layout that the sign-off command
judged, and every figure in this section comes from those views and from
the logs of S15, which include the read-back and the model comparison
below. The constraints are written with ``core_clk`` at 833 ps (section
Speed grades). The view GDS is identical to the GDS that sign-off
checked. The SPEF is extracted in OpenROAD from the final DEF with the
kit's rules, as sign-off extracts it, and equals the sign-off parasitics
apart from the date in its header. Every view is new in release 2.1, so
none of release 2.0 may be mixed with them.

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
     - The abstract, class BLOCK, 142.344 by 176.85 um, with the 825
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
     - The routed netlist without taps, fillers and decaps: 45,492 cells,
       the seven SRAMs and the 792 spare cells among them, with the 2,937
       hold buffers and the 16 scan chains.
   * - Netlist
     - ``pinner_oht_physical.v``
     - Every cell of the layout, 107,477 in all, of which 61,985 are taps,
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

.. list-table:: Reference registers and their clock arrival (S15)
   :header-rows: 1
   :widths: 14 8 50 14 14

   * - Clock
     - Corner
     - Register
     - Early (ps)
     - Late (ps)
   * - ``core_clk``
     - SS
     - ``u_intake.g_buffer[0].g_unit[2].slice[3]``
     - 192.3
     - 222.9
   * - ``core_clk``
     - TT
     - ``u_engine.g_context[1].template[225]``
     - 145.5
     - 168.8
   * - ``core_clk``
     - FF
     - ``u_engine.g_context[4].template[235]``
     - 120.0
     - 139.0
   * - ``fabric_clk``
     - SS
     - ``u_ahb.counters[47]``
     - 101.7
     - 118.0
   * - ``fabric_clk``
     - TT
     - ``u_ahb.seed[17]``
     - 82.4
     - 95.3
   * - ``fabric_clk``
     - FF
     - ``u_ahb.counters[97]``
     - 72.6
     - 83.6

Because these arrivals leave out the test driver, they lie below the
means of the clock report, which keeps it. For ``core_clk`` the midpoint
of early and late lies 8 ps below the report's mean at SS, as in release
2.0. For ``fabric_clk`` it lies 21 ps below at SS (8 ps in S13), and the
test driver sees a slower edge at the ``fabric_clk`` pin than before
(31.5 ps against 14.6 ps at SS). Time your side with your own driver on
the clock pins.

Your budget at each interface is the one of the block's limits, counted
from the block's mean register clock arrival: 360 ps for the lookup port
on the east edge, 500 ps for the install port and 1,250 ps for the AHB
port on the north edge, as the largest delay outside the block in each
direction, and 0 as the smallest. If your registers at an interface get
their clock at the block's mean arrival, your side of each path has
exactly that budget. A register clocked earlier gains the difference for
inputs to the block and loses it for outputs, and one clocked later does
the opposite. Measured from the edge at the block's clock pin, the
budgets become the numbers below. They do not depend on the core period,
so they hold at both grades.

.. list-table:: Port delays in mode func, ps from the edge at the block's clock pin (S15)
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
     - 582.9
     - 192.3
     - 167.7
     - -222.9
   * - Lookup
     - TT
     - 528.8
     - 145.5
     - 214.5
     - -168.8
   * - Lookup
     - FF
     - 499.0
     - 120.0
     - 240.0
     - -139.0
   * - Install
     - SS
     - 722.9
     - 192.3
     - 307.7
     - -222.9
   * - Install
     - TT
     - 668.8
     - 145.5
     - 354.5
     - -168.8
   * - Install
     - FF
     - 639.0
     - 120.0
     - 380.0
     - -139.0
   * - AHB
     - SS
     - 1,368.0
     - 101.7
     - 1,148.3
     - -118.0
   * - AHB
     - TT
     - 1,345.3
     - 82.4
     - 1,167.6
     - -95.3
   * - AHB
     - FF
     - 1,333.6
     - 72.6
     - 1,177.4
     - -83.6

An input must reach the block's pin no later than the first column and
no earlier than the second. An output is checked as if your capture
register needed the third column before the next edge for setup and the
negative of the fourth after the edge for hold. ``core_rst_n`` and
``fabric_rst_n`` take half a period and the scan ports a fifth of one in
place of the interface budget, counted from the same registers.

The plain numbers reproduce the input checks of the committed
constraints to within 4.2 ps, the hand-off slack being the higher one,
because the reference arrivals were read without the test driver on the
clock ports. Output checks read up to 32.1 ps lower, because an output
path no longer gets credit for the clock path that its register shares
with the reference register. Your tree gives no such credit either, so
the lower figures are the ones to plan with.

.. list-table:: Worst port slack, committed against hand-off constraints (S15 at 833 ps, flat, sign-off parasitics), ps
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
     - 200.0, 203.7
     - 100.9, 104.3
     - 139.4, 107.3
     - 119.0, 87.0
   * - Lookup
     - FF
     - 328.1, 328.8
     - 33.0, 33.7
     - 309.6, 290.8
     - 52.8, 33.9
   * - Install
     - SS
     - 29.4, 33.0
     - 68.4, 71.8
     - 82.1, 50.0
     - 118.3, 86.4
   * - Install
     - FF
     - 158.0, 158.7
     - 25.8, 26.5
     - 182.8, 164.0
     - 59.3, 40.5
   * - AHB
     - SS
     - 520.9, 525.1
     - 52.4, 56.6
     - 989.4, 973.1
     - 119.0, 102.7
   * - AHB
     - FF
     - 855.3, 856.9
     - 15.9, 17.5
     - 1,090.3, 1,079.3
     - 53.1, 42.1

The committed figures are the worst port paths of each interface in the
path class tables of S15 at 833 ps, which time the layout with the
committed constraints and the sign-off parasitics and find the same
worst paths as the sign-off. The hand-off figures come from the flat
timing of the model comparison of S15 (see below), which reads the view
netlist, the sign-off parasitics and the hand-off constraints. Its input
slacks are used as they stand, and the output slacks follow from its
latest and earliest output arrivals and the port delays above.

Read-back and model against flat
--------------------------------

``make views-check`` reads every view back in a fresh session of the
tool that uses it and holds it to the layout's DEF. It fails on any error
and on any warning that it does not list as harmless. ``make signoff``
runs it on the views that it has just written, and it passed in S15.

.. list-table:: Read-back (S15 views, make views-check)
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
       of the die's size, 142.344 by 176.85 um, its 825 signal pins are
       those of the Liberty model and of the netlist, both supply pins
       lie on M8 and M9, and the three M7 obstructions cover none of the
       bands.
   * - SDC
     - OpenROAD
     - Each mode's file read on that test top at each corner, with no
       netlist of the block: two clocks, and a worst slack of 32.8 ps
       (setup, SS) and 16.2 ps (hold, FF) in mode ``func`` at 833 ps.
   * - Netlist and SPEF
     - OpenSTA
     - The netlist links with 45,492 cells, and each corner's SPEF reads
       onto it. 760 drivers have no parasitics, the same count as in
       S13. The S15 log gives the count alone. In S13 they were the 616
       open outputs of the spare cells, 138 full adders' ``CON`` outputs
       that drive nothing, and the six AHB inputs that the design does
       not read (``ahb_haddr[1:0]``, ``ahb_hsize``, ``ahb_htrans[0]``),
       and the spare check of S15 again finds 616 open outputs.
   * - Physical netlist
     - OpenROAD
     - Read with the LEFs, it links with 107,477 cells, 61,985 of them
       taps, fillers and decaps, as in the layout.
   * - GDS
     - KLayout
     - One top cell, ``pinner_oht``, 267 cells, box (0, 0) to
       (142.344, 176.85) equal to the die, shapes on M1 to M9 and 43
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
lookup clock-to-output arc 30 ps later. In S15, with the hand-off SDC at
833 ps, it passed at every corner:

.. list-table:: Model against flat, SS (S15), ps
   :header-rows: 1
   :widths: 14 26 15 15 15

   * - Interface
     - Figure
     - Flat
     - Model
     - Model - flat
   * - Lookup
     - Input setup slack
     - 203.7
     - 203.5
     - -0.2
   * - Lookup
     - Input hold slack
     - 104.3
     - 104.5
     - +0.2
   * - Lookup
     - Output delay, max
     - 528.0
     - 528.2
     - +0.1
   * - Lookup
     - Output delay, min
     - 317.9
     - 317.9
     - -0.1
   * - Install
     - Input setup slack
     - 33.0
     - 32.8
     - -0.2
   * - Install
     - Input hold slack
     - 71.8
     - 72.0
     - +0.2
   * - Install
     - Output delay, max
     - 445.3
     - 445.3
     - -0.0
   * - Install
     - Output delay, min
     - 317.3
     - 317.2
     - -0.1
   * - AHB
     - Input setup slack
     - 525.1
     - 524.8
     - -0.3
   * - AHB
     - Input hold slack
     - 56.6
     - 56.8
     - +0.2
   * - AHB
     - Output delay, max
     - 303.6
     - 304.0
     - +0.4
   * - AHB
     - Output delay, min
     - 228.7
     - 228.7
     - -0.0

.. list-table:: Model against flat, TT (S15), ps
   :header-rows: 1
   :widths: 14 26 15 15 15

   * - Interface
     - Figure
     - Flat
     - Model
     - Model - flat
   * - Lookup
     - Input setup slack
     - 289.6
     - 289.5
     - -0.1
   * - Lookup
     - Input hold slack
     - 59.7
     - 59.8
     - +0.1
   * - Lookup
     - Output delay, max
     - 363.6
     - 363.9
     - +0.4
   * - Lookup
     - Output delay, min
     - 230.7
     - 230.7
     - +0.0
   * - Install
     - Input setup slack
     - 114.8
     - 114.7
     - -0.1
   * - Install
     - Input hold slack
     - 45.9
     - 46.0
     - +0.1
   * - Install
     - Output delay, max
     - 325.0
     - 325.3
     - +0.3
   * - Install
     - Output delay, min
     - 234.6
     - 234.6
     - -0.0
   * - AHB
     - Input setup slack
     - 740.0
     - 739.7
     - -0.3
   * - AHB
     - Input hold slack
     - 29.7
     - 29.8
     - +0.1
   * - AHB
     - Output delay, max
     - 216.1
     - 216.3
     - +0.3
   * - AHB
     - Output delay, min
     - 167.6
     - 167.6
     - +0.0

.. list-table:: Model against flat, FF (S15), ps
   :header-rows: 1
   :widths: 14 26 15 15 15

   * - Interface
     - Figure
     - Flat
     - Model
     - Model - flat
   * - Lookup
     - Input setup slack
     - 328.8
     - 328.7
     - -0.1
   * - Lookup
     - Input hold slack
     - 33.7
     - 33.8
     - +0.1
   * - Lookup
     - Output delay, max
     - 272.2
     - 272.6
     - +0.3
   * - Lookup
     - Output delay, min
     - 180.9
     - 180.9
     - -0.0
   * - Install
     - Input setup slack
     - 158.7
     - 158.6
     - -0.1
   * - Install
     - Input hold slack
     - 26.5
     - 27.2
     - +0.7
   * - Install
     - Output delay, max
     - 259.0
     - 259.0
     - +0.0
   * - Install
     - Output delay, min
     - 187.5
     - 187.5
     - +0.0
   * - AHB
     - Input setup slack
     - 856.9
     - 856.6
     - -0.3
   * - AHB
     - Input hold slack
     - 17.5
     - 17.6
     - +0.1
   * - AHB
     - Output delay, max
     - 168.3
     - 168.5
     - +0.2
   * - AHB
     - Output delay, min
     - 133.7
     - 133.7
     - -0.0

Every figure of the model agrees with flat timing within 0.7 ps, because
the model was written from the hand-off SPEF, which equals the parasitics
that flat timing reads. The model's input hold slack reads up to 0.7 ps
higher than flat timing (install port at FF, 0.2 ps at SS), so keep that
much of the hold margin at those inputs. Note that the comparison judges
the worst figure of each interface, not each port.

The models' clock-to-output arcs carry no derate, while their setup and
hold arcs do. Time them with the 5% cell derate of the block's
constraints on the block instance, as the comparison did. In a trial of
the comparison on the S4 views with the block instance exempted from the
derate, the output delays read 12 to 23 ps optimistic at SS and 7 to 17
ps at TT and FF. That trial was not repeated for releases 1.1, 2.0 and
2.1.

Known limits
============

The sign-off record (Sign-off runs, section What stays open) lists the
items that stay open in the design. The limits below gather them with
those that the S15 reports show.

* The install input ``install_cmd_valid`` into ``u_intake.ready_q`` is
  the worst path of the layout at 833 ps, with +29.4 ps at SS (S15). The
  install inputs meet 833 ps on the compact outline, so the north strip
  of install port registers was not built. If a later layout misses
  there, that strip is the planned fix (Pinner-OHT specification, section
  Paths at 833 ps).
* The install rate is stated only at the mission's lookup load (section
  Speed grades). At a higher lookup load the installs get fewer store
  cycles.
* The churn interval is 32.0 cycles for each delete and new install pair
  at full occupancy (S15 bench check at 833 ps, 32.05 cycles at 909 ps),
  four times the 8 cycles that the store allows. Order rules 3 and 5
  serialize each pair. Plan your control software for at most one
  replacement every 32 core cycles on a full table.
* The first BUCKET_FULL came at 493 live single-unit templates in the
  bench's capacity run at 833 ps and at 411 in the run at 909 ps (S15
  bench check), well short of the 1,024 units of the store, because a
  template can live only in one of its two bucket rows. The two figures
  differ because the testbench draws other templates at the two periods,
  not because of the design (Pinner-OHT specification, section Capacity).
* Every figure that rests on the SRAM views is an estimate (see Memories).
  The SRAM cells in the GDS are empty, because the platform gives no
  layout for them.
* The sign-off DRC ran on a fifth of the die (54 of its 270 windows) and
  found no violation (S15). It left 63,595 markers in 14 rules that stock
  blocks also break unjudged. Among them are 92 ``LIG.LISD.S.7`` markers
  of the kit's tie cells in the spare groups that the windows cover. Each
  kit tie cell gives four on its own, so the 88 tie cells carry 352 on
  the whole die (section Spare cells). The sign-off DRC does not judge
  this stock class, and the target of release 2.0 of no marker at a
  spare group was withdrawn. ASAP7 has no LVS deck, so the connectivity
  check traced metal and vias to the cell pins and extracted no devices.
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
  proof. 64 of its 32,912 compare points, the CRC state of
  ``u_engine.u_rehash``, rest on 20,000 random cycles (S15).
