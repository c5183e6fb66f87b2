Interface
=========

The SAA takes toggle flits from the processor array on a credited link, keeps
a power-state table written by a sideband, and sends window records and
counter dumps to the trace unit on a second credited link. A host reaches its
registers through a request and acknowledge port on ``reg_clk``. Every other
port is on ``core_clk``. This document gives everything that you can see at
those ports and registers, so that you can build a model or a testbench from
it.

A cycle below is one ``core_clk`` period, and an edge is its rising edge. A
signal is sampled at the rising edge that ends the cycle in which it is high.

Ports
-----

======================  =====  =====  ==========================================
Port                    Dir    Width  Function
======================  =====  =====  ==========================================
``core_clk``            in     1      core clock, up to 1.1 GHz (909 ps)
``reg_clk``             in     1      register port clock, 100 MHz, asynchronous
``core_rst_n``          in     1      core reset, active low, asynchronous
``reg_rst_n``           in     1      register port reset, active low, asynchronous
``tgl_valid``           in     1      a flit is on ``tgl_flit`` in this cycle
``tgl_flit``            in     512    toggle flit
``tgl_credit``          out    1      one toggle credit returned in this cycle
``pst_valid``           in     1      a sideband word is on ``pst_data``
``pst_data``            in     9      {domain[5:0], state[1:0], operating point}
``egr_valid``           out    1      a record is on ``egr_data`` in this cycle
``egr_data``            out    256    window or dump record
``egr_credit``          in     1      one egress credit returned in this cycle
``reg_req``             in     1      register request, held until acknowledged
``reg_write``           in     1      1 for a write, 0 for a read
``reg_addr``            in     10     register word address
``reg_wdata``           in     32     write data
``reg_ack``             out    1      request performed, held until ``reg_req`` falls
``reg_rdata``           out    32     read data, valid while ``reg_ack`` is high
``scan_en``             in     1      scan shift enable
``scan_mode``           in     1      scan mode, 0 in functional operation
``scan_in``             in     27     scan chain inputs
``scan_out``            out    27     scan chain outputs
======================  =====  =====  ==========================================

In functional operation ``scan_mode`` and ``scan_en`` must be 0.

Toggle flits
------------

A flit carries the toggles of one group of 1,024 nets. Chunk *c* of a group is
nets 32c+31 to 32c. A set bit in the chunk mask says that the chunk has at
least one toggle, and slot *k* carries the *k*-th such chunk in ascending chunk
order. A zero slot under a set bit is legal and adds nothing. Slots beyond
the number of set mask bits are ignored.

=========  ==========================================================
Bits       Field
=========  ==========================================================
31:0       chunk mask
37:32      group
38         close: this flit is the last of its window
63:39      reserved, ignored
64+32k+31  slot *k*, for *k* = 0 to 13
to 64+32k
=========  ==========================================================

A flit with more than 14 mask bits set is malformed. Its toggles are dropped
and counted in ``MALFORMED``, and its close bit still closes the window. A
group with more than 14 nonzero chunks is sent as two or more flits with
disjoint masks, and each of them is an independent update.

Net *n* of group *g* belongs to bin *n* / 16. The SAA keeps one 40-bit
saturating counter for each bin, group and operating point. A flit is
included when the power state of its domain is ON. An included flit adds to
each of its 64 bins the number of toggling nets in that bin, and adds its
total (0 to 448, since a flit carries at most 14 chunks) to its domain's
window total. A flit whose domain is in
RETENTION, GATED or OFF is excluded. It changes no counter and adds one to the
excluded count of its domain in the current window. A malformed flit is
neither included nor excluded.

The domain of a flit is ``MAP[group]``, and its state and operating point are
those of that domain in the power-state table. Both are read when the flit
arrives. A counter is addressed by {operating point, group}.

Credits
~~~~~~~

The sender may send a flit only while it holds a credit. A credit is held
from the cycle in which ``tgl_credit`` returns it. The sender holds none after
a core reset. The SAA returns a credit by holding ``tgl_credit`` high for one
cycle, at most one each cycle. Once its init has finished, the SAA returns
eight credits in eight consecutive cycles. A register command held over the
reset may start while they are returned; the credits not yet returned then
wait one cycle for a dump and one cycle for each word of a clear. After that
it returns one credit for each flit
that leaves its input queue, so a sender that holds its eight credits can
send one flit every cycle. A flit's credit normally comes back in the third
cycle after the flit's cycle (cycle *n* + 3 for a flit in cycle *n*), which
makes the credit round trip four cycles for a sender that registers
``tgl_credit``.

The SAA holds credits back in two cases. While a counter word of a dump or
clear waits for a free slot, it returns no credit until a cycle arrives in
which no flit leaves the queue, and it gives that slot to the operation.
While the queue holds a flit behind its head, it returns no credit until the
queue has drained. The credits held back are returned one each cycle
afterwards. A sender that sends every cycle therefore loses five flit cycles
for each dumped word, and the word count plus four for a clear.

A clear's words, and the first word of a dump, wait for a slot as soon as
they are due. A later word of a dump waits for a slot only once the word
before it has been sent in full, which is never before the edge at which the
trace unit samples that word's last record (bank 3, quarter 3). Until then
the SAA returns credits as usual, so a trace unit that holds dump records
never stops ``tgl_credit``.

A flit sent while the sender holds no credit is dropped and counted in
``OVERRUN``. It changes nothing else, and its close bit is lost.

Power-state sideband
--------------------

A sideband word {domain[5:0], state[1:0], op} sets the state and operating
point of one domain. States are ON (0), RETENTION (1), GATED (2) and OFF (3).
A word applies to every flit that arrives in a later cycle, and never to a
flit that arrives in the same or an earlier cycle, even when that flit is
still queued. After a core reset every domain is ON at operating point 0.

Egress
------

The SAA sends a record only in a cycle for which it holds an egress credit. It
holds 16 in the first cycle after a core reset, which is the depth of the trace
unit's buffer. Its count for cycle *n* + 1 is its count for cycle *n*, less
one if a record is sent in cycle *n*, plus one if ``egr_credit`` was high in
cycle *n* - 2, and never more than 16. A credit that would take the count
above 16 is therefore ignored, and a credit returned in cycle *k* can pay for
a record in cycle *k* + 3 at the earliest. Window records go ahead of dump
records when both are ready.

Window record
~~~~~~~~~~~~~

A closed window is sent as 22 records, *r* = 0 to 21, in order. Record *r*
carries the totals of domains 3r, 3r+1 and 3r+2 (record 21 carries domain 63
and two zero totals). Dump records can be sent between the records of one
window.

=========  ============================================================
Bits       Field
=========  ============================================================
255:254    2'b01, window record
253:249    record index *r*
248        1 in the last record of the window (*r* = 21)
247:224    zero
223:192    window number, counted from 0 after a core reset
191:128    total of domain 3r
127:64     total of domain 3r+1
63:0       total of domain 3r+2
=========  ============================================================

Each total is {excluded[15:0], toggles[47:0]}: the number of excluded flits
of the domain in the window, and the sum of the totals of its included
flits. Both saturate.

Dump record
~~~~~~~~~~~

A dump sends each counter word of its range as 16 records: bank 0 quarters 0
to 3, then banks 1, 2 and 3. Bank *b* holds bins 16b to 16b+15, and quarter
*q* carries bins 16b+4q to 16b+4q+3.

=========  ============================================================
Bits       Field
=========  ============================================================
255:254    2'b10, dump record
253:252    bank *b*
251:250    quarter *q*
249:243    counter address {operating point, group}
242:160    zero
159:0      counters of bins 16b+4q+j at bits 40j+39 to 40j, *j* = 0 to 3
=========  ============================================================

Bits 242 to 224 are zero in every record. They are reserved, and a receiver
must ignore them.

Dump record timing
~~~~~~~~~~~~~~~~~~

Each dump record has an earliest cycle, set by the record before it.

=================================  ============================================
Record                             Earliest cycle
=================================  ============================================
quarter 1, 2 or 3 of a bank        4 cycles after the bank's previous quarter
quarter 0 of bank 1, 2 or 3        the cycle after quarter 3 of the bank before
quarter 0 of bank 0, the first     not fixed at the ports, because it depends
record of a counter word           on the slot that the flit stream gives the
                                   dump
=================================  ============================================

A dump record is sent in the first cycle, at or after its earliest cycle, in
which all of these hold:

- the SAA holds at least one egress credit for the cycle,
- no window record is sent in the cycle,
- the SAA does not hold exactly one credit while a window record follows in
  the next cycle.

The last condition keeps the credit that the window unit set aside for a
record when it read the record's last total.

Windows
-------

A window starts after a core reset or after the previous closing flit, and
the closing flit counts in the window that it closes. A flit closes the
window when its close bit is set, whether it is included, excluded or
malformed.

The window latency is the number of ``core_clk`` edges from the edge at which
the SAA samples the closing flit to the edge at which the trace unit samples
record 0 of that window. It is at most 14 when the input queue holds no flit
ahead of the closing flit and an egress credit is free.

The records of a window are sent while the next window accumulates. A window
must be at least 128 cycles long, counted between the cycles in which two
closing flits arrive. For every record that the trace unit samples at edge
*e*, it must return the credit so that ``egr_credit`` is sampled high at edge
*e* + 8 at the latest. A close that arrives while the previous window's
records are still being sent waits in the input queue, and the credits of
the flits behind it are held back, so no toggle is lost.

Under these rules the design sends the records of a window at fixed edges,
counted like the latency from the edge at which the SAA samples the closing
flit. Each flit that the input queue holds ahead of the closing flit moves
every record one edge later.

==============  ========================  ===================================
Record          Loaded into ``egr_data``  Sampled by the trace unit
==============  ========================  ===================================
*r* = 0 to 20   edge 11 + 3\ *r*          edge 12 + 3\ *r* (record 0 at 12)
21              edge 72                   edge 73
==============  ========================  ===================================

Dump records take the cycles between window records, so they never move a
window record.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``:

1. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``,
   and hold them until ``reg_ack`` rises.
2. The SAA performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. You lower ``reg_req``.
4. The SAA lowers ``reg_ack``, at the latest at the fifth ``reg_clk`` edge
   that samples ``reg_req`` low, with ``core_clk`` at 100 MHz or faster. You
   may start the next access once you have seen ``reg_ack`` low.

``ID`` and ``STATUS`` are answered in the ``reg_clk`` domain within three
cycles, also while the core is in reset. Every other register crosses to
``core_clk`` and is acknowledged within 12 ``reg_clk`` cycles, except while
the core is in reset or init (see Resets). Cycles are counted from the
``reg_clk`` edge that first samples ``reg_req`` high to the edge that first
samples ``reg_ack`` high, with ``core_clk`` at 100 MHz or faster.

Registers
~~~~~~~~~

Addresses are word addresses. Reads of an address that is not listed return
0, and writes to it are acknowledged and ignored. Bits that the table does
not name read 0, and writes to them are ignored.

=============  =========  ===========  ======================================
Address        Name       Access       Function
=============  =========  ===========  ======================================
0x000          ID         RO           0x5AA0_0040 in revision A and
                                       0x5AA0_0140 in revision B (bits 15:8
                                       are the revision, bits 7:0 the bins
                                       per group)
0x001          STATUS     RO, W1C      bit 0 CORE_RESET, bit 1 CORE_READY
0x002          WINDOWS    RO           windows closed since the core reset
0x003          EGRESS     RO           bits 4:0 egress credits held, bit 8
                                       window records being sent, from edge
                                       7 after the closing flit is sampled
                                       until at most three edges after
                                       record 21 is loaded (edges counted as
                                       in Windows)
0x010          COMMAND    RW           write: bit 0 DUMP, bit 1 CLEAR; read:
                                       bit 0 dump busy, bit 1 clear busy,
                                       bit 2 init busy
0x011          RANGE      RW           bits 6:0 first address, bits 14:8
                                       last address; reset 0x0000_7F00
0x012          MALFORMED  RO, W clear  malformed flits, saturating
0x013          OVERRUN    RO, W clear  flits dropped for lack of a credit,
                                       saturating
0x040 + g      MAP        RW           bits 5:0 domain of group *g*; reset *g*
0x080 + d      POWER      RO           bits 1:0 state, bit 2 operating point
                                       of domain *d*
=============  =========  ===========  ======================================

``STATUS.CORE_RESET`` is set by every core reset and by a register port
reset, and a write of 1 clears it. The core reset reaches the register port
through its reset synchronizer, so a write of 1 that the SAA performs in the
first three ``reg_clk`` cycles after ``core_rst_n`` rises may leave the bit
set; clear it after that, or after ``STATUS.CORE_READY`` rises.
``STATUS.CORE_READY`` is 1 while the core is out of reset and its init has
finished. It crosses to ``reg_clk`` through a two-stage synchronizer, so it
rises and falls two or three ``reg_clk`` edges after the core does.

A write to ``COMMAND`` with bit 0 set starts a dump of the counter words from
``RANGE`` first to last, in ascending order, and bit 1 is then ignored. A
write with only bit 1 set clears those words. A command keeps the range that
``RANGE`` held when it started. A command that the SAA performs while a dump
or a clear is busy is ignored. A command written during a core reset or its
init is performed when the init has finished, on the ``RANGE`` that the reset
restored. Dump busy falls after the last record of the range has been sent,
five cycles after that record is loaded into ``egr_data``, and clear busy
after the last word is cleared. A
``RANGE`` whose first address is above its last one makes the command do
nothing. All 32 bits of a counter count: ``MALFORMED`` and ``OVERRUN`` hold
at 0xFFFF_FFFF.

Where requests meet
-------------------

======================================  =====================================
Requests                                Outcome
======================================  =====================================
flits that update one counter word,     every flit is added, in arrival
back to back or at any spacing          order, at one group per cycle
sideband word and flit of its domain    the word applies to flits that arrive
in one cycle                            in later cycles only
two sideband words for one domain       the later one holds
``MAP`` write and flits of the group    flits that arrive after ``reg_ack``
                                        rises see the new domain, flits that
                                        arrive before ``reg_req`` rises the
                                        old one, and the order is free in
                                        between
dump or clear and updates of one word   each word is dumped or cleared at one
                                        point of the flit stream, so each
                                        flit counts wholly before or after;
                                        flits that arrive before ``reg_req``
                                        rises count before, those that
                                        arrive after the busy bit falls
                                        count after, and the points are in
                                        address order
close while the previous window's       the close waits; the records of two
records are being sent                  windows never mix
window record and dump record ready     the window record goes first
in one cycle
``MALFORMED`` or ``OVERRUN`` write and  the order is free
a count in one cycle
register access and core reset          see Resets
======================================  =====================================

The row for a dump or clear has one exception. A held closing flit, and every
flit that waits in the input queue behind it, count after every word that is
dumped or cleared while the close waits, even when they arrived before
``reg_req`` rose. A close is held only when it ends a window shorter than 128
cycles, or when the trace unit returns a credit later than Windows allows.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous and each is synchronized
into its own domain. A reset must be held low for at least two cycles of its
own clock, with both clocks running.

Core reset
~~~~~~~~~~

A core reset empties the input queue and drops every flit in flight and every
record not yet sent, ends any dump or clear, and sets ``MAP`` to *g*, every
domain to ON at operating point 0, ``RANGE`` to 0x0000_7F00, ``MALFORMED``,
``OVERRUN`` and ``WINDOWS`` to 0 and the egress credits to 16. After ``core_rst_n`` rises, an init
clears every counter word and both window stores, which takes about 140
cycles, and then the eight toggle credits are returned. ``STATUS.CORE_READY``
rises when the init has finished.

The link partners are reset with ``core_rst_n``. After it rises they must
stay quiet: the sender holds no credit until the SAA returns one, the
sideband source sends no word for 8 cycles, and the trace unit returns no
credit that it was not given after the reset. The reset must also empty the
trace unit's buffer of this link's records, because the SAA starts again
with 16 egress credits. Records that the trace unit held at the reset, dump
records included, are lost.

A register access that meets a core reset is performed exactly once. If its
core-side part finished before the reset, it completes normally. Otherwise
it is held until the init has finished and is then performed. ``reg_rdata``
never comes from a register of the core domain that is in reset.

Register port reset
~~~~~~~~~~~~~~~~~~~

A register port reset drops ``reg_ack`` and abandons an access in flight. A
write that was in flight may or may not have been performed. The core keeps
running and keeps every register value. ``STATUS.CORE_RESET`` is set. A
request raised in the first cycle after ``reg_rst_n`` rises is held until the
port's own reset synchronizer releases, and is then served.

Test
----

``scan_mode`` = 1 bypasses both reset synchronizers, so that ``core_rst_n``
and ``reg_rst_n`` reach the registers directly, and ``scan_en`` = 1 shifts
every chain by one bit for each edge of its clock. Chains 0 to 7 are in the
front partition, 8 to 23 in the banks (four each, bank 0 first), 24 and 25
are the top's ``core_clk`` chains and 26 its ``reg_clk`` chain. Every scan
flop has only an inverted output, so a chain of *n* flops gives out its input
inverted when *n* is odd.

The test program must pulse only one of ``core_clk`` and ``reg_clk`` in a
capture cycle, because the crossings between them are built for
asynchronous clocks and capture undefined values when both clocks capture
at one tester edge. It must change ``core_rst_n`` and ``reg_rst_n`` only
while both clocks are stopped.

Revision B
----------

Revision B has the ports, registers, record formats and timing of revision
A, which the sections above describe, with these differences:

- A dump clears every counter word that it sends.
- Dump records leave four egress credits to window records.
- The trace unit may hold dump records as long as it needs, and only the
  credits of window records must come back by the edge that Windows gives.
- ``ID`` reads 0x5AA0_0140.

The first two are the changes that were asked for, and the four credits
kept for window records are what allow the third. The change of ``ID`` was
added to them, because host software must tell a read-and-clear dump from a
plain one, and no other register shows the revision.

Read-and-clear dump
~~~~~~~~~~~~~~~~~~~

A dump sends each counter word of its range as in revision A and clears the
word at the point of the flit stream at which it reads it. A flit that counts
before that point is in the word's records. A flit that counts after it adds
to zero, so it is in the word's next dump. A write to ``COMMAND`` with bit 0
set therefore dumps and clears the range, whether or not bit 1 is set, and a
write with only bit 1 set still clears the range without sending it.

Each included flit is in at most one dump. Count from the later of the last
core reset and the last clear of a word. The counters that the word's dumps
have sent since then, added to what its next dump sends, give the toggles
of the word's included flits since then, as long as no counter saturates. A
clear or a core reset drops what the word holds at that point. A counter
that has saturated is sent as 0xFF_FFFF_FFFF and then counts again from
zero.

In revision B these rows take the place of the row for a dump or clear and
updates of one word in Where requests meet.

======================================  =====================================
Requests                                Outcome
======================================  =====================================
a dump, then flits of one of its        a flit that arrives before
words                                   ``reg_req`` rises is in this dump's
                                        records, and one that arrives after
                                        the dump busy bit falls is in the
                                        word's next dump; in between the
                                        order is free, and the points are
                                        in address order; a flit behind a
                                        held close is the exception given
                                        under Where requests meet
flits at one group per cycle while a    every flit is counted once, before
dump runs                               or after its word's point; the dump
                                        takes one slot per word, which
                                        costs a full-rate sender five flit
                                        cycles (see Credits)
``COMMAND`` with both bits set          the dump runs and clears its range
two commands written one after the      the second runs if it is written
other                                   after a read of ``COMMAND`` has
                                        shown the first one's busy bit low;
                                        if the SAA performs it while the
                                        first one is still busy, it is
                                        ignored, as in revision A
a clear and flits of one of its words   as in revision A
======================================  =====================================

Egress credits
~~~~~~~~~~~~~~

A dump record is sent only while more than four egress credits remain. The
count is the one that ``EGRESS`` shows. It is 16 after a core reset, falls
by one at the edge at which a record is loaded, which is the edge before the
trace unit samples it, and rises by one at the edge after each edge at which
``egr_credit`` is sampled high, never above 16. A dump record that the trace
unit samples at edge *e* is sent only when the count after edge *e* - 2 is 5
or more. Window records still go first and may take every credit.

The trace unit's buffer of 16 records therefore holds at most 12 dump
records whose credits the SAA has not regained, and four entries stay free
for window records. ``EGRESS`` can read 4 while a dump waits. A core reset
empties the trace unit's buffer of held dump records as well (see Core
reset).

For a window record that the trace unit samples at edge *e*, it must return
the credit so that ``egr_credit`` is sampled high at edge *e* + 8 at the
latest. It may hold dump records longer, which delays only the dump. A
dump word that waits behind held records holds no toggle credit back (see
Credits), so flits keep arriving at one a cycle. Every close then finds at
least four credits, and the window latency is at most 14 whenever the input
queue holds no flit ahead of the closing flit. The records of a window are
sent at the edges of revision A (see Windows), with one exception.

================  ===========================  ==============================
Record            Loaded into ``egr_data``     Sampled by the trace unit
================  ===========================  ==============================
*r* = 0 to 20     edge 11 + 3\ *r*             edge 12 + 3\ *r*
21                edge 72 to 74                edge 73 to 75
================  ===========================  ==============================

Record 21 follows record 20 after one cycle and needs the credit of record
17. It is loaded at edge 74, two edges late, when the trace unit holds 12
dump records and returns the credit of record 17 at the latest edge that the
rule allows. It is loaded earlier when the trace unit holds fewer dump
records or returns that credit sooner. The rule leaves no edge to spare. If
the trace unit holds 12 dump records and returns each window credit one edge
later than the rule allows, record 4 is loaded one edge late, record 8 two
edges late, and so on, up to record 20 at edge 76 and record 21 at edge 79.
