Rime-BFE interface
==================

Rime-BFE takes one 144-bit descriptor per frame on each of its eight pipes and
returns one 64-bit result per descriptor on the same pipe, in order, after a
fixed latency. The same descriptor bus carries configuration packets. This
document gives everything that is seen at the ports of ``bfe_top`` and at the
ports of the partition ``bfe_part``, bit by bit. Bit 0 is the least
significant bit of every field. A MAC address is held with its first
transmitted octet in bits [47:40].

Top ports
---------

=====================  =====  ======  ==============================================
Port                   Dir    Width   Description
=====================  =====  ======  ==============================================
``clk``                in     1       Core clock, 1.0625 GHz in mode func, 100 MHz in mode shift
``rst_n``              in     1       Reset, active low, asynchronous to ``clk``
``p<p>_desc_valid``    in     1       Descriptor valid, pipe p = 0 to 7
``p<p>_desc_data``     in     144     Descriptor or configuration packet
``p<p>_res_valid``     out    1       Result valid
``p<p>_res_data``      out    64      Result, configuration answer or error
``scan_en``            in     1       Scan shift enable, 0 in mode func
``scan_in``            in     16      Scan chain inputs
``scan_out``           out    16      Scan chain outputs
=====================  =====  ======  ==============================================

Every input is sampled on the rising edge of ``clk`` and every output is
driven from a register clocked by it. There is no back pressure: a result is
driven for exactly one cycle and must be taken. ``p<p>_res_data`` is 0 in
every cycle in which ``p<p>_res_valid`` is 0.

Descriptor timing
-----------------

A pipe accepts a descriptor in any cycle provided that no descriptor was
sampled on that pipe in the cycle before. Gap-free traffic is one descriptor
every two cycles (531 M/s per pipe, 4.25 per ns for the block). A descriptor
sampled in the cycle right after another on the same pipe is discarded and
produces no result, so the ingress processor must never send one.

The result of a descriptor sampled at edge *t* is driven after edge *t* + 13,
so that it is seen in the 14th cycle after the descriptor was presented. The
latency is the same for lookups, configuration packets and errors, and does not
depend on table writes or on traffic on other pipes. Results leave each pipe in
the order of their descriptors.

Descriptor format
-----------------

Bits [143:142] give the descriptor type.

=======  ==========================================================
Type     Meaning
=======  ==========================================================
``00``   Lookup
``01``   Not used: answered with an error result
``10``   Configuration packet (decoded on pipe 0 only)
``11``   Not used: answered with an error result
=======  ==========================================================

Lookup descriptor:

===========  =================  ================================================
Bits         Field              Description
===========  =================  ================================================
[143:142]    ``type``           ``00``
[141]        ``backbone``       Frame received on a backbone port (RPFC applies)
[140]        ``group``          Use the group B-DA instead of ``b_da``
[139:132]    ``port``           Ingress port
[131:120]    reserved           Ignored
[119:96]     ``isid``           I-SID
[95:48]      ``b_da``           Backbone destination address
[47:0]       ``b_sa``           Backbone source address
===========  =================  ================================================

A frame that this bridge encapsulates carries its own B-MAC as ``b_sa`` and has
``backbone`` clear. A frame received from the backbone has ``backbone`` set.

Lookup
------

Each lookup runs the following steps on the tables of the partition that
serves its pipe. Every word read is first checked and corrected by its
SEC-DED code.

1. The I-SID row is ``isid[7:0] ^ isid[15:8] ^ isid[23:16]``. Way *w* hits when
   its word at that row is not uncorrectable, its ``valid`` bit is set and its
   ``isid`` field equals the descriptor's. The lowest way that hits gives the
   B-VID and the multicast tree.
2. The destination address is ``b_da``, or the group B-DA when ``group`` is
   set. The group B-DA is ``{nickname[19:16], 4'b0011, nickname[15:0], isid}``,
   which has the group and the locally administered bits set.
3. The B-MAC row of an address *a* on B-VID *v* is the XOR of the six octets
   of *a*, of ``v[7:0]`` and of ``{4'b0000, v[11:8]}``. Way *w* hits when its
   word at that row is not uncorrectable, its ``valid`` bit is set, and its
   ``bvid`` and ``mac`` fields equal *v* and *a*. The lowest way that hits is
   taken. The DA entry is looked up with the destination address and the SA
   entry with ``b_sa``.
4. The ECT row is ``bvid[11:4]`` and the slot within it ``bvid[3:0]``. A slot
   whose ``valid`` bit is clear, or a row that is uncorrectable, counts as not
   valid: ECT set 0, no RPFC and no failover.
5. The set used is the slot's ECT set. A unicast DA entry gives the next hop
   and down bit of that set. A multicast DA entry gives its group.
6. RPFC applies when ``backbone`` is set and the ECT slot is valid with
   ``rpfc`` set. The frame passes when the SA entry hits, is unicast, and its
   next hop in the set used equals ``port``. Otherwise the result's ``drop``
   bit is set. The down bits of the SA entry play no part.

When the I-SID lookup misses, steps 2 to 6 give nothing: the result has only
its kind, ``isid_hit`` clear and the three ECC and multiple-hit flags of the
I-SID read.

Revision B (ECT fast failover)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B changes step 5 only. When the DA entry hits and is unicast, the ECT
slot is valid with ``failover`` set, and the next hop of the slot's set has
its down bit set, the set used is the lowest-numbered set whose down bit is
clear, and the result's ``fallback`` bit is set. When all four down bits are
set, the slot's set is kept and ``fallback`` stays clear. RPFC (step 6) uses
the set used, so it follows the fallback. The base revision never sets
``fallback``.

Lookup result
-------------

Bits [63:62] give the kind of every result.

===========  ================  ==================================================
Bits         Field             Description
===========  ================  ==================================================
[63:62]      ``kind``          ``00`` lookup, ``01`` configuration answer, ``10`` error
[61]         ``isid_hit``      The I-SID lookup hit
[60]         ``da_hit``        The DA lookup hit
[59]         ``sa_hit``        The SA lookup hit
[58]         ``drop``          RPFC failed: drop the frame
[57]         ``multicast``     The DA entry is multicast
[56]         ``rpfc``          RPFC was applied
[55:54]      ``set``           Set used
[53]         ``ect_valid``     The ECT slot is valid
[52]         ``failover``      The ECT slot's failover bit
[51]         ``down``          Down bit of the next hop used (0 for multicast or a miss)
[50]         ``fallback``      Revision B: the set used is a fallback. Always 0 in the base revision
[49]         ``ecc_error``     A word read for this lookup was uncorrectable
[48]         ``ecc_fixed``     A word read for this lookup had a corrected single-bit error
[47]         ``multi_hit``     More than one way hit in the I-SID, DA or SA lookup
[46:44]      reserved          0
[43:32]      ``bvid``          B-VID from the I-SID entry
[31:16]      ``tree``          Multicast tree from the I-SID entry
[15:0]       ``forward``       Unicast: next hop in [7:0], [15:8] zero. Multicast: group
===========  ================  ==================================================

``ecc_error``, ``ecc_fixed`` and ``multi_hit`` cover the I-SID ways always, and
the DA ways, SA ways and ECT row when the I-SID lookup hits. A word counts as
read when its macro is read for this lookup, hit or not. With ``da_hit``
clear, ``multicast``, ``down``, ``fallback`` and ``forward`` are 0.
``set`` gives the set used, and ``ect_valid`` and ``failover`` the ECT slot's
bits, whenever the I-SID lookup hits. All three are 0 for a slot that counts
as not valid (step 4). ``rpfc`` is set when RPFC was applied (step 6),
whatever its outcome. ``sa_hit`` reports the SA lookup on every hit of the
I-SID lookup, whether or not RPFC applies.

An error result (kind ``10``) has every other bit 0. It answers a descriptor of
type ``01`` or ``11``, and a configuration packet on pipes 1 to 7.

Table entries
-------------

The tables hold SEC-DED code words. The data bits of each entry are given
here; the check bits follow in the section on codes. The all-zero word is a
valid code word with ``valid`` clear.

I-SID entry (57 data bits, 4 ways of 256 rows):

===========  ==========  ====================
Bits         Field       Description
===========  ==========  ====================
[15:0]       ``tree``    Multicast tree
[27:16]      ``bvid``    B-VID
[51:28]      ``isid``    I-SID
[52]         ``valid``   Entry valid
[56:53]      reserved    Written as 0
===========  ==========  ====================

B-MAC entry (120 data bits, ``BMAC_WAYS`` ways of 256 rows):

===========  =============  ============================================
Bits         Field          Description
===========  =============  ============================================
[9k+7:9k]    ``hop<k>``     Next hop of set k = 0 to 3
[9k+8]       ``down<k>``    Down bit of set k
[15:0]       ``group``      Multicast group, in a multicast entry (overlays ``hop0``, ``down0`` and ``hop1``)
[83:36]      ``mac``        B-MAC address
[95:84]      ``bvid``       B-VID
[96]         ``multicast``  The entry gives a group, not next hops
[97]         ``valid``      Entry valid
[119:98]     reserved       Written as 0
===========  =============  ============================================

So set 0 uses bits [7:0] and [8], set 1 bits [16:9] and [17], set 2 bits
[25:18] and [26], and set 3 bits [34:27] and [35].

ECT row (120 data bits, 256 rows of 16 slots): slot s = 0 to 15 holds B-VID
``{row, s}`` in bits [7s+6:7s].

========  =============  ========================================
Bit       Field          Description
========  =============  ========================================
0         ``valid``      Slot valid
[2:1]     ``set``        ECT set
3         ``rpfc``       RPFC enable
4         ``failover``   Revision B fast failover allowed
[6:5]     reserved       Written as 0
========  =============  ========================================

Bits [119:112] of an ECT row are reserved and written as 0.

The nickname is a 20-bit register in each partition, written through the same
ordered stream as the tables and cleared by reset.

SEC-DED codes
-------------

Both codes are extended Hamming codes. Number the Hamming positions 1, 2, 3
and upwards, and give data bit *i* the (*i* + 1)-th position that is not a
power of two (data bit 0 at position 3, bit 1 at 5, bit 2 at 6, bit 3 at 7,
bit 4 at 9). Check bit *j* is the XOR of the data bits whose position has bit
*j* set. The overall parity bit is the XOR of all data and check bits.

=============  ==========  ===========  ==============  ===========
Code           Data bits   Check bits   Overall parity  Word
=============  ==========  ===========  ==============  ===========
(64,57)        [56:0]      [62:57]      [63]            I-SID
(128,120)      [119:0]     [126:120]    [127]           B-MAC, ECT
=============  ==========  ===========  ==============  ===========

On a read, the syndrome is the check bits XORed with those recomputed from the
data, and the parity is the XOR of all bits of the word.

==========  =========  =====================================================
Syndrome    Parity     Outcome
==========  =========  =====================================================
0           0          Clean
any         1          Single error, corrected: a data bit when the syndrome is its position, else a check or parity bit
not 0       0          Uncorrectable
==========  =========  =====================================================

Both codes are perfect Hamming codes, so every non-zero syndrome names a
position of the word.

Configuration packets
---------------------

Software configures the block through configuration packets on pipe 0. Each
packet takes one descriptor slot and is answered in its own result slot, 14
cycles later, like a lookup. On pipes 1 to 7 a configuration packet is
answered with an error result and has no other effect.

===========  ============  =====================================================
Bits         Field         Description
===========  ============  =====================================================
[143:142]    ``type``      ``10``
[141:139]    ``opcode``    See below
[138:137]    ``table``     ``00`` I-SID, ``01`` B-MAC, ``10`` ECT, ``11`` nickname
[136:134]    ``way``       Way of an I-SID or B-MAC entry, 0 in a nickname write, else ignored
[133:126]    ``address``   Row of a table entry, or register address
[125:124]    ``part``      32-bit part of a table read
[123:120]    reserved      Ignored
[119:0]      ``data``      Entry data bits for a write (nickname in [19:0])
===========  ============  =====================================================

============  ===============  ===========================================================
Opcode        Name             Action
============  ===============  ===========================================================
``000``       write            Write one entry, or the nickname, in every partition
``001``       table read       Read 32 bits of one entry, or the nickname, in partition 0
``010``       register read    Read a top register
``011``       resume           Clear the sticky busy state
``100``       register write   Write a top register
others        \-               Answered with status error
============  ===============  ===========================================================

Fields that a packet's opcode does not use, and data bits above the width of
the entry or register, are ignored.

Configuration answer
--------------------

===========  ============  ===========================================================
Bits         Field         Description
===========  ============  ===========================================================
[63:62]      ``kind``      ``01``
[61:60]      ``status``    ``00`` done, ``01`` busy, ``10`` error
[59:58]      ``ecc``       Table read only: ``00`` clean, ``01`` corrected, ``10`` uncorrectable, ``00`` for a nickname read
[57:55]      ``opcode``    The packet's opcode
[54:32]      reserved      0 (bit 50, the reserved lookup bit, is never used here)
[31:0]       ``data``      Read data, else 0
===========  ============  ===========================================================

Writes
~~~~~~

A write names a table, a way, a row and the entry's data bits. The top encodes
the data with the table's code and sends the write to all eight partitions at
once, so every copy applies the same writes in the same order.

- Each partition holds the writes in a queue of eight. The write at the head is
  applied in the first cycle in which its target macro is not read, and
  leaves the queue then. A nickname write targets no macro.
- After an I-SID write is applied at edge *w*, no B-MAC, ECT or nickname write
  is applied at edges *w* + 1 to *w* + 3. A lookup reads the B-MAC ways and the
  ECT row three and four edges after the I-SID ways, so it always sees the
  tables after some prefix of the writes.
- A B-MAC write to a way at or beyond ``BMAC_WAYS``, an I-SID write to way 4 or
  above, and a write to table ``11`` whose way is not 0 are discarded by every
  partition when they reach the head. Such a write is answered with status
  error, but it is still sent and still takes a credit.
- The top keeps one credit per queue place of each partition. A credit returns
  when a write leaves that partition's queue, applied or discarded.
- A packet sampled at edge *t* counts a write as held by a partition when the
  partition applies or discards it at edge *t* or later. The refusal for lack
  of credit (rule 2 below), the busy answer to a table read and the write
  status count all use this count.

A write is answered as follows, in this order:

1. While the block is busy, the write is refused and answered busy.
2. When any partition has no credit, the write is refused, the block becomes
   busy, and the write is answered busy. A refused write leaves the error
   injection register as it is.
3. Otherwise the write is sent and answered done, or error as above.

Busy is sticky. Every write after a refused one is refused too, until a resume
packet clears busy. Software sends resume only after it has received the busy
answer and every answer to the writes that it sent before. The writes applied
are then always an in-order prefix of those sent, and software resends from the
first refused write. Busy refuses only writes. A register read, a register
write, a table read and a lookup leave it unchanged.

Table reads
~~~~~~~~~~~

A table read returns bits [32k+31:32k] of the corrected data bits of one entry,
where k is ``part``, with the word's SEC-DED outcome in ``ecc``. An
uncorrectable word returns its data bits as read. Bits above the entry's data
width read 0. A nickname read
returns the nickname in [19:0] and ignores ``way``, ``address`` and ``part``.
Partition 0 reads the entry in the packet's own slot, so a table read never
delays a lookup.

A table read is answered busy, with ``ecc`` and data 0, while partition 0
holds a write, counted as under Writes. Otherwise it returns the entry after
every write sent before the read and after none sent after it. A read of a
way beyond the table's ways is answered with status error, unless it is
answered busy.

Registers
~~~~~~~~~

==========  ====================  ===============================================
Address     Register              Content
==========  ====================  ===============================================
``0x00``    write status          [0] busy; [11:8] writes held in the fullest partition, counted as under Writes (0 to 8)
``0x01``    configuration         [2:0] ``BMAC_WAYS``; [7:4] queue depth (8)
``0x02``    error injection       [6:0] first bit, [7] first enable, [14:8] second bit, [15] second enable
``0x10+p``  drop counter, pipe p  Lookup results with ``drop`` set
``0x20+p``  miss counter, pipe p  Lookup results with ``isid_hit`` or ``da_hit`` clear
==========  ====================  ===============================================

Only the error injection register can be written (opcode ``100``); a register
write to any other address is answered with status error and changes nothing.
The next table write sent after it, of any table, has the enabled bits of its
code word inverted after encoding, and the register then clears, also when the
write is answered error for its way. Two fields that name the same bit invert
it once. Reset clears the register. This places a
single or double error in one entry, so that software can test the SEC-DED
path. A bit number beyond the word (64 and above for an I-SID word) is
ignored. A nickname write clears the register and is not changed. Software
writes the register only when every write that it has sent is answered,
because a refused write that is sent again after it takes the injection.

Any other address is answered with status error. The counters are 32 bits
wide, wrap at 2^32, and are cleared by reset only. A result is counted in the
cycle in which it is driven. A counter read returns the count as it stands at
edge *t* + 2, where *t* is the edge at which the packet is sampled.
That count holds the results driven after edge *t* + 1 and earlier, and none
driven later. The counters are exact for a pipe on which no descriptor was
sampled in the 14 cycles before the read.

Ordering
--------

Where requests meet on one resource, the outcome is as follows.

- Lookup against write: a lookup sees the tables after some prefix of the
  writes already sent. A write answered done is seen by every lookup sampled
  after the write has been applied in that pipe's partition. When it is applied
  depends on the traffic of that pipe (drain bound below).
- Table read against write: exact, as given under table reads.
- Write against write: applied in the order sent, in every partition.
- Write status against writes: a status read sampled at edge *t* returns the
  count of edge *t*, as under Writes.
- Register packets: a register read returns the register after every packet
  sampled before it.

Drain bound
~~~~~~~~~~~

A lookup reads the I-SID ways once, the ECT row once and the B-MAC ways on two
consecutive cycles. On a gap-free pipe the B-MAC ways are read in every cycle,
so B-MAC writes, and every write behind them, wait. Such a pipe must leave
slots empty for writes to drain, or writes become busy.

A descriptor sampled by the partition's input register at edge *e* reads the
I-SID ways at edge *e* + 1, the ECT row at edge *e* + 4 and the B-MAC ways at
edges *e* + 4 (DA) and *e* + 5 (SA), and uses the nickname between edges *e* + 3
and *e* + 4. A table read reads every way of its table once, at a lookup's
first read of that table, whatever its way. Any other configuration packet on
pipe 0 reads nothing in partition 0, and descriptors of type ``01`` and ``11``
read nothing. A macro does one read or one write at each edge.

When no pipe carries more than 6 descriptors in any 14 consecutive cycles, the
B-MAC ways of every partition are free in at least 2 of any 14 consecutive
cycles, and the I-SID and ECT macros in at least 8. 446 M/s is 5.9 descriptors
in 14 cycles, for example 21 of every 25 slots with the four empty slots
spread evenly. At that load:

- A write at the head of a queue is applied within 17 cycles: 14 to find a
  free cycle, and 3 more behind an I-SID write.
- A stream of at most one write in every 20 cycles never finds more than one
  write in a queue and is never refused. Each write is applied in every
  partition within 20 cycles of reaching it, which is within 24 cycles of the
  edge at which its packet is sampled.
- Faster streams drain on average (the B-MAC ways are free in one cycle of
  seven), but carry no bound, and may be refused.

Reset
-----

``rst_n`` is synchronised by two flip-flops and then sent to the partitions and
to the top's units through three register stages, so that all enter and leave
reset together. Every register in the block has a synchronous reset.

Count rising edges of ``clk`` from the change of ``rst_n``: edge 1 is the first
rising edge after the change. The first synchroniser flip-flop takes the new
level at edge 1, or at edge 2 when it resolves late, so every figure below has
one edge of uncertainty.

====================================  ===================================
Event                                 Edge after the change of ``rst_n``
====================================  ===================================
Logic enters reset (``rst_n`` falls)  Registers take their reset value from edge 6 (or 7)
Last result driven                    Edge 5 (or 6)
Logic leaves reset (``rst_n`` rises)  First normal update at edge 6 (or 7)
First descriptor accepted             Sampled at edge 6 (or 7)
====================================  ===================================

- The ingress processor must send no descriptor sampled before edge 7 after
  ``rst_n`` rises. A descriptor sampled at edge 6 may be discarded.
- Descriptors in flight when reset takes effect are discarded without a result.
  No result is driven while the logic is in reset.
- While in reset, every partition writes the zero word to all 256 rows of each
  of its macros, one row per cycle, and clears its write queue and nickname.
  The top clears the credits (to eight), busy and every counter.
- ``rst_n`` must stay low for at least 300 cycles of ``clk``, counted at the
  pin. A shorter reset leaves the tables partly cleared.

Scan
----

In mode shift, ``scan_en`` is 1 and ``scan_in[c]`` shifts into chain c on each
rising edge of ``clk`` at 100 MHz, with ``scan_out[c]`` its last stage. In mode
func ``scan_en`` must be 0. Clock gates pass the clock while ``scan_en`` is 1.

Partition ports
---------------

``bfe_part`` serves one pipe. Every data port is registered right inside the
partition. The partition takes ``BMAC_WAYS`` from the package ``bfe_pkg``.

=================  =====  ======  ==========================================================
Port               Dir    Width   Description
=================  =====  ======  ==========================================================
``clk``            in     1       Core clock
``rst_n``          in     1       Synchronous reset, active low, from the top's distribution
``desc_valid``     in     1       Descriptor valid
``desc_data``      in     144     Descriptor, as at the top, type ``11`` after the rewrite on pipes 1 to 7
``res_valid``      out    1       Result valid
``res_data``       out    64      Result
``wr_valid``       in     1       Write valid, may be 1 in consecutive cycles
``wr_table``       in     2       Table, as in the packet
``wr_way``         in     3       Way
``wr_addr``        in     8       Row
``wr_data``        in     128     Encoded word (I-SID in [63:0]), or the nickname in [19:0], other bits are ignored
``wr_credit``      out    1       One pulse for every write that leaves the queue. Writes cleared by reset give no pulse
``scan_en``        in     1       Scan shift enable
``scan_in``        in     8       Scan chain inputs
``scan_out``       out    8       Scan chain outputs
=================  =====  ======  ==========================================================

``desc_valid`` is never 1 in two consecutive cycles at the partition port,
because the top's input port register discards a descriptor that follows
another on the next cycle. ``res_data`` is 0 whenever ``res_valid`` is 0.

Timing at the partition ports, in cycles from the edge at which ``desc_valid``
is sampled by the partition's input register (edge 0):

- ``res_valid`` and ``res_data`` are driven after edge 9.
- A table read (type ``10``, opcode ``001``) reads its macro at the same edge
  as a lookup's first read of that table (edge 1 for I-SID, edge 4 for B-MAC
  and ECT) and returns its answer the same way. A table read of a way beyond
  the partition's ways is answered with status error, ``ecc`` 0 and data 0.
  Any other type ``10`` packet is answered with a configuration answer whose
  status is done, whose opcode is the packet's and whose data is 0, which the
  top replaces.
- The partition's write register samples a write at edge *t* + 3 at the
  earliest, where *t* is the edge at which the top's port register sampled the
  write's packet. A table read sent two or more cycles ahead of it reads its
  macro before the write can be applied.
- A write sampled on ``wr_valid`` at edge *w* joins the queue at edge *w* + 1
  and is applied at edge *w* + 2 at the earliest. ``wr_credit`` is 1 in the
  cycle after the edge at which the write leaves the queue.
- ``rst_n`` is registered once inside the partition. The partition is in reset
  from the edge after that register samples 0, and out of reset from the edge
  after it samples 1, at which it can sample a descriptor.
