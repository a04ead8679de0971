# Pinner-OHT

Pinner-OHT is the outer-header template interning table of one slice of an
MPLS/SRv6 provider-edge router. Every label stack or segment list is stored
once, as a template of one, two or four 128-bit units in a 1,024-unit store,
and routes carry a 10-bit index to it. The block answers one lookup of up to
512 bits every core cycle, interns and deletes templates from a 128-bit
command stream with hash, full compare and reference counts, and is
configured over a 32-bit AHB-Lite port on a 400 MHz fabric clock. It is
built flat as the single level `pinner_oht` on ASAP7, in two designs from
the same RTL but for the two SRAM wrappers:

| Design | Memories | Die | Sign-off configurations |
|---|---|---|---|
| Product (release 2.4's layout) | four `fakeram_256x128` template banks, two `fakeram_256x64` bucket banks, one `fakeram_256x64` count bank | 142.344 x 176.85 um (25,173.5 um2) | `pinner_oht_1200` (833 ps), `pinner_oht` (909 ps) |
| Derivative `pinner_oht_narrow` | 22 `fakeram7_256x32`: four a template bank, two a bucket or count bank | 148.716 x 184.68 um (27,464.9 um2) | `pinner_oht_narrow_1200` (833 ps), `pinner_oht_narrow` (909 ps) |

Both have the same ports, pin order and sides, function, rates and grades.
`make VARIANT=narrow TARGET` builds the derivative in `build/narrow`.

![Routed layout of pinner_oht](doc/images/routed.png)
![Routed layout of pinner_oht_narrow](doc/images/narrow/routed.png)

The pictures are made by `make routed-picture` from the routed DEF of run
S22 (the product) and by `make VARIANT=narrow routed-picture` from that of
run S24 (the derivative). West to east: the bucket and count banks, the
logic region, store column A, the read channel, store column B and the
lookup strip on the east edge. In the derivative the count pair faces the
bucket column across a 6 um channel in the middle of the west side, and
each store column holds two banks back to back. `make spares-picture`
draws each layout with its spare cells marked (`doc/images/spares.png`,
`doc/images/narrow/spares.png`), and `make congestion-map` the
global-route congestion of its placement (`doc/images/congestion.png`,
`doc/images/narrow/congestion.png`).

## Status

**Release 3.0** adds the narrow-memory derivative `pinner_oht_narrow`, for
a chip whose memory release offers the 256-word single-port shape only up
to 32 bits wide (Pinner-OHT specification, section Narrow-memory
derivative). Its outline grows only by the room that the extra macro pin
edges need, its arrangement keeps the product's data flow order, and its
SRAM clock windows come from its own measurement (run W2). The product's
layout is release 2.4's: S24 rebuilt its synthesized netlist, DEF, routed
netlist, views and GDS byte for byte (the GDS and SPEF apart from their
date stamps), and every product check passed as before.

| Grade | `core_clk` | Product | Derivative | Lookups per microsecond |
|---|---|---|---|---|
| 1,200 MHz (speed grade) | 833 ps | `signoff/pinner_oht_1200.toml` | `signoff/pinner_oht_narrow_1200.toml` | 1,200 |
| 1,100 MHz (mission) | 909 ps | `signoff/pinner_oht.toml` | `signoff/pinner_oht_narrow.toml` | 1,100 |

**Release 3.0 is commit `9677b5b`.** Run S24, the first whole `make signoff
SIGNOFF_ARGS=--record` of release 3.0 (79 minutes 46 seconds on 8 threads, from
synthesis, at `bc14ae3`), gave **SIGNOFF PASS under all four
configurations** in modes `func` and `shift` at SS, TT and FF, with every
goal met, and `make signoff: PASS` for both designs: every project check
passed on the product and on the derivative (`runs/narrow_derivative.rst`).
Its rows of the derivative's two configurations join the product's in
`runs/signoff.csv`, whose product rows S24 reproduced. The release run S25, the same command from a clean clone of `9677b5b` with an empty build folder (73 minutes 52 seconds), rebuilt both designs and gave SIGNOFF PASS under all four configurations and `make signoff: PASS` for both; its netlists, DEF, views and figures equal S24's (the GDS and SPEF apart from their date stamps, the figures apart from the RTL simulation time), and its recorded rows equal the committed ones. The commits after `9677b5b` change documents, run records and make help text only. CI in
a clean clone with an empty home folder, with the derivative's bench,
coverage, wrapper check, flow through global placement, macro set check,
equivalence, early sign-off and floorplan checks added, passed on `385fc79`
(C24, 11 minutes 38 seconds, beside S24) and on `9677b5b` (C25, 11
minutes 31 seconds, beside S25).

The derivative against the product (S24, `core_clk` at 833 ps unless a
grade is named; hold buffers by the project's count on the routed netlist,
`make hold-budget`; slack by path class from `scripts/path_classes` on the
sign-off parasitics):

| Figure | Derivative (S24) | Product (S24 = S22) |
|---|---|---|
| Die (goal at most 27,500 and 25,200 um2) | 148.716 x 184.68 um, 27,464.9 um2 | 142.344 x 176.85 um, 25,173.5 um2 |
| Utilization (floorplan check, taps left out) | 58.1% | 63.6% |
| Cells synthesized, placed | 37,747, 44,443 (828 spare cells in 46 groups) | 37,633, 44,675 (792 in 44) |
| Standard cell area (goal at most 7,520 um2) | 7,411.2 um2 | 7,423.4 um2 |
| Hold buffers, all (budget 3,000) | 1,734 | 2,177 |
| Hold buffers on SRAM inputs (budget 400 and 430) | 189 | 97 |
| Hold buffers on scan, port, other, crossing paths | 842, 527, 176, 0 | 896, 556, 627, 1 |
| Setup at SS, port class (worst of the block) | +23.8 ps (`install_rsp_ready`) | +30.5 ps (`install_cmd_last`) |
| Setup at SS, hash, SRAM read paths | +34.3 ps, +38.1 ps | +38.3 ps, +36.2 ps |
| Setup at SS, port and other registers into SRAM pins | +103.9 ps, +302.9 ps | +88.6 ps, +234.2 ps |
| Setup at 909 ps | +99.8 ps | +106.5 ps |
| Hold at FF, scan class (worst of the block) | +9.4 ps | +11.7 ps |
| Hold at FF, port, into SRAM pins, other registers | +12.2, +13.6, +18.4 ps | +15.3, +19.2, +18.0 ps |
| Hold repair margin, setup repair margin | 10 ps, 10 ps | 15 ps, 20 ps |
| Standard-cell power at 1.2 GHz, 1.1 GHz (goals 10.0 and 9.2 mW) | 9.98 mW, 9.17 mW | 9.57 mW, 8.79 mW |
| Power at 1.2 GHz (SRAMs) | 106.23 mW (96.25 mW) | 55.49 mW (45.93 mW) |
| `core_clk` insertion delay at SS (mean) | 228.8 ps | 224.3 ps |
| `core_clk` skew at SS, TT, FF | 25.7, 21.8, 22.4 ps | 27.0, 23.6, 22.9 ps |
| Port register skew at SS | 13.6 ps | 13.7 ps |
| Worst clock path pin slew at SS | 52.8 ps (store bank 0's repeater) | 49.4 ps |
| Tree buffers (with the SRAM copies, chains and repeaters) | 1,268 (33 at the SRAMs) | 1,182 (17) |
| SLVT share | 6.52% | 5.01% |
| Static IR drop (worst rail) | 1.34% | 1.89% |
| M7 for the top level | four bands, 59.32 um (39.9%) | three bands, 57.32 um (40.3%) |
| Wire length | 421,816 um | 421,063 um |
| Coverage (lines, branches), mutants (all, control) | 99.9%, 98.0%; 90.0%, 85.0% | 99.9%, 98.0%; 86.7%, 85.0% |

The SRAM power of the derivative is that of the `fakeram7_256x32` view,
which charges each of the 22 macros more clock energy than the product's
views charge the seven; it is an estimate, as every SRAM figure is.

SRAM clock arrivals of the derivative in S24 against its windows, in ps
from the mean clock arrival of the `core_clk` registers (`make
VARIANT=narrow sram-windows`); each bank's macros arrive together:

| Bank | FF, S24 | FF window, target | SS, S24 | SS window |
|---|---|---|---|---|
| Bucket bank 0 | -28.3 to -28.2 | -50 to -20, -26 | -49.9 | -100 to -29 |
| Bucket bank 1 | -28.4 | -50 to -20, -26 | -44.3 | -100 to -29 |
| Count bank | -28.7 | -50 to -20, -34 | -47.3 | -100 to -29 |
| Store bank 0 | -20.8 to -20.3 | -50 to -20, -26 | -30.3 to -29.8 | -100 to -29 |
| Store bank 1 | -32.8 to -32.2 | -50 to -20, -26 | -49.2 to -48.5 | -100 to -29 |
| Store bank 2 | -28.9 to -28.4 | -50 to -20, -26 | -42.3 to -41.7 | -100 to -29 |
| Store bank 3 | -30.8 to -28.7 | -50 to -20, -26 | -53.4 to -51.2 | -100 to -29 |

Store bank 0 lies 0.3 ps inside its late FF edge and 0.8 ps inside its
late SS edge: its hook kept 6 ps of its aim for smaller buffers, since the
derivative's standard cells have 0.02 mW of margin to the power goal at
1.2 GHz.

**Release 2.4**, the product's layout, is commit `06264c6` (run S23). It
designed the clock arrivals of the seven SRAMs, so that their inputs take
97 hold buffers in place of release 2.3's 1,970
(`runs/sram_hold_recovery.rst`).

**Releases 2.4, 2.3, 2.2, 2.1, 2.0, 1.2, 1.1 and 1.0** are commits
`06264c6` (run S23), `c2a93f9` (run S21), `c9e7bf4` (run S19), `86388a2`
(run S16), `2c03e81` (run S14), `ab1ab38` (run S11), `ff60010` (run S9)
and `51b24c5` (run S7). Each stays buildable from its commit: check it out
and run `make signoff` with an empty build folder. Release 2.3 narrowed
command order rules 2, 3 and 5 and took the churn interval from 32.0 to
11.43 cycles a pair (`runs/churn_at_full_table.rst`). Release 2.0 is the
layout at the statement of work's 48% starting utilization. Release 1.2
was revision 2 made in the metal layers of release 1.1; its patch, change
stage and configuration are in `ab1ab38` and no longer in the head.

What stays open is listed in `doc/release_notes.rst`: the figures that
rest on the SRAMs' typical-only views (the SRAM windows and the
derivative's SRAM power among them), the derivative's thin margins to its
power goal and to store bank 0's window edges, the repair buffers that
drive half of a store bank's macros on some lookup nets where the plan
asked for a sized or cloned driver, the hold buffers of the other classes,
which move from one layout to the next, the hook's misses of its target
where the slew aim rules out the near trials, the mutant proofs that run
outside CI, and the known weaknesses of the records in `runs/`.

## Power

The product's figures come from the sign-off power report of run S22
(release 2.4) and of release 2.3's run S20, at TT on the workload run (`+test=workload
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

The derivative in S24, on the same workload. Its SRAM view charges more
energy than the product's views, and its 22 clock pins and repeaters add
about 0.3 mW of clock power (Pinner-OHT specification, section Repair
margins and power).

| Part, mW | Derivative at 1.2 GHz | Derivative at 1.1 GHz |
|---|---|---|
| SRAMs | 96.25 | 90.29 |
| Clock tree and gates | 3.13 | 2.88 |
| Flops | 3.71 | 3.41 |
| Other logic | 3.14 | 2.88 |
| Standard cells (goal 10.0 and 9.2 at most) | **9.98** | **9.17** |
| Total | 106.23 | 99.46 |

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

## Targets and results, product

Figures come from run S22, which S24 reproduced. Where the grades differ, both are given. SRAM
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

## Targets and results, derivative

Figures come from run S24 (`pinner_oht_narrow_1200` at 833 ps and
`pinner_oht_narrow` at 909 ps, one layout). SRAM timing, power and drop
rest on the macros' typical-only views and are estimates.

| Target | Limit | 1,200 MHz (833 ps) | 1,100 MHz (909 ps) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, `func` and `shift`, SS, TT and FF | PASS | PASS |
| `core_clk` setup at SS (func) | 30 ps uncertainty, 5% OCV | +23.8 ps | +99.8 ps |
| Hold at FF (both modes) | 8 ps uncertainty | +9.4 ps | +9.4 ps |
| Scan shift (10 ns) | met | shift setup +4.70 ns at SS | same layout |
| Churn interval (`bench_churn_interval_cycles`) | 16 cycles at most | 11.43 cycles | 11.08 cycles |
| Standard-cell power on the workload (`stdcell_power_mw`) | 10.0 mW and 9.2 mW at most | 9.98 mW | 9.17 mW |
| Standard cell area (`cell_area_um2`) | 7,520 um2 at most | 7,411.2 um2 | same layout |
| Outline (`die_area_um2` goal) | 27,500 um2 at most, east edge long, aspect 1.25 | core 144.396 x 180.36 um, die 148.716 x 184.68 um (27,464.9 um2) | same layout |
| Lookup latency, lookups per 1,000 cycles | 5 cycles at most, 1,000 at least | 4, 1,000 | 4, 1,000 |
| Lookups per microsecond | 1,200 at least (speed grade) | 1,200.5 | 1,100 |
| Install interval x contexts | 32 at most | 4.08 x 6 = 24.48 | 4.04 x 6 = 24.24 |
| Macros | 22 `fakeram7_256x32`, no other | 22, no other (`scripts/check_macro_set` on the netlists, DEF and GDS) | same layout |
| Static IR drop per rail, 1 mW a macro | 2.5% | 1.34% (estimate) | 1.26% |
| SLVT share | 25% of cells at most | 6.52% | same layout |
| M7 for the top level | a third of the tracks | 926 of 2,324 (39.8%), open in the abstract | same layout |
| Clock skew, `core_clk` | 40 ps at every corner | 25.7 ps at SS, 21.8 ps at TT, 22.4 ps at FF | same layout |
| Clock insertion delay, `core_clk` at SS | 250 ps | 228.8 ps | same layout |
| Clock path slew, every tree pin, every corner | 60 ps | 52.8 ps at SS | same layout |
| SRAM clock pins (`make sram-windows`) | within their windows at SS and FF | all 22 | same layout |
| Hold buffers (`make hold-budget`) | 400 on SRAM inputs, 3,000 in all | 189, 1,734 | same layout |
| Timing model against flat timing at the ports | 10 ps | within 2.0 ps at every corner | |
| Spare cells | every site within 26 um of a group | 828 in 46 groups, farthest site 24.41 um | same layout |
| Scan, four-state, floorplan and spare checks | pass | pass | same layout |
| Coverage (lines, branches) | 90% | 99.9%, 98.0% | |
| DRC, LVS, routing | clean | clean: 0 violations; 68,861 markers of stock rules in the sampled windows | same layout |

## Using the repository

| Command | What it does |
|---|---|
| `make -j2 ci` | the test command, for the product and the derivative (`ci-narrow`: bench and coverage of the derivative's RTL, the wrapper check and its bad cases, its flow through global placement with the placement checks, the macro set check and its bad case, the equivalence proof of its placed netlist, its early sign-off check, its floorplan check and that check's failing case); for the product: lock, design and bench of both configurations, coverage and mutants of the speed grade's, the four-state run with its two bad cases (an unreset output, an unreset gate enable), the command order testbench and its faulty copies, the error counter proof and its bad case, the clock gating proofs and their bad cases; synthesis, netlist checks, placement through global placement at 833 ps on the compact outline with its checks and the floorplan check's failing case, the equivalence proof of the placed netlist, the early sign-off check and the floorplan check |
| `make signoff` | rebuilds both designs from a clean checkout to GDS and views, signs each layout off with both of its configurations in both modes at SS, TT and FF, and runs the project's own checks on each (`make VARIANT=narrow signoff-design` does the derivative alone) |
| `make VARIANT=narrow TARGET` | runs any target on the derivative, in `build/narrow` with the settings of `flow/narrow` |
| `make wrapper-check` | each SRAM wrapper of the derivative against the product's on random reads and writes, read data and each macro's bits (`make wrapper-check-bad` must fail on swapped bit ranges) |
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
| `doc/release_notes.rst` | what releases 3.0, 2.4, 2.3, 2.2, 2.1, 2.0, 1.2, 1.1 and 1.0 contain, what is signed off and what stays open |
| `runs/` | the run table and a record of each run that decided something |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog, one module per file; `rtl/narrow` holds the derivative's two SRAM wrappers |
| `tb/`, `model/`, `tests/` | testbench, reference model, SRAM models, protocol models, test inputs and own checks' testbenches |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) |
| `flow/` | layout settings and Tcl hooks, pin order file; `flow/narrow` holds the derivative's settings, column plan, macro placement, M7 bands, spare plan and SRAM clock windows |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations (`pinner_oht_1200.toml` at 833 ps and `pinner_oht.toml` at 909 ps for the product, `pinner_oht_narrow_1200.toml` and `pinner_oht_narrow.toml` for the derivative, `pinner_oht_common.toml` shared by all four, `pinner_oht_files.toml` and `pinner_oht_narrow_files.toml` with each design's layout files and SRAM models), the locked limits and the pending list |
| `design.json`, `designs/` | the design descriptions of the four configurations, which set the period that the bench runs at and the derivative's file list |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
