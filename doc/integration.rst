=============================
Pinner-OHT integration notes
=============================

``pinner_oht`` is delivered as one hard block on ASAP7, hardened flat with
its seven fakeram macros inside. Its die is 155.034 um wide and 192.78 um
tall (29,887.5 um2), around a core of 150.714 um by 188.46 um with a 2.16
um margin, and the long side is on the east, where the lookup port faces
the header-insertion stage. The outline is frozen with the RTL, at 6
install contexts. Every port is registered inside the block, and no path runs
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
     - 0.341 um
     - North to south: ``lookup_rsp_data[511]`` to ``[256]``, then
       ``lookup_req_valid``, ``lookup_req_size``, ``lookup_req_index``,
       ``lookup_req_tag``, ``lookup_rsp_valid``, ``lookup_rsp_size``,
       ``lookup_rsp_tag``, then ``lookup_rsp_data[255]`` to ``[0]``.
       Buses run from their highest bit southward.
   * - North
     - M5
     - 236
     - 0.265 um
     - West to east, over the logic region only: ``ahb_hsel``,
       ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hready``,
       ``ahb_haddr``, ``ahb_hwdata``, ``ahb_hrdata``, ``ahb_hreadyout``,
       ``ahb_hresp``, then ``install_rsp_valid``, ``install_rsp_ready``,
       ``install_rsp_status``, ``install_rsp_index``,
       ``install_cmd_valid``, ``install_cmd_ready``, ``install_cmd_op``,
       ``install_cmd_size``, ``install_cmd_last``, ``install_cmd_data``.
       Buses run from their highest bit eastward.
   * - South
     - M5
     - 37
     - 4.073 um
     - West to east: ``scan_in[15]``, ``scan_out[15]``, ``fabric_clk``,
       ``fabric_rst_n``, the pairs ``scan_in[c]``, ``scan_out[c]`` for c =
       0 and 1, ``scan_en``, the pairs for c = 2 and 3, ``core_rst_n``,
       ``core_clk``, then the pairs for c = 4 to 14.
   * - West
     - none
     - 0
     -
     -

The pins of an edge are spread evenly over their span and snapped to the
routing tracks. The east pins span the core height of 188.46 um. The north
pins span the logic region, 62.55 um from about 18.9 um to 81.4 um from the
west die edge, above the block's AHB registers and command intake. The
south pins span the core width, and ``core_clk`` lies about 61 um from the
west die edge.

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
itself for any outside path that is not faster than the clock. Budgets
count from the mean clock arrival at the block's registers. The block's
constraints assume a BUFx2 driver on every input and 4 fF on every output.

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

The first routed layouts, at 4 contexts and before the outline was frozen,
had a ``core_clk`` insertion delay of about 252 to 260 ps at SS. The
Liberty views carry the figure of the sign-off run.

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

M7 runs vertically at a 64 nm pitch, 2,422 tracks over the 155.034 um die
width. Three full-height bands over the block's three macro columns are
yours: 57.32 um in all, 37.0% of the width and 896 of the tracks. They lie
from 0 to 19.88 um, from 80.43 to 99.15 um and from 117.15 to 135.87 um,
measured from the west die edge. The written LEF gives the exact bands.
The block routes no signal in them and has no M7 power strap there.
Outside the bands M7 belongs to the block. M8 and M9 carry power only, at
both levels.

Estimates
=========

The fakeram macros have a typical view only. Every figure that rests on
them is an estimate: the macro read time (218 ps, taken as 240 ps), setup
and hold (50 ps, taken as 55 ps), and therefore the block's Liberty arcs
and slack at SS and FF, and the macro power used for IR. The outline, the
pin positions and the M7 band positions are fixed with the outline. The
capacity of the table before the first BUCKET_FULL was measured by the
testbench at 411 single-unit templates.
