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

**Release 1.1** is commit `ff60010`. It adds 44 groups of spare cells to
the base layout, so that a later change to the logic can be made in the
metal and via layers alone, sets transition and fanout limits in the
constraints, and keeps the function, the outline and every target of
release 1.0. Its release run S9, a whole `make signoff
SIGNOFF_ARGS=--record` from a clean clone with an empty build folder,
gives **SIGNOFF PASS** on the routed GDS in both modes at SS, TT and FF,
and every project check passes: SLVT share, no 256x256 macro in netlist,
DEF or GDS, the cell count, utilization and floorplan targets with the
abstract's open M7 bands, clock skew, insertion delay and clock-tree slew,
the timing model against flat timing at every corner, the read-back of
every hand-off view, the spare cells against their plan, the scan shift
through all 16 chains and the four-state reset simulation. The sign-off
command then passed on the same build with its release bars
(`--release`), which allow nothing open. S8, a build of `d73122c` with the
same build inputs, gave the same router database, DEF and netlist, byte for
byte. The routed database of S9 (`build/flow/final.odb`) is the base of
later metal-only changes (`doc/integration.rst`, section Spare cells).
The commits after `ff60010` change only documents, run records (with the
sign-off record that S9 wrote), the layout picture and the tools notes, and
no build input. Nothing stands in the pending list, and the RTL is that of
release 1.0.

**Release 1.0** is commit `51b24c5` (release run S7), without spare cells.
It stays buildable from that commit: check it out and run `make signoff`
with an empty build folder. Run B1, `make final` on 8 threads from a clean
clone of `51b24c5` during the work on 1.1, gave S7's router database, DEF
and netlist byte for byte.

What stays open is listed in `doc/release_notes.rst`: the churn interval
of 32 cycles a pair, the figures that rest on the SRAMs' typical-only
views, and the known weaknesses of the records in `runs/`.

## Targets and results

Figures come from release run S9 on commit `ff60010` (`make signoff`,
report excerpts in `runs/spare_cells.rst`). SRAM timing, power and drop
rest on the macros' typical-only views and are estimates.

| Target | Limit | Measured |
|---|---|---|
| Core clock `core_clk`, setup at SS (func) | 909 ps, 30 ps uncertainty, 5% OCV | +36.2 ps |
| Hold at FF (both modes) | 8 ps uncertainty | +13.6 ps |
| Fabric clock `fabric_clk` and scan shift (10 ns) | met | met; shift setup +4.72 ns at SS |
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
| Spare cells | about 1 to 2% of placed cells, every site within 26 um of a group | 792 in 44 groups (1.7% of placed cells, 105.9 um2); farthest site 24.6 um |
| Signal layers, M7 share for the top | M1 to M7, a third of M7 left to the top | signals M2 to M7, 896 of 2,422 M7 tracks reserved and open in the abstract |
| Clock skew, `core_clk` | 45 ps target | 24.2 ps at SS, 28.3 ps at FF (the worst corner) |
| Clock insertion delay, `core_clk` at SS | 250 ps target | 220.4 ps |
| Clock pin slew at TT | 60 ps | 33.0 ps |
| Clock path slew, every tree pin, every corner | 60 ps (constraints) | 56.3 ps at SS |
| Timing model against flat timing at the ports | 10 ps | within 7.8 ps at SS, 5.1 ps at TT and 3.2 ps at FF (install input setup; every other figure within 0.5 ps) |
| Coverage (lines, branches) | 90% | 100%, 98.4% |
| Mutants caught (all, control) | 85%, 70% | 90%, 95%; each of the four survivors has a proof without a depth bound that it changes nothing that reaches a port or an SRAM write (`runs/mutant_proofs.rst`) |
| DRC, LVS, routing | clean | clean (0 beyond stock markers) |
| Power on the workload | reported | 55.52 mW (SRAMs 44.06 mW, estimate) |

## Using the repository

| Command | What it does |
|---|---|
| `make -j2 ci` | the test command: sign-off lock, design, bench, coverage and mutants; synthesis, netlist checks, placement through global placement with its checks, the equivalence proof of the placed netlist, the early sign-off check and the floorplan check |
| `make signoff` | rebuilds every result from a clean checkout to GDS, runs the sign-off command in both modes at SS, TT and FF, and runs the project's own checks |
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
| `doc/release_notes.rst` | what releases 1.1 and 1.0 contain, what is signed off and what stays open |
| `runs/` | the run table and a record of each run that decided something |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `model/`, `tests/` | testbench, reference model, SRAM models, protocol models, test inputs and own checks' testbenches |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) |
| `flow/` | layout settings and Tcl hooks, pin order file |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
