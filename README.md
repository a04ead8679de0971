# Pinner-OHT

Pinner-OHT is the outer-header template interning table of one slice of an
MPLS/SRv6 provider-edge router. Every label stack or segment list is stored
once, as a template of one, two or four 128-bit units in a 1,024-unit store,
and routes carry a 10-bit index to it. The block answers one lookup of up to
512 bits every core cycle at 1.1 GHz, interns and deletes templates from a
128-bit command stream with hash, full compare and reference counts, and is
configured over a 32-bit AHB-Lite port on a 400 MHz fabric clock. It is
built flat as the single level `pinner_oht` on ASAP7, with four
fakeram_256x128 template banks, two fakeram_256x64 bucket banks and one
fakeram_256x64 count bank.

![Routed layout of pinner_oht](doc/images/routed.png)

The picture is made by `make routed-picture` from the routed DEF of
release run S9. West to east: the bucket and count banks, the logic region,
store column A, the read channel, store column B and the lookup strip on
the east edge. `make spares-picture` draws the same layout with its 792
spare cells marked (`doc/images/spares.png`).

## Status

**Release 1.2** is revision 2 of the control port, made on release 1.1's
routed database in the metal and via layers alone. A FLUSH or SNAPSHOT
write while that handshake is busy now gets a two-cycle ERROR instead of
being ignored with OKAY, STATUS bit 5 (`write_refused`) records every
ERROR until software clears it, and the ID register reads 0x4F485402
(`doc/interface.rst`, sections Refused writes and Revision 1). The change
uses 17 of the 792 spare cells and rewires four pins of the base logic
(`eco/r12_edits.csv`). No cell is added, removed, moved or resized, and
the base layers, pins, pin order, outline and clock tree are those of
release 1.1. It needs new masks for **V1, M2, V2, M3, V3, M4, V4, M5, V5
and M6**; every base layer, M1, M7 to M9 and V6 to V8 are unchanged
(`make r12-masks`).

![Release 1.2: used spares in green, rerouted nets in yellow](doc/images/change_r12.png)

**Release 1.2 is commit `ab1ab38`.** `make signoff` rebuilds release 1.1
from a clean checkout, applies the patch in `eco/` to a copy of the
sources and synthesizes it, makes the change (`flow/r12_eco.tcl`), and
signs the changed layout off with `signoff/pinner_oht_r12.toml`. Its
release run S11, a whole `make signoff SIGNOFF_ARGS=--record` from a clean
clone of `ab1ab38` with an empty build folder on 8 threads (23 minutes 49
seconds), gives **SIGNOFF OPEN** and `make signoff: PASS`, with the same
router databases, DEF, netlists and recorded figures as run S10 in the
working build folder, byte for byte. 28
checks pass in both modes at SS, TT and FF, the frozen check among them,
and one item stays open. The sign-off equivalence proves the changed
layout equal to the patched copy's netlist for every register but 31 CRC
state registers of the delete rehash, which it leaves undecided, because
the copy's synthesis drew their XOR trees anew. That item stands as a
`tool:` row in `signoff/pending`, and the project's BDD proof of those
registers (`make r12-cone-proof`) stands in. **Release 1.2 is therefore
not signed off by the sign-off command on that item.** Every project check
passes in S11: SLVT share, no 256x256 macro, floorplan and M7
bands, clock report, timing model against flat timing (within 0.6 ps),
read-back of every view, the spare cells with the edit list, the scan
shift through all 16 chains, the four-state reset run of the patched RTL
and the changed netlist, the mask list and the cone proof.

**Release 1.1** is commit `ff60010` (release run S9), with 792 spare cells
in the base layout, and **release 1.0** is commit `51b24c5` (release run
S7). Both stay buildable from their commits: check one out and run `make
signoff` with an empty build folder. Release 1.1's own sign-off is `make
signoff-base` at any later commit. Runs S10 and S11 rebuilt release 1.1
on the way and gave S9's router database byte for byte, and run B1 rebuilt
release 1.0 from a clean clone and gave S7's. CI in a clean clone with an
empty home folder passed on `ab1ab38` (C9, 6 minutes 6 seconds, beside
S11). The commits after `ab1ab38` change documents, run records, the
help text of make and a comment in the change's sign-off configuration,
and no build input.

What stays open is listed in `doc/release_notes.rst`: the CRC equivalence
item above, the churn interval of 32 cycles a pair, the figures that rest
on the SRAMs' typical-only views, and the known weaknesses of the records
in `runs/`.

## Targets and results

Figures come from release run S11 on commit `ab1ab38`, which equal those
of run S10 (report excerpts in `runs/revision2.rst`); where they equal those of
release 1.1's release run S9, the S9 record (`runs/spare_cells.rst`) gives
their detail. SRAM timing, power and drop rest on the macros' typical-only
views and are estimates.

| Target | Limit | Measured |
|---|---|---|
| Core clock `core_clk`, setup at SS (func) | 909 ps, 30 ps uncertainty, 5% OCV | +36.2 ps |
| Hold at FF (both modes) | 8 ps uncertainty | +13.6 ps |
| Fabric clock `fabric_clk`, setup at SS and hold at FF (func) | 2.5 ns, 75 ps setup and 8 ps hold uncertainty | +486.0 ps, +14.4 ps (S9: +544.1 ps, +14.4 ps) |
| Scan shift (10 ns) | met | shift setup +4.72 ns at SS |
| Lookup latency | 5 cycles at most | 4 cycles |
| Lookups per 1,000 cycles | 1,000 at least | 1,000 |
| Install interval x contexts, worst of 1-, 2- and 4-unit templates | 32 at most | 4.04 x 6 = 24.24 (4.04, 4.02, 4.02 cycles) |
| Churn interval (delete and install pair, full table) | reported | 32.05 cycles |
| Live single-unit templates at first BUCKET_FULL | reported | 411 |
| Static IR drop per rail | 2.5% | 1.80% (estimate) |
| SLVT share | 25% of cells at most | 3.31% |
| 256x256 macro in netlist or layout | none | none |
| Outline (`die_area_um2` goal, frozen at RTL freeze) | 29,888 um2 at most, east edge long, aspect 1.25, 48% at start | core 150.714 x 188.46 um, die 155.034 x 192.78 um (29,887.5 um2) |
| Utilization | 48% at start | 48.0% at freeze; routed 53.8% by sign-off (standard cells with taps, and macros, over the core; the flow's report rounds the same area to 54%), 53.3% by the floorplan check (taps left out) |
| Cells | about 50,000 | 37,998 synthesized at 6 contexts; 45,429 placed, of which 44,637 design cells (2,466 of them hold buffers) and 792 spare cells |
| Spare cells | about 1 to 2% of placed cells, every site within 26 um of a group | 792 in 44 groups (1.7% of placed cells, 105.9 um2); farthest site 24.6 um; 17 used by release 1.2, 775 left |
| Metal-only change (frozen check against release 1.1) | no cell added, removed, moved or resized; base layers, pins, pin order, outline and clock tree kept | 0, 0, 0, 0; all kept; 46 nets rerouted |
| Masks of release 1.2 | metal and via layers only | V1, M2, V2, M3, V3, M4, V4, M5, V5, M6 |
| Equivalence of the changed layout with the patched copy's netlist | proved | all registers but 31 CRC state registers by sign-off; those 32 by the project's BDD proof (`tool:` row) |
| Signal layers, M7 share for the top | M1 to M7, a third of M7 left to the top | signals M2 to M7, 896 of 2,422 M7 tracks reserved and open in the abstract |
| Clock skew, `core_clk` | 45 ps target | 24.2 ps at SS, 28.3 ps at FF (the worst corner) |
| Clock insertion delay, `core_clk` at SS | 250 ps target | 220.4 ps |
| Clock pin slew at TT | 60 ps | 33.0 ps |
| Clock path slew, every tree pin, every corner | 60 ps (constraints) | 56.3 ps at SS |
| Timing model against flat timing at the ports | 10 ps | within 0.6 ps at every corner (S9: 7.8 ps, traced to the router timing shared-net inputs as switching together) |
| Coverage (lines, branches) | 90% | 100%, 98.4% |
| Mutants caught (all, control) | 85%, 70% | 90%, 95%; each of the four survivors has a proof without a depth bound that it changes nothing that reaches a port or an SRAM write (`runs/mutant_proofs.rst`) |
| DRC, LVS, routing | clean | clean (0 beyond stock markers) |
| Power on the workload | reported | 55.52 mW (SRAMs 44.06 mW, estimate) |
| ID register | 0x4F485402 (revision 2) | read by the bench on RTL and both netlists |

## Using the repository

| Command | What it does |
|---|---|
| `make -j2 ci` | the test command: sign-off lock, design, bench, coverage and mutants; the patched copy of release 1.2 with its lock, design and bench checks, its four-state run and its synthesis; synthesis, netlist checks, placement through global placement with its checks, the equivalence proof of the placed netlist, the early sign-off check and the floorplan check |
| `make signoff` | rebuilds release 1.1 from a clean checkout to GDS, makes release 1.2's change in metal, runs the sign-off command on it in both modes at SS, TT and FF, and runs the project's own checks |
| `make signoff-base` | release 1.1's own sign-off and checks |
| `make r12-layout r12-views r12-masks r12-picture` | the change alone, its hand-off views under `build/r12/views/`, the masks it changes, its picture |
| `make views` | GDS, LEF abstract (M7 bands open, supply pins on M8 and M9), Liberty per corner, netlists with and without physical cells, SPEF per corner and a stand-alone SDC per mode, under `build/views/` |
| `make views-check views-compare` | reads every view back in the tool that uses it, and compares the timing model with flat timing at the ports |
| `make spares-check` | checks the spare cells of the final layout against their plan in `flow/spare_cells.cfg` |
| `make mutant-proofs` | equivalence proofs of the mutants that the bench leaves (outside CI) |
| `make model` | the two protocol models (outside CI, about six minutes) |
| `make help` | every other target |

Make `build/` a link to a folder outside the checkout before the first run
(for example `ln -s /var/cache/pinner_oht/build build`); every stage is
redone only when the content of its inputs changes.

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the tools named in `tools/README.rst` (synthesis,
place and route, simulation and equivalence, with their versions and the
steps each one runs). OpenROAD, KLayout, Verilator and rumur serve the
pictures, the sign-off command's checks and the models.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the design: data flow, units, command order, floorplan, clocking, derived sizes and budgets, RTL freeze |
| `doc/interface.rst` | ports, registers, protocols, resets and the outcome wherever requests meet |
| `doc/design_review.rst` | review findings, their fixes and the runs that cover them |
| `doc/model_checking.rst` | the protocol models and what they found |
| `doc/integration.rst` | notes for chip integration |
| `doc/release_notes.rst` | what releases 1.2, 1.1 and 1.0 contain, what is signed off and what stays open |
| `runs/` | the run table and a record of each run that decided something |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `model/`, `tests/` | testbench, reference model, SRAM models, protocol models, test inputs and own checks' testbenches |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) |
| `flow/` | layout settings and Tcl hooks, pin order file |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations (`pinner_oht.toml` for release 1.1, `pinner_oht_r12.toml` for the change), the locked limits and the pending list |
| `eco/`, `designs/` | the change's patch to RTL, bench and four-state run, its edit list, and its design description |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
