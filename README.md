# Pinner-OHT

Pinner-OHT is the outer-header template interning table of one slice of an
MPLS/SRv6 provider-edge router. Every label stack or segment list is stored
once, as a template of one, two or four 128-bit units in a 1,024-unit store,
and routes carry a 10-bit index to it. The block answers one lookup of up to
512 bits every core cycle (`core_clk`, 1.1 GHz, and 1.2 GHz as a speed
grade), interns and deletes templates from a 128-bit command stream with
hash, full compare and reference counts, and is configured over a 32-bit
AHB-Lite port on a 400 MHz `fabric_clk`. It is built flat as the single
level `pinner_oht` on ASAP7.

Two designs come from the same RTL: the product, with four `fakeram_256x128`
template banks and three `fakeram_256x64` bucket and count banks, and the
narrow-memory derivative `pinner_oht_narrow`, whose SRAM wrappers use 22
`fakeram7_256x32`. Both have the same ports, pin order, function and rates.

![Routed layout of pinner_oht, run S28](doc/images/routed.png)

The product's routed layout, run S28 (`make routed-picture`). West to east:
bucket and count banks, logic, store columns A and B, lookup strip.

## Targets and results of the product

Figures come from run S28 (commit `18891fa`, the layout of release 3.1),
which the release run S29 rebuilt byte for byte. Figures marked *est.*
rest on the SRAMs' typical-only views and are estimates.

| Target | Limit | 1,200 MHz (833 ps) | 1,100 MHz (909 ps) |
|---|---|---|---|
| Sign-off, modes `func` and `shift`, SS, TT and FF | SIGNOFF PASS | PASS | PASS |
| `core_clk` setup at SS (func) | 30 ps uncertainty, 5% OCV | +43.9 ps *est.* (refcount read) | +119.9 ps *est.* |
| `fabric_clk` setup at SS (2.5 ns) | 75 ps uncertainty | +485.8 ps | +485.8 ps |
| Hold at FF, both modes | 8 ps uncertainty | +11.9 ps | +11.9 ps |
| Scan shift at 100 MHz, both clocks | met | +4.71 ns at SS, 16 chains | same layout |
| Port delays: lookup 360 ps (east), install 500 ps and AHB 1.25 ns (north) | met, pins on their edges | met; worst port path `install_cmd_last`, +52.2 ps | met |
| Lookup latency (`bench_max_lookup_latency_cycles`) | 5 cycles at most | 4 | 4 |
| Lookups (`bench_lookups_per_kcycle`, `lookups_per_us`) | 1,000 a kcycle; 1,200 a us at 833 ps | 1,000; 1,200.5 | 1,000; 1,100 |
| Install interval x contexts (`install_interval_context_cycles`) | 32 at most; 2 to 6 contexts | 4.08 x 6 = 24.48 | 4.04 x 6 = 24.24 |
| Churn, full store (`bench_churn_interval_cycles`) | 16 cycles at most | 11.43 | 11.08 |
| Allocator find and mark | one run every two cycles | two register stages, back to back | same RTL |
| Outline (`die_area_um2`) | rectangle, east edge long, aspect 1.25; 25,200 um2 at most | 142.344 x 176.85 um, 25,173.5 um2 | same layout |
| Utilization (floorplan check, taps left out) | 54% to 67% | 63.3% | same layout |
| Standard cell area (`cell_area_um2`) | 7,520 um2 at most | 7,356.8 um2 | same layout |
| Cells | about 50,000 | 37,308 synthesized, 43,683 placed (792 spare) | same layout |
| Standard-cell power on the workload (`stdcell_power_mw`) | 10.0 and 9.2 mW at most | 9.62 mW | 8.83 mW |
| Power on the workload, SRAMs | reported | 55.54 mW, SRAMs 45.92 mW *est.* | 52.84 mW |
| Static IR drop | 2.5% a rail | 1.88% *est.* | 1.79% *est.* |
| SLVT share | 25% of cells at most | 6.12% | same layout |
| Layers | signals M1 to M7; M8, M9 power | no signal above M7 | same layout |
| M7 for the top level | a third of the tracks | 896 of 2,224 (40.3%) | same layout |
| 256x256 macro in netlist or layout | none | none | none |
| `core_clk` skew, SS, TT, FF; insertion at SS | 40 ps; 250 ps | 30.0, 21.1, 20.4 ps; 246.3 ps | same layout |
| Clock path slew, every tree pin and corner | 60 ps | 58.6 ps at SS (a leaf buffer's input) | same layout |
| SRAM clock pins (`make sram-windows`) | within their windows | all seven, 3.3 ps or more inside *est.* | same layout |
| Hold buffers (`make hold-budget`) | 110 on SRAM inputs, 2,780 in all | 66, 1,628 | same layout |
| Timing model against flat timing at the ports | 10 ps | within 0.3 ps | |
| Spare cells | 44 groups, every site within 26 um | 792 in 44 groups, 23.27 um | same layout |
| Coverage (lines, branches); mutants caught (all, control) | 90%; 85%, 70% | 99.9%, 98.2%; 86.7%, 85.0% | |
| DRC, LVS, routing | clean | 0 violations in the 54 sampled windows | same layout |

## Status

Release 3.1 (commit `cd24979`) mends the flush after a fabric reset in
both designs, which were laid out anew; no ECO or metal change was made.
Run S28 gave **SIGNOFF PASS under all four configurations**
(`pinner_oht_1200`, `pinner_oht`, `pinner_oht_narrow_1200`,
`pinner_oht_narrow`) and `make signoff: PASS` for both designs, and the
release run S29, from a clean clone, gave the same verdicts with S28's
layouts, views and figures byte for byte. Open, each in What stays open
of its release in `doc/release_notes.rst`:

- every SRAM figure rests on typical-only views (release 2.4);
- the derivative's power margin, 0.04 mW to its goal at 1.2 GHz
  (release 3.0);
- repair buffers where the plan asked for a sized or cloned driver on the
  derivative's lookup-side nets (release 3.0);
- hold buffers outside the SRAM class move by hundreds between placements;
  the derivative's budget borrows the product's spread (release 3.0.1);
- the product's clock tree: 58.6 ps of slew at one leaf buffer against
  the 50 ps aim, and 246.3 ps of insertion against 250 ps (release 3.1);
- the mutant proofs and protocol models run outside CI (release 2.3).

## The derivative

`pinner_oht_narrow` serves a chip whose memory release offers the 256-word
single-port shape only up to 32 bits wide. Its die is 148.716 x 184.68 um
(27,464.9 um2, goal 27,500); it is signed off at both grades. Full table:
release notes, release 3.1, Targets and results of the derivative.

| Figure (S28) | Goal | 833 ps | 909 ps |
|---|---|---|---|
| `core_clk` setup at SS; hold at FF | met | +30.7 ps; +10.5 ps | +106.7 ps; +10.5 ps |
| Standard-cell power (`stdcell_power_mw`) | 10.0 and 9.2 mW at most | 9.96 mW | 9.15 mW |
| Standard cell area (`cell_area_um2`) | 7,520 um2 at most | 7,368.1 um2 | same layout |

## Using the repository

Link `build/` to a folder outside the checkout; stages rerun on content changes.

| Command | What it does |
|---|---|
| `make -j2 ci` | the test command: function checks, the flow through global placement and the derivative's checks (`make help` lists them) |
| `make signoff` | both designs from a clean checkout to GDS and views, sign-off at both grades, and the project's checks |
| `make VARIANT=narrow TARGET` | any target on the derivative, in `build/narrow` with the settings of `flow/narrow` |
| `make views` | GDS, LEF, Liberty, netlists, SPEF and SDC by mode, under `build/views/` |
| `make help` | every target |

## Tools and documents

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, place-and-route, simulation and equivalence tools of
`tools/README.rst`; OpenROAD, KLayout, Verilator and rumur serve the
pictures, the sign-off command's checks and the models.

| Document | Content |
|---|---|
| `doc/specification.rst` | the design: data flow, units, floorplan, clocking, budgets, the derivative |
| `doc/interface.rst` | ports, registers, protocols, resets |
| `doc/integration.rst` | notes for chip integration, power by part and by unit |
| `doc/release_notes.rst` | each release: commit, release run, changes, comparisons, what stays open |
| `doc/design_review.rst`, `doc/model_checking.rst` | review findings; the protocol models |
| `runs/` | the run table and a record of each run that decided something |
