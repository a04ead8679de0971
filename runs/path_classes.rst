Worst paths and hold buffers of S4 and S6
=========================================

This record takes the layout of sign-off run S4 (fc106a9) apart by path
class: which parts of ``pinner_oht`` limit setup at SS and hold at FF, and
which endpoints the 6,421 hold buffers of its final netlist serve. S4 is the
state before the scan restitch that this analysis proposed. Sign-off run S6
(476277c), with the restitch, is the result (section Result of the
restitch in S6). The figures come from ``scripts/path_classes`` (6306c44)
and ``scripts/hold_buffers.py`` (de6c2b5), run on copies of each run's
final DEF, final netlist and sign-off parasitics, and for S4 from a scratch
repair session on its clock tree database that is not kept in the
repository.

Running the scripts
-------------------

``scripts/path_classes`` starts one openroad session of
``scripts/path_classes.tcl`` for each mode and corner that a table needs, on
the final DEF, the sign-off parasitics of that corner and the mode's
constraints. The session reads the run-time platform's Liberty and LEF, the
clock gates' Liberty edited as sign-off edits it, and the SDC as sign-off
reads it, with clocks propagated and on-chip variation on. The derates, clock
uncertainty and port drivers and loads all come from the SDC, which is what
the sign-off session reads too. You run it on the current layout with::

    scripts/path_classes build/flow/final.def \
        --spef-dir build/signoff/pinner_oht/parasitics \
        --signoff-report build/signoff/pinner_oht/report.json \
        --out build/path_classes

It takes about 80 seconds for the three default tables (setup in ``func`` at
SS, hold in ``func`` and ``shift`` at FF), with three sessions side by side
(``--jobs``). Each session writes every endpoint with its class, slack, clock
arrivals, data delay and hold buffers to ``MODE_CORNER/endpoints.tsv``. The
script fails when a session fails, a table does not parse, or the worst slack
of a table is more than 3 ps (``--tolerance``) from the matching figure in
sign-off's report. Given ``shift.sdc`` as the ``func`` constraints, it
failed as it should::

    worst +4721.3 ps FAIL differs from sign-off's +51.1 ps by +4670.2 ps

``scripts/hold_buffers.py`` reads a final netlist with the platform's LEF
and sequential libraries and needs no timer::

    python3 scripts/hold_buffers.py build/flow/final.v \
        --endpoints build/path_classes/func_FF/endpoints.tsv \
        --table build/path_classes/hold_buffers.tsv

It fails on a netlist that it cannot read and when a hold buffer reaches no
endpoint. ``tests/cases/hold_buffers_untraced.v`` holds a chain of two hold
buffers cut off from its scan input, and the script gives::

    2 hold* instances, 0 traced to an endpoint, 2 not
    hold_buffers: FAIL, hold buffers exist but none could be traced to an endpoint

Path classes
------------

Every endpoint is classed by its worst path, with the first rule that
matches. Register names below drop the suffix that synthesis adds
(``$_DFF_P_`` and the like).

=================  ==============================================================
Class              Worst path
=================  ==============================================================
``crossing``       between ``core_clk`` and ``fabric_clk``, or from or into a
                   sync cell or the ``u_ahb`` handshakes
``scan``           ends at an SI or SE pin
``port_to_sram``   from a port register to an SRAM pin (DR-1)
``into_sram``      from any other register to an SRAM pin
``sram_read``      from an SRAM output
``lookup_rotate``  into ``lookup_rsp_*`` or the output registers of ``u_lookup``
``allocator``      from or into ``u_allocator`` (DR-8)
``compare``        into ``u_engine.u_compare``
``hash``           into ``u_intake.u_hash`` or ``u_engine.u_rehash``
``port``           from an input port or to an output port
``other``          the rest
=================  ==============================================================

The classes ``scan``, ``into_sram``, ``sram_read`` and ``port`` were added to
the review's list because the worst setup path of S4 starts at an SRAM output
and most hold endpoints are scan inputs. A port register is one that takes an
input or drives an output through logic, clocks and scan ports aside (830 in
S4).

Setup at SS in S4
-----------------

The worst setup slack in ``func`` at SS is +51.116 ps, the same as sign-off's
``setup_slack_func_SS_ns`` of 0.051116 ns (difference 0.0 ps).

===============  =========  ==========  ===========================================================
Class            Endpoints  Worst (ps)  Worst path
===============  =========  ==========  ===========================================================
sram_read        1,104      +51.1       ``u_refcount.u_macro/rd_out[0]`` to ``u_engine.u_counts.new_count[8]``
hash             214        +51.5       ``u_intake.u_hash.crc_size[1]`` to ``u_intake.u_hash.mix_value[23]``
port             325        +55.1       ``install_rsp_ready`` to ``u_engine.skid_index[9]``
other            6,520      +65.0       ``u_engine.g_context[5].hash[13]`` to ``u_engine.u_buckets.bucket1_wdata[26]``
allocator        1,604      +66.6       ``u_allocator.summary_stale`` to ``u_allocator.alloc_base[3]``
port_to_sram     40         +146.3      ``u_lookup.request_index[2]`` to ``u_store_bank1.u_macro/addr_in[7]``
compare          45         +148.5      ``u_engine.store_data[324]`` to ``u_engine.u_compare.group_result[20]``
lookup_rotate    1,054      +167.1      ``u_lookup.unit_select[14]`` to ``u_lookup.g_output[3].held[126]``
crossing         718        +180.3      ``u_core_reset.rst`` to ``u_ahb.u_snapshot.reply_data[9]``
into_sram        734        +292.3      ``u_engine.store_data[280]`` to ``u_store_bank2.u_macro/wd_in[24]``
scan             10,241     +452.3      ``scan_in[11]`` to ``u_engine.g_context[3].template[56]/SI``
===============  =========  ==========  ===========================================================

The ten worst endpoints fall in three classes:

==========  ==========  ==========================================  ==========================================
Slack (ps)  Class       Startpoint                                  Endpoint
==========  ==========  ==========================================  ==========================================
+51.1       sram_read   ``u_refcount.u_macro/rd_out[0]``            ``u_engine.u_counts.new_count[8]``
+51.5       hash        ``u_intake.u_hash.crc_size[1]``             ``u_intake.u_hash.mix_value[23]``
+52.3       sram_read   ``u_refcount.u_macro/rd_out[19]``           ``u_engine.u_counts.new_count[13]``
+54.8       hash        ``u_engine.rehash_first_bank[1]``           ``u_engine.u_rehash.crc_state[5]``
+54.9       hash        ``u_intake.u_hash.crc_size[1]``             ``u_intake.u_hash.mix_value[22]``
+55.1       hash        ``u_intake.u_hash.crc_size[1]``             ``u_intake.u_hash.mix_value[31]``
+55.1       port        ``install_rsp_ready``                       ``u_engine.skid_index[9]``
+55.4       port        ``install_rsp_ready``                       ``u_engine.skid_index[5]``
+56.8       port        ``install_rsp_ready``                       ``u_engine.skid_index[6]``
+58.2       port        ``install_rsp_ready``                       ``u_engine.out_status[0]``
==========  ==========  ==========================================  ==========================================

The limiting class is the SRAM read into the reference count update, at
+51.1 ps. The refcount macro takes 240 ps from its clock to ``rd_out`` (its
typical-only view carries the 10 % derate), and the count arithmetic behind
it (increment or decrement with saturation, then the lane select) adds 13
levels. The hash's first mix step (the size byte, the seed and the first add
into ``mix_value``) is 0.4 ps behind, the install response input 4 ps, and
the lookup port registers into the store address pins (DR-1) keep +146.3 ps.

Hold at FF in S4
----------------

Hold in ``func`` and ``shift`` at FF gives the same endpoints with the same
slack (every endpoint within 0.02 ps), because the case value of ``scan_en``
removes no hold check. The worst, +11.294 ps, equals sign-off's
``hold_slack_ns``.

===============  =========  ==========  =======================================================
Class            Endpoints  Worst (ps)  Worst path
===============  =========  ==========  =======================================================
port             311        +11.3       ``fabric_rst_n`` to ``u_fabric_reset.rst``
scan             10,241     +11.9       ``u_engine.g_context[1].template[266]`` to ``u_engine.g_context[2].template[10]/SI``
crossing         479        +13.6       ``u_ahb.u_flush.captured_data[7]`` to ``u_ahb.u_flush.captured_data[6]/SI``
into_sram        763        +14.9       ``u_engine.u_buckets.bucket1_wdata[30]`` to ``u_bucket_bank1.u_macro/wd_in[30]``
other            6,676      +16.4       ``u_intake.g_buffer[0].g_unit[1].slice[117]`` to ``u_engine.g_context[3].template[245]``
hash             214        +31.2       ``u_engine.u_rehash.crc_state[23]`` to itself
lookup_rotate    1,054      +33.6       ``u_lookup.capture_tag[2]`` to ``u_lookup.lookup_rsp_tag[2]``
compare          45         +34.3       ``u_engine.u_compare.group_result[3]`` to itself
allocator        1,611      +34.8       ``u_allocator.alloc_base[0]`` to itself
port_to_sram     11         +41.0       ``u_lookup.request_index[4]`` to ``u_store_bank3.u_macro/addr_in[2]``
sram_read        1,024      +170.4      ``u_store_bank0.u_macro/rd_out[83]`` to ``u_engine.rehash_data[83]``
===============  =========  ==========  =======================================================

==========  ========  ================================================  ================================================
Slack (ps)  Class     Startpoint                                        Endpoint
==========  ========  ================================================  ================================================
+11.3       port      ``fabric_rst_n``                                  ``u_fabric_reset.rst``
+11.9       scan      ``u_engine.g_context[1].template[266]``           ``u_engine.g_context[2].template[10]/SI``
+12.6       scan      ``u_engine.g_context[1].template[127]``           ``u_intake.g_buffer[1].g_unit[2].slice[23]/SI``
+13.1       scan      ``u_engine.g_context[3].template[421]``           ``u_allocator.g_segment[6].map_bits[15]/SI``
+13.2       scan      ``u_intake.g_buffer[0].g_unit[2].slice[68]``      ``u_intake.g_buffer[1].g_unit[2].slice[68]/SI``
+13.2       scan      ``u_intake.g_buffer[0].g_unit[3].slice[105]``     ``u_engine.g_context[3].template[38]/SI``
+13.4       scan      ``u_engine.g_context[1].template[495]``           ``u_engine.g_context[3].template[495]/SI``
+13.6       crossing  ``u_ahb.u_flush.captured_data[7]``                ``u_ahb.u_flush.captured_data[6]/SI``
+13.8       scan      ``u_engine.g_context[1].template[508]``           ``u_engine.g_context[3].template[508]/SI``
+13.8       scan      ``u_intake.g_buffer[0].g_unit[2].slice[39]``      ``u_intake.g_buffer[1].g_unit[2].slice[39]/SI``
==========  ========  ================================================  ================================================

Eight of the ten are scan hops, and each joins flops under two different
clock gates, such as the template registers of two contexts or the two
intake buffers.

Hold buffers in S4
------------------

The final netlist of S4 holds 6,421 instances named ``hold*``, all
``BUFx2_ASAP7_75t_R`` or ``BUFx4_ASAP7_75t_R``. Placement repair inserted 95,
the repair after the clock tree 5,019 and the repair after global routing
1,307. Each buffer is followed through its chain to the pins it serves and
counted in the first of these classes that it reaches. Here a port register
endpoint is the data pin of one of the 830 port registers, or an output
port.

=========  =======  =====  =====  ==========  ===========  =======  =========
Class      Buffers  BUFx2  BUFx4  Area (um2)  In chains    Longest  Endpoints
=========  =======  =====  =====  ==========  ===========  =======  =========
scan       4,355    3,401  954    345.3       808          4        3,941
sram       1,258    653    605    109.4       1,095        5        715
port       584      263    321    51.9        563          6        200
crossing   0
other      224      223    1      16.4        2            2        414
total      6,421    4,540  1,881  522.9       2,468
=========  =======  =====  =====  ==========  ===========  =======  =========

"In chains" counts the buffers of chains two or more long. The hold buffers
take 522.9 of the 7,627.8 um2 of standard cells (6.9 %) and 13 % of the
48,218 placed cells. Of the SRAM buffers, 909 serve the write data pins of
the four store banks, and 251 also feed a register on the same net. Of the
port buffers, 426 serve ``u_intake.word_data`` and 137 the lookup request
registers. Of the other buffers, 220 serve the template registers of the six
contexts.

Cause of the scan class in S4
-----------------------------

A scan hop is a flop's output feeding the next flop's SI, directly or through
hold buffers. The chains are stitched by location after global placement,
before the tree exists, and the clock paths of the two flops of a hop part
as follows:

==================================  =====  ========  ======
Clock pins of the two flops         Hops   Buffered  Share
==================================  =====  ========  ======
on the same leaf net                4,033  10        0.2 %
other leaves, no clock gate apart   1,195  104       8.7 %
other leaves, a clock gate apart    5,208  3,808     73.1 %
==================================  =====  ========  ======

The hold slack of a scan hop splits into data delay minus check minus a clock
term, which is how much later the capture edge counts than the launch edge.
The medians over the scan inputs, from the FF table of ``func``, with the hold
buffers' own cell delay taken out:

===========================  ============  ==============
Median, ps                   Buffered      Not buffered
===========================  ============  ==============
Scan inputs                  3,939         6,552
Skew of mean arrivals        +0.7          0.0
Derate spread                20.2          20.8
Clock term                   21.7          8.4
Data delay                   37.4          42.5
Hold check                   8.6           5.8
Slack without hold buffers   +7.5          +26.2
===========================  ============  ==============

The skew of the tree itself is near zero. The 5 % early and late derates open
about 20 ps between the late capture and the early launch arrival, and the
timer gives back only the part of the clock path that the two flops share.
With the 8 ps hold uncertainty, the clock term shows that the unbuffered
hops get about 20 ps back and the buffered ones about 7 ps. Most buffered
hops (3,757 of 3,922) part four to six levels above the capture leaf, where
the two flops' clocks have gone through different gates. Such a hop counts
its capture edge 21.7 ps after the launch edge, and the 37 ps from clock to
QN leaves +7.5 ps: above zero, below the 15 ps ``HOLD_SLACK_MARGIN`` of
``flow/backend_config.mk``. One hold buffer adds about 15 ps at FF, so most
such hops take exactly one (3,547 of the scan chains are one buffer long).

Taking each hop's hold buffer delay off its final slack gives the endpoints
that need repair at each margin. This is an estimate, because the repair saw
estimated parasitics and the buffers also change the loads:

==========  ============  ===========  ============
Class       Under 0 ps    Under 8 ps   Under 15 ps
==========  ============  ===========  ============
scan        337           2,157        3,860
sram        296           473          519
port        154           160          170
other       0             0            64
==========  ============  ===========  ============

Only 337 scan endpoints would miss hold outright, and the margin asks for
about 3,500 more. To count buffers rather than endpoints, the clock tree stage's
database of S4 was read with the router, its 5,114 hold buffers were taken
out, and ``repair_timing -hold`` ran at both corners on placement parasitics,
with the flow's constraints and cell list. At a 15 ps margin this repeats the
flow (5,021 buffers for 4,107 endpoints, against 5,019 for 4,037). Further
sessions restitched the chains first, keeping each chain's flops, its first
and its last:

==============================  ========  ==============  =========  =======  =======  ======  =========
Scan order                      Margin    Under margin    Buffers    Scan     SRAM     Port    Scan wire
==============================  ========  ==============  =========  =======  =======  ======  =========
as built                        15 ps     4,107           5,021      3,636    1,042    342     17.1 mm
as built                        8 ps      1,846           2,943      1,619    1,029    295     17.1 mm
nearest flop, 10 um per gate    15 ps     1,164           1,982      602      1,038    342     26.8 mm
nearest flop, 10 um per gate    8 ps      632             1,545      213      1,036    296     26.8 mm
nearest flop, 30 um per gate    15 ps     983             1,796      418      1,036    342     31.7 mm
grouped by clock gate           15 ps     843             1,661      278      1,041    342     54.1 mm
grouped by clock gate           8 ps      538             1,415      67       1,049    299     54.1 mm
==============================  ========  ==============  =========  =======  =======  ======  =========

"Nearest flop" builds each chain from the nearest remaining flop, with a
change of clock gate counted as 10 or 30 um of extra wire. Without that
penalty it finds the order as built (17.1 mm, 4,869 buffers), so the location
order is already a nearest-flop order. Scan wire is the sum of the flop to
flop distances. The SRAM buffers stay near 1,040 in every case. The macros'
views give every input a flat 50 ps hold check, against a median data delay
of 73 ps, so those are real repairs and no margin or scan order changes
them.

Proposed fix
------------

The largest class comes from scan chains that cross clock gates. The fix is
in the stitching (``flow/scan_stitch.tcl``): order each chain by nearest flop
with a change of clock gate, found from the flop's clock net before the
tree, costed at 10 um. In the experiment that cut the clock tree stage's hold
buffers from 5,021 to 1,982 (scan from 3,636 to 602), which saves about
230 um2 of cells (3 % of the cell area), for 9.7 mm more scan wire. The repair after global routing, which added
1,307 buffers in S4, should fall in proportion, but that was not run.

The margin would stay at 15 ps. After the restitch, 8 ps saves only 437 more
buffers at the clock tree stage, and the margin covers the gap between the
repair's reading and sign-off's, which was 3.7 ps in S4 (15.0 ps at the last
repair, +11.3 ps at sign-off). Lowering the margin alone to 8 ps would save
2,078 buffers with no change of wire, but it would leave sign-off's hold near
4 ps by the same gap.

Result of the restitch in S6
----------------------------

The stitch of d74a78d orders each chain as proposed above, by nearest flop
with 10 um for a change of clock gate. Sign-off run S6 (476277c) is a whole
``make signoff`` of that stitch from a clean clone, and it gave the same
slack as S5. The tables below come from the same two scripts, run on S6's
final DEF, final netlist and sign-off parasitics::

    limiting class sram_read (SRAM outputs to registers) at +33.2 ps, 6.0 ps ahead of hash
    worst +33.2 ps matches sign-off's +33.2 ps by +0.0 ps
    hold_buffers: PASS, 3200 of 3200 hold buffers classified

==========================  ===========  ===========
Figure                      S4           S6
==========================  ===========  ===========
Scan hops across a gate     5,208        728
Hold buffers, placement     95           89
Hold buffers, after tree    5,019        2,076
Hold buffers, global route  1,307        1,035
Hold buffers in final.v     6,421        3,200
Scan hold buffers           4,355        809
Hold buffer area            522.9 um2    264.0 um2
Standard cell area          7,627.8 um2  7,355.0 um2
Placed cells                48,218       45,093
Setup WNS, func, SS         +51.1 ps     +33.2 ps
Hold WNS, FF                +11.3 ps     +10.3 ps
==========================  ===========  ===========

The clock tree stage came close to the experiment's 1,982 buffers with
2,076. The repair after global routing fell less than in proportion, from
1,307 to 1,035 buffers. The setup slack fell by 17.9 ps on the same
refcount read path, which touches no scan net. The Closure runs after S4
record (section Hold buffers) traces that to the tree of each placement
draw, not to the scan order.

Setup at SS in S6
-----------------

The worst setup slack in ``func`` at SS is +33.2 ps, the same as
sign-off's ``setup_slack_func_SS_ns`` of 0.033151 ns.

===============  =========  ==========  ===========================================================
Class            Endpoints  Worst (ps)  Worst path
===============  =========  ==========  ===========================================================
sram_read        1,108      +33.2       ``u_refcount.u_macro/rd_out[36]`` to ``u_engine.u_counts.new_count[15]``
hash             214        +39.2       ``u_intake.u_hash.crc_state[6]`` to ``u_intake.u_hash.mix_value[27]``
port             333        +44.9       ``install_rsp_ready`` to ``u_engine.skid_index[2]``
other            6,549      +45.0       ``u_engine.err_bucket_full[0]`` to ``u_engine.err_bucket_full[14]``
allocator        1,596      +88.6       ``u_allocator.free_pending`` to ``u_allocator.alloc_base[1]``
port_to_sram     40         +110.4      ``u_lookup.request_index[1]`` to ``u_store_bank0.u_macro/addr_in[7]``
compare          45         +136.8      ``u_engine.store_data[324]`` to ``u_engine.u_compare.group_result[20]``
lookup_rotate    1,054      +179.9      ``u_lookup.unit_select[1]`` to ``u_lookup.g_output[0].held[82]``
crossing         678        +194.2      ``u_core_reset.rst`` to ``u_ahb.u_snapshot.reply_data[109]``
into_sram        734        +300.7      ``u_engine.store_data[260]`` to ``u_store_bank2.u_macro/wd_in[4]``
scan             10,248     +486.2      ``scan_in[12]`` to ``u_engine.g_context[4].template[460]/SI``
===============  =========  ==========  ===========================================================

==========  ==========  ==========================================  ==========================================
Slack (ps)  Class       Startpoint                                  Endpoint
==========  ==========  ==========================================  ==========================================
+33.2       sram_read   ``u_refcount.u_macro/rd_out[36]``           ``u_engine.u_counts.new_count[15]``
+35.2       sram_read   ``u_refcount.u_macro/rd_out[32]``           ``u_engine.u_counts.new_count[9]``
+39.2       hash        ``u_intake.u_hash.crc_state[6]``            ``u_intake.u_hash.mix_value[27]``
+43.2       hash        ``u_intake.u_hash.crc_state[6]``            ``u_intake.u_hash.mix_value[23]``
+44.0       hash        ``u_intake.u_hash.crc_state[6]``            ``u_intake.u_hash.mix_value[31]``
+44.9       port        ``install_rsp_ready``                       ``u_engine.skid_index[2]``
+45.0       other       ``u_engine.err_bucket_full[0]``             ``u_engine.err_bucket_full[14]``
+45.5       port        ``install_rsp_ready``                       ``u_engine.skid_index[8]``
+45.6       port        ``install_rsp_ready``                       ``u_engine.skid_index[3]``
+45.7       sram_read   ``u_refcount.u_macro/rd_out[36]``           ``u_engine.u_counts.new_count[14]``
==========  ==========  ==========================================  ==========================================

The limiting class is still the SRAM read into the reference count
update, at +33.2 ps and 6.0 ps ahead of the hash's first mix step (the
size byte over the CRC state, the seed and the first add into
``mix_value``). The install response input follows 11.7 ps behind the
limit, and the engine's 16-bit error counters (class ``other``) 0.1 ps
after it. The order of the first three classes is that of S4. The
allocator gained 22.0 ps and the lookup port registers into the store
address pins (DR-1) lost 35.9 ps, and both keep a wide margin.

If the clock had to go faster, the 33 ps would buy about 4 % (909 to
876 ps) before four classes failed within 12 ps of each other. The next
changes would be a register on the refcount read data ahead of the count
arithmetic, which adds a cycle to each whole-row count update of DR-6,
and a register between the CRC state and the first add of the hash,
which adds a cycle to every hash. The ``install_rsp_ready`` paths and the
error counters would then limit together near +45 ps. 500 ps of the 909
ps of the ``install_rsp_ready`` paths lie outside the block, in the input
budget of the install interface. A counter's increment could be split
over two cycles, and a count would then reach the snapshot a cycle
later. Past those, the allocator would limit at +88.6 ps.

Hold at FF in S6
----------------

Hold in ``func`` and ``shift`` at FF gives the same tables. The worst,
+10.3 ps, equals sign-off's ``hold_slack_ns``, and the limiting class
(``port``) is 2.4 ps ahead of ``scan``.

===============  =========  ==========  =======================================================
Class            Endpoints  Worst (ps)  Worst path
===============  =========  ==========  =======================================================
port             305        +10.3       ``fabric_rst_n`` to ``u_fabric_reset.rst``
scan             10,248     +12.7       ``u_engine.g_context[2].template[415]`` to ``u_engine.g_context[2].template[287]/SI``
other            6,687      +15.2       ``u_intake.g_buffer[1].g_unit[1].slice[39]`` to ``u_engine.g_context[2].template[167]``
crossing         467        +15.6       ``u_ahb.u_snapshot.reply_data[111]`` to ``u_ahb.u_snapshot.reply_data[95]/SI``
into_sram        756        +16.0       ``u_engine.u_buckets.bucket1_wdata[61]`` to ``u_bucket_bank1.u_macro/wd_in[61]``
lookup_rotate    1,054      +32.5       ``u_lookup.capture_tag[9]`` to ``u_lookup.lookup_rsp_tag[9]``
hash             214        +33.8       ``u_engine.u_rehash.crc_state[28]`` to itself
compare          45         +33.8       ``u_engine.u_compare.group_result[17]`` to itself
allocator        1,611      +34.5       ``u_allocator.alloc_base[0]`` to itself
port_to_sram     18         +35.2       ``u_lookup.request_index[6]`` to ``u_store_bank3.u_macro/addr_in[4]``
sram_read        1,024      +166.2      ``u_store_bank0.u_macro/rd_out[15]`` to ``u_engine.rehash_data[15]``
===============  =========  ==========  =======================================================

==========  ========  ================================================  ================================================
Slack (ps)  Class     Startpoint                                        Endpoint
==========  ========  ================================================  ================================================
+10.3       port      ``fabric_rst_n``                                  ``u_fabric_reset.rst``
+12.7       scan      ``u_engine.g_context[2].template[415]``           ``u_engine.g_context[2].template[287]/SI``
+14.0       scan      ``u_engine.g_context[2].template[94]``            ``u_engine.g_context[2].template[167]/SI``
+14.1       port      ``install_cmd_data[120]``                         ``u_intake.word_data[120]``
+14.1       scan      ``u_intake.g_buffer[1].g_unit[1].slice[102]``     ``u_engine.g_context[2].template[371]/SI``
+14.1       port      ``install_cmd_data[111]``                         ``u_intake.word_data[111]``
+14.2       scan      ``u_intake.g_buffer[1].g_unit[1].slice[16]``      ``u_engine.g_context[2].template[272]/SI``
+14.3       scan      ``u_engine.g_context[2].template[433]``           ``u_engine.g_context[2].template[305]/SI``
+14.4       scan      ``u_engine.g_context[0].template[96]``            ``u_engine.g_context[0].template[451]/SI``
+14.5       scan      ``u_intake.g_buffer[0].g_unit[0].slice[84]``      ``u_intake.g_buffer[0].g_unit[0].slice[54]/SI``
==========  ========  ================================================  ================================================

Seven of the ten are still scan hops, but five of them now join flops of
one clock gate, and only two cross from an intake buffer to a context's
template.

Hold buffers in S6
------------------

=========  =======  =====  =====  ==========  ===========  =======  =========
Class      Buffers  BUFx2  BUFx4  Area (um2)  In chains    Longest  Endpoints
=========  =======  =====  =====  ==========  ===========  =======  =========
scan       809      612    197    64.7        280          4        714
sram       1,307    735    572    112.0       1,173        6        704
port       411      163    248    37.2        386          4        189
crossing   0
other      673      635    38     50.2        10           2        1,331
total      3,200    2,145  1,055  264.0
=========  =======  =====  =====  ==========  ===========  =======  =========

The hold buffers take 264.0 of the 7,355.0 um2 of standard cells (3.6 %)
and 7 % of the 45,093 placed cells. The SRAM class is now the largest,
and it stays near its S4 size because the macros' flat 50 ps hold check
is a real repair. The ``other`` class grew from 224 to 673 buffers. Its
880 buffered endpoints see a median skew of +9.6 ps between the mean
capture and launch arrivals, against 0.0 ps for the unbuffered ones, so
the S6 tree clocks their capture registers late on top of the derates.

==================================  =====  ========  ======
Clock pins of the two flops         Hops   Buffered  Share
==================================  =====  ========  ======
on the same leaf net                7,795  9         0.1 %
other leaves, no clock gate apart   1,872  165       8.8 %
other leaves, a clock gate apart    728    469       64.4 %
==================================  =====  ========  ======

===========================  ============  ==============
Median, ps                   Buffered      Not buffered
===========================  ============  ==============
Scan inputs                  660           9,831
Skew of mean arrivals        +3.3          0.0
Derate spread                19.6          20.3
Clock term                   21.0          8.3
Data delay                   37.8          40.5
Hold check                   8.8           6.3
Slack without hold buffers   +7.9          +25.2
===========================  ============  ==============

A scan hop across a gate still takes a hold buffer in most cases (64.4 %
against 73.1 % in S4), but the chains now hold 728 such hops instead of
5,208.
Taking each hold buffer's own delay off the final slack again:

==========  ============  ===========  ============
Class       Under 0 ps    Under 8 ps   Under 15 ps
==========  ============  ===========  ============
scan        117           337          649
sram        330           463          499
port        153           161          174
other       8             92           498
==========  ============  ===========  ============

A 15 ps margin now asks for about 650 scan endpoints where S4 asked for
3,860. The sign-off hold of +10.3 ps sits 4.7 ps under the repair margin
(3.7 ps in S4), and that gap is what the 15 ps margin covers, so it
stays.

What was not checked
--------------------

The lower-margin layouts were not taken through global and detailed
routing, so their sign-off hold, setup and congestion are unknown. The
restitch was, in S6. The experiment's restitch kept each chain's flops,
its first and its last, and the stitch of d74a78d keeps each strip's
flops but picks its own first flop, the one next to the scan input. The
repair session of S4 used the router's ``repair_timing`` on the stage's
own database and is not part of the repository. The estimated counts by
margin rest on the final slack minus the hold buffers' cell delay. In
both runs setup was tabled at SS in ``func`` only, and the TT corner was
not tabled.
