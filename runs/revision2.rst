Release 1.2 runs: revision 2 in metal
=====================================

Release 1.2 makes revision 2 of the control port (Pinner-OHT specification,
section Revision 2 in metal) on the routed database of release 1.1, with 17
spare cells and four rewired pins of the base logic. E1 was the first run of the change
(``make r12-layout`` at ``dad4974``), followed by the sign-off command's
logic and layout checks on its result. S10 was the first whole ``make
signoff SIGNOFF_ARGS=--record`` of the change, in the working build folder
on 8 threads at ``f68eddb``, with the patched bench. Its project checks ran
afterwards at ``99ee29c``, whose commits mend make rules only. It wrote the rows of
``pinner_oht_r12`` in ``runs/signoff.csv``.

The change
----------

The change stage reads ``build/flow/final.odb``, rewires the 60 pins of
``eco/r12_edits.csv``, destroys the wires of every net whose pins changed
and routes them incrementally, in 26 seconds with the final report and the
GDS merge. Its report (``build/r12/flow/r12_eco.rpt``) of E1 and S10
reads::

    60 edits in r12_edits.csv
    16 nets created
    45 nets to route: _00300_ _09516_ _09517_ ... spare_g22_lo spare_g22_sdf_0_scan_qn
    setup 32.2 ps, hold 13.6 ps, 0 slew and 0 capacitance misses
    spare_g22_sdf_0/D min slack 36.1 ps
    u_ahb.write_phase$_SDFF_PP0_/D min slack 18.8 ps
    u_ahb.ahb_hrdata[1]$_SDFFE_PP0P_/D max slack 410.4 ps

Detailed routing ended with no violation. The sign-off command's frozen
check found no cell added, removed, moved or resized, no change of the base
layers, pins, pin order, outline or clock tree, and 46 nets rerouted: the
45 above and ``_13302_``, a neighbour whose wires the detailed router
moved. The mask list of S10
(``make r12-masks``) shows V1, M2, V2, M3, V3, M4, V4, M5, V5 and M6
changed, and every base layer, M1, M7 to M9 and V6 to V8 unchanged (the 14
new M1 shapes lie inside existing M1)::

    M2 drawing        20/0    metal   662534   662620   178   0   1.645866
    M4 drawing        40/0    metal   242749   242860    57   0   5.730432
    M6 drawing        60/0    metal    40425    40431     3   0   0.342400
    Metal and via masks that differ: V1, M2, V2, M3, V3, M4, V4, M5, V5, M6
    Verdict: PASS, no base layer differs

Equivalence
-----------

The equivalence check of E1 proved 10,535 of the 10,566 registers of the
changed layout equal to the patched copy's synthesized netlist, the new
``write_refused`` (the spare flop ``spare_g22_sdf_0``) among them, and all
outputs, clocks, resets and macro inputs. It left 31 CRC state registers
of the delete rehash undecided::

    ERROR equiv        5 of 6 items passed, 452 s
            error registers: 31 of 10566 registers' next states are undecided:
            u_engine.u_rehash.crc_state[0], ...

The RTL change moved no logic of the rehash, but synthesis of the copy
drew the whole netlist anew (a small text change draws the cells again),
so its CRC XOR trees share no inner point with those of the layout, which
come from release 1.1's synthesis. The prover's 50,000 conflicts a point
do not settle two differently associated XOR trees over the same inputs
(550 for the 32 cones together).
Its rtl check leaves the same registers to random runs in S9 and S10 as
well. A run at patience 12 gave the same answer after the same 335
seconds of proof. Synthesis of the copy with the operator choices of
release 1.1 (``synthesize -like``) kept the 20 operators but still drew
the CRC anew, and was not kept, because the copy must use the base's
script and settings. The equivalence checker of the tools (``tools/``)
found no register pairing for the spare flop in its register-by-name mode
and was stopped after 20 minutes in reset mode.

BDDs settle the cones at once, since each CRC bit is a parity of its
inputs. ``scripts/cone_equivalence.py`` builds the D cone of every
register that matches ``u_engine.u_rehash.crc_state`` in both netlists,
from the cells' Liberty functions, with every register, port and SRAM
output as an input, and collapses the miter::

    Comparing the next state of 32 registers
      changed: 8559 nodes, 550 inputs
      reference: 8018 nodes, 550 inputs
      the miter of 32 cones is unsatisfiable: every next state is equal
    cone_equivalence: PASS

``make r12-cone-proof-bad`` swaps one XOR of the reference for an XNOR, and
the proof names ``crc_state[5]`` and the 31 others that share the gate. The
item stands as a ``tool:`` row in ``signoff/pending``, so the change's
verdict is SIGNOFF OPEN and not PASS.

Sign-off
--------

S10 took 23 minutes for the sign-off command. Release 1.1 was rebuilt on
the way, because the stamps of the working build folder came from S8, and
it gave S9's router database byte for byte. The run ended::

    PASS  frozen       5 of 5 items passed, 192 s
            note: nets_rerouted = 46, with no bound
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN pinner_oht_r12 (not signed off): 28 passed; open: equiv;
      not applicable: antenna, rebuilt, levels, faults, record

The patched bench passed on the RTL (12 runs), and on the copy's
synthesized netlist and on the changed layout's netlist from four start
states each (``gatesim``). Coverage was 100% of lines and 98.38% of
branches.

The project's checks then began inside the same ``make signoff``. The scan
shift simulation rebuilt release 1.1's stages in the change's folder,
because the change's sign-off named its layout by the layout folder, whose
stage rules then applied. The run was stopped there, the stray stages were
removed, and the change's checks now name its files one by one. The
change's views had been written before the change stage ran again at S10,
so they were written anew from S10's database. Every project check then
passed on S10's layout, run one by one with the same settings: SLVT share
3.31%, no 256x256 macro, floorplan and open M7 bands, clock report, timing
model against flat timing (every figure within 0.6 ps), view read-back,
spare check with the edit list, scan shift through all 16 chains, the
four-state run of the patched RTL and the changed netlist, the mask list
and the cone proof.

Release run
-----------

S11 was a whole ``make signoff SIGNOFF_ARGS=--record`` from a clean clone
of ``ab1ab38`` with an empty build folder, on 8 threads, in 23 minutes 49
seconds. It rebuilt release 1.1, whose router database equals S9's byte for
byte, made the change, and ran the sign-off command and every project
check through make::

    PASS  frozen       5 of 5 items passed, 151 s
    OPEN  equiv        5 of 6 items passed, 873 s
            error registers: 31 of 10566 registers' next states are undecided: ...
            [open: tool: the equivalence prover leaves the next state of 31 CRC ...]
    SIGNOFF OPEN pinner_oht_r12 (not signed off): 28 passed; open: equiv; ...
    slvt_share: PASS 3.31% SLVT of 45429 cells (limit 25%)
    compare_timing_model: PASS, every figure within 10 ps
    check_spares: PASS
    SCAN PASS
    XSIM PASS
    Verdict: PASS, no base layer differs
    cone_equivalence: PASS
    make signoff: PASS

The change's router database, DEF and netlist, the copy's synthesized
netlist, the views and the recorded figures are those of S10 byte for byte,
so ``runs/signoff.csv`` did not change. C9, CI in a clean clone of
``ab1ab38`` with an empty home folder, passed in 6 minutes 6 seconds beside
S11, with the copy's lock, design and bench checks and its four-state run.

Release 1.1's sign-off
----------------------

S12 ran ``make signoff-base`` at ``dff22a9`` in the working build folder,
which holds release 1.1's layout of S11. It wrote release 1.1's views anew
with the view setting of this release and gave::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS pinner_oht: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    compare_timing_model: PASS, every figure within 10 ps
    make signoff: PASS

Its timing model now reads every figure within 0.6 ps of flat timing, where
S9's read the install input setup 7.8 ps apart.

Figures against S9
------------------

Slack per clock is from OpenSTA on each run's netlist with its sign-off
parasitics, mode ``func``; the sign-off figures are the worst of all
clocks.

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 24

   * - Figure
     - S9 (1.1)
     - S10 (1.2)
     - Cause
   * - Setup, ``core_clk``, SS
     - +36.2 ps
     - +36.2 ps
     - unchanged path in the count table
   * - Hold, ``core_clk``, FF
     - +13.6 ps
     - +13.6 ps
     - unchanged scan hop
   * - Setup, ``fabric_clk``, SS
     - +544.1 ps
     - +486.0 ps
     - ``ahb_hrdata[5]`` now takes the STATUS read of bit 5 through three
       spare cells
   * - Hold, ``fabric_clk``, FF
     - +14.4 ps
     - +14.4 ps
     - unchanged path into the fabric reset register
   * - Setup, ``core_clk`` to ``fabric_clk`` (snapshot copies), SS
     - +455.1 ps
     - +419.1 ps
     - the ID bit 1 OR stands in front of ``ahb_hrdata[1]``
   * - Setup, ``shift``, SS
     - +4.722 ns
     - +4.722 ns
     - unchanged
   * - Power on the workload
     - 55.523 mW
     - 55.524 mW
     - wire capacitance 63.83 to 63.88 pF, and 17 more cells switching
   * - Wire length
     - 410,143 um
     - 410,485 um
     - the 46 rerouted nets
   * - Nets rerouted
     - none
     - 46
     - the change
   * - Masks changed
     - none
     - V1, M2, V2, M3, V3, M4, V4, M5, V5, M6
     - the change

Clock skew (24.2 ps at SS), insertion delay (220.4 ps), clock pin slew,
IR drop (1.80%), SLVT share, cell count and area are those of S9. The
timing model gap of release 1.1 (7.8 ps at SS) was traced to the router's
default of timing the inputs of a gate that share a net as switching
together, which neither the flat timer nor sign-off does; the views are
now written with that off (``tools/view_settings.tcl``), and S10's model
reads every figure within 0.6 ps of flat timing.

Not run or not checked
----------------------

* The whole ``make signoff`` of S10 stopped after the sign-off command; its
  project checks ran one by one afterwards on the same build. S11 ran them
  all through make.
* The sign-off command's release bars (``--release``) were not run on S11,
  since they allow no open item.
* The sign-off mutants check draws its own mutants: 27 of 30 caught (90%),
  19 of 20 of the control ones (95%), with the four survivors of release
  1.1 (proved in ``mutant_proofs.rst``). Of its three mutants in the AHB
  block, all caught, one is in the new logic (the STATUS write decode).
  Further mutants of the new logic were tried by hand in scratch copies
  during the bench work, and each was caught, but they are not kept in
  the project.
* The equivalence of the 31 CRC state registers rests on the project's own
  BDD proof, not on the sign-off command.
