# Pinner-OHT

Pinner-OHT is the outer-header template interning table of one slice of an
MPLS/SRv6 provider-edge router. Every label stack or segment list is stored
once, as a template of one, two or four 128-bit units in a 1,024-unit store,
and routes carry a 10-bit index to it. The block answers one lookup of up to
512 bits every core cycle, interns and deletes templates from a 128-bit
command stream with hash, full compare and reference counts, and is
configured over a 32-bit AHB-Lite port on a 400 MHz fabric clock. It is
built flat as the single level `pinner_oht` on ASAP7, with four
fakeram_256x128 template banks, two fakeram_256x64 bucket banks and one
fakeram_256x64 count bank.

![Routed layout of pinner_oht](doc/images/routed.png)

The picture is made by `make routed-picture` from the routed DEF of run
S15, which release run S16 rebuilt byte for byte. West to east: the bucket and count banks, the logic region, store
column A, the read channel, store column B and the lookup strip on the east
edge. `make spares-picture` draws the same layout with its 792 spare cells
marked (`doc/images/spares.png`), and `make congestion-map` the
global-route congestion of its placement (`doc/images/congestion.png`).

## Status

**Release 2.1** is release 2.0 on the compact outline: the same RTL and the
same two grades on a new layout whose die is 142.344 x 176.85 um
(25,173.5 um2), 15.8% less than release 2.0's 29,887.5 um2. Sixteen copies
of the block sit on each router chip. The starting utilization rises on
purpose from the 48% of the statement of work to 57.2%, because release
2.0 routed at 53.4% with no global-route overflow and met both grades
(Pinner-OHT specification, section Outline). Every mask is new, and the
ports, the pin order and the port budgets are those of release 2.0.

| Grade | `core_clk` | Sign-off configuration | Lookups per microsecond |
|---|---|---|---|
| 1,200 MHz (speed grade) | 833 ps | `signoff/pinner_oht_1200.toml` | 1,200 |
| 1,100 MHz (mission) | 909 ps | `signoff/pinner_oht.toml` | 1,100 |

**Release 2.1 is commit `86388a2`.** Its release run S16, a whole `make
signoff SIGNOFF_ARGS=--record` from a clean clone with an empty build
folder on 8 threads (27 minutes 29 seconds), rebuilt every stage from
synthesis and gave **SIGNOFF PASS** under both configurations in modes
`func` and `shift` at SS, TT and FF, and `make signoff: PASS`: every project
check passed (`runs/compact_outline.rst`). Its layout, netlists, Liberty
views and constraints equal those of the working run S15 byte for byte,
the GDS and SPEF apart from their date stamps, and its recorded rows equal
the committed `runs/signoff.csv`. CI in a clean clone with an empty home
folder passed on the same flow inputs (C13, 5 minutes 49 seconds) and on
the records of S16 (`16862a3`, C14, 5 minutes 23 seconds). The
commits after `86388a2` change documents and run records only.

No RTL change was needed: placed WNS at SS was +43.9 ps, the global route
ended without overflow, and the install input paths meet 833 ps, so the
north strip of port registers was not built.

**Releases 2.0, 1.2, 1.1 and 1.0** are commits `2c03e81` (run S14),
`ab1ab38` (run S11), `ff60010` (run S9) and `51b24c5` (run S7). Each stays
buildable from its commit: check it out and run `make signoff` with an
empty build folder. Release 2.0 is the layout at the statement of work's
48% starting utilization. Release 1.2 was revision 2 made in the metal
layers of release 1.1; its patch, change stage and configuration are in
`ab1ab38` and no longer in the head.

What stays open is listed in `doc/release_notes.rst`: the worst clock path
pin slew of 59.5 ps against the 60 ps limit, 291 more hold buffers than in
release 2.0 for a reason not traced, the churn interval of 32 cycles a
pair, the figures that rest on the SRAMs' typical-only views, and the
known weaknesses of the records in `runs/`.

## Targets and results

Figures come from run S15, which release run S16 repeated exactly. Where
the grades differ, both are given. SRAM timing, power and drop rest on the
macros' typical-only views and are estimates.

| Target | Limit | 1,200 MHz (833 ps) | 1,100 MHz (909 ps) |
|---|---|---|---|
| `core_clk` setup at SS (func) | 30 ps uncertainty, 5% OCV | +29.4 ps | +105.4 ps |
| Hold at FF (both modes) | 8 ps uncertainty | +12.8 ps | +12.8 ps |
| Scan shift (10 ns) | met | shift setup +4.78 ns at SS | same layout |
| Lookup latency | 5 cycles at most | 4 cycles | 4 cycles |
| Lookups per 1,000 cycles | 1,000 at least | 1,000 | 1,000 |
| Lookups per microsecond | 1,200 at least (speed grade) | 1,200.5 | 1,100 |
| Install interval x contexts, worst of 1-, 2- and 4-unit templates, lookups in three cycles of four | 32 at most | 4.08 x 6 = 24.48 | 4.04 x 6 = 24.24 |
| Churn interval (delete and install pair, full table) | reported | 32 cycles | 32.05 cycles |
| First BUCKET_FULL (one draw of the bench's random stream, see the specification, section Capacity) | reported | 493 templates | 411 templates |
| Power on the workload | reported | 58.47 mW (SRAMs 46.05 mW) | 55.52 mW |
| Static IR drop per rail | 2.5% | 1.91% `VDD`, 1.90% `VSS` (estimate) | 1.81% |
| SLVT share | 25% of cells at most | 5.50% | same layout |
| 256x256 macro in netlist or layout | none | none | none |
| Outline (`die_area_um2` goal) | 25,200 um2 at most, east edge long, aspect 1.25 | core 138.024 x 172.53 um, die 142.344 x 176.85 um (25,173.5 um2) | same layout |
| Utilization (floorplan check, taps left out) | 54% to 67% | 63.8% | same layout |
| Cells | about 50,000 | 37,913 synthesized; 45,485 placed, of which 792 spare cells | same layout |
| Clock skew, `core_clk` | 40 ps at every corner | 26.5 ps at SS, 19.4 ps at TT, 17.7 ps at FF | same layout |
| Clock insertion delay, `core_clk` at SS | 250 ps | 215.7 ps | same layout |
| Clock path slew, every tree pin, every corner | 60 ps (constraints) | 59.5 ps at SS | same layout |
| M7 for the top level | a third of the tracks | 896 of 2,224 (40.3%), open in the abstract | same layout |
| Timing model against flat timing at the ports | 10 ps | within 0.7 ps at every corner | |
| Spare cells | 44 groups, every site within 26 um of a group | 792 in 44 groups, farthest site 23.27 um | same layout |
| Coverage (lines, branches) | 90% | 100%, 98.4% | |
| Mutants caught (all, control) | 85%, 70% | 90%, 95%; the four survivors are those of release 1.1, each with a proof (`runs/mutant_proofs.rst`) | |
| Error counters hold, step by one, saturate or clear | proved | proved by induction (`make counter-proof`, in CI) | |
| DRC, LVS, routing | clean | clean: 0 violations; 63,595 markers of 14 stock rules in the 54 sampled windows, of which 92 are `LIG.LISD.S.7` of the spare groups' tie cells (each kit tie cell gives 4 on its own, `make tie-cell-markers`; 352 on the die) | same layout |
| ID register | 0x4F485402 (revision 2) | read by the bench on RTL and both netlists | same |

Against release 2.0 (run S13):

| Figure | 2.1 (S15) | 2.0 (S13) | Change |
|---|---|---|---|
| Die | 142.344 x 176.85 um, 25,173.5 um2 | 155.034 x 192.78 um, 29,887.5 um2 | -15.8% |
| Core | 138.024 x 172.53 um, 23,813.3 um2 | 150.714 x 188.46 um, 28,403.6 um2 | -16.2% |
| Utilization (floorplan check) | 63.8% | 53.4% | +10.4 points |
| Cells placed | 45,485 | 45,515 | -30 |
| Flops | 10,580 | 10,580 | 0 |
| Hold buffers | 2,937 | 2,646 | +291 |
| Standard cell area | 7,462 um2 | 7,438 um2 | +0.3% |
| SLVT share | 5.50% | 5.91% | -0.41 points |
| Wire length | 400,623 um | 416,634 um | -3.8% |
| Power at 1.2 GHz | 58.47 mW | 58.48 mW | 0.0% |
| Power at 1.1 GHz | 55.52 mW | 55.54 mW | 0.0% |
| Static IR drop (worst rail) | 1.91% | 1.90% | +0.01 points |
| `core_clk` skew, worst corner | 26.5 ps (SS) | 30.0 ps (SS) | -3.5 ps |
| `core_clk` insertion delay at SS | 215.7 ps | 217.3 ps | -1.6 ps |

## Using the repository

| Command | What it does |
|---|---|
| `make -j2 ci` | the test command: lock, design and bench of both configurations, coverage and mutants of the speed grade's, the four-state run and its bad case, the error counter proof and its bad case; synthesis, netlist checks, placement through global placement at 833 ps on the compact outline with its checks and the floorplan check's failing case, the equivalence proof of the placed netlist, the early sign-off check and the floorplan check |
| `make signoff` | rebuilds every stage from a clean checkout to GDS and views, signs the layout off with both configurations in both modes at SS, TT and FF, and runs the project's own checks |
| `make bench` | lock, design and bench of both configurations on the RTL |
| `make views` | GDS, LEF abstract (M7 bands open, supply pins on M8 and M9), Liberty per corner, netlists with and without physical cells, SPEF per corner and a stand-alone SDC per mode, under `build/views/` |
| `make views-check views-compare` | reads every view back in the tool that uses it, and compares the timing model with flat timing at the ports |
| `make spares-check` | checks the spare cells of the final layout against their plan in `flow/spare_cells.cfg` |
| `make congestion-map drop-map` | the global-route congestion of the placement and the static drop of each rail, by floorplan region |
| `make check-floorplan-bad` | the floorplan check on a layout packed past its utilization window, which must fail |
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
| `doc/release_notes.rst` | what releases 2.1, 2.0, 1.2, 1.1 and 1.0 contain, what is signed off and what stays open |
| `runs/` | the run table and a record of each run that decided something |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `model/`, `tests/` | testbench, reference model, SRAM models, protocol models, test inputs and own checks' testbenches |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) |
| `flow/` | layout settings and Tcl hooks, pin order file |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations (`pinner_oht_1200.toml` at 833 ps, `pinner_oht.toml` at 909 ps, `pinner_oht_common.toml` shared by both), the locked limits and the pending list |
| `design.json`, `designs/` | the design descriptions of the two configurations, which set the period that the bench runs at |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
