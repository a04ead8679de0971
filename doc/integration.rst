=============================
Pinner-OHT integration notes
=============================

``pinner_oht`` is delivered as one hard block on ASAP7. It is hardened
flat, with its seven fakeram macros inside, and you place it as a single
macro with its long edge on the east, where the lookup port faces the
header-insertion stage. Every port is registered inside the block and no
path runs combinationally from an input to an output, so the block's
timing views have no port-to-port arcs.

Release 2.2 is release 2.1 with register clock gating. Every register
group of about 16 flops or more that loads on an enable now sits behind a
clock gate, 131 gates in all and 42 of them new, and 95.0% of the flops
are behind one (Pinner-OHT specification, section Register clock gating).
The function, the ports, the pin order, the pin positions, the outline
(142.344 by 176.85 um), the M7 bands, the supply straps, the port budgets
and the two speed grades are unchanged from release 2.1. The abstract of
release 2.2 is identical to that of release 2.1, and so are the pins of
its DEF.

The RTL changed, so every mask is new and the block was laid out anew on
the same floorplan. For you the block draws less power, its clock tree has
a new insertion delay and skew, and the hold margins at its ports moved.
The Liberty timing models of the three corners, the netlists and the
SPEF were written again from the release 2.2 database. Replace every view
of release 2.1 and time your top level again with the new models. The
figures that changed are summed up below and given in full in the
sections that follow. Release 2.1 stays available at commit ``86388a2``.

.. list-table:: What changes from release 2.1 to release 2.2
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 2.2 (S18)
     - Release 2.1 (S15)
   * - Power at 1.2 GHz, all and standard cells
     - 55.11 mW, 9.08 mW
     - 58.47 mW, 12.42 mW
   * - Power at 1.1 GHz, all and standard cells
     - 52.44 mW, 8.33 mW
     - 55.52 mW, 11.40 mW
   * - ``core_clk`` insertion delay at SS, mean
     - 229.0 ps
     - 215.7 ps
   * - ``fabric_clk`` insertion delay at SS, mean
     - 163.7 ps
     - 131.2 ps
   * - ``core_clk`` skew at SS, TT, FF
     - 29.0, 24.5, 23.8 ps
     - 26.5, 19.4, 17.7 ps
   * - Port register skew at SS, ``core_clk`` and ``fabric_clk``
     - 11.5 ps, 3.0 ps
     - 9.9 ps, 2.1 ps
   * - Worst hold at FF
     - +9.3 ps, input ``install_cmd_data[127]``
     - +12.8 ps, between scan flops
   * - Worst input hold at FF
     - +9.3 ps, ``install_cmd_data[127]``
     - +14.0 ps, ``fabric_rst_n``
   * - Worst setup at SS, 833 ps and 909 ps
     - +33.3 ps, +109.3 ps
     - +29.4 ps, +105.4 ps
   * - Static IR drop on ``VDD`` at 833 ps
     - 1.88% (13.2 mV)
     - 1.91% (13.4 mV)
   * - Cells in the netlist view, standard cell area
     - 44,354, 7,355 um2
     - 45,492, 7,462 um2
   * - Clock gates, flops behind a gate
     - 131, 95.0%
     - 89, 74.1%

The scan chains changed as well (section Scan), and the spare flops now
take the clock of the nearest flop on the free, ungated clock (section
Spare cells).

The figures in these notes come from run S18, the first whole ``make
signoff SIGNOFF_ARGS=--record`` of release 2.2 that passed, in the working
build folder on commit ``a372d02``. It gave SIGNOFF PASS under both
sign-off configurations and ``make signoff: PASS``. The later commits up
to the release commit ``c9e7bf4`` add proofs, records and pictures and
change none of the layout's inputs. The release run S19 builds the
release commit from a clean clone with an empty build folder, and its
record is in Release 2.2 runs: power recovery. Each table and paragraph
that gives a figure names the run, and a comparison with release 2.1
names run S15, whose figures its release run S16 repeated. Release 2.1
(commit ``86388a2``), release 2.0 (``2c03e81``) and releases 1.2
(``ab1ab38``), 1.1 (``ff60010``) and 1.0 (``51b24c5``) are each built by
checking out the commit and running ``make signoff`` with an empty build
folder.

Speed grades
============

Release 2.2 is the 1,200 MHz speed grade of the block. It has the RTL of
release 2.1 with the clock gates added, built from synthesis to GDS on the
compact outline with ``core_clk`` at 833 ps. The same layout is signed off
at the mission's 909 ps as well, so one block serves both grades.
``fabric_clk`` stays at 2.5 ns. No pipeline stage was added for the
shorter period (Pinner-OHT specification, sections Speed grades and Paths
at 833 ps).

.. list-table:: Grades (S18)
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
     - +33.3 ps
     - +9.3 ps
   * - 1.1 GHz (mission)
     - 909 ps
     - 2.5 ns
     - ``signoff/pinner_oht.toml``
     - +109.3 ps
     - +9.3 ps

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

The install port's pins, protocol and registers are those of release 2.1.
``install_cmd_ready`` still comes from the register ``u_intake.ready_q``,
gated by the core reset register ``u_core_reset.rst``, and in S18 the worst
setup path to that output starts at the reset register. The port has less
setup margin at 833 ps than the other interfaces, and its inputs
``install_rsp_ready`` and ``install_cmd_valid`` have the least setup margin
of any input at that grade. In release 2.1 ``install_cmd_valid`` started
the worst path of the block. In S18 the worst setup path, +33.3 ps at SS,
lies inside the intake's hash and meets no port.

.. list-table:: Setup slack of the install ports at SS and 833 ps (path class tables on the sign-off parasitics, S18 against S15)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Port
     - Direction
     - S18
     - S15
   * - ``install_rsp_ready``
     - in
     - +45.1 ps
     - +29.6 ps
   * - ``install_cmd_valid``
     - in
     - +45.3 ps
     - +29.4 ps
   * - ``install_cmd_last``
     - in
     - +82.1 ps
     - +76.7 ps
   * - ``install_cmd_size``
     - in
     - +87.1 ps
     - +66.7 ps
   * - ``install_cmd_op``
     - in
     - +95.6 ps
     - +88.5 ps
   * - ``install_cmd_data``
     - in
     - +101.6 ps
     - +74.8 ps
   * - ``install_cmd_ready``
     - out
     - +66.8 ps
     - +82.1 ps
   * - ``install_rsp_valid``
     - out
     - +85.3 ps
     - +87.2 ps
   * - ``install_rsp_index``
     - out
     - +148.6 ps
     - +136.8 ps
   * - ``install_rsp_status``
     - out
     - +150.2 ps
     - +135.8 ps

Every input gained setup margin, and the outputs ``install_cmd_ready``
and ``install_rsp_valid`` lost 15.3 and 1.9 ps.
The path class tables of S18 were run at 833 ps only. At 909 ps each of
these paths has 76 ps more, the difference in period, as the tables of
release 2.0 (S13) at 909 ps showed for every install port. The 909 ps
sign-off of S18 confirms this for the worst output (+142.8 ps at SS) and,
at TT, for ``install_rsp_ready`` (+123.2 ps at 833 ps, +199.2 ps at 909
ps). The worst install input at SS was not timed at 909 ps in S18.

Rates
-----

At one lookup per cycle the 1,200 MHz grade answers 1,200 lookups per
microsecond (1,200.5 in the goal check of S18). The install rate is
stated only at the mission's lookup load, size-4 lookups in three cycles
of four. There the workload bench of S18 at 833 ps took 4.08 cycles per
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

.. list-table:: Outline (read back from S18)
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
sites of 0.054 um and 8 rows of 0.27 um. The core height is 1.25 times its
width, rounded to whole sites and rows. The floorplan check of S18 found
the placed cells (7,355 um2) and macros (7,725 um2) at 63.3% of the core,
against 7,462 um2 and 63.8% in S15. The core holds six columns, and the
macros of each column are stacked down from the north edge of the core.

.. list-table:: Columns, west to east (S18 floorplan check and DEF)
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

The columns and every macro position are those of release 2.1.

Pins
====

The pin order file ``flow/pin_order.cfg`` is the source of every pin
position. It names, for each edge, the layer, the span and the ports in
order, and the floorplan spreads them evenly over the span, starting half
a pitch in from its ends, and snaps each to a routing track. A bus name
stands for all its bits, highest bit first. Every port appears exactly
once, or the floorplan stops. Release 2.2 keeps the file and the outline
of release 2.1, so every pin lies where it did in release 2.1. The PINS
section of the S18 DEF and the pins of the S18 abstract are identical to
those of S15. A change to the file means a new layout and a new sign-off
run.

.. list-table:: Pins by edge (S18 abstract)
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

.. list-table:: Pin order by interface (S18 abstract)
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
the budgets as plain delays at each corner (section Views). Release 2.2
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

.. list-table:: Worst port paths (S18, committed constraints, sign-off parasitics)
   :header-rows: 1
   :widths: 16 9 12 12 51

   * - Check
     - Corner
     - 833 ps
     - 909 ps
     - Path
   * - Input hold
     - FF
     - +9.3 ps
     - +9.3 ps
     - ``install_cmd_data[127]`` to ``u_intake.word_data[127]``, the
       block's worst hold path
   * - Output hold
     - FF
     - +50.2 ps
     - +50.2 ps
     - ``u_lookup.g_output[1].held[70]`` to ``lookup_rsp_data[198]``
   * - Output setup
     - SS
     - +66.8 ps
     - +142.8 ps
     - ``u_core_reset.rst`` to ``install_cmd_ready``
   * - Input setup
     - SS
     - +45.1 ps
     - not timed
     - ``install_rsp_ready`` to ``u_engine.skid_index[5]``
   * - Input setup
     - TT
     - +123.2 ps
     - +199.2 ps
     - ``install_rsp_ready`` to ``u_engine.skid_index[5]``, the block's
       worst setup path at TT

The 833 ps figures come from the path class tables of S18 and the 909 ps
figures from the sign-off of S18 at that period. Hold does not depend on
the period. The sign-off at 909 ps reports only the worst setup path at
SS, which lies inside the block, so the worst input at SS was not timed at
909 ps. It gains the 76 ps of the longer period, as the same path does at
TT. The output hold row counts only the interface ports (lookup, install
and AHB). The scan output ``scan_out[3]`` has less, +43.8 ps at FF, and is
the worst output hold of the sign-off.

Hold at the inputs is where release 2.2 differs most for you. In S15 the
least input hold margin was +14.0 ps at ``fabric_rst_n``, and the install
inputs had +25.8 ps or more. In S18 the install command data has the
least, +9.3 ps at FF on ``install_cmd_data[127]``, and that path is the
block's worst hold path. At FF the other install inputs keep at least
17.8 ps, the AHB inputs 15.5 ps, the lookup inputs 19.2 ps, the scan
inputs 16.0 ps and ``fabric_rst_n`` 17.6 ps (S18, path class tables).
These margins hold only if no input changes earlier than the minimum
delay of 0 that the constraints assume, counted from the block's mean
register clock arrival.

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
no signal in them and has no M7 strap there. The bands and their
blockages in the DEF are those of release 2.1.

.. list-table:: Reserved M7 bands (S18 abstract and DEF)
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
stays open to you. The floorplan check of S18 read the abstract and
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
layer above. The straps are those of release 2.1.

.. list-table:: Supply pins (S18 abstract)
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

Power draw
----------

The sign-off power report takes the activity of the workload run
(``+test=workload +contexts=6``) at TT and the Liberty power of each cell
and macro. The clock gates cut the power of the standard cells by 26.9% at
both grades, most of it in the flops, and leave the SRAMs as they were.

.. list-table:: Power of the workload run at TT, mW (S18 against S15)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Part
     - 1.2 GHz, S18
     - 1.2 GHz, S15
     - 1.1 GHz, S18
     - 1.1 GHz, S15
   * - SRAMs, with the 22 mW planned
     - 46.04
     - 46.05
     - 44.11
     - 44.12
   * - Clock tree and gates
     - 2.70
     - 3.19
     - 2.48
     - 2.94
   * - Flops
     - 3.58
     - 6.32
     - 3.29
     - 5.80
   * - Other logic
     - 2.79
     - 2.91
     - 2.56
     - 2.66
   * - Standard cells
     - 9.08
     - 12.42
     - 8.33
     - 11.40
   * - Total
     - 55.11
     - 58.47
     - 52.44
     - 55.52

The block's Liberty models carry no power, so take the block's power for
your own roll-up from this table. The activity comes from a simulation
without cell delays, so glitch power is left out.

The SRAM line is the Liberty power of the seven fakeram views, 24.04 mW at
1.2 GHz and 22.11 mW at 1.1 GHz, plus the 4 mW for each 256x128 macro and
2 mW for each 256x64 macro that the Pinner-OHT specification plans for the
IR analysis (section Power grid). Of the Liberty power, 22.6 mW at 1.2 GHz
and 20.7 mW at 1.1 GHz is clock energy. The views charge 1.345 pJ on every
clock edge, rising and falling, whether or not ``ce_in`` is asserted. That
is a property of the views and not of the design (Pinner-OHT
specification, section SRAM clock energy). A compiled memory with its chip
enable off draws little more than its clock pin load, about 15 uW a macro,
and the banks are enabled in 24% to 72% of the cycles of the workload.
The SRAM clocks are not gated. If your roll-up takes the memories from
models of your own, replace the SRAM line with them rather than adding
them to the block's figure.

IR drop
-------

The sign-off limit is a static drop of 2.5% of the supply on each rail,
measured from the block's M9 pins with ideal sources on all 13 straps
of the rail. The M8 pins were not used as sources. The drop follows the
power of the workload, so it is larger at the 1,200 MHz grade.

.. list-table:: Static IR drop at 0.70 V (S18)
   :header-rows: 1
   :widths: 10 10 20 20 40

   * - Rail
     - Grade
     - Block drop
     - Left to the top
     - Worst point
   * - ``VDD``
     - 833 ps
     - 1.88% (13.2 mV)
     - 0.62% (4.3 mV)
     - ``u_bucket_bank0.u_macro``, (10.52, 153.84)
   * - ``VSS``
     - 833 ps
     - 1.88% (13.1 mV)
     - 0.62% (4.4 mV)
     - ``u_bucket_bank0.u_macro``, (10.52, 153.46)
   * - ``VDD``
     - 909 ps
     - 1.79% (12.5 mV)
     - 0.71% (5.0 mV)
     - ``u_bucket_bank0.u_macro``, (10.52, 153.84)
   * - ``VSS``
     - 909 ps
     - 1.78% (12.5 mV)
     - 0.72% (5.0 mV)
     - ``u_bucket_bank0.u_macro``, (10.52, 153.46)

The drop is about 0.03 points below that of S15 on each rail at 833 ps
(1.91% and 1.90%) and lies at the same point. In a hierarchy the drops add. The
drop of your grid from the bumps to the block's M9 pins comes on top of
the block's own, so if your chip holds the same 2.5% per rail from bump to
cell, your grid may drop no more than the "left to the top" column of your
grade at the block's pins.

The worst drop lies at the bucket and count macros of the west column, and
the standard cells see much less. The table gives the drop at the cell and
macro terminals by region at 833 ps (``scripts/drop_by_region.py`` on the
S18 voltages). Against S15 every mean moved by 0.08 mV or less and most
worst points fell a little. The logic region's worst point on ``VSS`` rose
from 4.48 to 5.93 mV, still below that of the rows below the west
column.

.. list-table:: Static drop by region at 833 ps (S18), mV
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Region
     - ``VDD`` mean
     - ``VDD`` worst
     - ``VSS`` mean
     - ``VSS`` worst
   * - Logic region
     - 0.86
     - 6.22
     - 0.79
     - 5.93
   * - Below the west column
     - 1.91
     - 8.09
     - 1.81
     - 8.38
   * - Read channel
     - 1.30
     - 2.47
     - 1.30
     - 2.91
   * - Lookup strip
     - 0.81
     - 2.07
     - 0.85
     - 1.97
   * - Bucket and count macros
     -
     - 11.50 to 13.18
     -
     - 11.36 to 13.13
   * - Store macros
     -
     - 4.22 to 4.35
     -
     - 4.20 to 4.39

The analysis took the power of the workload run at TT, 55.11 mW in all at
833 ps and 52.44 mW at 909 ps (S18). Each SRAM draws its Liberty power,
about 3.4 to 3.5 mW at 833 ps and 3.1 to 3.2 mW at 909 ps, plus the
planned 4 or 2 mW. At 833 ps that gives about 7.5 and 5.4 mW. The SRAM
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
     - 10,332 (7)
   * - ``fabric_clk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - 8 ps, 75 ps
     - 248

The two clocks are asynchronous and the block synchronizes every
crossing itself, so you need no phase relation between them. Both clocks
must run while either reset is asserted.

The register counts are those of the S18 layout and include the 88 spare
flops, 81 on ``core_clk`` and 7 on ``fabric_clk`` (section Spare cells).
In S15 the spare flops were 86 on ``core_clk`` and 2 on ``fabric_clk``.
The tree holds the 131 clock gates of release 2.2. The SRAM clocks are not
gated. The clock report below was read on the routed S18 layout with the
sign-off parasitics. Insertion delay is the mean of early and late
arrival from the clock port to each register clock pin, and skew is the
spread over the registers. The tree is the same in both modes and at
both grades, and the report gives the same figures for ``shift``.

.. list-table:: Insertion delay and skew (S18, clock report)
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
     - 216.9
     - 229.0
     - 245.9
     - 29.0
     - -17.0 to +16.0
   * - ``core_clk``
     - TT
     - 162.8
     - 172.0
     - 187.4
     - 24.5
     - -9.0 to +15.3
   * - ``core_clk``
     - FF
     - 131.4
     - 140.7
     - 155.2
     - 23.8
     - -4.8 to +15.2
   * - ``fabric_clk``
     - SS
     - 160.7
     - 163.7
     - 166.8
     - 6.1
     -
   * - ``fabric_clk``
     - TT
     - 123.7
     - 125.1
     - 131.2
     - 7.5
     -
   * - ``fabric_clk``
     - FF
     - 102.5
     - 104.1
     - 111.6
     - 9.1
     -

Every figure of this table changed from S15. The mean insertion delay at
SS rose by 13.3 ps on ``core_clk`` (215.7 ps in S15) and by 32.5 ps on
``fabric_clk`` (131.2 ps), because a register behind a gate is clocked
through the gate and the buffer after it (Pinner-OHT specification,
section Clock tree). The skew grew by 2.5 to 6.1 ps on ``core_clk`` and by
2.3 to 5.0 ps on ``fabric_clk``. The SRAM clocks lay 2 to 25 ps ahead of
the register mean at SS in S15 and now lie between 17.0 ps ahead and
16.0 ps behind it.

The port registers are the ones that meet your paths. Their largest
distance from the mean arrival, which is where the port budgets count
from, is the port register skew.

.. list-table:: Port register skew in mode func (S18, sign-off clock check)
   :header-rows: 1
   :widths: 16 14 12 12 12 34

   * - Clock
     - Port registers
     - SS
     - TT
     - FF
     - Bar (5% of the period)
   * - ``core_clk``
     - 747
     - 11.5 ps
     - 9.2 ps
     - 9.3 ps
     - 41.65 ps at 833 ps, 45.45 ps at 909 ps
   * - ``fabric_clk``
     - 115
     - 3.0 ps
     - 6.0 ps
     - 7.5 ps
     - 125 ps

In S15 the port register skew of ``core_clk`` was 9.9, 7.6 and 6.9 ps and
that of ``fabric_clk`` 2.1, 1.9 and 2.5 ps.

The worst register clock pin slew is 38.2 ps at SS, 27.4 ps at TT and
22.3 ps at FF (S18), against the project's 60 ps at TT (43.4, 31.2 and
25.9 ps in S15). From release 1.1 the constraints hold every other pin of
the clock tree to 60 ps at each corner as well. The worst of those pins is
a buffer input at 47.9 ps (SS), against 59.5 ps in S15, because the tree
is now aimed 10 ps under the limit. Each SRAM clock pin is driven by a
buffer of its own, and the pins of ``u_bucket_bank0``, ``u_store_bank0``
and ``u_store_bank2``, whose nearest free leaf lies over 30 um away, by a
``BUFx12f`` beside the pin. The SRAM clock pins see at most 33.2 ps (SS).
Balance your own tree to the mean insertion delay of the corner you close
at. The Liberty views carry the block's insertion delay in their clock
arcs, so a top level timed with them sees it without further settings.

Resets
======

Both resets are active low and synchronous. Your reset controller must
assert and release each one synchronously to its own clock, and both must
be asserted at power-up. After that they are independent. Either can be
asserted alone, they may overlap in any way, and no order of release is
required.

.. list-table:: Resets (budgets as in the S18 constraints)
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
path into ``u_fabric_reset`` has 17.6 ps of hold margin at FF in S18
(14.0 ps in S15, when it had the least of any input port), so it must not
arrive earlier than the mean arrival of ``fabric_clk`` at the block's
registers, which is the minimum delay of 0 that the constraints assume.
``core_rst_n`` has 33.3 ps.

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

.. list-table:: Scan chains (S18, routed netlist)
   :header-rows: 1
   :widths: 36 16 16 32

   * - Chains
     - Clock
     - Flops each
     - Polarity
   * - 1 to 4, 6 to 9, 11 to 14
     - ``core_clk``
     - 689
     - inverting
   * - 0, 5, 10
     - ``core_clk``
     - 688
     - not inverting
   * - 15
     - ``fabric_clk``
     - 248
     - not inverting

An inverting chain returns at ``scan_out`` the complement of the bits
shifted in at ``scan_in``, so your test program must know the polarity
of each chain. The contents, lengths and polarities of the chains are
those of this layout and differ from those of release 2.1 (where chains
7 and 14 held 690 flops and chain 15 held 243 and inverted), so take them
from the S18 netlist, not from a test program of an earlier release. A
full load takes 689 shift cycles, 6.89 us at 100 MHz. Each chain stays
within one clock domain, so the two clocks need no phase relation during
shift either.

In S18 the scan shift check traced the chains in the routed netlist and
shifted random bits through all 16 for 989 cycles at 10 ns, and every
chain passed. Mode ``shift`` had a setup slack of +4.74 ns at SS and a
hold slack of +9.3 ps at FF, and the scan outputs +7.57 ns of output
setup at SS. The layout gave ``scan_en`` a buffer tree of its own
(10,711 pins and 11 buffer levels at the clock tree stage of S18, against
10,669 pins and 12 levels in S15, since it now reaches 42 more gates) and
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
  S18, +48.8 ps, starts at ``u_refcount.u_macro/rd_out[50]`` (+39.6 ps in
  S15). It was not tabled at 909 ps,
* the hold buffers at the macro inputs, which were sized to the typical
  hold time at the fast corner,
* the SRAM power, 46.04 of the 55.11 mW of the workload run at 833 ps
  (S18), which adds the planned 4 or 2 mW to each macro's Liberty power
  and in which the views charge clock energy on every edge (section
  Power),
* the static IR drop, whose worst point lies at a macro.

The DRC and the connectivity check of the sign-off take the macros as
black boxes with their LEF pins. Their clock pins hang on the ungated part
of the block's register tree, and their arrival is given in the clock
table above.

Spare cells
===========

From release 1.1 the block carries 792 spare cells in 44 groups of 18, so
that a later change to its logic can be made in the metal and via layers
alone, on the base layers of the release. In release 2.2 every one of the
792 is unused, and each group stands where it stood in release 2.1. The
spare check of S18 found every input of a combinational spare on its tie
net and every output open. The picture below marks the spares in red over
the routed M2 and M3 of the S18 layout.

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

.. list-table:: Spare groups by region (S18)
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
(23.27 um in S18, in the read channel near ``spare_g34``). The instances
are named ``spare_gNN_ROLE``, with the group number NN from 00 to 43 in
the order of the table above (by region, then by column and row), for
example ``spare_g07_nand2_1``. Each group has two tie nets,
``spare_gNN_hi`` and ``spare_gNN_lo``. Every input of a combinational
spare is on one of them, and its output is open. The spare cells are
fixed, and the combinational spares, tie cells and tie nets carry
dont_touch. ``make spares-check`` checks all of this on the final layout.

From release 2.0 a free site, filled by a filler cell, stands between the
TIEHI and the TIELO of each group. Each kit tie cell gives four
``LIG.LISD.S.7`` markers on its own (``make tie-cell-markers``), so the 88
tie cells of the spare groups carry 352 on the die. Release 2.2 also has
ten ``TIELOx1`` cells in the logic, on constant bits of
``u_engine.snapshot_q``, which carry 40 more. The rule checks the corner
spacing of LIG and LISD shapes on different nets, and the deck reads the
GDS without nets, so it flags the cell's own gate-to-diffusion ties in
every flavour and orientation of the kit's tie cells (Release 2.0 runs:
the 1,200 MHz speed grade, section Trial T2: tie cells of the spare
groups). The markers are of the stock class, which the sign-off DRC does
not judge, and the free site removes none of them. Release 2.0's target of
no marker at a spare group was withdrawn (see Known limits).

The two spare flops of a group are on the scan chains, with SE on
``scan_en`` and CLK on the clock net of the nearest flop on the free
clock, and only D tied low. Up to release 2.1 a spare flop took the clock
of its nearest flop, gated or not. With 95% of the flops behind gates
that rule put 82 of the 88 spare flops behind a gate, where a change could
use them only for logic that loads under that gate's enable. In S18, 81
spare flops are on ``core_clk`` and 7 on ``fabric_clk``, all ungated.
They count in the chain lengths of section Scan and in the clock tree's
sinks. In functional mode they hold 0 and drive only the next flop's SI,
so they change no output.

A metal-only change
-------------------

A change starts from the routed database of release 2.2,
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
a ``[frozen]`` table whose start is the final DEF of release 2.2, keeping
the base layers, the pins and the outline. Only the metal and via layers
may then differ. A spare flop that must load under a clock gate's enable
moves its CLK pin to a leaf net of that gate. The scan hops into and out
of it then cross a gate, and the change may need a spare buffer on the
next SI for hold. Such a move
changes the tree's sinks, which that table lists with its reason. The
Pinner-OHT specification, sections Spare cells and Using a spare flop,
gives the rules for using a spare flop. A change made on release 2.1 does
not carry over to release 2.2, because the two have different base
layers.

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
and the S18 GDS holds no fill shapes, only the kit's filler cells in the
standard cell rows. The ASAP7 DRC deck of the sign-off has no density
rules, and none were checked.

If your chip needs fill, insert it over the block as part of the chip,
with the block's GDS in place. The block's parasitics and therefore all of
its S18 timing include no fill, so re-extract the block with your fill and
time it again, and treat the hold margin of 9.3 ps at FF, at the
``install_cmd_data`` inputs, as the first figure to watch. Fill in the M7
bands is yours to place.

Views
=====

``make views`` writes the hand-off views of ``pinner_oht`` under
``build/views/`` from the routed database. The views of run S18 were
written by its ``make signoff`` from the layout that the sign-off command
judged, and every figure in this section comes from those views and from
the logs of S18, which include the read-back and the model comparison
below. The constraints are written with ``core_clk`` at 833 ps (section
Speed grades). The view GDS is identical to the GDS that sign-off
checked. The SPEF is extracted in OpenROAD from the final DEF with the
kit's rules, as sign-off extracts it, and equals the sign-off parasitics
apart from the date in its header. Every view except the abstract is new
in release 2.2, so none of release 2.1 may be mixed with them. The
abstract of S18 is identical to that of S15. The Liberty models have the
same pins and the same kinds of arc as those of release 2.1, with new
values, and the hand-off constraints differ from those of release 2.1 only
in their port delays.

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
     - The routed netlist without taps, fillers and decaps: 44,354 cells,
       the seven SRAMs and the 792 spare cells among them, with the 2,773
       hold buffers and the 16 scan chains.
   * - Netlist
     - ``pinner_oht_physical.v``
     - Every cell of the layout, 106,032 in all, of which 61,678 are taps,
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

.. list-table:: Reference registers and their clock arrival (S18)
   :header-rows: 1
   :widths: 14 8 50 14 14

   * - Clock
     - Corner
     - Register
     - Early (ps)
     - Late (ps)
   * - ``core_clk``
     - SS
     - ``u_engine.g_context[3].template[437]``
     - 204.0
     - 237.9
   * - ``core_clk``
     - TT
     - ``u_intake.g_buffer[1].g_unit[0].slice[68]``
     - 154.8
     - 178.6
   * - ``core_clk``
     - FF
     - ``u_lookup.g_capture[3].captured[90]``
     - 126.9
     - 146.8
   * - ``fabric_clk``
     - SS
     - ``u_ahb.u_snapshot.u_acknowledge_sync.stage[0]``
     - 145.1
     - 166.4
   * - ``fabric_clk``
     - TT
     - ``u_ahb.counters[87]``
     - 110.6
     - 129.1
   * - ``fabric_clk``
     - FF
     - ``u_ahb.counters[103]``
     - 92.9
     - 107.7

Because these arrivals leave out the test driver, they lie below the means
of the clock report, which keeps it. For both clocks the midpoint of early
and late lies 8 ps below the report's mean at SS. In S15 that of
``fabric_clk`` lay 21 ps below, because the test driver saw a slower edge
at the ``fabric_clk`` pin (31.5 ps at SS, against 14.6 ps in S18). The
reference arrivals lie 6.9 to 15.0 ps later than in S15 on ``core_clk``
and 20.3 to 48.4 ps later on ``fabric_clk``, with the insertion delay.
Time your side with your own driver on the clock pins.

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
so they hold at both grades. Every number moved with the insertion delay
of release 2.2, so take none of them from release 2.1.

.. list-table:: Port delays in mode func, ps from the edge at the block's clock pin (S18)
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
     - 597.9
     - 204.0
     - 156.0
     - -237.9
   * - Lookup
     - TT
     - 538.6
     - 154.8
     - 205.2
     - -178.6
   * - Lookup
     - FF
     - 506.8
     - 126.9
     - 233.1
     - -146.8
   * - Install
     - SS
     - 737.9
     - 204.0
     - 296.0
     - -237.9
   * - Install
     - TT
     - 678.6
     - 154.8
     - 345.2
     - -178.6
   * - Install
     - FF
     - 646.8
     - 126.9
     - 373.1
     - -146.8
   * - AHB
     - SS
     - 1,416.4
     - 145.1
     - 1,105.0
     - -166.4
   * - AHB
     - TT
     - 1,379.1
     - 110.6
     - 1,139.4
     - -129.1
   * - AHB
     - FF
     - 1,357.7
     - 92.9
     - 1,157.1
     - -107.7

An input must reach the block's pin no later than the first column and
no earlier than the second. An output is checked as if your capture
register needed the third column before the next edge for setup and the
negative of the fourth after the edge for hold. ``core_rst_n`` and
``fabric_rst_n`` take half a period and the scan ports a fifth of one in
place of the interface budget, counted from the same registers.

The plain numbers reproduce the input checks of the committed
constraints to within 3.9 ps, the hand-off slack being the higher one,
because the reference arrivals were read without the test driver on the
clock ports. Output checks read up to 33.9 ps lower, because an output
path no longer gets credit for the clock path that its register shares
with the reference register. Your tree gives no such credit either, so
the lower figures are the ones to plan with. At SS and 833 ps that leaves
``install_cmd_ready`` +32.9 ps of output setup.

.. list-table:: Worst port slack, committed against hand-off constraints (S18 at 833 ps, flat, sign-off parasitics), ps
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
     - 235.0, 237.2
     - 68.7, 70.8
     - 133.9, 100.0
     - 118.0, 84.2
   * - Lookup
     - FF
     - 341.5, 342.3
     - 19.2, 19.9
     - 304.1, 284.3
     - 50.2, 30.4
   * - Install
     - SS
     - 45.1, 47.3
     - 39.7, 41.8
     - 66.8, 32.9
     - 112.3, 78.5
   * - Install
     - FF
     - 162.8, 163.6
     - 9.3, 10.0
     - 178.4, 158.5
     - 56.7, 36.9
   * - AHB
     - SS
     - 486.3, 490.2
     - 47.0, 50.9
     - 1,008.3, 985.1
     - 117.8, 94.7
   * - AHB
     - FF
     - 841.3, 842.2
     - 15.5, 16.3
     - 1,098.9, 1,084.2
     - 51.6, 36.8

The committed figures are the worst port paths of each interface in the
path class tables of S18 at 833 ps, which time the layout with the
committed constraints and the sign-off parasitics and find the same
worst paths as the sign-off. The hand-off figures come from the flat
timing of the model comparison of S18 (see below), which reads the view
netlist, the sign-off parasitics and the hand-off constraints. Its input
slacks are used as they stand, and the output slacks follow from its
latest and earliest output arrivals and the port delays above.

Read-back and model against flat
--------------------------------

``make views-check`` reads every view back in a fresh session of the
tool that uses it and holds it to the layout's DEF. It fails on any error
and on any warning that it does not list as harmless. ``make signoff``
runs it on the views that it has just written, and it passed in S18.

.. list-table:: Read-back (S18 views, make views-check)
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
       netlist of the block: two clocks, and a worst slack of 32.46 ps
       (setup, SS) and 10.45 ps (hold, FF) in mode ``func`` at 833 ps
       (32.8 ps and 16.2 ps in S15).
   * - Netlist and SPEF
     - OpenSTA
     - The netlist links with 44,354 cells, and each corner's SPEF reads
       onto it. 773 drivers have no parasitics (760 in S15). The S18 log
       gives the count alone. A count in the S18 view netlist finds the
       616 open outputs of the spare cells, which the spare check of S18
       also finds, 151 full adders' ``CON`` outputs that drive nothing
       (138 in S15), and the six AHB inputs that the design does not read
       (``ahb_haddr[1:0]``, ``ahb_hsize``, ``ahb_htrans[0]``).
   * - Physical netlist
     - OpenROAD
     - Read with the LEFs, it links with 106,032 cells, 61,678 of them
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
lookup clock-to-output arc 30 ps later. In S18, with the hand-off SDC at
833 ps, it passed at every corner:

.. list-table:: Model against flat, SS (S18), ps
   :header-rows: 1
   :widths: 14 26 15 15 15

   * - Interface
     - Figure
     - Flat
     - Model
     - Model - flat
   * - Lookup
     - Input setup slack
     - 237.2
     - 237.0
     - -0.2
   * - Lookup
     - Input hold slack
     - 70.8
     - 71.0
     - +0.2
   * - Lookup
     - Output delay, max
     - 547.0
     - 547.1
     - +0.2
   * - Lookup
     - Output delay, min
     - 330.1
     - 330.1
     - +0.0
   * - Install
     - Input setup slack
     - 47.3
     - 47.1
     - -0.2
   * - Install
     - Input hold slack
     - 41.8
     - 42.3
     - +0.5
   * - Install
     - Output delay, max
     - 474.1
     - 474.6
     - +0.5
   * - Install
     - Output delay, min
     - 324.4
     - 324.3
     - -0.1
   * - AHB
     - Input setup slack
     - 490.2
     - 489.9
     - -0.3
   * - AHB
     - Input hold slack
     - 50.9
     - 51.1
     - +0.2
   * - AHB
     - Output delay, max
     - 334.9
     - 335.1
     - +0.2
   * - AHB
     - Output delay, min
     - 269.1
     - 269.1
     - +0.0

.. list-table:: Model against flat, TT (S18), ps
   :header-rows: 1
   :widths: 14 26 15 15 15

   * - Interface
     - Figure
     - Flat
     - Model
     - Model - flat
   * - Lookup
     - Input setup slack
     - 309.0
     - 308.8
     - -0.2
   * - Lookup
     - Input hold slack
     - 38.6
     - 38.8
     - +0.2
   * - Lookup
     - Output delay, max
     - 378.6
     - 378.9
     - +0.3
   * - Lookup
     - Output delay, min
     - 237.3
     - 237.3
     - -0.0
   * - Install
     - Input setup slack
     - 125.3
     - 125.2
     - -0.1
   * - Install
     - Input hold slack
     - 21.9
     - 22.4
     - +0.5
   * - Install
     - Output delay, max
     - 345.1
     - 345.4
     - +0.3
   * - Install
     - Output delay, min
     - 239.9
     - 239.8
     - -0.1
   * - AHB
     - Input setup slack
     - 714.5
     - 714.3
     - -0.2
   * - AHB
     - Input hold slack
     - 25.9
     - 26.0
     - +0.1
   * - AHB
     - Output delay, max
     - 237.6
     - 237.9
     - +0.3
   * - AHB
     - Output delay, min
     - 194.3
     - 194.3
     - +0.0

.. list-table:: Model against flat, FF (S18), ps
   :header-rows: 1
   :widths: 14 26 15 15 15

   * - Interface
     - Figure
     - Flat
     - Model
     - Model - flat
   * - Lookup
     - Input setup slack
     - 342.3
     - 342.1
     - -0.2
   * - Lookup
     - Input hold slack
     - 19.9
     - 20.1
     - +0.1
   * - Lookup
     - Output delay, max
     - 285.6
     - 285.9
     - +0.3
   * - Lookup
     - Output delay, min
     - 185.2
     - 185.2
     - -0.0
   * - Install
     - Input setup slack
     - 163.6
     - 163.4
     - -0.2
   * - Install
     - Input hold slack
     - 10.0
     - 10.4
     - +0.4
   * - Install
     - Output delay, max
     - 271.4
     - 271.8
     - +0.5
   * - Install
     - Output delay, min
     - 191.7
     - 191.6
     - -0.1
   * - AHB
     - Input setup slack
     - 842.2
     - 842.0
     - -0.2
   * - AHB
     - Input hold slack
     - 16.3
     - 16.4
     - +0.1
   * - AHB
     - Output delay, max
     - 183.7
     - 183.8
     - +0.1
   * - AHB
     - Output delay, min
     - 152.5
     - 152.4
     - -0.0

Every figure of the model agrees with flat timing within 0.5 ps (0.7 ps
in S15), because the model was written from the hand-off SPEF, which
equals the parasitics that flat timing reads. The model's input hold
slack reads up to 0.5 ps higher than flat timing (install port at SS and
TT, 0.4 ps at FF), so keep that much of the hold margin at those inputs.
At FF the model gives the install inputs 10.4 ps of hold against 10.0 ps
flat. Note that the comparison judges
the worst figure of each interface, not each port.

The models' clock-to-output arcs carry no derate, while their setup and
hold arcs do. Time them with the 5% cell derate of the block's
constraints on the block instance, as the comparison did. In a trial of
the comparison on the S4 views with the block instance exempted from the
derate, the output delays read 12 to 23 ps optimistic at SS and 7 to 17
ps at TT and FF. That trial was not repeated for releases 1.1 to 2.2.

Known limits
============

The sign-off record (Sign-off runs, section What stays open) lists the
items that stay open in the design. The limits below gather them with
those that the S18 reports show.

* The worst hold path of the block is the input ``install_cmd_data[127]``
  into ``u_intake.word_data[127]``, with +9.3 ps at FF (S18), against
  +12.8 ps between scan flops in release 2.1. It holds only if your side
  keeps to the minimum delay of 0, counted from the block's mean register
  clock arrival (section Port timing).
* The install inputs have the least setup margin of the ports at 833 ps,
  +45.1 ps at SS on ``install_rsp_ready`` (S18), and the worst setup path
  of the layout, +33.3 ps, lies in the intake's hash. The install inputs
  meet 833 ps on the compact outline, so the north strip of install port
  registers was not built. If a later layout misses there, that strip is
  the planned fix (Pinner-OHT specification, section Paths at 833 ps).
* The install rate is stated only at the mission's lookup load (section
  Speed grades). At a higher lookup load the installs get fewer store
  cycles.
* The churn interval is 32.0 cycles for each delete and new install pair
  at full occupancy (S18 bench check at 833 ps, 32.05 cycles at 909 ps),
  four times the 8 cycles that the store allows. Order rules 3 and 5
  serialize each pair. Plan your control software for at most one
  replacement every 32 core cycles on a full table.
* The first BUCKET_FULL came at 493 live single-unit templates in the
  bench's capacity run at 833 ps and at 411 in the run at 909 ps (S18
  bench check), well short of the 1,024 units of the store, because a
  template can live only in one of its two bucket rows. The two figures
  differ because the testbench draws other templates at the two periods,
  not because of the design (Pinner-OHT specification, section Capacity).
* Every figure that rests on the SRAM views is an estimate (see Memories).
  The SRAM cells in the GDS are empty, because the platform gives no
  layout for them. The views charge the SRAM clock energy on every edge,
  so the SRAM power is that of the views and not of a compiled memory
  (section Power).
* The power comes from one workload at TT, simulated without cell delays,
  so glitch power is left out. The block's Liberty models carry no power.
* The sign-off DRC ran on a fifth of the die (54 of its 270 windows) and
  found no violation (S18). It left 62,700 markers in 13 rules that stock
  blocks also break unjudged (63,595 in 14 rules in S15). Among them are
  120 ``LIG.LISD.S.7`` markers of the kit's tie cells that the windows
  cover, 88 at the spare groups and 32 at the tie cells of
  ``u_engine.snapshot_q``. Each kit tie cell gives four on its own, so the
  98 tie cells carry 392 on the whole die (section Spare cells). The
  sign-off DRC does not judge this stock class, and the target of release
  2.0 of no marker at a spare group was withdrawn. ASAP7 has no LVS deck,
  so the connectivity check traced metal and vias to the cell pins and
  extracted no devices.
* A delete whose size code is larger than the live template at its index,
  over units never written, gives an unknown bucket row for a few cycles
  in four-state simulation. The answer was NOT_FOUND in the engine's own
  four-state runs, and the project's four-state check does not cover the
  case.
* Five mutants survive the first draw of the mutant check in S18 (8, 28
  and 29 of all mutants, 90 and 92 of the control mutants). 8, 29 and 92
  are proved to change no port in any cycle. 90 shows at the AHB port
  only if a core reset shorter than its minimum length meets a snapshot
  acknowledge, and is proved equivalent under the interface's reset and
  clock rules. 28 can delay a younger install's allocation, which the
  bench does not see, and an engine invariant catches it. These proofs
  run outside CI and outside ``make signoff``.
* The bench replays the counterexamples of the protocol models only at the
  offsets and stall patterns that it sweeps.
* The sign-off's comparison of the netlist with the RTL is not a full
  proof. 64 of its 32,874 compare points, the CRC state of
  ``u_engine.u_rehash``, rest on 20,000 random cycles (S18). It compares
  with ``scan_en`` at 0 only, against the same gated RTL, so it cannot
  see a gate whose enable misses a condition. The gated units are proven
  equal to their release 2.1 RTL by separate proofs, which run in CI and
  not in the sign-off (Pinner-OHT specification, section Register clock
  gating).
