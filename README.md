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
S22. West to east: the bucket and count banks, the logic region, store
column A, the read channel, store column B and the lookup strip on the east
edge. `make spares-picture` draws the same layout with its 792 spare cells
marked (`doc/images/spares.png`), and `make congestion-map` the
global-route congestion of its placement (`doc/images/congestion.png`).

## Status

**Release 2.4** is release 2.3 with the clock arrivals around the seven
SRAMs designed, so that their inputs take fewer hold buffers and a rebuild
gives about the same count. Release 2.3's clock hook hung each macro near
the register mean and picked among its trials by the register spread, so
store bank 0 was clocked 23.5 ps after the register mean and its write
data took 397 hold buffers. Release 2.4 measured every SRAM input of
release 2.3's routed layout (run W1), set each macro a window of clock
arrival at SS and FF from its inputs' setup and its read paths, and builds
each macro's clock to a target in its window (Pinner-OHT specification,
sections Clock tree and SRAM hold budget). The macros are clocked 26 to 45
ps ahead of the register mean at FF, the SRAM-class hold buffers fall from
1,970 to **97**, all hold buffers from 3,684 to **2,177**, and the standard
cell area from 7,566.95 to **7,423.4 um2**, against the new goal of at most
7,520 um2. The RTL, the synthesized netlist (byte for byte), the function,
ports, pin order, outline, floorplan, memories, gates and both grades are
those of release 2.3. The tree, hold repair and routing changed, so every
mask is new.

| Grade | `core_clk` | Sign-off configuration | Lookups per microsecond |
|---|---|---|---|
| 1,200 MHz (speed grade) | 833 ps | `signoff/pinner_oht_1200.toml` | 1,200 |
| 1,100 MHz (mission) | 909 ps | `signoff/pinner_oht.toml` | 1,100 |

**Release 2.4 is commit `06264c6`.** Run S22, the first whole `make
signoff SIGNOFF_ARGS=--record` of release 2.4 (39 minutes 42 seconds on 8
threads, from synthesis), gave **SIGNOFF PASS** under both configurations
in modes `func` and `shift` at SS, TT and FF, with the `cell_area_um2`,
churn and `stdcell_power_mw` goals met at both grades, and `make signoff:
PASS`: every project check passed, the new SRAM clock window check and
hold buffer budget among them (`runs/sram_hold_recovery.rst`). Its rows
replace release 2.3's in `runs/signoff.csv`. The release run S23, the
same command from a clean clone of `06264c6` with an empty build folder
(37 minutes 25 seconds), rebuilt every stage and gave SIGNOFF PASS under
both configurations and `make signoff: PASS`; its netlists, DEF, Liberty
views, abstract and constraints equal S22's byte for byte (the GDS and
SPEF apart from their date stamps), every report figure equals S22's but
the RTL simulation time, and its recorded rows equal the committed ones.
The commits after `06264c6` change documents, run records and the bad
case of the hold buffer budget only. CI in a clean clone with an empty
home folder passed on `06264c6` (C21, 11 minutes 17 seconds, beside
S23) and on `6b049e2` (C22, 11 minutes 37 seconds).

SRAM clock arrivals of S22 against their windows, in ps from the mean
clock arrival of the `core_clk` registers (`make sram-windows`; release
2.3's run S20 beside them):

| Macro | FF, S22 | FF window | SS, S22 | SS window | SS, S20 | FF, S20 |
|---|---|---|---|---|---|---|
| Bucket bank 0 | -32.3 | -50 to -20 | -62.7 | -100 to -36 | -17.8 | -3.0 |
| Bucket bank 1 | -31.6 | -50 to -20 | -56.0 | -100 to -36 | -18.7 | -4.2 |
| Refcount | -42.4 | -50 to -36 | -69.6 | -100 to -68 | +0.1 | +6.4 |
| Store bank 0 | -26.0 | -35 to -20 | -49.6 | -70 to -36 | +14.8 | +16.1 |
| Store bank 1 | -32.4 | -44 to -20 | -55.4 | -89 to -36 | +6.4 | +9.4 |
| Store bank 2 | -28.2 | -47 to -20 | -55.3 | -95 to -36 | -17.3 | -1.0 |
| Store bank 3 | -45.1 | -50 to -20 | -81.4 | -100 to -36 | +5.8 | +8.8 |

The same netlist on two more placements (density 0.60 and 0.64, runs P1
and P2) lands every macro within its windows with 84 and 88 SRAM-class
buffers. The hold repair margin stays at 15 ps; the setup repair margin
rose from 10 to 20 ps, since with the macros leading, paths that the
repair left at 10 ps on global-route wires read up to 8 ps worse routed
(trials T13 and T14, +18.9 and +17.5 ps).

**Releases 2.3, 2.2, 2.1, 2.0, 1.2, 1.1 and 1.0** are commits `c2a93f9`
(run S21), `c9e7bf4` (run S19), `86388a2` (run S16), `2c03e81` (run S14), `ab1ab38` (run S11),
`ff60010` (run S9) and `51b24c5` (run S7). Each stays buildable from its
commit: check it out and run `make signoff` with an empty build folder.
Release 2.3 narrowed command order rules 2, 3 and 5 and took the churn
interval from 32.0 to 11.43 cycles a pair (`runs/churn_at_full_table.rst`).
Release 2.0 is the layout at the statement of work's 48% starting
utilization. Release 1.2 was revision 2 made in the metal layers of
release 1.1; its patch, change stage and configuration are in `ab1ab38`
and no longer in the head.

What stays open is listed in `doc/release_notes.rst`: the figures that
rest on the SRAMs' typical-only views (the SRAM windows among them), the
hold buffers of the other classes, which move from one layout to the next
(the other class took 141 to 627 on the trials and placements of release
2.4), the hook's misses of its
target where the slew aim rules out the near trials, the mutant proofs that
run outside CI, and the known weaknesses of the records in `runs/`.

## Power

Figures from the sign-off power report of run S22 (release 2.4) and of
release 2.3's run S20, at TT on the workload run (`+test=workload
+contexts=6`). The SRAM figures include the 22 mW that the configuration
adds for the IR analysis, and the SRAM views charge their clock energy on
every edge whatever `ce_in` is (specification, section SRAM clock energy).
The function and the workload are those of release 2.3; the 1,793 hold
buffers fewer and the macros' earlier clocks leave the power within 0.4%.

| Part, mW | 2.4 at 1.2 GHz | 2.3 at 1.2 GHz | 2.4 at 1.1 GHz | 2.3 at 1.1 GHz |
|---|---|---|---|---|
| SRAMs | 45.93 | 45.93 | 44.00 | 44.01 |
| Clock tree and gates | 2.82 | 2.75 | 2.59 | 2.53 |
| Flops | 3.71 | 3.71 | 3.41 | 3.41 |
| Other logic | 3.04 | 3.07 | 2.79 | 2.82 |
| Standard cells (goal 10.0 and 9.2 at most) | **9.57** | 9.53 | **8.79** | 8.76 |
| Total | 55.49 | 55.46 | 52.79 | 52.77 |

By unit at 1.2 GHz, flops with their share of the tree and gates
(`make power-table`, which traces every flop's clock pin through the tree).
The routed netlist names the other logic cells by number, so their power
is not split by unit.

| Unit | Flops | Behind a gate | 2.4, mW | 2.3, mW |
|---|---|---|---|---|
| `u_engine` | 6,121 | 5,771 | 1.90 | 1.90 |
| `u_lookup` | 1,116 | 1,024 | 2.12 | 2.12 |
| `u_intake` | 1,345 | 1,317 | 1.03 | 1.03 |
| `u_allocator` | 1,530 | 1,504 | 0.85 | 0.85 |
| `u_ahb` | 397 | 352 | 0.10 | 0.10 |
| spare flops | 88 | 0 | 0.29 | 0.30 |
| other logic | | | 3.04 | 3.07 |

## Targets and results

Figures come from run S22. Where the grades differ, both are given. SRAM
timing, power and drop rest on the macros' typical-only views and are
estimates.

| Target | Limit | 1,200 MHz (833 ps) | 1,100 MHz (909 ps) |
|---|---|---|---|
| `core_clk` setup at SS (func) | 30 ps uncertainty, 5% OCV | +30.5 ps | +106.5 ps |
| Hold at FF (both modes) | 8 ps uncertainty | +11.7 ps | +11.7 ps |
| Scan shift (10 ns) | met | shift setup +4.72 ns at SS | same layout |
| Churn interval (delete and install pair, full table, `bench_churn_interval_cycles`) | 16 cycles at most | 11.43 cycles | 11.08 cycles |
| Standard-cell power on the workload (`stdcell_power_mw`) | 10.0 mW and 9.2 mW at most | 9.57 mW | 8.79 mW |
| Standard cell area (`cell_area_um2`) | 7,520 um2 at most | 7,423.4 um2 | same layout |
| Power on the workload | reported | 55.49 mW (SRAMs 45.93 mW) | 52.79 mW |
| Lookup latency | 5 cycles at most | 4 cycles | 4 cycles |
| Lookups per 1,000 cycles | 1,000 at least | 1,000 | 1,000 |
| Lookups per microsecond | 1,200 at least (speed grade) | 1,200.5 | 1,100 |
| Install interval x contexts, worst of 1-, 2- and 4-unit templates, lookups in three cycles of four | 32 at most | 4.08 x 6 = 24.48 | 4.04 x 6 = 24.24 |
| First BUCKET_FULL (one draw of the bench's random stream, see the specification, section Capacity) | reported | 493 templates | 411 templates |
| Static IR drop per rail | 2.5% | 1.89% (estimate) | 1.79% |
| SLVT share | 25% of cells at most | 5.01% | same layout |
| 256x256 macro in netlist or layout | none | none | none |
| Outline (`die_area_um2` goal) | 25,200 um2 at most, east edge long, aspect 1.25 | core 138.024 x 172.53 um, die 142.344 x 176.85 um (25,173.5 um2) | same layout |
| Utilization (floorplan check, taps left out) | 54% to 67% | 63.6% | same layout |
| Cells | about 50,000 | 37,633 synthesized; 44,675 placed, of which 792 spare cells | same layout |
| Clock gates, tree buffers, hold buffers | reported | 131 gates (44 spare gates apart), 1,182 tree buffers, 2,177 hold buffers | same layout |
| Hold buffers by the project's count (`make hold-budget`) | 430 on SRAM inputs, 3,000 in all | 97, 2,177 | same layout |
| SRAM clock pins (`make sram-windows`) | within their windows at SS and FF | all seven, 1.6 ps or more inside | same layout |
| Clock skew, `core_clk` | 40 ps at every corner | 27.0 ps at SS, 23.6 ps at TT, 22.9 ps at FF | same layout |
| Clock insertion delay, `core_clk` at SS | 250 ps | 224.3 ps (211.0 to 238.0 ps) | same layout |
| Clock path slew, every tree pin, every corner | 60 ps (constraints) | 49.4 ps at SS | same layout |
| M7 for the top level | a third of the tracks | 896 of 2,224 (40.3%), open in the abstract | same layout |
| Timing model against flat timing at the ports | 10 ps | within 0.5 ps at every corner | |
| Spare cells | 44 groups, every site within 26 um of a group | 792 in 44 groups, farthest site 23.27 um | same layout |
| Coverage (lines, branches) | 90% | 99.9%, 98.0% | |
| Mutants caught (all, control) | 85%, 70% | 86.7%, 85%; survivors 8 and 30 proved equivalent, 90 equivalent under the interface's reset and clock rules, 29 caught by an engine invariant, 31, 95 and 104 caught by order tests placed in each context (`runs/mutant_proofs.rst`) | |
| Engine gates open on every write; intake and control port equal to release 2.1; with `scan_en` at 0 | proved | proved (`make gating-proofs`, in CI) | |
| Error counters hold, step by one, saturate or clear | proved | proved by induction (`make counter-proof`, in CI) | |
| DRC, LVS, routing | clean | clean: 0 violations; 64,957 markers of 13 stock rules in the 54 sampled windows, among them the `LIG.LISD.S.7` markers of lone tie cells (each kit tie cell gives 4 on its own, `make tie-cell-markers`) | same layout |
| ID register | 0x4F485402 (revision 2) | read by the bench on RTL and both netlists | same |

Against release 2.3 (run S20). Hold buffers by the project's count on the
routed netlist (`make hold-budget`), each buffer in the first class of the
endpoints it serves; slack by path class from `scripts/path_classes` on
the sign-off parasitics (func, 833 ps).

| Figure | 2.4 (S22) | 2.3 (S20) | Change |
|---|---|---|---|
| Standard cell area | 7,423.4 um2 | 7,566.95 um2 | -143.5 um2 (-1.9%) |
| Hold buffers, all | 2,177 (175.8 um2) | 3,684 (312.1 um2) | -1,507 |
| Hold buffers on SRAM inputs | 97 | 1,970 | -1,873 |
| Hold buffers on scan inputs | 896 | 864 | +32 |
| Hold buffers on port paths | 556 | 491 | +65 |
| Hold buffers on other registers | 627 | 358 | +269 |
| Hold buffers on crossings | 1 | 1 | 0 |
| Cells placed | 44,675 | 46,127 | -1,452 |
| Setup at SS, port class (worst path of the block, `install_cmd_last` to `u_intake.word_last`) | +30.5 ps | +21.2 ps | +9.3 ps |
| Setup at SS, SRAM read paths | +36.2 ps | +35.2 ps | +1.0 ps |
| Setup at SS, hash | +38.3 ps | +39.5 ps | -1.2 ps |
| Setup at SS, port registers into SRAM pins | +88.6 ps | +109.1 ps | -20.5 ps |
| Setup at SS, other registers into SRAM pins | +234.2 ps | +273.8 ps | -39.6 ps |
| Setup at 909 ps | +106.5 ps | +97.2 ps | +9.3 ps |
| Hold at FF, scan class (worst path of the block) | +11.7 ps | +13.9 ps | -2.2 ps |
| Hold at FF, port class | +15.3 ps | +15.1 ps | +0.2 ps |
| Hold at FF, other registers | +18.0 ps | +19.2 ps | -1.2 ps |
| Hold at FF, into SRAM pins | +19.2 ps | +20.6 ps | -1.4 ps |
| SRAM clock pins from the register mean at SS | -81.4 to -49.6 ps | -18.7 to +14.8 ps | |
| SRAM clock pins from the register mean at FF | -45.1 to -26.0 ps | -4.2 to +16.1 ps | |
| Standard-cell power at 1.2 GHz, 1.1 GHz | 9.57 mW, 8.79 mW | 9.53 mW, 8.76 mW | +0.4% |
| Power at 1.2 GHz, 1.1 GHz | 55.49 mW, 52.79 mW | 55.46 mW, 52.77 mW | +0.05% |
| `core_clk` insertion delay at SS (mean) | 224.3 ps | 220.8 ps | +3.5 ps |
| `core_clk` skew at SS, TT, FF | 27.0, 23.6, 22.9 ps | 25.3, 22.2, 23.3 ps | +1.7 ps at SS |
| Port register skew at SS | 13.7 ps | 13.5 ps | +0.2 ps |
| Worst clock path pin slew at SS | 49.4 ps (store bank 1's repeater) | 53.2 ps | -3.8 ps |
| Tree buffers (with the SRAM hooks' copies, chains and repeaters) | 1,182 | 1,172 | +10 |
| SLVT share | 5.01% | 4.08% | +0.93 points |
| Utilization (floorplan check) | 63.6% | 64.2% | -0.6 points |
| Static IR drop (worst rail) | 1.89% | 1.88% | +0.01 points |
| Wire length | 421,063 um | 421,614 um | -0.1% |

## Using the repository

| Command | What it does |
|---|---|
| `make -j2 ci` | the test command: lock, design and bench of both configurations, coverage and mutants of the speed grade's, the four-state run with its two bad cases (an unreset output, an unreset gate enable), the command order testbench and its faulty copies, the error counter proof and its bad case, the clock gating proofs and their bad cases; synthesis, netlist checks, placement through global placement at 833 ps on the compact outline with its checks and the floorplan check's failing case, the equivalence proof of the placed netlist, the early sign-off check and the floorplan check |
| `make signoff` | rebuilds every stage from a clean checkout to GDS and views, signs the layout off with both configurations in both modes at SS, TT and FF, and runs the project's own checks |
| `make bench` | lock, design and bench of both configurations on the RTL |
| `make views` | GDS, LEF abstract (M7 bands open, supply pins on M8 and M9), Liberty per corner, netlists with and without physical cells, SPEF per corner and a stand-alone SDC per mode, under `build/views/` |
| `make views-check views-compare` | reads every view back in the tool that uses it, and compares the timing model with flat timing at the ports |
| `make spares-check` | checks the spare cells of the final layout against their plan in `flow/spare_cells.cfg` |
| `make sram-windows hold-budget` | the SRAM clock pins of the final layout against their windows in `flow/sram_clock.cfg`, and the hold buffers by class against `flow/hold_buffer_budget.cfg` (both in `make signoff`; `make sram-windows-bad hold-budget-bad` must fail) |
| `scripts/sram_windows DEF` | every path into and out of the SRAMs at SS and FF with and without its hold buffers, the clock arrivals around each macro, its window and the buffers that each clock offset would leave (run W1) |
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
| `doc/release_notes.rst` | what releases 2.4, 2.3, 2.2, 2.1, 2.0, 1.2, 1.1 and 1.0 contain, what is signed off and what stays open |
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
