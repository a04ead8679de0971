=====================
Pinner-OHT interface
=====================

``pinner_oht`` has a lookup port on the east edge, an install port and an
AHB-Lite slave on the north edge, and clocks, resets and scan on the south
edge. The lookup and install ports run on ``core_clk`` and the AHB port on
``fabric_clk``. Every port is registered inside the block, and no path runs
combinationally from an input to an output. Unless a rule below says
otherwise, an input is sampled at the rising edge of its clock.

The top level has one parameter, ``CONTEXTS`` (default 6, legal 2 to 6),
the number of install contexts. It changes rates, never outcomes.

This document describes revision 2 of the control port, which release 1.2
carries and the ID register names in its low byte. Releases 1.0 and 1.1
carry revision 1, and the section Revision 1 at the end lists what differs
there. The lookup and install ports are the same in both.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 7 8 48

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - south
     -
     - Core clock, 833 ps (1.2 GHz speed grade) or 909 ps (1.1 GHz) in
       ``func``, 10 ns in ``shift``.
   * - ``core_rst_n``
     - in
     - 1
     - south
     - core
     - Core domain reset, active low, synchronous to ``core_clk``.
   * - ``fabric_clk``
     - in
     - 1
     - south
     -
     - Fabric clock, 2.5 ns in ``func``, 10 ns in ``shift``.
   * - ``fabric_rst_n``
     - in
     - 1
     - south
     - fabric
     - Fabric domain reset (AHB HRESETn), active low, synchronous to
       ``fabric_clk``.
   * - ``scan_en``
     - in
     - 1
     - south
     -
     - Scan shift enable and test enable of every clock gate. 0 in
       ``func``, 1 in ``shift``.
   * - ``scan_in``
     - in
     - 16
     - south
     - both
     - Scan chain inputs. Chains 0 to 14 on ``core_clk``, chain 15 on
       ``fabric_clk``.
   * - ``scan_out``
     - out
     - 16
     - south
     - both
     - Scan chain outputs, as ``scan_in``. Tied to 0 in the RTL.
   * - ``lookup_req_valid``
     - in
     - 1
     - east
     - core
     - Lookup request.
   * - ``lookup_req_index``
     - in
     - 10
     - east
     - core
     - First unit of the template.
   * - ``lookup_req_size``
     - in
     - 2
     - east
     - core
     - Size code: 0 = 1 unit, 1 = 2 units, 2 = 4 units, 3 = answered with
       zero data.
   * - ``lookup_req_tag``
     - in
     - 12
     - east
     - core
     - Returned unchanged.
   * - ``lookup_rsp_valid``
     - out
     - 1
     - east
     - core
     - Response, 1 for exactly one cycle per accepted request.
   * - ``lookup_rsp_data``
     - out
     - 512
     - east
     - core
     - Unit k of the template in bits 128k+127:128k, zero past the size.
   * - ``lookup_rsp_size``
     - out
     - 2
     - east
     - core
     - Size code of the request.
   * - ``lookup_rsp_tag``
     - out
     - 12
     - east
     - core
     - Tag of the request.
   * - ``install_cmd_valid``
     - in
     - 1
     - north
     - core
     - Command word valid.
   * - ``install_cmd_ready``
     - out
     - 1
     - north
     - core
     - Command word ready.
   * - ``install_cmd_data``
     - in
     - 128
     - north
     - core
     - A template unit, or the index of a delete in bits 9:0.
   * - ``install_cmd_op``
     - in
     - 1
     - north
     - core
     - 0 = install, 1 = delete. Taken from the first word.
   * - ``install_cmd_size``
     - in
     - 2
     - north
     - core
     - Size code. Taken from the first word.
   * - ``install_cmd_last``
     - in
     - 1
     - north
     - core
     - Last word of a command.
   * - ``install_rsp_valid``
     - out
     - 1
     - north
     - core
     - Result valid.
   * - ``install_rsp_ready``
     - in
     - 1
     - north
     - core
     - Result ready.
   * - ``install_rsp_index``
     - out
     - 10
     - north
     - core
     - Index of the template (see the status codes).
   * - ``install_rsp_status``
     - out
     - 4
     - north
     - core
     - Status code.
   * - ``ahb_hsel``
     - in
     - 1
     - north
     - fabric
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 12
     - north
     - fabric
     - Byte address.
   * - ``ahb_htrans``
     - in
     - 2
     - north
     - fabric
     - Transfer type.
   * - ``ahb_hwrite``
     - in
     - 1
     - north
     - fabric
     - 1 = write.
   * - ``ahb_hsize``
     - in
     - 3
     - north
     - fabric
     - Transfer size, ignored.
   * - ``ahb_hwdata``
     - in
     - 32
     - north
     - fabric
     - Write data.
   * - ``ahb_hready``
     - in
     - 1
     - north
     - fabric
     - Bus ready.
   * - ``ahb_hrdata``
     - out
     - 32
     - north
     - fabric
     - Read data.
   * - ``ahb_hreadyout``
     - out
     - 1
     - north
     - fabric
     - Slave ready.
   * - ``ahb_hresp``
     - out
     - 1
     - north
     - fabric
     - 0 = OKAY, 1 = ERROR.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay outside (min, max)
     - Output delay outside (min, max)
   * - ``lookup_*``
     - ``core_clk``
     - 0, 360 ps
     - 0, 360 ps
   * - ``install_*``
     - ``core_clk``
     - 0, 500 ps
     - 0, 500 ps
   * - ``ahb_*``
     - ``fabric_clk``
     - 0, 1,250 ps
     - 0, 1,250 ps

Port delays count from the mean clock arrival at the block's registers.
The values hold in mode ``func``.

Lookup port
===========

A request is accepted at every rising edge of ``core_clk`` at which
``lookup_req_valid`` is 1 and the core is out of reset. There is no ready
and no backpressure: one request per cycle is accepted with no stall, and
the receiver must take every response.

A request sampled at edge 0 is answered with ``lookup_rsp_valid`` at 1
from edge 3 to edge 4, so the next stage samples it at edge 4. The latency
is 4 cycles for every size and alignment, whatever the install port is
doing.

For size code s with n units (n = 1, 2, 4 for s = 0, 1, 2), bits
128k+127:128k of ``lookup_rsp_data`` hold unit (index + k) mod 1024 for
k < n, and the other bits are zero. The index need not be aligned, and a
run wraps from unit 1023 to unit 0 (index 1022 with size code 2 returns
units 1022, 1023, 0 and 1). Size code 3 gets a response with all data
bits zero. ``lookup_rsp_size`` and ``lookup_rsp_tag`` echo the request.
While ``lookup_rsp_valid`` is 0, ``lookup_rsp_data``, ``lookup_rsp_size``
and ``lookup_rsp_tag`` hold their last values and have no meaning.

A unit that was never written returns whatever the store holds, which is
unknown in four-state simulation. The store is cleared neither by reset
nor by flush, so a unit of a freed template returns its old content until
it is written again.

Install port
============

Command stream
--------------

A word is transferred at a rising edge at which ``install_cmd_valid`` and
``install_cmd_ready`` are both 1. A command is the sequence of words up to
and including the one with ``install_cmd_last`` at 1. ``install_cmd_op``
and ``install_cmd_size`` are taken from the first word of a command and
ignored on the others. You should hold them constant over a command.

.. list-table:: Command formats
   :header-rows: 1
   :widths: 18 12 70

   * - Command
     - Op
     - Words
   * - Install
     - 0
     - 1, 2 or 4 words for size code 0, 1 or 2. Word k carries unit k of
       the template in all 128 bits.
   * - Delete
     - 1
     - One word. Bits 9:0 carry the index, ``install_cmd_size`` the size
       code of the template. Bits 127:10 are ignored.

A command is MALFORMED, and changes no state, when:

* its size code is 3 (install or delete),
* it is a delete of more than one word,
* it is an install whose word count is not 1, 2 or 4 for size code 0, 1
  or 2. An install longer than its size is taken up to its last word, and
  the extra words are consumed.

``install_cmd_ready`` is 0:

* while the core is in reset and during the sweep that follows,
* while a flush is pending, from the next command boundary until the
  flush has finished,
* while install enable is 0, from the next command boundary on,
* while the intake has no room.

Enable and flush take effect only at a command boundary. Once the first
word of a command has been taken, ``install_cmd_ready`` does not drop for
enable or flush until its last word has been taken.

Result stream
-------------

Every command, MALFORMED ones included, gets exactly one result, and the
results come in command order. A result is delivered at a rising edge at
which ``install_rsp_valid`` and ``install_rsp_ready`` are both 1. While
``install_rsp_valid`` is 1, index and status are stable until the result
is delivered. A result is delivered only after every write of its command
has landed, so a lookup sampled at or after the delivering edge sees a NEW
or DUPLICATE template.

With no lookups, ``install_rsp_ready`` at 1 and no other command in
flight, a result is delivered at most 33 cycles after the edge that takes
the command's last word. A NEW install takes 16 cycles and a DUPLICATE
whose equal template is the first candidate 18, and each unequal candidate
compared before adds 5, so a DUPLICATE or SATURATED behind three unequal
candidates takes the 33. A delete takes 29 cycles at most (FREED of four
units), and a MALFORMED command 6.

.. list-table:: Status codes
   :header-rows: 1
   :widths: 6 14 10 40 30

   * - Code
     - Name
     - Command
     - Meaning
     - ``install_rsp_index``
   * - 0
     - NEW
     - install
     - Template stored, count set to 1.
     - Index of the new run
   * - 1
     - DUPLICATE
     - install
     - Equal template found, count incremented.
     - Its index
   * - 2
     - RELEASED
     - delete
     - Count decremented and still nonzero, or saturated and unchanged.
     - The index
   * - 3
     - FREED
     - delete
     - Count reached zero, entry removed, run freed.
     - The index
   * - 4
     - FULL
     - install
     - No free aligned run of the size.
     - 0
   * - 5
     - BUCKET_FULL
     - install
     - Both bucket rows full and no equal template.
     - 0
   * - 6
     - NOT_FOUND
     - delete
     - No live template with that index and size code.
     - Echoes the request
   * - 7
     - SATURATED
     - install
     - Equal template found with count 65,535, count unchanged.
     - Its index
   * - 8
     - MALFORMED
     - either
     - Framing or size error, no change of state.
     - 0

Codes 9 to 15 are never sent.

Outcomes
--------

An install is decided in this order. An equal template (same size, all
units equal, units past the size compared as zero) gives DUPLICATE, or
SATURATED when its count is 65,535. Otherwise both rows full gives
BUCKET_FULL, no free aligned run gives FULL, and anything else gives NEW.
A NEW run is aligned to its size (index a multiple of 1, 2 or 4), and
every unit of it is free at that point in command order.

A delete of index i and size code s finds the live template that starts at
unit i with size code s. Any other delete, including one of an unaligned
index or of a live template with the wrong size code, gives NOT_FOUND
whatever the store holds. In four-state simulation, a delete of units that
were never written rehashes unknown data, and its result is unknown. A
count of 65,535 stays (RELEASED), a count of 1 gives FREED, and any other
count is decremented (RELEASED).

A count of 65,535 is sticky: further installs give SATURATED and deletes
give RELEASED, and the template stays live until a flush or a core reset.

Command order
-------------

Every result equals the result of running the commands one at a time in
arrival order. The one freedom is which free aligned run a NEW template
receives. The allocator is first-fit (lowest address) at the moment it
searches, but a free reaches it only when every older install in flight
has been given its run or finished without one, and installs search in
command order. A NEW index may
therefore differ from the one that a first-fit model in command order
would pick. It is always a run that is free in a one-at-a-time model at
that command. When you check results, compare every field exactly except
the index of a NEW, and accept for it any free aligned run of the size in
the model.

Counters
--------

The core keeps seven counters, read through the snapshot registers.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Counter
     - Width
     - Counts
   * - ``units_used``
     - 11 bits, exact
     - Units allocated to live templates (up by n on NEW, down by n on
       FREED).
   * - ``live_templates``
     - 11 bits, exact
     - Live templates (up on NEW, down on FREED).
   * - ``err_malformed``
     - 16 bits, saturating
     - MALFORMED results.
   * - ``err_full``
     - 16 bits, saturating
     - FULL results.
   * - ``err_bucket_full``
     - 16 bits, saturating
     - BUCKET_FULL results.
   * - ``err_not_found``
     - 16 bits, saturating
     - NOT_FOUND results.
   * - ``err_saturated``
     - 16 bits, saturating
     - SATURATED results.

A saturating counter stops at 65,535. All seven clear on a core reset and
at the end of every flush, and nothing else clears them. A counter may
count a result before it is delivered, so a snapshot taken while commands
are in flight can include results not yet seen on ``install_rsp_*``. A
snapshot taken when no command is in flight (every word taken has its
result delivered) agrees exactly with the delivered results.

AHB-Lite port
=============

Transfers
---------

A transfer is taken when its address phase is sampled with ``ahb_hsel``
at 1, ``ahb_hready`` at 1 and ``ahb_htrans`` NONSEQ or SEQ. IDLE and BUSY
are ignored. The register is selected by ``ahb_haddr[11:2]``, and
``ahb_haddr[1:0]`` and ``ahb_hsize`` are ignored, so every access reads or
writes the whole word. Every OKAY transfer has zero wait states:
``ahb_hreadyout`` stays 1, read data is on ``ahb_hrdata`` in the data
phase, and write data is taken from ``ahb_hwdata`` at the end of the data
phase. A read in the transfer right after a write of the same register
returns the written value, except for CONTROL (see below).

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 16 7 12 57

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x4F485402
     - Block identity. The low byte is the revision of the control port.
   * - 0x004
     - CONTROL
     - RW
     - see text
     - Bit 0 install enable. A write queues the value for the ENABLE
       handshake. The queue is one deep, and a later write replaces a
       queued value. A read returns the core's active value, synchronized
       to the fabric clock. It reads 1 after a core reset.
   * - 0x008
     - SEED
     - RW
     - 0
     - Hash seed for the next flush. Writing it alone changes nothing.
   * - 0x00C
     - FLUSH
     - WO
     - reads 0
     - A write with bit 0 = 1 starts a flush with SEED.
   * - 0x010
     - SNAPSHOT
     - WO
     - reads 0
     - Any write starts a snapshot.
   * - 0x014
     - STATUS
     - RO, bit 5 W1C
     - see text
     - Bit 0 core in reset, bit 1 sweep busy (1 while the core is in
       reset and during every sweep, after a core reset or in a flush),
       bit 2 flush busy, bit 3
       snapshot busy, bit 4 enable write queued or busy, bit 5
       ``write_refused``. A write with bit 5 at 1 clears bit 5, and the
       other bits of a STATUS write are ignored.
   * - 0x020
     - UNITS_USED
     - RO
     - 0
     - Snapshot of ``units_used`` in bits 10:0.
   * - 0x024
     - LIVE_TEMPLATES
     - RO
     - 0
     - Snapshot of ``live_templates`` in bits 10:0.
   * - 0x028
     - ERR_MALFORMED
     - RO
     - 0
     - Snapshot of ``err_malformed`` in bits 15:0.
   * - 0x02C
     - ERR_FULL
     - RO
     - 0
     - Snapshot of ``err_full`` in bits 15:0.
   * - 0x030
     - ERR_BUCKET_FULL
     - RO
     - 0
     - Snapshot of ``err_bucket_full`` in bits 15:0.
   * - 0x034
     - ERR_NOT_FOUND
     - RO
     - 0
     - Snapshot of ``err_not_found`` in bits 15:0.
   * - 0x038
     - ERR_SATURATED
     - RO
     - 0
     - Snapshot of ``err_saturated`` in bits 15:0.

Bits not named read 0 and are ignored on writes. Other addresses read 0.
Writes to RO registers and to unmapped addresses are ignored with OKAY.
A STATUS write gets OKAY.

STATUS bit 0 and bit 1 are core states synchronized to the fabric clock,
so they follow the core two or three fabric cycles late. Bit 2 is 1 while
the FLUSH request or its synchronized acknowledge is 1, and bit 3 likewise
for SNAPSHOT. Bit 4 is 1 while an enable value is queued or the ENABLE
request or its synchronized acknowledge is 1. Bit 5 records that a
transfer got an ERROR response (see Error responses). After both resets
and the sweep, STATUS reads 0.

Handshakes
----------

To flush the table, write SEED if you want a new seed, write 1 to FLUSH,
and poll STATUS bit 2 until it reads 0. The core stops taking commands at
the next command boundary, finishes every command it holds and delivers
its result, sweeps the buckets and counts, frees every unit, clears the
counters and loads the seed. Every index given out before is then invalid.
A flush waits for ``install_rsp_ready``, so it does not finish while the
result stream is stalled.

To read the counters, write SNAPSHOT, poll STATUS bit 3 until it reads 0,
then read the seven copies. All seven come from one core cycle. The core
serves a snapshot at once whenever it is out of reset, also during the
drain and sweep of a flush and during the sweep after a core reset. A read
before bit 3 drops returns the previous snapshot or the new one.

To change install enable, write CONTROL and poll STATUS bit 4 until it
reads 0. CONTROL then reads the new value. Before that, CONTROL returns
the old value or the new one. Bit 4 can drop before a command under way
has sent its last word. A new value of 0 closes the port at the end of
that command.

A FLUSH write while bit 2 is 1 and a SNAPSHOT write while bit 3 is 1 get
an ERROR response and have no effect, so a flush or snapshot is never
queued and never dropped without a response. A driver that writes FLUSH or
SNAPSHOT without polling first can retry on ERROR, or read STATUS bit 5
later to learn whether any write was refused.

Error responses
---------------

The ERROR decision is made in the address phase of a write, from the
STATUS value that a read in that address phase would return (the value
that stands after the edge, as above). A write to FLUSH or SNAPSHOT gets an
ERROR response, and has no effect, in these cases:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Write
     - ERROR when the address phase sees
   * - FLUSH or SNAPSHOT
     - STATUS bit 0 at 1 (core in reset)
   * - FLUSH
     - STATUS bit 2 at 1 (flush busy)
   * - SNAPSHOT
     - STATUS bit 3 at 1 (snapshot busy)

A FLUSH write whose data has bit 0 at 0 is judged the same way, because
the data is not known in the address phase. A FLUSH write right behind a
FLUSH write that started a flush gets ERROR, since bit 2 already reads 1
in its address phase, and the same holds for SNAPSHOT.

The ERROR takes two cycles: in the first ``ahb_hreadyout`` is 0 and
``ahb_hresp`` 1, in the second ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 1.
Every other transfer gets OKAY. Because bit 0 is synchronized, a FLUSH or
SNAPSHOT write in the first two or three fabric cycles of a core reset
gets OKAY and is served when the core leaves reset (a flush after the
sweep), and one in the first two or three fabric cycles after the core's
release still gets ERROR.

Refused writes
--------------

STATUS bit 5, ``write_refused``, is set by every transfer that gets an
ERROR response, whatever its cause, and stays 1 until it is cleared by a
STATUS write with bit 5 at 1 or by a fabric reset. Let the refused write's
address phase be sampled at edge t. Bit 5 is set at edge t, so a STATUS
read whose address phase is sampled at edge t+1 or later returns bit 5 at
1. A master sees ERROR at edge t+1 and can start its next transfer at edge
t+2 at the earliest, so that transfer, if it reads STATUS, already sees
the bit.

A clearing write takes effect at the end of its data phase, edge u. A
STATUS read right behind it, with its address phase at edge u, returns the
value after the clear, bit 5 at 0, as for every register that a read right
behind a write returns. A write with bit 5 at 0 leaves bit 5 as it is.

When a refused write's address phase and a clearing write's data phase
fall on the same edge (a STATUS write with bit 5 at 1 followed at once by
a refused FLUSH or SNAPSHOT write), the set wins and bit 5 reads 1. A
fabric reset wins over both: bit 5 reads 0 after a fabric reset, and a
transfer sampled while the fabric domain is in reset gets OKAY, is ignored
and never sets bit 5, even when STATUS bit 0 or the busy bits are 1 at
that time. A core reset alone does not change bit 5.

Resets
======

Minimum lengths
---------------

``core_rst_n`` must be low at 16 consecutive rising edges of ``core_clk``
at least, and ``fabric_rst_n`` at 4 consecutive rising edges of
``fabric_clk`` at least. Each must be asserted and released synchronously
to its own clock, both clocks must run during reset, and both resets must
be asserted at power-up. A reset takes one edge for its reset register,
one for the clock gates to open and the gated flops to take it, and three
edges of the other clock for the other side to see it. With the core clock
at 833 ps that is 2 + 7.5 ns / 0.833 ns = 11.0 core cycles, or 12 whole
edges, for the core reset (16 with margin) and 2 + 2.5 ns / 2.5 ns = 3
fabric cycles for the fabric reset (4). At 909 ps the same terms give 10.25
and 3.09 cycles, so the two minimum lengths are the same at both grades.

Timing at the port
------------------

Let a reset port be sampled low first at edge j and last at edge k, and
high at edge k+1, of its own clock. The reset is in effect from edge j+1:
the domain's reset register output ``rst`` is 1 at edges j+1 to k+1, and
the domain takes the reset at those edges. A transfer sampled at edge k+1
is ignored, and a transfer sampled at edge k+2 is the first one taken.

On the core side, ``install_cmd_ready`` and ``install_rsp_valid`` are
gated by the core's ``rst``, so no command word and no result is
transferred at edges j+1 to k+1. ``lookup_rsp_valid`` is cleared by the
reset.

Core reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Port
     - Behaviour
   * - Lookup
     - Lookups sampled at edge j-3 or earlier are answered, the last one
       with ``lookup_rsp_valid`` visible from edge j to edge j+1. Lookups
       sampled at edges j-2 to k+1 get no response, and
       ``lookup_rsp_valid`` is 0 after edge j+1. A lookup sampled at edge
       k+2 is answered at edge k+6. Lookups are served during the sweep.
   * - Install command
     - ``install_cmd_ready`` is 0 at edges j+1 to k+258, through the reset
       and the sweep of 256 cycles that follows, so the first command word
       can be taken at edge k+259. Words taken at edge j or earlier that do
       not complete a command before the reset are lost. The first word
       taken after the sweep starts a new command, so the tail of a command
       cut by the reset is answered MALFORMED (it is always shorter than
       its size code asks).
   * - Install result
     - ``install_rsp_valid`` is 0 at edges j+1 to k+1. Commands in flight
       at edge j+1 get no result. The first result after the reset belongs
       to the first command taken after the sweep.
   * - AHB
     - Keeps working. STATUS bit 0 reads 1, bit 1 reads 1 during the
       sweep, CONTROL reads 1. FLUSH and SNAPSHOT writes get ERROR while
       bit 0 is 1. A FLUSH request that is high when the core leaves reset
       is served after the sweep. A SNAPSHOT or ENABLE request that is
       high then is served at once.

After a core reset the table is empty, every unit is free, the counters
are 0, install enable is 1 and the core seed is 0. The store keeps its
content. The snapshot copies keep the last snapshot taken.

Fabric reset alone
------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Port
     - Behaviour
   * - AHB
     - ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0 after edge j+1 until the
       reset ends. Transfers whose address phase is sampled at edges j+1 to
       k+1 are ignored, and read data for them has no meaning. A transfer
       whose data phase ends at edge j+1 or later has no effect, and an
       ERROR response in progress is cut short. The transfer sampled at
       edge k+2 is taken. SEED, the snapshot copies, a queued enable
       value and STATUS bit 5 read 0 afterwards, and the copies stay 0
       until the next snapshot.
   * - Lookup, install
     - Unaffected. Install enable, the core seed, the table and the
       counters keep their values, apart from the end of a flush that the
       core had started (below).

A request dropped by a fabric reset is either served by the core already
(a flush finishes, a snapshot or enable is taken) or lost, and the core
then sees no request. A flush that the core had started always completes
and loads its seed. The core starts a flush in the first cycle in which it
sees the request, or at the end of the sweep after a core reset if it sees
the request during that sweep. A fabric reset before then loses the flush.
An enable value that the core had taken stays active, and CONTROL shows
which value is active.

A FLUSH accepted after the fabric reset while the core still completes the
cut flush is served by that flush or by one after it. Either way the table
ends empty with the new SEED, and STATUS bit 2 drops after the flush that
serves it has finished.

Both resets
-----------

Each reset does what it does alone, and each must meet its own minimum
length. They may overlap in any way and be released in either order. While
the fabric is out of reset and the core is not, STATUS bit 0 reads 1 and
FLUSH and SNAPSHOT get ERROR. After both, the table is empty, the counters
and snapshot copies are 0, SEED is 0, install enable is 1, and every
handshake is idle. The first lookup and the first AHB transfer are taken
at edge k+2 of their own clocks, and the first command word at edge k+259
of the core clock at the earliest.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Lookup and engine write of the same unit
     - They never use a bank in the same cycle, and the engine writes a
       template's units in one cycle. The lookup sees the whole template
       as written if the macros sampled the write before the lookup's edge
       1, and the whole old content otherwise.
   * - Lookups in every cycle
     - No lookup is delayed or lost. The engine waits for a cycle in which
       all the banks that it needs are free. A four-unit access needs all
       four, so a lookup of any size in every cycle stops it, and the
       commands and results behind it.
   * - Install and delete of the same template in flight
     - As in command order. Install then delete: the delete reads the
       template after the install has written it and finds it (FREED at
       count 1). Delete then install at count 1: the entry is removed and
       the run freed before the install looks, so the install gives NEW,
       possibly with the same index.
   * - Delete of a unit that an older install has just been given
     - The delete waits until the install has written store, bucket and
       count, then applies to the new template as in command order. With
       no command between them it gives FREED when index and size code
       match, and NOT_FOUND otherwise.
   * - Two templates in one count row
     - Both counts are updated, one whole-row update at a time. The order
       between them is free.
   * - Two installs competing for the last free run
     - The older one gets NEW. The younger gets FULL, unless an older
       delete in flight frees a run, in which case it waits for that
       delete and gets NEW.
   * - Install with no run while an older delete is in flight
     - The install waits for the delete, then decides. It gets NEW if the
       delete freed a run of its size, FULL otherwise. This holds also
       when the delete hands over its free and finishes while the
       install's search is under way.
   * - Full store
     - FULL, index 0, no change of state, ``err_full`` counts it. A
       four-unit install can get FULL while single units are free.
   * - Both bucket rows full
     - BUCKET_FULL, index 0, before any allocation, no change of state,
       ``err_bucket_full`` counts it. An equal template in those rows
       still gives DUPLICATE.
   * - Saturated count
     - Installs give SATURATED with the index, deletes RELEASED, the count
       stays 65,535 until a flush or core reset.
   * - Malformed command
     - MALFORMED, index 0, in its place in the result order, no change of
       state. Extra words of a long install are consumed first.
   * - Flush against traffic
     - Commands taken before the boundary complete and deliver their
       results, later ones wait and then run on an empty table with the
       new seed. Lookups are served throughout and return store content.
       A command whose first word was taken completes before the flush.
   * - Flush during flush
     - The second FLUSH write gets ERROR, has no effect and sets STATUS
       bit 5. A new SEED written meanwhile is used only by a later flush.
   * - Snapshot during snapshot
     - The second SNAPSHOT write gets ERROR, has no effect and sets STATUS
       bit 5.
   * - Snapshot during a flush, stalled or not
     - Served at once, with zero wait states on the bus. The copies hold
       the counters of that moment, which are cleared only at the end of
       the flush.
   * - Install enable changed mid-command
     - The command completes. ``install_cmd_ready`` drops at its end.
   * - Install enable and fabric reset
     - The active enable does not change, except that an ENABLE request
       already taken by the core completes. A queued value is lost.
   * - Core reset in mid-transfer
     - See the core reset table. Commands and lookups in flight are
       dropped, and AHB transfers continue.
   * - Fabric reset in mid-transfer
     - See the fabric reset table. The AHB transfer in progress is
       abandoned, and lookups and installs continue.
   * - Both resets in mid-transfer
     - Every transfer in progress is dropped, and every handshake returns
       to idle.
   * - AHB writes during a core reset
     - CONTROL and SEED writes get OKAY. The core takes a queued enable
       value as soon as it leaves reset, and commands wait for the sweep
       in any case. FLUSH and SNAPSHOT get ERROR while STATUS bit 0 is 1,
       and each such ERROR sets STATUS bit 5.

Revision 1
==========

Releases 1.0 and 1.1 carry revision 1 of the control port. It differs from
revision 2 in these points alone:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Revision 1
     - Revision 2
   * - ID register
     - 0x4F485401
     - 0x4F485402
   * - FLUSH write whose address phase sees STATUS bit 2 at 1
     - OKAY, ignored
     - two-cycle ERROR, no effect
   * - SNAPSHOT write whose address phase sees STATUS bit 3 at 1
     - OKAY, ignored
     - two-cycle ERROR, no effect
   * - FLUSH or SNAPSHOT write while STATUS bit 0 is 1
     - two-cycle ERROR, no effect
     - unchanged
   * - STATUS bit 5
     - reads 0, writes ignored
     - ``write_refused``, set by every ERROR, cleared by a write of 1 and
       by a fabric reset

Software that must work with both revisions reads the ID register first.
