Release 2.4 runs: hold recovery at the SRAM inputs
==================================================

Release 2.4 is release 2.3 with the clock arrivals of the seven SRAMs
designed, so that their inputs need fewer hold buffers (Pinner-OHT
specification, sections Clock tree and SRAM hold budget). The RTL,
the synthesized netlist, the floorplan and the placement settings are
those of release 2.3; the clock tree stage and everything after it
changed. W1 is the measurement of release 2.3's routed layout, T12 to T15
the trials in the working build folder on 8 threads, P1 and P2 the same
netlist on two more placements, S22 the first whole ``make signoff
SIGNOFF_ARGS=--record`` of release 2.4, S23 the release run, and C21 CI
in a clean clone.

Trials are judged on the routed layout with the ECO stage's own
extraction (one SPEF for both corners, as ``flow/eco.tcl`` writes it):
the setup and hold figures are the ECO stage's reading, the SRAM clock
offsets come from ``scripts/check_sram_windows`` on that SPEF, and the
hold buffer counts from ``scripts/hold_buffers.py`` on the routed
netlist.

W1: release 2.3 measured
------------------------

``scripts/sram_windows`` on run S20's routed layout and sign-off
parasitics (release 2.3, commit ``c2a93f9``), mode ``func`` at 833 ps, one
session at SS and one at FF. The sessions took 85 s each for the SRAM
paths and 6.5 minutes with the launch registers' own paths. For each of
the 774 SRAM inputs it reads the worst hold path at FF and the worst
setup path at SS, each with and without the cell delay of the ``hold*``
buffers on it (bare), and the launch register.

Where the buffers sit (worst hold path of each pin; the project's count
by class gives 1,970 on these pins)::

    macro           kind            pins  buffers  hold  bare min  bare max  setup  bare
    bucket bank 0   engine address     8        8  27.0       3.7       8.0  509.9  571.6
    bucket bank 0   write data        64       93  24.4     -19.0      66.7  380.0  380.0
    bucket bank 1   write data        64       95  22.3     -19.2      38.2  459.0  466.2
    refcount        write data        64      221  22.4     -23.2     -13.8  408.8  560.2
    refcount        ce_in, we_in       2        8  25.7     -24.5     -24.3  431.4  593.4
    store bank 0    lookup address     8        2  36.1      20.7      78.7  147.0  147.0
    store bank 0    we_in              1        0  57.3      57.3      57.3  116.0  116.0
    store bank 0    write data       128      410  33.8     -30.8      76.9  312.9  312.9
    store bank 1    lookup address     8        3  30.3      18.0      52.7  127.4  127.4
    store bank 1    write data       128      433  29.1     -32.2      57.2  367.8  367.8
    store bank 2    lookup address     8        0  51.4      51.4      99.5  125.9  125.9
    store bank 2    ce_in              1        0  71.0      71.0      71.0  109.1  109.1
    store bank 2    write data       128      194  29.8     -12.4      99.4  273.8  273.8
    store bank 3    write data       128      466  28.6     -30.9      40.5  386.6  429.3
    all pins                         774    1,964   (write data 1,912, addresses 37,
                                                     ce_in 7, we_in 8)

Write data takes 97% of the SRAM class. Every pin that carries a buffer
had more hold than the 15 ps margin needs once routed (22 ps or more),
since the repair reads placement and global-route wires. The store
addresses come from the lookup port registers with +125.9 to +147.0 ps
of setup at SS, and store bank 0's ``we_in`` with +116.0 ps; the +34 to
+43 ps of DR-1 were runs S6 and T2 of release 1.0 and no longer hold.

Clock arrivals against the register mean (mean of late and early at the
corner; SS mean 220.8 ps, FF mean 136.0 ps)::

    macro           clock pin SS  FF     writers SS  FF    capture SS  FF   hook
    bucket bank 0        -17.8  -3.0       -4.2  -1.1        -2.4  -0.1    -1.5
    bucket bank 1        -18.7  -4.2       +3.9  +3.3        -2.4  -0.1    -5.8
    refcount              +0.1  +6.4       -1.9  +1.3        -1.5  +1.7    +6.2
    store bank 0         +14.8 +16.1       +3.2  +0.2        +1.2  +1.5   +23.5
    store bank 1          +6.4  +9.4       +2.8  +0.0        -0.4  -0.2    +7.7
    store bank 2         -17.3  -1.0       +3.1  +0.1        -1.0  -0.5    -2.6
    store bank 3          +5.8  +8.8       +2.8  -0.0        -1.0  -1.1    +6.2

Writers are the write data registers; the hook column is the finish
hook's note after repair, the mean of the slow corner's late and the fast
corner's early arrival on placement wires. Its reading and the routed
ones differ by up to 10 ps for the same pin (store bank 0: +23.5 against
+14.8 and +16.1), and the SS and FF readings of one pin by up to 16 ps
(store bank 2: -17.3 and -1.0), since the pins' SS to FF ratios (1.51
to 1.57) differ from the registers' (1.62).

The launch groups leave no room: the write data registers' own fan-in
has 16.4 to 23.6 ps of hold at FF, 1 to 9 ps above the margin, so a lag
of those registers moves the buffers from the SRAM pins to the registers'
inputs. The table of lags that the session prints leaves the write data
of every macro within 10% of its count.

T12: the hook to a provisional target
-------------------------------------

The hook climbed each macro's free branch to the level that reached a
provisional target of -30 ps at FF (its own reading), with the copy size
and up to two tree buffers at the pin end as the fine delay. All seven
macros left their leaves for levels 4 to 6 of 8 or 9. Routed::

    SRAM buffers 81, all hold buffers 1,967, standard cells 7,428.5 um2
    setup +26.9 ps, hold +12.7 ps (ECO stage)
    SRAM clock pins -27.9 to -45.5 ps at FF, -55.3 to -82.4 ps at SS

Against the hook's own reading after repair, the routed FF offsets came
out 3.2 to 10.6 ps earlier (mean 6.2 ps) and the SS offsets 1.1 to 6.6 ps
later (mean 2.9 ps); these are the shifts of the settings. The lead at SS
is 1.80 to 1.98 times the lead at FF on these branches. Two macros missed
the target by 5 and 9 ps: the trials that hit it broke the 50 ps slew aim
on the long wire from an upper level to the pin.

T13: windows and repeater sizes
-------------------------------

Windows and targets from W1 and T12 (specification, section SRAM hold
budget), the shifts, and the repeater's size as a further fine delay. T12
ran on a provisional target before any window was set; the windows, the
targets and the SRAM class aim went into the settings from T13 on, and
into the specification before S22::

    SRAM buffers 81, all hold buffers 1,821, standard cells 7,402.5 um2
    setup +18.9 ps, hold +14.0 ps
    window check: PASS

Setup fell under release 2.3's +21.2 ps: the class table put the
refcount read paths into the count update at +19.2 ps. Leading the macro
gave them 55 ps at SS, and the repair, which no longer had to speed them
up, left them on their slower cells.

T14: the refcount leads further
-------------------------------

The refcount's windows moved 12 ps earlier (target -43 ps at FF)::

    SRAM buffers 77, all hold buffers 2,095, standard cells 7,424.0 um2
    setup +17.5 ps, hold +13.3 ps
    window check: PASS

The refcount read paths rose to +27.9 ps, and a template hash path of the
rehash unit (``mix_value[25]`` into ``hash[14]``, +18.6 ps) became the
worst. With a 10 ps setup margin the repair leaves any path at 10 ps on
global-route wires, and T13 and T14 read up to 8 ps worse routed. The
setup margin was the cause, not the clocks.

T15: setup margin 20 ps
-----------------------

``SETUP_SLACK_MARGIN`` 20 in place of 10, nothing else. Two runs at 20
and 30 ps in copies of the build folder were stopped in placement: the
copies' input stamps named other paths, so they placed the netlist again
with the margin in the placement repair too. T15 ran in the working
folder from the clock tree on::

    SRAM buffers 97, all hold buffers 2,177, standard cells 7,423.4 um2
    setup +30.3 ps, hold +13.1 ps
    window check: PASS, every macro 2.7 ps or more inside its windows

The area equals T14's. Of the other classes, scan took 896 (864 in S20),
port 556 (491) and other 627 (358). The template registers of the
contexts and the intake slices that feed them, where most of the other
class sits, are clocked within 2 ps of where S20 clocked them at FF; the
class follows the repair's reading of paths near the margin rather than
the tree, and no cause was found to fix. W1's measurement run again on
T15 reads 97 buffers on the SRAM worst hold paths and leaves the launch
groups without a gain again.

P1 and P2: two more placements
------------------------------

The netlist and settings of T15 on a placement density of 0.60 (P1) and
0.64 (P2) in place of 0.62, each from global placement to GDS in a
worktree of its own on 4 threads::

    run  SRAM  all    cells um2  setup  hold   SRAM clock pins, FF      SS
    P1     84  1,574  7,388.2    +33.9  +13.6  -44.0 to -29.2   -71.9 to -53.3
    P2     88  1,778  7,392.3    +38.2  +12.4  -41.6 to -25.8   -73.0 to -46.7

Both pass the window check, and the SRAM class stays within its aim of
430. The other class varies most between placements (141 in P1, 215 in
P2, 627 in T15).

S22: the first whole sign-off
-----------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in the working build
folder on ``c0d3d2e``, 39 minutes 42 seconds. Synthesis ran again (the
input stamp of the build folder copied from release 2.3's did not match)
and wrote release 2.3's netlist byte for byte; every stage after it was rebuilt, and the clock
tree report equals T15's line for line. Both configurations gave SIGNOFF
PASS in modes ``func`` and ``shift`` at SS, TT and FF, the goals
``cell_area_um2`` (7,423.4 um2), churn and ``stdcell_power_mw`` met at
both grades, and ``make signoff: PASS``::

    SIGNOFF PASS pinner_oht_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pinner_oht: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check_sram_windows: PASS
    hold_buffers: sram 97 buffers, budget 430: within
    hold_buffers: total 2177 buffers, budget 3000: within
    make signoff: PASS

Its rows replace release 2.3's in ``signoff.csv``. The figures:

* setup +30.5 ps at 833 ps (``install_cmd_last`` into
  ``u_intake.word_last``) and +106.5 ps at 909 ps; hold +11.7 ps at FF,
  between two scan flops of the contexts' templates;
* standard cells 9.57 mW at 1.2 GHz and 8.79 mW at 1.1 GHz, all 55.49 and
  52.79 mW;
* standard cells 7,423.4 um2, 44,675 cells placed, utilization 63.6%,
  SLVT 5.01%, static drop 1.89%;
* hold buffers 2,177: SRAM 97, scan 896, port 556, other 627, crossing 1;
* ``core_clk`` insertion 224.3 ps at SS, skew 27.0, 23.6 and 22.9 ps,
  worst clock path slew 49.4 ps (store bank 1's repeater);
* SRAM clock pins at -81.4 to -49.6 ps at SS and -45.1 to -26.0 ps at FF,
  each 1.6 ps or more inside its windows (the refcount 1.6 ps from its
  late SS edge);
* the timing model within 0.5 ps of flat timing; DRC clean in the 54
  sampled windows.

The ECO stage read setup +30.3 ps, hold +13.1 ps and no slew or
capacitance miss on its own extraction of the routed layout, found
nothing to fix and copied the database through.

The class table of S22 at 833 ps (``scripts/path_classes``, matching
sign-off's worst slack to 0.0 ps) has port +30.5, sram_read +36.2, hash
+38.3, other +45.3, port_to_sram +88.6 and into_sram +234.2 ps of setup,
and scan +11.7, port +15.3, crossing +17.5, other +18.0 and into_sram
+19.2 ps of hold.

The two new checks on bad inputs, on S22's layout: ``make
sram-windows-bad`` moves store bank 0's windows and target 80 ps later,
and the window check fails with a line for that macro at SS and at FF
(``check_sram_windows: FAIL, 2 faults``). ``make hold-budget-bad`` was
written on release 2.3's counts with a budget of 100 SRAM buffers and
500 in all; on S22 the SRAM class (97) stayed within 100, so only the
total was over and the target failed for another reason. Its budget is
now 50 and 500, and both counts fail it (``hold_buffers: FAIL, 2 budget
faults``).

S23: the release run
--------------------

A clean clone of ``06264c6`` with an empty build folder, ``make signoff
THREADS=8 SIGNOFF_ARGS=--record``, 37 minutes 25 seconds. It rebuilt every
stage from synthesis and gave SIGNOFF PASS under both configurations in
modes ``func`` and ``shift`` at SS, TT and FF, with the ``cell_area_um2``,
churn and ``stdcell_power_mw`` goals met at both grades, and ``make
signoff: PASS`` with the window check and the hold buffer budget (97 and
2,177). Its synthesized netlist, DEF, routed netlist, clock tree report,
netlist views, abstract, Liberty views and constraints equal S22's byte
for byte; the GDS differs in 1,056 bytes of date stamps at the same size,
and the SPEF in its date line. Every figure of both sign-off reports
equals S22's but the RTL simulation time, and the rows that it recorded
equal the committed ``signoff.csv``.

C21 and C22: CI
---------------

CI in a clean clone of ``06264c6`` with an empty home folder (``env -i``,
``CI=true``, ``.ci/run``), beside S23 at a lower priority: passed in 11
minutes 17 seconds.

C22 is the same on ``6b049e2``, the documents of release 2.4 with the
new bad case of the hold buffer budget: passed in 11 minutes 37 seconds.
