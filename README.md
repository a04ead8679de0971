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
S20. West to east: the bucket and count banks, the logic region, store
column A, the read channel, store column B and the lookup strip on the east
edge. `make spares-picture` draws the same layout with its 792 spare cells
marked (`doc/images/spares.png`), and `make congestion-map` the
global-route congestion of its placement (`doc/images/congestion.png`).

## Status

**Release 2.3** is release 2.2 with a faster delete and install pair at a
full table. Command order rules 2, 3 and 5 are narrowed so that a command
waits only for older commands that can change what it reads or decides
(Pinner-OHT specification, section Command order): a delete of a fully
allocated run that no older command can change starts at once, a free
waits only until every older install has settled its allocation, and one
free is granted a cycle, to the oldest ready delete. The churn interval
falls from 32.0 to **11.43 cycles a pair at 833 ps** and from 32.05 to
**11.08 at 909 ps**, against the goal of 16 and the store's own bound of
8; the six contexts bound it (section Sustained rate). Every command's
outcome, the ports, pin order, outline, memories, clock gates and both
grades are those of release 2.2. The RTL changes, so every mask is new.

| Grade | `core_clk` | Sign-off configuration | Lookups per microsecond |
|---|---|---|---|
| 1,200 MHz (speed grade) | 833 ps | `signoff/pinner_oht_1200.toml` | 1,200 |
| 1,100 MHz (mission) | 909 ps | `signoff/pinner_oht.toml` | 1,100 |

**Release 2.3 is commit `c2a93f9`.** Its release run S21, a whole `make
signoff SIGNOFF_ARGS=--record` from a clean clone with an empty build
folder on 8 threads (35 minutes 18 seconds), rebuilt every stage from
synthesis and gave **SIGNOFF PASS** under both configurations in modes
`func` and `shift` at SS, TT and FF, with the churn and
`stdcell_power_mw` goals met at both grades, and `make signoff: PASS`:
every project check passed (`runs/churn_at_full_table.rst`). Its layout,
netlists, Liberty views, abstract and constraints equal those of the
working run S20 byte for byte, the GDS and SPEF apart from their date
stamps, every report figure equals S20's but the RTL simulation time, and
its recorded rows equal the committed `runs/signoff.csv`, which replaced
release 2.2's rows at S20. The commits after `c2a93f9` change documents
and run records only. CI in a clean clone with an empty home folder passed
on `2f50e45` (C18, 9 minutes 48 seconds), on `c2a93f9` (C19, 11
minutes 27 seconds, beside S21) and on `58b47fe` (C20, 9 minutes 43
seconds).

The narrowed rules were model-checked in both protocol models before the
RTL changed (`doc/model_checking.rst`). The locked bench passes on the RTL
and on both netlists at both grades. The command order testbench
(`make order`, in CI) runs directed cases of the new freedoms with the
engine's assertions on, among them D1, I1, D2 on one run with D2 swept
over the free's way to the free map, and two deletes waiting on one late
install; each case is seen to fail on a copy of the engine with the fault
it targets (`make order-bad`). With `scan_en` at 0, the engine is proved
equal to an open copy of itself in which each gate passes the clock always
or on its group's write condition, and the intake and the control port
are proved equal to their release 2.1 RTL (`make gating-proofs`, in CI,
which fails on gates that miss the flush clear or the rehash load).

**Releases 2.2, 2.1, 2.0, 1.2, 1.1 and 1.0** are commits `c9e7bf4` (run
S19), `86388a2` (run S16), `2c03e81` (run S14), `ab1ab38` (run S11),
`ff60010` (run S9) and `51b24c5` (run S7). Each stays buildable from its
commit: check it out and run `make signoff` with an empty build folder.
Release 2.0 is the layout at the statement of work's 48% starting
utilization. Release 1.2 was revision 2 made in the metal layers of
release 1.1; its patch, change stage and configuration are in `ab1ab38`
and no longer in the head.

What stays open is listed in `doc/release_notes.rst`: the figures that
rest on the SRAMs' typical-only views, the SRAM-class hold buffers that
grew by 610 because store bank 0 is clocked 23.5 ps after the register
mean, the mutant proofs that run outside CI, and the known
weaknesses of the records in `runs/`.

## Power

Figures from the sign-off power report of run S20 (release 2.3) and of
release 2.2's run S18, at TT on the workload run
(`+test=workload +contexts=6`). The SRAM figures include the 22 mW that
the configuration adds for the IR analysis, and the SRAM views charge
their clock energy on every edge whatever `ce_in` is (specification,
section SRAM clock energy). The workload's churn phase is 2.8 times
shorter in release 2.3, so the same commands end 1,624 ns sooner at 1.2
GHz and take 16% less energy (451.6 against 538.2 nJ), while the standard
cells do the same work in fewer cycles and draw a little more on average.

| Part, mW | 2.3 at 1.2 GHz | 2.2 at 1.2 GHz | 2.3 at 1.1 GHz | 2.2 at 1.1 GHz |
|---|---|---|---|---|
| SRAMs | 45.93 | 46.04 | 44.01 | 44.11 |
| Clock tree and gates | 2.75 | 2.70 | 2.53 | 2.48 |
| Flops | 3.71 | 3.58 | 3.41 | 3.29 |
| Other logic | 3.07 | 2.79 | 2.82 | 2.56 |
| Standard cells (goal 10.0 and 9.2 at most) | **9.53** | 9.08 | **8.76** | 8.33 |
| Total | 55.46 | 55.11 | 52.77 | 52.44 |

By unit at 1.2 GHz, flops with their share of the tree and gates
(`make power-table`, which traces every flop's clock pin through the tree).
The routed netlist names the other logic cells by number, so their power
is not split by unit.

| Unit | Flops | Behind a gate | 2.3, mW | 2.2, mW |
|---|---|---|---|---|
| `u_engine` | 6,121 | 5,771 | 1.90 | 1.77 |
| `u_lookup` | 1,116 | 1,024 | 2.12 | 2.20 |
| `u_intake` | 1,345 | 1,317 | 1.03 | 0.91 |
| `u_allocator` | 1,530 | 1,504 | 0.85 | 0.77 |
| `u_ahb` | 397 | 352 | 0.10 | 0.10 |
| spare flops | 88 | 0 | 0.30 | 0.31 |
| other logic | | | 3.07 | 2.79 |

## Targets and results

Figures come from run S20. Where the grades differ, both are given. SRAM
timing, power and drop rest on the macros' typical-only views and are
estimates.

| Target | Limit | 1,200 MHz (833 ps) | 1,100 MHz (909 ps) |
|---|---|---|---|
| `core_clk` setup at SS (func) | 30 ps uncertainty, 5% OCV | +21.2 ps | +97.2 ps |
| Hold at FF (both modes) | 8 ps uncertainty | +13.9 ps | +13.9 ps |
| Scan shift (10 ns) | met | shift setup +4.71 ns at SS | same layout |
| Churn interval (delete and install pair, full table, `bench_churn_interval_cycles`) | 16 cycles at most | 11.43 cycles | 11.08 cycles |
| Standard-cell power on the workload (`stdcell_power_mw`) | 10.0 mW and 9.2 mW at most | 9.53 mW | 8.76 mW |
| Power on the workload | reported | 55.46 mW (SRAMs 45.93 mW) | 52.77 mW |
| Lookup latency | 5 cycles at most | 4 cycles | 4 cycles |
| Lookups per 1,000 cycles | 1,000 at least | 1,000 | 1,000 |
| Lookups per microsecond | 1,200 at least (speed grade) | 1,200.5 | 1,100 |
| Install interval x contexts, worst of 1-, 2- and 4-unit templates, lookups in three cycles of four | 32 at most | 4.08 x 6 = 24.48 | 4.04 x 6 = 24.24 |
| First BUCKET_FULL (one draw of the bench's random stream, see the specification, section Capacity) | reported | 493 templates | 411 templates |
| Static IR drop per rail | 2.5% | 1.88% (estimate) | 1.79% |
| SLVT share | 25% of cells at most | 4.08% | same layout |
| 256x256 macro in netlist or layout | none | none | none |
| Outline (`die_area_um2` goal) | 25,200 um2 at most, east edge long, aspect 1.25 | core 138.024 x 172.53 um, die 142.344 x 176.85 um (25,173.5 um2) | same layout |
| Utilization (floorplan check, taps left out) | 54% to 67% | 64.2% | same layout |
| Cells | about 50,000 | 37,633 synthesized; 46,127 placed, of which 792 spare cells | same layout |
| Clock gates, tree buffers, hold buffers | reported | 131 gates (44 spare gates apart), 1,172 tree buffers, 3,684 hold buffers | same layout |
| Clock skew, `core_clk` | 40 ps at every corner | 25.3 ps at SS, 22.2 ps at TT, 23.3 ps at FF | same layout |
| Clock insertion delay, `core_clk` at SS | 250 ps | 220.8 ps (209.0 to 234.3 ps) | same layout |
| Clock path slew, every tree pin, every corner | 60 ps (constraints) | 53.2 ps at SS | same layout |
| M7 for the top level | a third of the tracks | 896 of 2,224 (40.3%), open in the abstract | same layout |
| Timing model against flat timing at the ports | 10 ps | within 0.5 ps at every corner | |
| Spare cells | 44 groups, every site within 26 um of a group | 792 in 44 groups, farthest site 23.27 um | same layout |
| Coverage (lines, branches) | 90% | 99.9%, 98.0% | |
| Mutants caught (all, control) | 85%, 70% | 86.7%, 85%; survivors 8 and 30 proved equivalent, 90 equivalent under the interface's reset and clock rules, 29 caught by an engine invariant, 31, 95 and 104 caught by order tests placed in each context (`runs/mutant_proofs.rst`) | |
| Engine gates open on every write; intake and control port equal to release 2.1; with `scan_en` at 0 | proved | proved (`make gating-proofs`, in CI) | |
| Error counters hold, step by one, saturate or clear | proved | proved by induction (`make counter-proof`, in CI) | |
| DRC, LVS, routing | clean | clean: 0 violations; 65,601 markers of 13 stock rules in the 54 sampled windows, among them the `LIG.LISD.S.7` markers of lone tie cells (each kit tie cell gives 4 on its own, `make tie-cell-markers`) | same layout |
| ID register | 0x4F485402 (revision 2) | read by the bench on RTL and both netlists | same |

Against release 2.2 (run S18):

| Figure | 2.3 (S20) | 2.2 (S18) | Change |
|---|---|---|---|
| Churn interval at 833 ps | 11.43 cycles a pair | 32.0 | -64% |
| Churn interval at 909 ps | 11.08 cycles a pair | 32.05 | -65% |
| Install interval x contexts at 833 ps | 24.48 | 24.48 | 0 |
| Standard-cell power at 1.2 GHz | 9.53 mW | 9.08 mW | +5.0% |
| Standard-cell power at 1.1 GHz | 8.76 mW | 8.33 mW | +5.1% |
| Power at 1.2 GHz | 55.46 mW | 55.11 mW | +0.6% |
| Power at 1.1 GHz | 52.77 mW | 52.44 mW | +0.6% |
| `core_clk` setup at SS | +21.2 ps at 833 ps, +97.2 ps at 909 ps | +33.3 ps, +109.3 ps | -12.1 ps |
| Hold at FF | +13.9 ps | +9.3 ps | +4.6 ps |
| `core_clk` skew, worst corner | 25.3 ps (SS) | 29.0 ps (SS) | -3.7 ps |
| `core_clk` insertion delay at SS (mean) | 220.8 ps | 229.0 ps | -8.2 ps |
| Worst clock path pin slew at SS | 53.2 ps | 47.9 ps | +5.3 ps |
| Tree buffers | 1,172 | 1,183 | -11 |
| Hold buffers | 3,684 | 2,773 | +911 |
| Cells synthesized | 37,633 | 36,606 | +1,027 |
| Cells placed | 46,127 | 44,347 | +1,780 |
| Standard cell area | 7,567 um2 | 7,355 um2 | +2.9% |
| Utilization (floorplan check) | 64.2% | 63.3% | +0.9 points |
| SLVT share | 4.08% | 4.15% | -0.07 points |
| Static IR drop (worst rail) | 1.88% | 1.88% | 0 |
| Wire length | 421,614 um | 405,856 um | +3.9% |

## Using the repository

| Command | What it does |
|---|---|
| `make -j2 ci` | the test command: lock, design and bench of both configurations, coverage and mutants of the speed grade's, the four-state run with its two bad cases (an unreset output, an unreset gate enable), the command order testbench and its faulty copies, the error counter proof and its bad case, the clock gating proofs and their bad cases; synthesis, netlist checks, placement through global placement at 833 ps on the compact outline with its checks and the floorplan check's failing case, the equivalence proof of the placed netlist, the early sign-off check and the floorplan check |
| `make signoff` | rebuilds every stage from a clean checkout to GDS and views, signs the layout off with both configurations in both modes at SS, TT and FF, and runs the project's own checks |
| `make bench` | lock, design and bench of both configurations on the RTL |
| `make views` | GDS, LEF abstract (M7 bands open, supply pins on M8 and M9), Liberty per corner, netlists with and without physical cells, SPEF per corner and a stand-alone SDC per mode, under `build/views/` |
| `make views-check views-compare` | reads every view back in the tool that uses it, and compares the timing model with flat timing at the ports |
| `make spares-check` | checks the spare cells of the final layout against their plan in `flow/spare_cells.cfg` |
| `make congestion-map drop-map` | the global-route congestion of the placement and the static drop of each rail, by floorplan region |
| `make check-floorplan-bad` | the floorplan check on a layout packed past its utilization window, which must fail |
| `make power-table` | power by unit and register group from the last sign-off of both grades, with the share of flops behind a gate (`make power-table-bad` fails on a damaged report) |
| `make gating-proofs` | with `scan_en` at 0, the engine proved equal to its open copy, and the intake and the control port to their release 2.1 RTL (`make gating-proofs-bad` fails the engine proof on a gate that misses the flush clear and on one that misses the rehash load) |
| `make order` | the command order testbench, with the engine's assertions on (`make order-bad` runs it on faulty copies of the engine, each of which must fail) |
| `make churn-trace` | where the churn run's delete and install pairs spend their cycles, state by state and rule by rule |
| `make mutant-proofs` | equivalence proofs and checks of the mutants that the bench leaves (outside CI) |
| `make model` | the two protocol models and their variants with a rule removed (outside CI, about 12 minutes with `-j4`) |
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
| `doc/release_notes.rst` | what releases 2.3, 2.2, 2.1, 2.0, 1.2, 1.1 and 1.0 contain, what is signed off and what stays open |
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
