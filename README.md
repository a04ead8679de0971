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
S18. West to east: the bucket and count banks, the logic region, store
column A, the read channel, store column B and the lookup strip on the east
edge. `make spares-picture` draws the same layout with its 792 spare cells
marked (`doc/images/spares.png`), and `make congestion-map` the
global-route congestion of its placement (`doc/images/congestion.png`).

## Status

**Release 2.2** is release 2.1 with its own logic's power cut by register
clock gating: the same function, ports, pin order, outline and two grades,
with every register group of about 16 flops or more that loads on an
enable moved behind a clock gate. 42 gates join the 89 of release 2.1, and
95.0% of the flops are now behind a gate (74.1% before). The standard
cells draw 9.08 mW at 1.2 GHz and 8.33 mW at 1.1 GHz on the workload,
against 12.42 and 11.40 mW in release 2.1 and the goals of 10.0 and 9.2 mW
(Pinner-OHT specification, section Power). The RTL changes, so every mask
is new.

| Grade | `core_clk` | Sign-off configuration | Lookups per microsecond |
|---|---|---|---|
| 1,200 MHz (speed grade) | 833 ps | `signoff/pinner_oht_1200.toml` | 1,200 |
| 1,100 MHz (mission) | 909 ps | `signoff/pinner_oht.toml` | 1,100 |

**Release 2.2 is commit `c9e7bf4`.** Its release run S19, a whole `make
signoff SIGNOFF_ARGS=--record` from a clean clone with an empty build
folder on 8 threads (28 minutes 55 seconds), rebuilt every stage from
synthesis and gave **SIGNOFF PASS** under both configurations in modes
`func` and `shift` at SS, TT and FF, with the `stdcell_power_mw` goal met
at both grades, and `make signoff: PASS`: every project check passed
(`runs/power_recovery.rst`). Its layout, netlists, Liberty views and
constraints equal those of the working run S18 byte for byte, the GDS and
SPEF apart from their date stamps, and its recorded rows equal the
committed `runs/signoff.csv`. The commits after `c9e7bf4` change
documents, run records and the proofs only. CI in a clean clone with an
empty home folder passed on `fcf64fc` (C16, 8 minutes 51 seconds), after
the error counter proof was made to hold `scan_en` at 0 (C15 had failed
on it, `runs/power_recovery.rst`), and on `ca96ff5` with the mutant
proofs of release 2.2 (C17, 9 minutes 22 seconds).

Each changed unit is proved equal to its release 2.1 RTL with `scan_en` at
0 (`make gating-proofs`, in CI), and the proof fails on a copy whose
error-counter gate misses the flush clear. The locked bench passes on the
RTL and on both netlists, and the four-state run finds every gate's enable
known after both resets.

**Releases 2.1, 2.0, 1.2, 1.1 and 1.0** are commits `86388a2` (run S16),
`2c03e81` (run S14), `ab1ab38` (run S11), `ff60010` (run S9) and `51b24c5`
(run S7). Each stays buildable from its commit: check it out and run `make
signoff` with an empty build folder. Release 2.0 is the layout at the
statement of work's 48% starting utilization. Release 1.2 was revision 2
made in the metal layers of release 1.1; its patch, change stage and
configuration are in `ab1ab38` and no longer in the head.

What stays open is listed in `doc/release_notes.rst`: the churn interval
of 32 cycles a pair, the figures that rest on the SRAMs' typical-only
views, the hold margin of 9.3 ps at FF (12.8 ps in release 2.1), the
mutant proofs that run outside CI, and the known weaknesses of the records
in `runs/`.

## Power

Figures from the sign-off power report of run S18 (release 2.2) and of
release 2.1's release run S16, at TT on the workload run
(`+test=workload +contexts=6`). The SRAM figures include the 22 mW that
the configuration adds for the IR analysis, and the SRAM views charge
their clock energy on every edge whatever `ce_in` is, so that part
belongs to the views and is not gated (specification, section SRAM clock
energy).

| Part, mW | 2.2 at 1.2 GHz | 2.1 at 1.2 GHz | 2.2 at 1.1 GHz | 2.1 at 1.1 GHz |
|---|---|---|---|---|
| SRAMs | 46.04 | 46.05 | 44.11 | 44.12 |
| Clock tree and gates | 2.70 | 3.19 | 2.48 | 2.94 |
| Flops | 3.58 | 6.32 | 3.29 | 5.80 |
| Other logic | 2.79 | 2.91 | 2.56 | 2.66 |
| Standard cells (goal 10.0 and 9.2 at most) | **9.08** | 12.42 | **8.33** | 11.40 |
| Total | 55.11 | 58.47 | 52.44 | 55.52 |

By unit at 1.2 GHz, flops with their share of the tree and gates
(`make power-table`, which traces every flop's clock pin through the tree).
The routed netlist names the other logic cells by number, so their power
is not split by unit.

| Unit | Flops | Behind a gate, 2.2 | Behind a gate, 2.1 | 2.2, mW | 2.1, mW |
|---|---|---|---|---|---|
| `u_engine` | 6,102 | 5,771 | 4,096 | 1.77 | 4.72 |
| `u_lookup` | 1,116 | 1,024 | 1,024 | 2.20 | 2.20 |
| `u_intake` | 1,345 | 1,317 | 1,152 | 0.91 | 1.13 |
| `u_allocator` | 1,530 | 1,504 | 1,504 | 0.77 | 0.67 |
| `u_ahb` | 397 | 352 | 0 | 0.10 | 0.52 |
| spare flops | 88 | 0 | 55 | 0.31 | 0.09 |
| other logic | | | | 2.79 | 2.91 |

The spare flops take the clock of the nearest flop on the free clock from
release 2.2 on, because 82 of the 88 had otherwise landed behind a gate,
where a change could only use them for logic under that gate's enable.
That costs 0.22 mW at 1.2 GHz.

## Targets and results

Figures come from run S18, which release run S19 repeated exactly. Where the grades differ, both are
given. SRAM timing, power and drop rest on the macros' typical-only views
and are estimates.

| Target | Limit | 1,200 MHz (833 ps) | 1,100 MHz (909 ps) |
|---|---|---|---|
| `core_clk` setup at SS (func) | 30 ps uncertainty, 5% OCV | +33.3 ps | +109.3 ps |
| Hold at FF (both modes) | 8 ps uncertainty | +9.3 ps | +9.3 ps |
| Scan shift (10 ns) | met | shift setup +4.74 ns at SS | same layout |
| Standard-cell power on the workload (`stdcell_power_mw`) | 10.0 mW and 9.2 mW at most | 9.08 mW | 8.33 mW |
| Power on the workload | reported | 55.11 mW (SRAMs 46.04 mW) | 52.44 mW |
| Lookup latency | 5 cycles at most | 4 cycles | 4 cycles |
| Lookups per 1,000 cycles | 1,000 at least | 1,000 | 1,000 |
| Lookups per microsecond | 1,200 at least (speed grade) | 1,200.5 | 1,100 |
| Install interval x contexts, worst of 1-, 2- and 4-unit templates, lookups in three cycles of four | 32 at most | 4.08 x 6 = 24.48 | 4.04 x 6 = 24.24 |
| Churn interval (delete and install pair, full table) | reported | 32 cycles | 32.05 cycles |
| First BUCKET_FULL (one draw of the bench's random stream, see the specification, section Capacity) | reported | 493 templates | 411 templates |
| Static IR drop per rail | 2.5% | 1.88% `VDD`, 1.88% `VSS` (estimate) | 1.79% |
| SLVT share | 25% of cells at most | 4.15% | same layout |
| 256x256 macro in netlist or layout | none | none | none |
| Outline (`die_area_um2` goal) | 25,200 um2 at most, east edge long, aspect 1.25 | core 138.024 x 172.53 um, die 142.344 x 176.85 um (25,173.5 um2) | same layout |
| Utilization (floorplan check, taps left out) | 54% to 67% | 63.3% | same layout |
| Cells | about 50,000 | 36,606 synthesized; 44,347 placed, of which 792 spare cells | same layout |
| Clock gates, tree buffers, hold buffers | reported | 131 gates (44 spare gates apart), 1,183 tree buffers, 2,773 hold buffers | same layout |
| Clock skew, `core_clk` | 40 ps at every corner | 29.0 ps at SS, 24.5 ps at TT, 23.8 ps at FF | same layout |
| Clock insertion delay, `core_clk` at SS | 250 ps | 229.0 ps (216.9 to 245.9 ps) | same layout |
| Clock path slew, every tree pin, every corner | 60 ps (constraints) | 47.9 ps at SS | same layout |
| M7 for the top level | a third of the tracks | 896 of 2,224 (40.3%), open in the abstract | same layout |
| Timing model against flat timing at the ports | 10 ps | within 0.5 ps at every corner | |
| Spare cells | 44 groups, every site within 26 um of a group | 792 in 44 groups, farthest site 23.27 um | same layout |
| Coverage (lines, branches) | 90% | 99.9%, 97.7% | |
| Mutants caught (all, control) | 85%, 70% | 90%, 90%; survivors 8, 29 and 92 proved equivalent, 90 equivalent under the interface's reset and clock rules, 28 caught by an engine invariant (`runs/mutant_proofs.rst`) | |
| Gated units equal to release 2.1 with `scan_en` at 0 | proved | proved (`make gating-proofs`, in CI) | |
| Error counters hold, step by one, saturate or clear | proved | proved by induction (`make counter-proof`, in CI) | |
| DRC, LVS, routing | clean | clean: 0 violations; 62,700 markers of 13 stock rules in the 54 sampled windows, 120 of them `LIG.LISD.S.7` from tie cells: 88 at the spare groups and 32 at ten TIELO cells that drive the constant bits of the engine's snapshot copy (each kit tie cell gives 4 on its own, `make tie-cell-markers`) | same layout |
| ID register | 0x4F485402 (revision 2) | read by the bench on RTL and both netlists | same |

Against release 2.1 (run S16):

| Figure | 2.2 (S18) | 2.1 (S16) | Change |
|---|---|---|---|
| Standard-cell power at 1.2 GHz | 9.08 mW | 12.42 mW | -26.9% |
| Standard-cell power at 1.1 GHz | 8.33 mW | 11.40 mW | -26.9% |
| Power at 1.2 GHz | 55.11 mW | 58.47 mW | -5.7% |
| Power at 1.1 GHz | 52.44 mW | 55.52 mW | -5.5% |
| Flops behind a gate | 9,968 of 10,492 (95.0%) | 7,776 (74.1%) | +20.9 points |
| Clock gates | 131 | 89 | +42 |
| Tree buffers | 1,183 | 942 | +241 |
| Hold buffers | 2,773 | 2,937 | -164 |
| `core_clk` setup at SS | +33.3 ps at 833 ps, +109.3 ps at 909 ps | +29.4 ps, +105.4 ps | +3.9 ps |
| Hold at FF | +9.3 ps | +12.8 ps | -3.5 ps |
| `core_clk` skew, worst corner | 29.0 ps (SS) | 26.5 ps (SS) | +2.5 ps |
| `core_clk` insertion delay at SS (mean) | 229.0 ps | 215.7 ps | +13.3 ps |
| Worst clock path pin slew at SS | 47.9 ps | 59.5 ps | -11.6 ps |
| Static IR drop (worst rail) | 1.88% | 1.91% | -0.03 points |
| Cells synthesized | 36,606 | 37,913 | -1,307 |
| Cells placed | 44,347 | 45,485 | -1,138 |
| Standard cell area | 7,355 um2 | 7,462 um2 | -1.4% |
| Utilization (floorplan check) | 63.3% | 63.8% | -0.5 points |
| SLVT share | 4.15% | 5.50% | -1.35 points |
| Wire length | 405,856 um | 400,623 um | +1.3% |

## Using the repository

| Command | What it does |
|---|---|
| `make -j2 ci` | the test command: lock, design and bench of both configurations, coverage and mutants of the speed grade's, the four-state run with its two bad cases (an unreset output, an unreset gate enable), the error counter proof and its bad case, the proofs of the gated units against release 2.1 and their bad case; synthesis, netlist checks, placement through global placement at 833 ps on the compact outline with its checks and the floorplan check's failing case, the equivalence proof of the placed netlist, the early sign-off check and the floorplan check |
| `make signoff` | rebuilds every stage from a clean checkout to GDS and views, signs the layout off with both configurations in both modes at SS, TT and FF, and runs the project's own checks |
| `make bench` | lock, design and bench of both configurations on the RTL |
| `make views` | GDS, LEF abstract (M7 bands open, supply pins on M8 and M9), Liberty per corner, netlists with and without physical cells, SPEF per corner and a stand-alone SDC per mode, under `build/views/` |
| `make views-check views-compare` | reads every view back in the tool that uses it, and compares the timing model with flat timing at the ports |
| `make spares-check` | checks the spare cells of the final layout against their plan in `flow/spare_cells.cfg` |
| `make congestion-map drop-map` | the global-route congestion of the placement and the static drop of each rail, by floorplan region |
| `make check-floorplan-bad` | the floorplan check on a layout packed past its utilization window, which must fail |
| `make power-table` | power by unit and register group from the last sign-off of both grades, with the share of flops behind a gate (`make power-table-bad` fails on a damaged report) |
| `make gating-proofs` | each gated unit proved equal to its release 2.1 RTL with `scan_en` at 0 (`make gating-proofs-bad` fails on a gate that misses the flush clear) |
| `make mutant-proofs` | equivalence proofs and checks of the mutants that the bench leaves (outside CI) |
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
| `doc/release_notes.rst` | what releases 2.2, 2.1, 2.0, 1.2, 1.1 and 1.0 contain, what is signed off and what stays open |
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
