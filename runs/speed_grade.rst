Release 2.0 runs: the 1,200 MHz speed grade
============================================

Release 2.0 builds the revision 2 RTL from synthesis to GDS with the core
clock at 833 ps and signs the layout off twice, with
``signoff/pinner_oht_1200.toml`` (833 ps) and ``signoff/pinner_oht.toml``
(909 ps). T1 and T2 were trial runs in the working build folder on 8
threads. S13 was the first whole ``make signoff SIGNOFF_ARGS=--record`` of
both configurations, and it wrote the rows of ``runs/signoff.csv``.

Trial T1: paths at 833 ps
-------------------------

T1 synthesized and placed the RTL of ``e4271ff`` (revision 2 folded in)
with the constraints of ``d0fcbbf`` (core period 833 ps), routed it and ran
the sign-off command's slack and electrical checks on it. Synthesis and
placement took 39 seconds, and the clock tree, routing, ECO stage and GDS
another 55. The flow's placement report read::

    worst slack max 42.4
    tns max 0.0

which is within the 42 ps (5%) that the trial asks for, with scan flops,
clock gates, derates and uncertainty. The routed layout gave +34.5 ps of
setup at SS and +13.6 ps of hold at FF in sign-off, with the refcount read
into the count arithmetic as the worst path. None of the paths that the
plan expected to fail at 833 ps failed, so the planned RTL changes were not
made (Pinner-OHT specification, section Paths at 833 ps). The synthesis
maps the same RTL to faster logic for the shorter period, and the cell
count of the synthesized netlist fell from 37,998 (release 1.1, with
revision 1) to 37,913.

Trial T2: tie cells of the spare groups
---------------------------------------

T2 is T1 with one site left free ahead of the TIELO of each spare group
(``65d37ba``). Its placement read +42.4 ps again, and the class table of
the placed layout (``scripts/path_classes --placed``, wires estimated from
placement and ideal clocks) was::

    Worst setup slack by class, func at SS
      class          endpoints    worst  buffered  worst path
      hash                 214     42.4         0  u_engine.rehash_first_bank[1] to u_engine.u_rehash.crc_state[29]
      port_to_sram          40     42.9         0  u_lookup.request_index[1] to u_store_bank2.u_macro/addr_in[7]
      other               6628     51.5         0  u_engine.g_context[2].valid to u_engine.g_context[4].index[1]
      sram_read           1101     60.8         0  u_refcount.u_macro/rd_out[32] to u_engine.u_counts.new_count[13]
      port                 334     76.2         0  u_core_reset.rst to install_rsp_valid
      allocator           1596    103.6         0  u_engine.flush_state[0] to u_allocator.alloc_base[1]

The changed spare placement moved the rest of the placement, and after
routing the worst path became ``install_cmd_valid`` into
``u_intake.ready_q`` (+18.1 ps in S13, against +61.9 ps in T1). The spread
between the two draws is the same kind as the 51 to 33 ps seen between
releases 1.0 and 1.1.

The sign-off DRC of the T2 layout still found 120 ``LIG.LISD.S.7``
markers, all at the spare groups, eight a group. They lie inside the TIEHI
and the TIELO, not between them::

    LIG.LISD.S.7 12.2525 17.631 12.2755 17.645     inside spare_g00_tiehi (12.204 to 12.366 um)
    LIG.LISD.S.7 12.4685 17.604 12.4915 17.618     inside spare_g00_tielo (12.420 to 12.582 um)

``make tie-cell-markers`` places each TIEHI, TIELO, INV and NAND2 of the
three flavours alone, upright and flipped, and runs the flow's KLayout deck
on them. Each tie cell gives four markers on its own, in every flavour and
orientation, and the INV and NAND2 none::

    tie_cell_markers: 48 LIG.LISD.S.7 markers
      TIEHIx1_ASAP7_75t_L      FS  4
      TIEHIx1_ASAP7_75t_L      N   4
      TIELOx1_ASAP7_75t_SL     N   4
      INVx1_ASAP7_75t_L        N   0

The rule checks the corner spacing of LIG and LISD shapes on different
nets, and the deck reads the GDS without nets, so it flags the tie cells'
own gate-to-diffusion ties. The free site therefore removes no marker. The
markers are of the stock class (the sign-off command counts
``LIG.LISD.S.7`` among the 13 rules that stock blocks also break), and the
kit offers no tie cell without them. The target of no marker at a group is
not met: the layout holds 88 tie cells, so 352 markers on the whole die,
of which the 64 windows of S13's DRC saw 120 in 15 groups and none
elsewhere.

S13: both grades
----------------

S13 ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in the working
build folder at ``0c6c531``, in 29 minutes 34 seconds. It took the
synthesis, placement and routing of T2 from that folder, since their
inputs had not changed, and built the views and ran both sign-offs and
every project check. The four-state run
of S13 still clocked the core at 909 ps. ``473e3d0`` moved it to 833 ps
afterwards, and the RTL, the routed netlist and the bad copy gave the same
results there. Both sign-offs passed::

    SIGNOFF PASS pinner_oht_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pinner_oht: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff: PASS

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - 833 ps
     - 909 ps
     - Release 1.1 (S9)
   * - ``core_clk`` setup at SS
     - +18.1 ps
     - +94.1 ps
     - +36.2 ps
   * - Hold at FF
     - +8.8 ps
     - +8.8 ps
     - +13.6 ps
   * - Power on the workload
     - 58.48 mW
     - 55.54 mW
     - 55.52 mW
   * - Static IR drop
     - 1.90%
     - 1.90%
     - 1.80%
   * - Lookups per microsecond
     - 1,200.5
     - 1,100 (1,000 per 1,000 cycles)
     - 1,100

The worst setup path at 833 ps is ``install_cmd_valid`` into
``u_intake.ready_q``. Its data path holds two hold buffers (65.5 ps),
which hold repair put on the input for the fast corner, and 51 um of wire
from the north pin to the register. The worst
hold path is ``fabric_rst_n`` into ``u_fabric_reset.rst`` at FF, in both
configurations.

Every ``install_*`` port at SS, from ``scripts/path_classes`` on the S13
parasitics of each configuration:

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Port
     - Direction
     - Setup slack at 833 ps
     - Setup slack at 909 ps
   * - ``install_cmd_valid``
     - in
     - +18.1 ps
     - +94.1 ps
   * - ``install_rsp_ready``
     - in
     - +29.6 ps
     - +105.6 ps
   * - ``install_cmd_last``
     - in
     - +32.0 ps
     - +108.0 ps
   * - ``install_cmd_data``
     - in
     - +73.8 ps
     - +149.8 ps
   * - ``install_cmd_op``
     - in
     - +81.5 ps
     - +157.5 ps
   * - ``install_cmd_size``
     - in
     - +87.4 ps
     - +163.4 ps
   * - ``install_cmd_ready``
     - out
     - +78.4 ps
     - +154.4 ps
   * - ``install_rsp_valid``
     - out
     - +94.3 ps
     - +170.3 ps
   * - ``install_rsp_index``
     - out
     - +121.7 ps
     - +197.7 ps
   * - ``install_rsp_status``
     - out
     - +127.8 ps
     - +203.8 ps

The worst endpoint of each path that the plan named, routed at 833 ps:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Path
     - Placed (T2)
     - Routed (S13)
   * - Refcount read into the count arithmetic
     - +60.8 ps
     - +29.5 ps
   * - CRC word step (into ``crc_state``)
     - +42.4 ps
     - +45.2 ps
   * - First mix step (into ``mix_value``)
     - +53.9 ps
     - +44.5 ps
   * - ``install_cmd_valid`` into ``u_intake.ready_q``
     - +95.9 ps
     - +18.1 ps
   * - ``install_rsp_ready`` into the result skid
     - +78.2 ps
     - +29.6 ps
   * - Error counters
     - +130.7 ps
     - +88.3 ps
   * - Allocator find-and-mark
     - +103.6 ps
     - +69.9 ps

The project's checks, all on the S13 layout:

* ``scripts/slvt_share``: 5.91% SLVT of 45,515 cells (release 1.1: 3.31%).
* ``scripts/check_floorplan.py``: core 150.71 x 188.46 um, utilization
  53.4%, columns and keep-outs in place, pins east 552, north 236, south
  37, 896 of 2,422 M7 tracks open, 16 chains (15 of 689 or 690 core flops
  and one of 241 fabric flops).
* ``scripts/clock_report``: ``core_clk`` insertion 217.3 ps mean at SS,
  skew 30.0 ps at SS, 28.4 ps at TT and 29.3 ps at FF, worst clock path
  pin slew 57.8 ps at SS, register clock pins 32.5 ps at TT.
* ``scripts/compare_timing_model.py``: every figure within 0.6 ps.
* ``scripts/check_views.py``, ``scripts/check_spares.py`` (792 spares in
  44 groups, farthest site 24.62 um), ``scripts/check_no_256x256``, the
  scan shift through all 16 chains and the four-state runs of the RTL and
  the routed netlist: PASS.

S14: release run
----------------

S14 was the release run of release 2.0: a clean clone of ``2c03e81`` with
an empty build folder, ``make signoff THREADS=8 SIGNOFF_ARGS=--record``,
in 29 minutes 12 seconds. It rebuilt every stage from synthesis and gave::

    SIGNOFF PASS pinner_oht_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pinner_oht: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS: 16 chains, 10580 flops
    make signoff: PASS

Its synthesized netlist, router database, final DEF and netlist, LEF,
Liberty, view netlist and SDC equal those of S13 byte for byte, its GDS
and SPEF differ only in their date stamps, and the rows that it recorded
equal S13's rows in ``signoff.csv``. Every figure above is therefore also
S14's. CI in a clean clone with an empty home folder (C11) passed on the
same commit in 5 minutes 51 seconds, and ``make mutant-proofs`` proved
the four surviving mutants again on the current RTL (5 proofs passed in
851 seconds).

What was not checked: the DRC ran on 64 of the 320 windows, as the sign-off
command samples them, and SRAM timing, power and drop rest on the macros'
typical-only views and are estimates.
