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
S13, which release run S14 rebuilt byte for byte. West to east: the bucket and count banks, the logic region, store
column A, the read channel, store column B and the lookup strip on the east
edge. `make spares-picture` draws the same layout with its 792 spare cells
marked (`doc/images/spares.png`).

## Status

**Release 2.0** is the 1,200 MHz speed grade. One layout, built from the
RTL to GDS with `core_clk` at 833 ps, serves two grades:

| Grade | `core_clk` | Sign-off configuration | Lookups per microsecond |
|---|---|---|---|
| 1,200 MHz (speed grade) | 833 ps | `signoff/pinner_oht_1200.toml` | 1,200 |
| 1,100 MHz (mission) | 909 ps | `signoff/pinner_oht.toml` | 1,100 |

Revision 2 of the control port is now part of the RTL, the bench and the
four-state run (`doc/interface.rst`, sections Refused writes and Revision
1), and the bench equals the locked revision 2 bench. No pipeline stage was
added for the shorter period: synthesis and placement at 833 ps met the
trial target, and every path that the plan expected to fail met 833 ps
after routing (`doc/specification.rst`, section Paths at 833 ps). The
lookup latency stays 4 cycles, the ports and the outline are those of
release 1.2, and every mask is new.

**Release 2.0 is commit `2c03e81`.** Its release run S14, a whole `make
signoff SIGNOFF_ARGS=--record` from a clean clone with an empty build
folder on 8 threads (29 minutes 12 seconds), rebuilt every stage from
synthesis and gave **SIGNOFF PASS** under both configurations in modes
`func` and `shift` at SS, TT and FF, and `make signoff: PASS`: every
project check passed (`runs/speed_grade.rst`). Its layout, netlists and
views equal those of the working run S13 byte for byte, apart from the
date stamps of the GDS and SPEF. CI in a clean clone with an empty home
folder passed on the same commit (C11, 5 minutes 51 seconds). The commits
after `2c03e81` change documents, run records and the pending list only. The grade claims the lookup
rate. The install rate is stated at the mission's lookup load only (lookups
in three cycles of four), because lookups keep their priority at the store.
One target of the release is not met: the spare groups still show the
`LIG.LISD.S.7` markers of their tie cells, which each tie cell gives on its
own (stock class, not judged by the sign-off DRC).

**Releases 1.2, 1.1 and 1.0** are commits `ab1ab38` (run S11), `ff60010`
(run S9) and `51b24c5` (run S7). Each stays buildable from its commit:
check it out and run `make signoff` with an empty build folder. Release
1.2 was revision 2 made in the metal layers of release 1.1; its patch,
change stage and configuration are in `ab1ab38` and no longer in the head.

What stays open is listed in `doc/release_notes.rst`: the tie-cell markers
above, the churn interval of 32 cycles a pair, the figures that rest on
the SRAMs' typical-only views, and the known weaknesses of the records in
`runs/`.

## Targets and results

Figures come from run S13, which release run S14 repeated exactly. Where
the grades differ, both are given. SRAM
timing, power and drop rest on the macros' typical-only views and are
estimates.

| Target | Limit | 1,200 MHz (833 ps) | 1,100 MHz (909 ps) |
|---|---|---|---|
| `core_clk` setup at SS (func) | 30 ps uncertainty, 5% OCV | +18.1 ps | +94.1 ps |
| Hold at FF (both modes) | 8 ps uncertainty | +8.8 ps | +8.8 ps |
| `fabric_clk` setup at SS and hold at FF (func) | 2.5 ns, 75 ps setup and 8 ps hold uncertainty | +518.4 ps, +8.8 ps | +518.4 ps, +8.8 ps |
| Core-to-fabric snapshot copy at SS, bounded to the core period | 833 or 909 ps | +381.3 ps | +457.3 ps |
| Scan shift (10 ns) | met | shift setup +4.70 ns at SS | same layout |
| Lookup latency | 5 cycles at most | 4 cycles | 4 cycles |
| Lookups per 1,000 cycles | 1,000 at least | 1,000 | 1,000 |
| Lookups per microsecond | 1,200 at least (speed grade) | 1,200.5 | 1,100 |
| Install interval x contexts, worst of 1-, 2- and 4-unit templates, lookups in three cycles of four | 32 at most | 4.08 x 6 = 24.48 | 4.04 x 6 = 24.24 |
| Churn interval (delete and install pair, full table) | reported | 32 cycles | 32.05 cycles |
| Power on the workload | reported | 58.48 mW (SRAMs 46.01 mW) | 55.54 mW |
| Static IR drop per rail | 2.5% | 1.90% (estimate) | same layout |
| SLVT share | 25% of cells at most | 5.91% | same layout |
| 256x256 macro in netlist or layout | none | none | none |
| Outline (`die_area_um2` goal, frozen at RTL freeze) | 29,888 um2 at most, east edge long, aspect 1.25 | core 150.714 x 188.46 um, die 155.034 x 192.78 um (29,887.5 um2) | same layout |
| Cells | about 50,000 | 37,913 synthesized; 45,515 placed, of which 792 spare cells | same layout |
| Clock skew, `core_clk` | 40 ps at every corner | 30.0 ps at SS, 28.4 ps at TT, 29.3 ps at FF | same layout |
| Clock insertion delay, `core_clk` at SS | 250 ps | 217.3 ps | same layout |
| Clock path slew, every tree pin, every corner | 60 ps (constraints) | 57.8 ps at SS | same layout |
| Timing model against flat timing at the ports | 10 ps | within 0.6 ps at every corner | |
| Spare cells | 44 groups, every site within 26 um of a group, no `LIG.LISD.S.7` marker at a group | 792 in 44 groups, farthest site 24.62 um; 8 stock-class markers a group remain (not met) | same layout |
| Coverage (lines, branches) | 90% | 100%, 98.4% | |
| Mutants caught (all, control) | 85%, 70% | 90%, 95%; the four survivors are those of release 1.1, each with a proof (`runs/mutant_proofs.rst`) | |
| Error counters hold, step by one, saturate or clear | proved | proved by induction (`make counter-proof`, in CI) | |
| DRC, LVS, routing | clean | clean (0 beyond stock markers) | same layout |
| ID register | 0x4F485402 (revision 2) | read by the bench on RTL and both netlists | same |

Against release 1.1 (run S9), release 2.0 has 45,515 placed cells (+86),
10,580 flops (+1, `write_refused`), 7,438 um2 of standard cells (+0.4%),
53.4% utilization by the floorplan check (53.3%), 5.91% SLVT (3.31%),
58.48 mW at 1.2 GHz (55.52 mW at 1.1 GHz), 1.90% static drop (1.80%) and
30.0 ps of skew at its worst corner (28.3 ps).

## Using the repository

| Command | What it does |
|---|---|
| `make -j2 ci` | the test command: lock, design and bench of both configurations, coverage and mutants of the speed grade's, the four-state run and its bad case, the error counter proof and its bad case; synthesis, netlist checks, placement through global placement at 833 ps with its checks, the equivalence proof of the placed netlist, the early sign-off check and the floorplan check |
| `make signoff` | rebuilds every stage from a clean checkout to GDS and views, signs the layout off with both configurations in both modes at SS, TT and FF, and runs the project's own checks |
| `make bench` | lock, design and bench of both configurations on the RTL |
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
| `doc/release_notes.rst` | what releases 2.0, 1.2, 1.1 and 1.0 contain, what is signed off and what stays open |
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
