=============================
Pinner-OHT integration notes
=============================

``pinner_oht`` is delivered as one hard block on ASAP7. It is hardened
flat, with its seven fakeram macros inside, and you place it as a single
macro with its long edge on the east, where the lookup port faces the
header-insertion stage. Every port is registered inside the block and no
path runs combinationally from an input to an output, so the block's
timing views have no port-to-port arcs.

Release 3.1 mends two faults of the flush after a fabric reset
(Pinner-OHT interface, section Fabric reset alone) and lays out the
product and the derivative anew. The ports, the pin order and positions,
the outlines, the M7 bands, the supply straps, the port budgets, the two
grades and every outcome without a fabric reset are those of release 3.0.
Every mask is new, and the Liberty timing models, the netlists, the SPEF
and the hand-off constraints were written again from the release 3.1
databases, so replace every view of release 3.0 and time your top level
again. The timing models are within 0.3 ps (product) and 2.6 ps
(derivative) of flat timing at the ports at every corner (run S28). The release notes, release 3.1, give the figures
against release 3.0. The sections below keep the figures of the runs that
they name.

Release 3.0 added the narrow-memory derivative ``pinner_oht_narrow``, the
same block with 22 ``fakeram7_256x32`` macros; section The narrow-memory
derivative gives what differs for you. The rest of these notes describe
the product.

Release 2.4 is release 2.3 with the clock arrivals of the seven SRAMs
inside the block designed, so that their inputs take fewer hold buffers
(Pinner-OHT specification, sections Clock tree and SRAM hold budget). For
you nothing in the interface changes: the ports, the pin order and pin
positions, the outline (142.344 by 176.85 um), every command's outcome,
the lookup and install rates, the churn interval, the M7 bands, the
supply straps, the port budgets and the two speed grades are those of
release 2.3, and so is the synthesized netlist. The clock tree, hold
repair and routing changed, so every mask is new, and the Liberty timing
models of the three corners, the netlists, the SPEF and the hand-off
constraints were written again from the release 2.4 database and read
back. Replace every view of release 2.3 and time your top level again
with the new models; the timing model is within 0.5 ps of flat timing at
the ports at every corner (S22). Release 2.3 stays available at commit
``c2a93f9``.

.. list-table:: What changes from release 2.3 to release 2.4
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 2.4 (S22)
     - Release 2.3 (S20)
   * - Standard cell area, hold buffers
     - 7,423.4 um2, 2,177
     - 7,566.95 um2, 3,684
   * - Power at 1.2 GHz, all and standard cells
     - 55.49 mW, 9.57 mW
     - 55.46 mW, 9.53 mW
   * - Power at 1.1 GHz, all and standard cells
     - 52.79 mW, 8.79 mW
     - 52.77 mW, 8.76 mW
   * - ``core_clk`` insertion delay at SS, mean
     - 224.3 ps
     - 220.8 ps
   * - ``fabric_clk`` insertion delay at SS, mean
     - 173.4 ps
     - 174.8 ps
   * - ``core_clk`` skew at SS, TT, FF
     - 27.0, 23.6, 22.9 ps
     - 25.3, 22.2, 23.3 ps
   * - Port register skew at SS, ``core_clk``
     - 13.7 ps
     - 13.5 ps
   * - Worst setup at SS, 833 ps and 909 ps
     - +30.5 ps, +106.5 ps, input ``install_cmd_last``
     - +21.2 ps, +97.2 ps, input ``install_cmd_last``
   * - Worst hold at FF
     - +11.7 ps, between scan flops
     - +13.9 ps, between scan flops
   * - Worst input hold at FF
     - +15.3 ps, ``ahb_hwdata[30]``
     - +15.1 ps, ``ahb_hwdata[30]``
   * - Static IR drop on ``VDD`` at 833 ps
     - 1.89% (13.2 mV)
     - 1.88% (13.2 mV)
   * - Cells in the netlist view
     - 44,682
     - 46,134

The sections below give release 2.3's figures (run S20) where release 2.4
did not measure them again; the table above and the port timing of
section Port timing are release 2.4's. The figures of release 2.4 come
from run S22, the first whole ``make signoff SIGNOFF_ARGS=--record`` of
release 2.4, in the working build folder on commit ``c0d3d2e``, whose
flow inputs are those of release 2.4 (commit ``06264c6``). Its release
run S23, from a clean clone with an empty build folder, gave the same
layout, netlists, Liberty views, abstract and constraints byte for byte
(the GDS and SPEF apart from their date stamps) and the same figures. The
record is Release 2.4 runs: hold recovery at the SRAM inputs.

Release 2.3 is release 2.2 with command order rules 2, 3 and 5 of the
install engine narrowed, so that a delete and the install behind it
overlap (Pinner-OHT specification, sections Command order and Sustained
rate). Every command still gets the result that running the commands one
at a time in arrival order gives (Pinner-OHT interface, sections Outcomes
and Command order). The ports, the pin order, the pin positions, the
outline (142.344 by 176.85 um), the M7 bands, the supply straps, the port
budgets and the two speed grades are unchanged from release 2.2. The
abstract of release 2.3 is identical to that of release 2.2, byte for
byte, and so are the pins of its DEF.

For you the change is the rate at which a full table can be refilled. A
delete and a new install of four-unit templates on a full store, with
lookups in three cycles of four, now take 11.43 cycles a pair at 833 ps
and 11.08 at 909 ps, against 32.0 and 32.05 in release 2.2 (section
Rates). The RTL changed (the engine, and a read-only probe port inside
the allocator), so every mask is new and the block was laid out again on
the same floorplan. Its clock tree has a new insertion delay and skew, the
margins at its ports moved, and it draws a little more power. The Liberty
timing models of the three corners, the netlists, the SPEF and the
hand-off constraints were written again from the release 2.3 database.
Replace every view of release 2.2 except the abstract and time your top
level again with the new models. The figures that changed are summed up
below and given in full in the sections that follow. Release 2.2 stays
available at commit ``c9e7bf4``.

.. list-table:: What changes from release 2.2 to release 2.3
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 2.3 (S20)
     - Release 2.2 (S18)
   * - Churn interval on a full table, 833 ps and 909 ps
     - 11.43, 11.08 cycles a pair
     - 32.0, 32.05 cycles a pair
   * - Power at 1.2 GHz, all and standard cells
     - 55.46 mW, 9.53 mW
     - 55.11 mW, 9.08 mW
   * - Power at 1.1 GHz, all and standard cells
     - 52.77 mW, 8.76 mW
     - 52.44 mW, 8.33 mW
   * - ``core_clk`` insertion delay at SS, mean
     - 220.8 ps
     - 229.0 ps
   * - ``fabric_clk`` insertion delay at SS, mean
     - 174.8 ps
     - 163.7 ps
   * - ``core_clk`` skew at SS, TT, FF
     - 25.3, 22.2, 23.3 ps
     - 29.0, 24.5, 23.8 ps
   * - Port register skew at SS, ``core_clk`` and ``fabric_clk``
     - 13.5 ps, 5.4 ps
     - 11.5 ps, 3.0 ps
   * - Worst setup at SS, 833 ps and 909 ps
     - +21.2 ps, +97.2 ps, input ``install_cmd_last``
     - +33.3 ps, +109.3 ps, inside the intake's hash
   * - Worst input setup at SS and 833 ps
     - +21.2 ps, ``install_cmd_last``
     - +45.1 ps, ``install_rsp_ready``
   * - Worst hold at FF
     - +13.9 ps, between scan flops
     - +9.3 ps, input ``install_cmd_data[127]``
   * - Worst input hold at FF
     - +15.1 ps, ``ahb_hwdata[30]``
     - +9.3 ps, ``install_cmd_data[127]``
   * - Static IR drop on ``VDD`` at 833 ps
     - 1.88% (13.2 mV)
     - 1.88% (13.2 mV)
   * - Cells in the netlist view, standard cell area
     - 46,134, 7,567 um2
     - 44,354, 7,355 um2
   * - Hold buffers
     - 3,684
     - 2,773
   * - Clock gates, flops behind a gate
     - 131, 94.8%
     - 131, 95.0%

The scan chains changed as well. All but chain 0 now return the bits
shifted in without inverting them, and the chain lengths moved (section
Scan). Of the 88 spare flops, 79 are now on ``core_clk`` and 9 on
``fabric_clk`` (section Spare cells).

The figures in these notes come from run S20, the first whole ``make
signoff SIGNOFF_ARGS=--record`` of release 2.3, in the working build folder
on commit ``008b33f``. It gave SIGNOFF PASS under both sign-off
configurations, with the churn goal of at most 16 cycles a pair met at
both grades, and ``make signoff: PASS``. Release 2.3 is commit
``c2a93f9``, whose commits after ``008b33f`` add tests, proofs, records and
documents and change none of the layout's inputs. Its release run S21,
from a clean clone with an empty build folder, gave the same layout,
netlists, Liberty views, abstract and constraints byte for byte (the GDS
and SPEF apart from their date stamps) and the same figures. Both records
are in Release 2.3 runs: churn at a full table. Each table and paragraph
that gives a figure names the run, and a comparison with release 2.2 names run
S18, whose figures its release run S19 repeated. Release 2.2 (commit
``c9e7bf4``), release 2.1 (``86388a2``), release 2.0 (``2c03e81``) and
releases 1.2 (``ab1ab38``), 1.1 (``ff60010``) and 1.0 (``51b24c5``) are
each built by checking out the commit and running ``make signoff`` with an
empty build folder.

Speed grades
============

Release 2.3 is the 1,200 MHz speed grade of the block. It has the RTL of
release 2.2 with the narrowed command order, built from synthesis to GDS
on the compact outline with ``core_clk`` at 833 ps. The same layout is
signed off at the mission's 909 ps as well, so one block serves both
grades. ``fabric_clk`` stays at 2.5 ns. No pipeline stage was added for
the shorter period (Pinner-OHT specification, sections Speed grades and
Paths at 833 ps).

.. list-table:: Grades (S20)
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
     - +21.2 ps
     - +13.9 ps
   * - 1.1 GHz (mission)
     - 909 ps
     - 2.5 ns
     - ``signoff/pinner_oht.toml``
     - +97.2 ps
     - +13.9 ps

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

The install port's pins, protocol and registers are those of release 2.2.
``install_cmd_ready`` still comes from the register ``u_intake.ready_q``,
gated by the core reset register ``u_core_reset.rst``. The port has less
setup margin at 833 ps than the other interfaces, and in S20 its inputs
start the worst setup paths of the block. ``install_cmd_last`` into
``u_intake.word_last`` has +21.2 ps at SS, and ``install_rsp_ready`` into
``u_engine.out_status[2]`` has +22.7 ps. In S18 the worst setup path, +33.3
ps, lay inside the intake's hash, and the install inputs kept +45.1 ps or
more.

.. list-table:: Setup slack of the install ports at SS and 833 ps (path class tables on the sign-off parasitics, S20 against S18)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Port
     - Direction
     - S20
     - S18
   * - ``install_cmd_last``
     - in
     - +21.2 ps
     - +82.1 ps
   * - ``install_rsp_ready``
     - in
     - +22.7 ps
     - +45.1 ps
   * - ``install_cmd_size``
     - in
     - +29.2 ps
     - +87.1 ps
   * - ``install_cmd_op``
     - in
     - +32.9 ps
     - +95.6 ps
   * - ``install_cmd_valid``
     - in
     - +35.6 ps
     - +45.3 ps
   * - ``install_cmd_data``
     - in
     - +76.3 ps
     - +101.6 ps
   * - ``install_rsp_valid``
     - out
     - +67.8 ps
     - +85.3 ps
   * - ``install_cmd_ready``
     - out
     - +78.9 ps
     - +66.8 ps
   * - ``install_rsp_status``
     - out
     - +145.1 ps
     - +150.2 ps
   * - ``install_rsp_index``
     - out
     - +149.1 ps
     - +148.6 ps

Every install input lost setup margin, from 9.7 ps on
``install_cmd_valid`` to 62.7 ps on ``install_cmd_op``. On the command
inputs hold repair put more buffers, and they lie on the setup paths as
well. The path from ``install_cmd_last`` passes three hold buffers with
129.4 ps of delay in S20, against one with 24.7 ps in S18. The worst path
from ``install_rsp_ready`` now ends in the engine's result register, whose
logic changed in release 2.3, and passes one hold buffer against two in
S18. The outputs moved by -17.5 ps (``install_rsp_valid``) to +12.1 ps
(``install_cmd_ready``).

The path class tables of S20 were run at 833 ps only. At 909 ps each of
these paths has 76 ps more, the difference in period. The 909 ps sign-off
of S20 confirms this for the worst input (``install_cmd_last``, +97.2 ps
at SS), for the worst output (``install_rsp_valid``, +143.8 ps at SS)
and, at TT, for ``install_rsp_ready`` (+112.9 ps at 833 ps, +188.9 ps at
909 ps).

Rates
-----

At one lookup per cycle the 1,200 MHz grade answers 1,200 lookups per
microsecond (1,200.5 in the goal check of S20). The install and churn
rates are stated only at the mission's lookup load, size-4 lookups in
three cycles of four.

.. list-table:: Rates at the mission's lookup load (S20 bench runs)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 833 ps
     - 909 ps
     - Goal
   * - New installs into a table with room, cycles per install x contexts
     - 4.08 x 6 = 24.48
     - 4.04 x 6 = 24.24
     - 32 at most
   * - Delete and new install pairs of four-unit templates on a full
       store, cycles a pair
     - 11.43
     - 11.08
     - 16 at most

The churn interval was 32.0 cycles a pair at 833 ps and 32.05 at 909 ps
in release 2.2 (S18), where each pair ran end to end. With the narrowed
rules a delete reads as soon as it is taken, while the install of the
pair before it still waits for its free, and the pairs overlap. The six
contexts now bound the interval. The store alone would allow a pair every
8 cycles (Pinner-OHT specification, section Sustained rate).

Lookups keep their priority at the store, so at a higher lookup load the
installs and deletes get fewer store cycles and take longer. No install or
churn rate is claimed for a higher lookup load, such as that of 800 Gb/s
of minimum-size packets.

Outline
=======

The origin (0, 0) is the south-west corner of the die. The abstract has
no origin offset and places its foreign cell at (0, 0), and the top cell
of the GDS spans (0, 0) to (142.344, 176.85). Every coordinate in these
notes is measured from that corner, with the block in orientation R0.

.. list-table:: Outline (read back from S20)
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
width, rounded to whole sites and rows. The floorplan check of S20 found
the placed cells (7,567 um2) and macros (7,725 um2) at 64.2% of the core,
against 7,355 um2 and 63.3% in S18. The core holds six columns, and the
macros of each column are stacked down from the north edge of the core.

.. list-table:: Columns, west to east (S20 floorplan check and DEF)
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

The columns and every macro position are those of releases 2.1 and 2.2.

Pins
====

The pin order file ``flow/pin_order.cfg`` is the source of every pin
position. It names, for each edge, the layer, the span and the ports in
order, and the floorplan spreads them evenly over the span, starting half
a pitch in from its ends, and snaps each to a routing track. A bus name
stands for all its bits, highest bit first. Every port appears exactly
once, or the floorplan stops. Release 2.3 keeps the file and the outline
of release 2.2, so every pin lies where it did in release 2.2. The PINS
section of the S20 DEF and the S20 abstract are identical to those of
S18. A change to the file means a new layout and a new sign-off run.

.. list-table:: Pins by edge (S20 abstract)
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

.. list-table:: Pin order by interface (S20 abstract)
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
the budgets as plain delays at each corner (section Views). Releases 2.3
and 2.4 change none of the budgets.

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

.. list-table:: Worst port paths (S22, committed constraints, sign-off parasitics)
   :header-rows: 1
   :widths: 16 9 12 12 51

   * - Check
     - Corner
     - 833 ps
     - 909 ps
     - Path
   * - Input hold
     - FF
     - +15.3 ps
     - +15.3 ps
     - ``ahb_hwdata[30]`` to ``u_ahb.seed[30]``
   * - Output hold
     - FF
     - +41.5 ps
     - +41.5 ps
     - ``u_lookup.g_output[2].held[63]`` to ``lookup_rsp_data[319]``
   * - Output setup
     - SS
     - +101.0 ps
     - +177.0 ps
     - ``u_intake.ready_q`` to ``install_cmd_ready``
   * - Input setup
     - SS
     - +30.5 ps
     - +106.5 ps
     - ``install_cmd_last`` to ``u_intake.word_last``, the block's worst
       setup path
   * - Input setup
     - TT
     - +126.3 ps
     - +202.3 ps
     - ``install_cmd_last`` to ``u_intake.word_last``, the block's worst
       setup path at TT

The 833 ps figures come from the path class tables of S22, and the 909 ps
figures add the 76 ps of the longer period, as the sign-off of S22 at that
period gives for the worst path (+106.5 ps). Hold does not depend on the
period. The output hold row counts only the interface ports (lookup,
install and AHB). The scan output ``scan_out[13]`` has less, +37.7 ps at
FF, and is the worst output hold of the sign-off. In release 2.3 (S20) the
rows read +15.1, +41.0, +67.8 (``install_rsp_valid``), +21.2 and +112.9
ps (``install_rsp_ready``); the output and TT rows moved with the new
layout, whose setup repair ran with a 20 ps margin.

In S22 the AHB write data has the least input hold margin, +15.3 ps at FF
on ``ahb_hwdata[30]``, and the worst hold path of the block lies between
two scan flops (+11.7 ps). At FF the AHB inputs other than the write data
keep at least 17.0 ps, the install inputs 23.9 ps, the lookup inputs 29.1
ps, the scan inputs 17.1 ps and ``fabric_rst_n`` 17.5 ps (S22, path class
tables). In S18 (release 2.2) the install command data had the least,
+9.3 ps on ``install_cmd_data[127]``. These margins hold only if no input
changes earlier than the minimum delay of 0 that the constraints assume,
counted from the block's mean register clock arrival.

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
blockages in the DEF are those of releases 2.1 and 2.2.

.. list-table:: Reserved M7 bands (S20 abstract and DEF)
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
stays open to you. The floorplan check of S20 read the abstract and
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
layer above. The straps are those of releases 2.1 and 2.2.

.. list-table:: Supply pins (S20 abstract)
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
and macro. The SRAM figures include the 22 mW that the configuration adds
for the IR analysis (1 mW a macro in the derivative), and the SRAM views
charge their clock energy on every edge whatever ``ce_in`` is (Pinner-OHT
specification, section SRAM clock energy). The product's release 2.4
(run S22, which S24 and S25 rebuilt) has the function and workload of
release 2.3 (run S20); its 1,793 hold buffers fewer and the macros'
earlier clocks leave the power within 0.4%.

.. list-table:: Power of the product on the workload at TT, mW (S22 against S20)
   :header-rows: 1

   * - Part
     - 2.4 (S22), 1.2 GHz
     - 2.3 (S20), 1.2 GHz
     - 2.4 (S22), 1.1 GHz
     - 2.3 (S20), 1.1 GHz
   * - SRAMs
     - 45.93
     - 45.93
     - 44.00
     - 44.01
   * - Clock tree and gates
     - 2.82
     - 2.75
     - 2.59
     - 2.53
   * - Flops
     - 3.71
     - 3.71
     - 3.41
     - 3.41
   * - Other logic
     - 3.04
     - 3.07
     - 2.79
     - 2.82
   * - Standard cells (goal 10.0 and 9.2 at most)
     - **9.57**
     - 9.53
     - **8.79**
     - 8.76
   * - Total
     - 55.49
     - 55.46
     - 52.79
     - 52.77

The derivative (run S24, repeated by S25) on the same workload. Its SRAM
view charges more energy than the product's views, and its 22 clock pins
and repeaters add about 0.3 mW of clock power (Pinner-OHT specification,
section Repair margins and power).

.. list-table:: Power of the derivative on the workload at TT, mW (S24)
   :header-rows: 1

   * - Part
     - 1.2 GHz
     - 1.1 GHz
   * - SRAMs
     - 96.25
     - 90.29
   * - Clock tree and gates
     - 3.13
     - 2.88
   * - Flops
     - 3.71
     - 3.41
   * - Other logic
     - 3.14
     - 2.88
   * - Standard cells (goal 10.0 and 9.2 at most)
     - **9.98**
     - **9.17**
   * - Total
     - 106.23
     - 99.46

The product's power by unit at 1.2 GHz, flops with their share of the tree
and gates (``make power-table``, which traces every flop's clock pin
through the tree). The routed netlist names the other logic cells by
number, so their power is not split by unit.

.. list-table:: Power of the product by unit at 1.2 GHz (S22 against S20)
   :header-rows: 1

   * - Unit
     - Flops
     - Behind a gate
     - 2.4, mW
     - 2.3, mW
   * - ``u_engine``
     - 6,121
     - 5,771
     - 1.90
     - 1.90
   * - ``u_lookup``
     - 1,116
     - 1,024
     - 2.12
     - 2.12
   * - ``u_intake``
     - 1,345
     - 1,317
     - 1.03
     - 1.03
   * - ``u_allocator``
     - 1,530
     - 1,504
     - 0.85
     - 0.85
   * - ``u_ahb``
     - 397
     - 352
     - 0.10
     - 0.10
   * - spare flops
     - 88
     - 0
     - 0.29
     - 0.30
   * - other logic
     - ..
     - ..
     - 3.04
     - 3.07

In S20 the standard cells drew 5.0% more than release 2.2's S18 at 1.2
GHz (9.53 against 9.08 mW) and 5.1% more at 1.1 GHz (8.76 against 8.33
mW). The workload sends the same commands as before, but its churn phase
is 2.8 times shorter, so the run ends 1,624 ns earlier at 1.2 GHz (8,142
ns against 9,766 ns) and its energy falls by 16% (451.6 nJ against 538.2
nJ). The standard cells do the same work in fewer cycles, so their mean
power rises.

The block's Liberty models carry no power, so take the block's power for
your own roll-up from this table. The activity comes from a simulation
without cell delays, so glitch power is left out.

The product's SRAM line is the Liberty power of the seven fakeram views,
23.93 mW at 1.2 GHz and 22.00 mW at 1.1 GHz in S22 (22.01 mW in S20), plus the 4 mW for each 256x128 macro and
2 mW for each 256x64 macro that the Pinner-OHT specification plans for the
IR analysis (section Power grid). Of the Liberty power, 22.6 mW at 1.2 GHz
and 20.7 mW at 1.1 GHz is clock energy. The views charge 1.345 pJ on every
clock edge, rising and falling, whether or not ``ce_in`` is asserted. That
is a property of the views and not of the design (Pinner-OHT
specification, section SRAM clock energy). A compiled memory with its chip
enable off draws little more than its clock pin load, about 15 uW a macro,
and the banks are enabled in 29% to 71% of the cycles of the workload
(S20). The SRAM clocks are not gated. If your roll-up takes the memories
from models of your own, replace the SRAM line with them rather than
adding them to the block's figure.

IR drop
-------

The sign-off limit is a static drop of 2.5% of the supply on each rail,
measured from the block's M9 pins with ideal sources on all 13 straps
of the rail. The M8 pins were not used as sources. The drop follows the
power of the workload, so it is larger at the 1,200 MHz grade.

.. list-table:: Static IR drop at 0.70 V (S20)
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

The drop equals that of S18 within 0.001 points on each rail at both
grades and lies at the same point. In a hierarchy the drops add. The
drop of your grid from the bumps to the block's M9 pins comes on top of
the block's own, so if your chip holds the same 2.5% per rail from bump to
cell, your grid may drop no more than the "left to the top" column of your
grade at the block's pins.

The worst drop lies at the bucket and count macros of the west column, and
the standard cells see much less. The table gives the drop at the cell and
macro terminals by region at 833 ps (``scripts/drop_by_region.py`` on the
S20 voltages). Against S18 every mean moved by 0.03 mV or less. The logic
region's worst point on ``VSS`` fell from 5.93 to 4.30 mV, that of the
read channel on ``VSS`` from 2.91 to 2.31 mV and those of the lookup strip
by 0.33 mV (``VDD``) and 0.16 mV (``VSS``). The rows below the west column
keep the worst drop of the standard cells.

.. list-table:: Static drop by region at 833 ps (S20), mV
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Region
     - ``VDD`` mean
     - ``VDD`` worst
     - ``VSS`` mean
     - ``VSS`` worst
   * - Logic region
     - 0.85
     - 6.12
     - 0.78
     - 4.30
   * - Below the west column
     - 1.93
     - 8.09
     - 1.84
     - 8.38
   * - Read channel
     - 1.31
     - 2.50
     - 1.32
     - 2.31
   * - Lookup strip
     - 0.78
     - 1.74
     - 0.82
     - 1.81
   * - Bucket and count macros
     -
     - 11.49 to 13.17
     -
     - 11.36 to 13.14
   * - Store macros
     -
     - 4.20 to 4.35
     -
     - 4.18 to 4.39

The analysis took the power of the workload run at TT, 55.46 mW in all at
833 ps and 52.77 mW at 909 ps (S20). Each SRAM draws its Liberty power,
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
     - 10,349 (7)
   * - ``fabric_clk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - 8 ps, 75 ps
     - 250

The two clocks are asynchronous and the block synchronizes every
crossing itself, so you need no phase relation between them. Both clocks
must run while either reset is asserted.

The register counts are those of the S20 layout and include the 88 spare
flops, 79 on ``core_clk`` and 9 on ``fabric_clk`` (section Spare cells).
In S18 the registers were 10,332 and 248, with 81 and 7 spare flops. The
tree holds the 131 clock gates that release 2.2 added. The SRAM clocks
are not gated. The clock report below was read on the routed S20 layout with the
sign-off parasitics. Insertion delay is the mean of early and late
arrival from the clock port to each register clock pin, and skew is the
spread over the registers. The tree is the same in both modes and at
both grades, and the report gives the same figures for ``shift``.

.. list-table:: Insertion delay and skew (S20, clock report)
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
     - 209.0
     - 220.8
     - 234.3
     - 25.3
     - -18.7 to +14.8
   * - ``core_clk``
     - TT
     - 155.5
     - 166.0
     - 177.7
     - 22.2
     - -9.8 to +15.1
   * - ``core_clk``
     - FF
     - 125.1
     - 136.0
     - 148.4
     - 23.3
     - -4.2 to +16.1
   * - ``fabric_clk``
     - SS
     - 169.2
     - 174.8
     - 177.3
     - 8.1
     -
   * - ``fabric_clk``
     - TT
     - 129.7
     - 132.7
     - 137.4
     - 7.8
     -
   * - ``fabric_clk``
     - FF
     - 107.6
     - 109.9
     - 115.8
     - 8.2
     -

Every figure of this table changed from S18. The mean insertion delay at
SS fell by 8.2 ps on ``core_clk`` (229.0 ps in S18) and rose by 11.1 ps on
``fabric_clk`` (163.7 ps). The skew of ``core_clk`` fell by 0.5 to 3.7 ps
at the three corners (29.0, 24.5 and 23.8 ps in S18). That of
``fabric_clk`` rose by 2.0 ps at SS and 0.3 ps at TT and fell by 0.9 ps
at FF. The SRAM clocks lay between 17.0 ps ahead of and 16.0 ps behind
the register mean at SS in S18, and now lie between 18.7 ps ahead and
14.8 ps behind it.

The port registers are the ones that meet your paths. Their largest
distance from the mean arrival, which is where the port budgets count
from, is the port register skew.

.. list-table:: Port register skew in mode func (S20, sign-off clock check)
   :header-rows: 1
   :widths: 16 14 12 12 12 34

   * - Clock
     - Port registers
     - SS
     - TT
     - FF
     - Bar (5% of the period)
   * - ``core_clk``
     - 745
     - 13.5 ps
     - 11.8 ps
     - 12.2 ps
     - 41.65 ps at 833 ps, 45.45 ps at 909 ps
   * - ``fabric_clk``
     - 114
     - 5.4 ps
     - 4.8 ps
     - 5.9 ps
     - 125 ps

In S18 the port register skew of ``core_clk`` was 11.5, 9.2 and 9.3 ps
over 747 registers and that of ``fabric_clk`` 3.0, 6.0 and 7.5 ps over
115.

The worst register clock pin slew is 37.8 ps at SS, 27.3 ps at TT and
22.4 ps at FF (S20), against the project's 60 ps at TT (38.2, 27.4 and
22.3 ps in S18). From release 1.1 the constraints hold every other pin of
the clock tree to 60 ps at each corner as well. The worst of those pins is
a buffer input at 53.2 ps (SS, ``clkbuf_leaf_65_core_clk/A``), against
47.9 ps in S18. Each SRAM clock pin is driven by a buffer of its own, a
``BUFx12f`` for each of the seven in S20, and the SRAM clock pins see at
most 36.4 ps (SS), against 33.2 ps in S18.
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

.. list-table:: Resets (budgets as in the S20 constraints)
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
path into ``u_fabric_reset`` has 18.2 ps of hold margin at FF in S20
(17.6 ps in S18), so it must not arrive earlier than the mean arrival of
``fabric_clk`` at the block's registers, which is the minimum delay of 0
that the constraints assume. ``core_rst_n`` has 40.1 ps (33.3 ps in S18).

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
started completes and loads its seed.

The cycle-exact behaviour at each port is given in the Pinner-OHT
interface, section Resets.

Scan
====

The block has full scan in 16 chains, and every one of its 10,599
registers is on a chain, the 88 spare flops among them. The RTL ties
``scan_out`` to 0, so only the routed netlist carries the chains. There
is no separate test-mode port. Mode ``shift`` is the test mode, with
``scan_en`` at 1 and both clocks at 10 ns (100 MHz) at either grade.
``scan_en`` also drives the test enable of every clock gate in use, so a
1 opens every gate (the spare clock gates are tied off). Hold ``scan_en``
at 0 in functional operation.

.. list-table:: Scan chains (S20, routed netlist)
   :header-rows: 1
   :widths: 36 16 16 32

   * - Chains
     - Clock
     - Flops each
     - Polarity
   * - 0
     - ``core_clk``
     - 689
     - inverting
   * - 1 to 14
     - ``core_clk``
     - 690
     - not inverting
   * - 15
     - ``fabric_clk``
     - 250
     - not inverting

An inverting chain returns at ``scan_out`` the complement of the bits
shifted in at ``scan_in``, so your test program must know the polarity
of each chain. The contents, lengths and polarities of the chains are
those of this layout and differ from those of release 2.2, where chains
1 to 4, 6 to 9 and 11 to 14 held 689 flops and inverted, chains 0, 5 and
10 held 688 and did not, and chain 15 held 248. Take them from the S20
netlist, not from a test program of an earlier release. A full load takes
690 shift cycles, 6.90 us at 100 MHz. Each chain stays within one clock
domain, so the two clocks need no phase relation during shift either.

In S20 the scan shift check traced the chains in the routed netlist and
shifted random bits through all 16 for 990 cycles at 10 ns, and every
chain passed. Mode ``shift`` had a setup slack of +4.71 ns at SS and a
hold slack of +13.9 ps at FF, and the scan outputs +7.56 ns of output
setup at SS. The layout gave ``scan_en`` a buffer tree of its own
(10,730 pins and 11 buffer levels at the clock tree stage of S20, against
10,711 pins and 11 levels in S18) and timed it as a ``core_clk`` input
with a fifth of the period outside. The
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
  S20, +35.2 ps, starts at ``u_refcount.u_macro/rd_out[49]`` (+48.8 ps in
  S18). It was not tabled at 909 ps,
* the hold buffers at the macro inputs, which were sized to the typical
  hold time at the fast corner,
* the SRAM power, 45.93 of the 55.46 mW of the workload run at 833 ps
  (S20), which adds the planned 4 or 2 mW to each macro's Liberty power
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
alone, on the base layers of the release. In release 2.3 every one of the
792 is unused, and each group stands where it stood in releases 2.1 and
2.2. The spare check of S20 found every input of a combinational spare on
its tie net and every output open. The picture below marks the spares in red over
the routed M2 and M3 of the S22 layout (``make spares-picture``).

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

.. list-table:: Spare groups by region (S20)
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
(23.27 um in S20, in the read channel near ``spare_g34``). The instances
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
tie cells of the spare groups carry 352 on the die. Releases 2.2 and 2.3
also have ten ``TIELOx1`` cells in the logic, on constant bits of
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
use them only for logic that loads under that gate's enable. In S20, 79
spare flops are on ``core_clk`` and 9 on ``fabric_clk``, all ungated (81
and 7 in S18).
They count in the chain lengths of section Scan and in the clock tree's
sinks. In functional mode they hold 0 and drive only the next flop's SI,
so they change no output.

A metal-only change
-------------------

A change starts from the routed database of release 3.1,
``build/flow/final.odb`` (``build/narrow/flow/final.odb`` for the
derivative), which ``make final`` rebuilds when you check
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
a ``[frozen]`` table whose start is the final DEF of release 3.1, keeping
the base layers, the pins and the outline. Only the metal and via layers
may then differ. A spare flop that must load under a clock gate's enable
moves its CLK pin to a leaf net of that gate. The scan hops into and out
of it then cross a gate, and the change may need a spare buffer on the
next SI for hold. Such a move
changes the tree's sinks, which that table lists with its reason. The
Pinner-OHT specification, sections Spare cells and Using a spare flop,
gives the rules for using a spare flop. A change made on release 3.0 does
not carry over to release 3.1, because the two have different base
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
and the S20 GDS holds no fill shapes, only the kit's filler cells in the
standard cell rows. The ASAP7 DRC deck of the sign-off has no density
rules, and none were checked.

If your chip needs fill, insert it over the block as part of the chip,
with the block's GDS in place. The block's parasitics and therefore all of
its S20 timing include no fill, so re-extract the block with your fill and
time it again, and treat the hold margins at FF as the first figures to
watch, 13.9 ps between scan flops inside the block and 15.1 ps at the
``ahb_hwdata`` inputs. Fill in the M7 bands is yours to place.

Views
=====

``make views`` writes the hand-off views of ``pinner_oht`` under
``build/views/`` from the routed database. The views of run S20 were
written by its ``make signoff`` from the layout that the sign-off command
judged, and every figure in this section comes from those views and from
the logs of S20, which include the read-back and the model comparison
below. The constraints are written with ``core_clk`` at 833 ps (section
Speed grades). The view GDS is identical to the GDS that sign-off
checked. The SPEF is extracted in OpenROAD from the final DEF with the
kit's rules, as sign-off extracts it, and equals the sign-off parasitics
apart from the date in its header. Every view except the abstract is new
in release 2.3, so none of release 2.2 may be mixed with them. The
abstract of S20 is identical to that of S18, byte for byte. The Liberty
models have the same pins and the same kinds of arc as those of release
2.2, with new values, and the hand-off constraints differ from those of
release 2.2 only in their port delays.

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
     - The routed netlist without taps, fillers and decaps: 46,134 cells,
       the seven SRAMs and the 792 spare cells among them, with the 3,684
       hold buffers and the 16 scan chains.
   * - Netlist
     - ``pinner_oht_physical.v``
     - Every cell of the layout, 107,333 in all, of which 61,199 are taps,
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

.. list-table:: Reference registers and their clock arrival (S20)
   :header-rows: 1
   :widths: 14 8 50 14 14

   * - Clock
     - Corner
     - Register
     - Early (ps)
     - Late (ps)
   * - ``core_clk``
     - SS
     - ``u_engine.g_context[4].template[232]``
     - 196.3
     - 228.9
   * - ``core_clk``
     - TT
     - ``u_engine.store_data[307]``
     - 148.6
     - 172.5
   * - ``core_clk``
     - FF
     - ``u_engine.g_context[1].template[429]``
     - 122.7
     - 141.5
   * - ``fabric_clk``
     - SS
     - ``u_ahb.ahb_hrdata[25]``
     - 151.3
     - 175.9
   * - ``fabric_clk``
     - TT
     - ``u_ahb.ahb_hrdata[0]``
     - 116.5
     - 134.8
   * - ``fabric_clk``
     - FF
     - ``u_ahb.ahb_hrdata[15]``
     - 97.7
     - 112.3

Because these arrivals leave out the test driver, they lie below the means
of the clock report, which keeps it. At SS the midpoint of early and late
lies 8.2 ps below the report's mean on ``core_clk`` and 11.2 ps below on
``fabric_clk``, where the test driver sees a slower edge at the clock pin
(17.6 ps at SS, against 14.6 ps in S18, when both clocks lay 8 ps below).
Against S18 the reference arrivals lie 4.2 to 9.0 ps earlier on
``core_clk`` and 4.7 to 9.5 ps later on ``fabric_clk``, with the
insertion delay.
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
of release 2.3, so take none of them from release 2.2.

.. list-table:: Port delays in mode func, ps from the edge at the block's clock pin (S20)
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
     - 588.9
     - 196.3
     - 163.7
     - -228.9
   * - Lookup
     - TT
     - 532.5
     - 148.6
     - 211.4
     - -172.5
   * - Lookup
     - FF
     - 501.5
     - 122.7
     - 237.3
     - -141.5
   * - Install
     - SS
     - 728.9
     - 196.3
     - 303.7
     - -228.9
   * - Install
     - TT
     - 672.5
     - 148.6
     - 351.4
     - -172.5
   * - Install
     - FF
     - 641.5
     - 122.7
     - 377.3
     - -141.5
   * - AHB
     - SS
     - 1,425.9
     - 151.3
     - 1,098.7
     - -175.9
   * - AHB
     - TT
     - 1,384.8
     - 116.5
     - 1,133.5
     - -134.8
   * - AHB
     - FF
     - 1,362.3
     - 97.7
     - 1,152.3
     - -112.3

An input must reach the block's pin no later than the first column and
no earlier than the second. An output is checked as if your capture
register needed the third column before the next edge for setup and the
negative of the fourth after the edge for hold. ``core_rst_n`` and
``fabric_rst_n`` take half a period and the scan ports a fifth of one in
place of the interface budget, counted from the same registers.

The plain numbers reproduce the input checks of the committed
constraints to within 2.8 ps, the hand-off slack being the higher one,
because the reference arrivals were read without the test driver on the
clock ports. Output checks read up to 33.2 ps lower, because an output
path no longer gets credit for the clock path that its register shares
with the reference register. Your tree gives no such credit either, so
the lower figures are the ones to plan with. At SS and 833 ps that leaves
the install outputs +34.6 ps of output setup.

.. list-table:: Worst port slack, committed against hand-off constraints (S20 at 833 ps, flat, sign-off parasitics), ps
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
     - 207.5, 210.3
     - 84.0, 86.7
     - 157.7, 124.5
     - 94.3, 61.2
   * - Lookup
     - FF
     - 329.7, 330.8
     - 27.5, 28.5
     - 312.8, 293.9
     - 41.0, 22.0
   * - Install
     - SS
     - 21.2, 24.0
     - 68.0, 70.6
     - 67.8, 34.6
     - 112.4, 79.2
   * - Install
     - FF
     - 159.6, 160.7
     - 19.7, 20.7
     - 181.5, 162.5
     - 56.9, 37.9
   * - AHB
     - SS
     - 479.8, 481.9
     - 45.5, 47.6
     - 1,009.1, 984.5
     - 115.7, 91.1
   * - AHB
     - FF
     - 840.1, 841.0
     - 15.1, 16.0
     - 1,099.2, 1,084.5
     - 50.6, 36.0

The committed figures are the worst port paths of each interface in the
path class tables of S20 at 833 ps, which time the layout with the
committed constraints and the sign-off parasitics and find the same
worst paths as the sign-off. The hand-off figures come from the flat
timing of the model comparison of S20 (see below), which reads the view
netlist, the sign-off parasitics and the hand-off constraints. Its input
slacks are used as they stand, and the output slacks follow from its
latest and earliest output arrivals and the port delays above.

Read-back and model against flat
--------------------------------

``make views-check`` reads every view back in a fresh session of the
tool that uses it and holds it to the layout's DEF. It fails on any error
and on any warning that it does not list as harmless. ``make signoff``
runs it on the views that it has just written, and it passed in S20.

.. list-table:: Read-back (S20 views, make views-check)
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
       netlist of the block: two clocks, and a worst slack of 23.89 ps
       (setup, SS) and 16.06 ps (hold, FF) in mode ``func`` at 833 ps
       (32.46 ps and 10.45 ps in S18).
   * - Netlist and SPEF
     - OpenSTA
     - The netlist links with 46,134 cells, and each corner's SPEF reads
       onto it. 754 drivers have no parasitics (773 in S18). The S20 log
       gives the count alone. A count in the S20 view netlist finds the
       616 open outputs of the spare cells, which the spare check of S20
       also finds, 132 full adders' ``CON`` outputs that drive nothing
       (151 in S18), and the six AHB inputs that the design does not read
       (``ahb_haddr[1:0]``, ``ahb_hsize``, ``ahb_htrans[0]``).
   * - Physical netlist
     - OpenROAD
     - Read with the LEFs, it links with 107,333 cells, 61,199 of them
       taps, fillers and decaps, as in the layout.
   * - GDS
     - KLayout
     - One top cell, ``pinner_oht``, 262 cells, box (0, 0) to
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
lookup clock-to-output arc 30 ps later. In S20, with the hand-off SDC at
833 ps, it passed at every corner:

.. list-table:: Model against flat, SS (S20), ps
   :header-rows: 1
   :widths: 14 26 15 15 15

   * - Interface
     - Figure
     - Flat
     - Model
     - Model - flat
   * - Lookup
     - Input setup slack
     - 210.3
     - 210.0
     - -0.2
   * - Lookup
     - Input hold slack
     - 86.7
     - 86.9
     - +0.2
   * - Lookup
     - Output delay, max
     - 514.8
     - 515.2
     - +0.4
   * - Lookup
     - Output delay, min
     - 298.1
     - 298.1
     - +0.0
   * - Install
     - Input setup slack
     - 24.0
     - 23.9
     - -0.1
   * - Install
     - Input hold slack
     - 70.6
     - 70.8
     - +0.2
   * - Install
     - Output delay, max
     - 464.7
     - 464.8
     - +0.1
   * - Install
     - Output delay, min
     - 316.1
     - 316.0
     - -0.1
   * - AHB
     - Input setup slack
     - 481.9
     - 481.4
     - -0.5
   * - AHB
     - Input hold slack
     - 47.6
     - 47.8
     - +0.2
   * - AHB
     - Output delay, max
     - 341.8
     - 342.0
     - +0.2
   * - AHB
     - Output delay, min
     - 275.0
     - 274.9
     - -0.1

.. list-table:: Model against flat, TT (S20), ps
   :header-rows: 1
   :widths: 14 26 15 15 15

   * - Interface
     - Figure
     - Flat
     - Model
     - Model - flat
   * - Lookup
     - Input setup slack
     - 292.5
     - 292.3
     - -0.1
   * - Lookup
     - Input hold slack
     - 47.8
     - 48.0
     - +0.2
   * - Lookup
     - Output delay, max
     - 358.4
     - 358.7
     - +0.3
   * - Lookup
     - Output delay, min
     - 216.8
     - 216.8
     - +0.0
   * - Install
     - Input setup slack
     - 114.0
     - 113.9
     - -0.1
   * - Install
     - Input hold slack
     - 38.4
     - 38.6
     - +0.2
   * - Install
     - Output delay, max
     - 334.0
     - 334.2
     - +0.2
   * - Install
     - Output delay, min
     - 233.7
     - 233.6
     - -0.1
   * - AHB
     - Input setup slack
     - 711.4
     - 711.0
     - -0.4
   * - AHB
     - Input hold slack
     - 25.1
     - 25.3
     - +0.2
   * - AHB
     - Output delay, max
     - 242.9
     - 243.1
     - +0.1
   * - AHB
     - Output delay, min
     - 198.8
     - 198.8
     - -0.0

.. list-table:: Model against flat, FF (S20), ps
   :header-rows: 1
   :widths: 14 26 15 15 15

   * - Interface
     - Figure
     - Flat
     - Model
     - Model - flat
   * - Lookup
     - Input setup slack
     - 330.8
     - 330.6
     - -0.2
   * - Lookup
     - Input hold slack
     - 28.5
     - 28.6
     - +0.1
   * - Lookup
     - Output delay, max
     - 271.8
     - 272.1
     - +0.2
   * - Lookup
     - Output delay, min
     - 171.5
     - 171.4
     - -0.1
   * - Install
     - Input setup slack
     - 160.7
     - 160.6
     - -0.1
   * - Install
     - Input hold slack
     - 20.7
     - 20.9
     - +0.2
   * - Install
     - Output delay, max
     - 263.2
     - 263.5
     - +0.3
   * - Install
     - Output delay, min
     - 187.4
     - 187.4
     - -0.0
   * - AHB
     - Input setup slack
     - 841.0
     - 840.6
     - -0.4
   * - AHB
     - Input hold slack
     - 16.0
     - 16.1
     - +0.1
   * - AHB
     - Output delay, max
     - 188.2
     - 188.4
     - +0.2
   * - AHB
     - Output delay, min
     - 156.3
     - 156.2
     - -0.1

Every figure of the model agrees with flat timing within 0.5 ps, as in
S18, because the model was written from the hand-off SPEF, which equals
the parasitics that flat timing reads. The model's input hold slack reads
up to 0.2 ps higher than flat timing at every interface and corner, so
keep that much of the hold margin at your inputs. At FF the model gives
the AHB inputs 16.1 ps of hold against 16.0 ps flat. Note that the
comparison judges the worst figure of each interface, not each port.

The models' clock-to-output arcs carry no derate, while their setup and
hold arcs do. Time them with the 5% cell derate of the block's
constraints on the block instance, as the comparison did. In a trial of
the comparison on the S4 views with the block instance exempted from the
derate, the output delays read 12 to 23 ps optimistic at SS and 7 to 17
ps at TT and FF. That trial was not repeated for releases 1.1 to 2.3.

The narrow-memory derivative
============================

From release 3.0 the block also comes as ``pinner_oht_narrow``, for a chip
whose memory release offers the 256-word single-port shape only up to 32
bits wide. Its 22 SRAMs are all ``fakeram7_256x32`` (Pinner-OHT
specification, section Narrow-memory derivative). You integrate it as you
integrate the product, with its own views from the derivative's release
run.

What stays the same:

* the top module ``pinner_oht``, every port, the pin order and the side of
  every pin (lookup port east, AHB and install port north, clocks,
  resets and scan south), and the pin layers;
* the function, every command's outcome, the lookup latency of four
  cycles, the lookup and install rates and the churn interval;
* both grades (833 ps and 909 ps), the clocks, the port budgets and the
  hand-off constraints of both modes, with port delays at each corner;
* supply pins on M9 and M8, M8 and M9 straps, signals up to M7, a third
  of the M7 tracks or more left to you as full-height bands.

What differs:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Derivative
     - Product (release 2.4)
   * - Outline
     - 148.716 by 184.68 um (27,464.9 um2), east edge long
     - 142.344 by 176.85 um (25,173.5 um2)
   * - Pin positions
     - north pins over x 10.67 to 70.00 um, east pins over y 2.32 to
       182.36 um, south pins over x 4.09 to 144.59 um, each side spread
       evenly in the same order
     - over the product's edges (section Pins)
   * - M7 bands
     - four: 0 to 11.52, 15.524 to 25.884, 69.092 to 87.812 and 105.812
       to 124.532 um from the west edge, 59.32 um (39.9%)
     - three (section M7 bands), 57.32 um (40.3%)
   * - Memories
     - 22 ``fakeram7_256x32``; store banks of four, bucket and count
       banks of two
     - four ``fakeram_256x128``, three ``fakeram_256x64``
   * - Views
     - written from the derivative's database, file names as the
       product's, in ``build/narrow/views``
     - ``build/views``

The derivative's figures against the product's, from the first whole run
of release 3.0 (S24):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Derivative (S24)
     - Product (S22, S24)
   * - Power at 1.2 GHz, all and standard cells
     - 106.23 mW, 9.98 mW
     - 55.49 mW, 9.57 mW
   * - Power at 1.1 GHz, all and standard cells
     - 99.46 mW, 9.17 mW
     - 52.79 mW, 8.79 mW
   * - SRAM power at 1.2 GHz (views and 1 mW a macro for IR)
     - 96.25 mW
     - 45.93 mW
   * - Static drop, worst rail
     - 1.34%
     - 1.89%
   * - ``core_clk`` insertion delay at SS, mean
     - 228.8 ps
     - 224.3 ps
   * - ``core_clk`` skew at SS
     - 25.7 ps
     - 27.0 ps
   * - Port register skew at SS
     - 13.6 ps
     - 13.7 ps
   * - Worst setup at SS, 833 ps
     - +23.8 ps, input ``install_rsp_ready``
     - +30.5 ps, input ``install_cmd_last``
   * - Worst hold at FF
     - +9.4 ps, between scan flops
     - +11.7 ps, between scan flops

The derivative repairs hold to a 10 ps margin, against the product's 15
ps, so its worst hold path has 9.4 ps at FF. Flat timing at your level
can read hold inside a block a few ps worse than the block alone, so time
the derivative's views in your flat run at FF before you take them.

The port timing, the hand-off constraints and the timing model are
produced as for the product. The derivative's model was compared with
flat timing at the ports at every corner (within 2.0 ps at every corner), and every view was
read back.

Repository
==========

.. list-table:: Folders of the repository
   :header-rows: 1
   :widths: 20 80

   * - Folder
     - Content
   * - ``rtl/``
     - Verilog, one module per file; ``rtl/narrow`` holds the derivative's two SRAM wrappers
   * - ``tb/``, ``model/``, ``tests/``
     - testbench, reference model, SRAM models, protocol models, test inputs and own checks' testbenches
   * - ``constraints/``
     - SDC by mode (``func.sdc``, ``shift.sdc``)
   * - ``flow/``
     - layout settings and Tcl hooks, pin order file; ``flow/narrow`` holds the derivative's settings, column plan, macro placement, M7 bands, spare plan and SRAM clock windows
   * - ``scripts/``
     - the project's own checks, reports and picture scripts
   * - ``signoff/``
     - sign-off configurations (``pinner_oht_1200.toml`` at 833 ps and ``pinner_oht.toml`` at 909 ps for the product, ``pinner_oht_narrow_1200.toml`` and ``pinner_oht_narrow.toml`` for the derivative, ``pinner_oht_common.toml`` shared by all four, ``pinner_oht_files.toml`` and ``pinner_oht_narrow_files.toml`` with each design's layout files and SRAM models), the locked limits and the pending list
   * - ``design.json``, ``designs/``
     - the design descriptions of the four configurations, which set the period that the bench runs at and the derivative's file list
   * - ``tools/``
     - everything that names the synthesis, layout, simulation and equivalence tools

The README gives the main commands, and ``make help`` every target with
what ``make ci`` runs.

Known limits
============

The sign-off record (Sign-off runs, section What stays open) lists the
items that stay open in the design. The limits below gather them with
those that the S20 reports show.

* The worst hold path of the block runs between two scan flops of the
  allocator, from ``u_allocator.g_segment[20].has_unit`` to the scan input
  of ``u_allocator.g_segment[18].map_bits[27]``, with +13.9 ps at FF
  (S20). The worst input is ``ahb_hwdata[30]`` into ``u_ahb.seed[30]``,
  with +15.1 ps at FF, against +9.3 ps on ``install_cmd_data[127]`` in
  release 2.2. The input margins hold only if your side keeps to the
  minimum delay of 0, counted from the block's mean register clock arrival
  (section Port timing).
* The install inputs have the least setup margin of the ports at 833 ps,
  and the worst setup path of the layout is one of them,
  ``install_cmd_last`` into ``u_intake.word_last`` with +21.2 ps at SS
  (S20). ``install_rsp_ready`` follows at +22.7 ps. The install inputs
  meet 833 ps on the compact outline, so the north strip of install port
  registers was not built. If a later layout misses there, that strip is
  the planned fix (Pinner-OHT specification, section Paths at 833 ps).
* The churn interval is 11.43 cycles for each delete and new install pair
  of four-unit templates on a full store (S20 bench check at 833 ps, 11.08
  cycles at 909 ps), against the goal of at most 16 and the 8 cycles that
  the store allows. The six install contexts bound it. The install of a
  pair cannot lock its rows before its delete has locked them (rule 1),
  and the delete locks only after its count read, store read and rehash,
  so the install holds a context for about 14 cycles before it does any
  work (Pinner-OHT specification, section Sustained rate). On a full
  table, plan your control software for at most one replacement every
  11.43 core cycles on average, at the mission's lookup load.
* The install and churn rates are stated only at the mission's lookup
  load (section Rates). At a higher lookup load the installs and deletes
  get fewer store cycles.
* The first BUCKET_FULL came at 493 live single-unit templates in the
  bench's capacity run at 833 ps and at 411 in the run at 909 ps (S20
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
  found no violation (S20). It left 65,601 markers in 13 rules that stock
  blocks also break unjudged (62,700 in S18). Among them are 120
  ``LIG.LISD.S.7`` markers of the kit's tie cells that the windows cover,
  84 at the spare groups and 36 at the tie cells of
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
* Seven mutants survive the first draw of the mutant check in S20 (8, 29,
  30 and 31 of all mutants, 90, 95 and 104 of the control mutants). 8 and
  30 are proved to change no port in any cycle. 90 shows at the AHB port
  only if a core reset shorter than its minimum length meets a snapshot
  acknowledge, and is proved equivalent under the interface's reset and
  clock rules. 29 can delay a younger install's allocation, which the
  bench does not see, and an engine invariant catches it. 31, 95 and 104
  lie in the narrowed command order. 31 and 95 only delay a delete, and
  104 frees the wrong run. A copy of the engine with each of them fails the
  command order testbench, which runs in CI. The proofs run outside CI and
  outside ``make signoff`` (runs record Mutant proofs).
* The bench replays the counterexamples of the protocol models only at the
  offsets and stall patterns that it sweeps.
* The sign-off's comparison of the netlist with the RTL is not a full
  proof. 64 of its 32,941 compare points, the CRC state of
  ``u_engine.u_rehash``, rest on 20,000 random cycles (S20). It compares
  with ``scan_en`` at 0 only, against the same gated RTL, so it cannot
  see a gate whose enable misses a condition. Separate proofs cover the
  gates, the engine's against an open copy of the engine and those of the
  intake and the control port against their release 2.1 RTL. They run in
  CI and not in the sign-off (Pinner-OHT specification, section Register
  clock gating).
