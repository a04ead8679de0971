=============================
Pinner-OHT integration notes
=============================

``pinner_oht`` is delivered as one hard block on ASAP7, hardened flat with
its seven fakeram macros inside. Its core is 160 um wide and 200 um tall,
with the long side on the east, where the lookup port faces the
header-insertion stage. This outline is a first estimate and is fixed at
RTL freeze. Every port is registered inside the block, and no path runs
combinationally from an input to an output, so the block's timing views
have no port-to-port arcs in mode ``func``.

Views
=====

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - The routed block with its macros merged, pins on M4 (east) and M5
       (north, south), supply straps on M9.
   * - LEF
     - The abstract. M1 to M6 and M8 are obstructed outside the pin
       shapes. M7 is obstructed outside the three reserved bands, which are
       left open for your routing. ``VDD`` and ``VSS`` are pins on M9.
   * - Liberty
     - Timing views of the block at the slow corner (SS, 0.63 V, 100 C)
       and the fast corner (FF), in mode ``func``, with the clock insertion
       delay of the block in its arcs.
   * - Netlist
     - Verilog of the routed block with the scan chains stitched and the
       macros as instances.
   * - SPEF
     - Parasitics of the routed block, for flat timing at the top.
   * - SDC
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``, one per
       mode, both reading ``constraints/common.sdc``.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 14 56

   * - Edge
     - Layer
     - Pins
     - Pitch
     - Order
   * - East
     - M4
     - 552
     - 0.336 um
     - South to north: ``lookup_rsp_data[0]`` to ``[255]``, then
       ``lookup_req_valid``, ``lookup_req_index[0]`` to ``[9]``,
       ``lookup_req_size[0:1]``, ``lookup_req_tag[0]`` to ``[11]``,
       ``lookup_rsp_valid``, ``lookup_rsp_size[0:1]``,
       ``lookup_rsp_tag[0]`` to ``[11]``, then ``lookup_rsp_data[256]`` to
       ``[511]``.
   * - North
     - M5
     - 236
     - 0.336 um
     - West to east, over the west half only: ``ahb_hsel``,
       ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hready``,
       ``ahb_haddr``, ``ahb_hwdata``, ``ahb_hrdata``, ``ahb_hreadyout``,
       ``ahb_hresp``, then ``install_rsp_valid``, ``install_rsp_ready``,
       ``install_rsp_status``, ``install_rsp_index``,
       ``install_cmd_valid``, ``install_cmd_ready``, ``install_cmd_op``,
       ``install_cmd_size``, ``install_cmd_last``, ``install_cmd_data``.
       Buses run from bit 0 eastward.
   * - South
     - M5
     - 37
     - 4.032 um
     - West to east: ``fabric_clk``, ``fabric_rst_n``, ``scan_in[15]``,
       ``scan_out[15]``, the pairs ``scan_in[c]``, ``scan_out[c]`` for c =
       0 to 6, ``core_clk``, ``core_rst_n``, ``scan_en``, then the pairs
       for c = 7 to 14.
   * - West
     - none
     - 0
     -
     -

Each edge keeps 5 um clear at both corners. The east pins span 185.5 um
of the 200 um edge. The north pins span 79.3 um, from 5 um to about 84 um,
above the block's AHB registers and command intake. ``core_clk`` lies near
the middle of the south edge.

Port timing
===========

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block (input and output)
     - Inside the block
   * - ``lookup_*``
     - ``core_clk``
     - 360 ps
     - about 520 ps
   * - ``install_*``
     - ``core_clk``
     - 500 ps
     - about 380 ps
   * - ``ahb_*``
     - ``fabric_clk``
     - 1,250 ps
     - about 1,175 ps
   * - ``core_rst_n``, ``fabric_rst_n``
     - own clock
     - half a period
     -
   * - ``scan_in``, ``scan_out``
     - own chain's clock
     - a fifth of a period
     -

The minimum delay outside is 0 on every port, so the block meets hold by
itself for any outside path that is not faster than the clock. Budgets count from the
mean clock arrival at the block's registers. The block's constraints
assume a BUFx2 driver on every input and 4 fF on every output.

The lookup port has no backpressure. The header-insertion stage must take
a response in every cycle in which ``lookup_rsp_valid`` is 1, four cycles
after its request.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty (hold, setup)
   * - ``core_clk``
     - 909 ps
     - 10 ns
     - 8 ps, 30 ps
   * - ``fabric_clk``
     - 2.5 ns
     - 10 ns
     - 8 ps, 75 ps

The two clocks are asynchronous, and the block synchronizes every crossing
itself. Both clocks must run while either reset is asserted.

Each reset must be asserted and released synchronously to its own clock,
by your reset controller. ``fabric_rst_n`` is the AHB HRESETn.
``core_rst_n`` must be low for at least 16 consecutive ``core_clk`` edges
and ``fabric_rst_n`` for at least 4 consecutive ``fabric_clk`` edges. Both
must be asserted at power-up. After that they are independent: either can
be asserted alone, and no order of release is required. A core reset
empties the table and makes the install port wait 256 cycles for the
sweep, while lookups are taken again from the second edge at which
``core_rst_n`` is high. A fabric
reset leaves the table and both core ports running.

Scan
====

The block has full scan in 16 chains. Chains 0 to 14 shift on
``core_clk`` and chain 15 on ``fabric_clk``, both at 100 MHz in mode
``shift``. Hold ``scan_en`` at 0 in functional operation. It also drives
the test enable of every clock gate in the block, so a 1 opens every gate.
The RTL ties ``scan_out`` to 0, and only the routed netlist carries the
chains. The chain lengths are reported by the scan shift check and are to
be measured.

Power
=====

``VDD`` and ``VSS`` are M9 straps, which you connect from the top-level
M9 grid. The block's grid (M1 and M2 rails, M5, M6, M7 and M8 straps)
holds the static drop within 2.5% of the supply on each rail, measured
from the block's M9 pins. The drop in the top-level grid up to those pins
adds to it, so your IR budget must leave the block its 2.5% and count the
top level's share on top. The analysis takes 4 mW for each of the four
256x128 macros and 2 mW for each of the three 256x64 macros (22 mW), and
the cells' power from the block's sustained workload. The total power is
to be measured.

M7 reservation
==============

M7 runs vertically at a 64 nm pitch, 2,500 tracks over the 160 um width.
One third of them, 834 tracks, is yours, in three bands of 278 tracks
(17.79 um) over the block's three macro columns: one at the west edge
(from 0 to 17.79 um) and two over the store columns, about 91.0 to 108.8
um and 127.7 to 145.5 um from the west edge with the first outline. The
written LEF gives the exact bands. The block routes no signal in them and
has no M7 power strap there. Outside the bands M7 belongs to the block.
M8 and M9 carry power only, at both levels.

Estimates
=========

The fakeram macros have a typical view only. Every figure that rests on
them is an estimate: the macro read time (218 ps, taken as 240 ps), setup
and hold (50 ps, taken as 55 ps), and therefore the block's Liberty arcs
and slack at SS and FF, and the macro power used for IR. The outline, the
pin positions and the M7 band positions are first estimates until RTL
freeze. The capacity of the table before the first BUCKET_FULL (about 440
single-unit templates) is an estimate until the testbench has measured
it.
