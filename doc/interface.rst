Interface of hjt_slice
======================

``hjt_slice`` is one Robin Hood hash join table slice. The filter stage
streams build keys and probe keys into it and takes back the matches of each
probe, two to a 128-bit word. Software sets the hash seed, enables the slice,
clears the table and reads counters over AXI4-Lite. This page gives every
port and register, what you see at them, and the outcome wherever two
requests can meet on one address or resource. The internal organisation is in
the specification.

Parameters
----------

============ ======= =========================================================
Name         Default Meaning
============ ======= =========================================================
NUM_BANKS    4       table banks, 3 to 5; each holds 256 buckets of 4 entries
SCAN_CHAINS  27      scan chains; the last one is clocked by axil_clk
============ ======= =========================================================

Ports
-----

Bus bits are listed LSB first in every pin table of the floorplan. All inputs
are sampled on the rising edge of their clock.

================ ==== ============= ========= ===== =========================================
Port             Dir  Width         Clock     Edge  Use
================ ==== ============= ========= ===== =========================================
clk              in   1                       west  core clock, 820 MHz
rst_n            in   1             clk       west  core reset, active low, synchronous
axil_clk         in   1                       west  AXI4-Lite clock, half of clk, edges aligned
axil_rst_n       in   1             axil_clk  west  AXI4-Lite reset, active low, synchronous
build_valid      in   1             clk       south build stream
build_ready      out  1             clk       south build stream
build_data       in   64            clk       south key (31:0), row ID (58:32), zero (63:59)
probe_valid      in   1             clk       south probe stream
probe_ready      out  1             clk       south probe stream
probe_data       in   64            clk       south key (31:0), row ID (58:32), zero (63:59)
match_valid      out  1             clk       south match stream
match_ready      in   1             clk       south match stream
match_data       out  128           clk       south two matches, see below
s_axil_awvalid   in   1             axil_clk  west  write address
s_axil_awready   out  1             axil_clk  west
s_axil_awaddr    in   12            axil_clk  west  byte address
s_axil_awprot    in   3             axil_clk  west  ignored
s_axil_wvalid    in   1             axil_clk  west  write data
s_axil_wready    out  1             axil_clk  west
s_axil_wdata     in   32            axil_clk  west
s_axil_wstrb     in   4             axil_clk  west  byte strobes
s_axil_bvalid    out  1             axil_clk  west  write response
s_axil_bready    in   1             axil_clk  west
s_axil_bresp     out  2             axil_clk  west  OKAY (0) or SLVERR (2)
s_axil_arvalid   in   1             axil_clk  west  read address
s_axil_arready   out  1             axil_clk  west
s_axil_araddr    in   12            axil_clk  west  byte address
s_axil_arprot    in   3             axil_clk  west  ignored
s_axil_rvalid    out  1             axil_clk  west  read data
s_axil_rready    in   1             axil_clk  west
s_axil_rdata     out  32            axil_clk  west
s_axil_rresp     out  2             axil_clk  west  OKAY (0) or SLVERR (2)
scan_en          in   1                       west  scan shift enable, 0 in functional mode
scan_in          in   SCAN_CHAINS             west  chain inputs
scan_out         out  SCAN_CHAINS             west  chain outputs; constant 0 before scan insertion
================ ==== ============= ========= ===== =========================================

The AXI4-Lite interface carries 112 signals.

South edge order
~~~~~~~~~~~~~~~~

The filter stage froze its pin order first. The pins leave the south edge in
this order, west to east, and the pin script reads this table, so that a new
order from the neighbour needs no script change.

===== ============ =====
Order Port         Width
===== ============ =====
1     build_valid  1
2     build_ready  1
3     build_data   64
4     probe_valid  1
5     probe_ready  1
6     probe_data   64
7     match_valid  1
8     match_ready  1
9     match_data   128
===== ============ =====

Clocks
------

clk and axil_clk come from one source, and every rising edge of axil_clk is
aligned with a rising edge of clk. There is no asynchronous input and no
internally generated clock. Every path between the two clocks is timed as a
single-cycle path at the clk period.

The skew between the two clock ports, as delivered by the chip's clock tree,
must stay within 10 ps in either direction. The block's own constraints add
these 10 ps to the setup and hold uncertainty of every path between the clocks,
so that the crossings stay synchronous when the two branches of the chip's tree
differ. Chip integration must check the skew between the two ports.

Streams
-------

The three streams follow the valid/ready rule. A transfer happens on a rising
edge of clk where valid and ready are both high. Data must be held stable
while valid is high and ready is low, and valid must not fall before the
transfer. No ready output depends combinationally on any input, because each is
driven by registers alone.

build_ready and probe_ready are low while the core is in reset, while
CTRL.ENABLE is 0, and while STATUS.CLEARING is 1. match_valid is low during a
core reset.

Each match word holds two matches, half 0 in bits 63:0 and half 1 in bits
127:64. Each half is laid out as follows.

====== ===========================================
Bits   Field
====== ===========================================
63     valid
62:54  zero
53:27  row ID of the probe key
26:0   row ID of the matching build key
====== ===========================================

Half 0 of every word is valid. Half 1 is valid when the word carries a second
match, and is all zero otherwise. The two matches of one word can belong to
different probes.

Table function
--------------

Every accepted build key is stored as one entry. Every accepted probe key
returns one match for each stored entry with an equal key, including
duplicates, that was accepted on the build port before the probe was accepted
on the probe port. A build and a probe accepted on the same edge count as the
build first. An entry is removed only by a drop, a core reset or CTRL.CLEAR.

The table holds 1,024 x NUM_BANKS entries. An entry is dropped when the
Robin Hood chain would carry it 16 buckets or more from its home bucket. Each
drop increments DROPPED and sets STATUS.OVERFLOW. The dropped entry is the
one that the chain was carrying at that point, which need not be the key that
started the chain. A probe never returns a dropped entry. One insert chain
visits at most 15 x 1,024 x NUM_BANKS + 16 buckets, two cycles each, and later
probes wait for it.

The bucket of a key follows from SEED as given in the specification. The
specification also gives the insert and probe rules exactly, so that a model of
the table that inserts one key at a time predicts, for each probe, the set of
matches, and OCCUPANCY, as long as no entry is dropped. Several insert chains
are in flight at once, and a later chain can change a bucket before an
earlier chain reaches it. The slot that an entry takes, DISPLACEMENTS, and
which entries are dropped from a full run of buckets therefore depend on how
the chains interleave. They equal the one-at-a-time model when each build is
accepted only after STATUS.BUSY has fallen. Once every chain has ended, and as long as one
slot of the table is still empty, the distances stored in each bucket do not
depend on the interleaving, and neither do OCCUPANCY, the number of dropped
entries and MAX_DISTANCE (see MAX_DISTANCE).

The order in which the matches of different probes leave the match port is
free. The matches of one probe leave in no fixed order either. The set of
matches of each probe is exact.

Registers
---------

Addresses are byte addresses. Every register is 32 bits wide.

======= ============= ====== ============ ===================================================================================
Address Name          Access Reset        Content
======= ============= ====== ============ ===================================================================================
0x000   ID            RO     0x484A21nn   bits 7:0 NUM_BANKS, bits 11:8 MAJOR, bits 15:12 MINOR
0x004   CTRL          RW     0x00000001   bit 0 ENABLE, bit 1 CLEAR and bit 2 CLEAR_ERROR (both read 0), bits 31:3 read 0
0x008   STATUS        RO     0x00000000   bit 0 BUSY, bit 1 CLEARING, bit 2 OVERFLOW, bit 3 WRITE_ERROR, bits 31:4 read 0
0x00C   SEED          RW     0x9E3779B9   hash seed, written only while the table is empty and idle
0x010   BUILDS        RO     0            build keys accepted
0x014   PROBES        RO     0            probe keys accepted
0x018   MATCHES       RO     0            matches written into the output buffer
0x01C   DROPPED       RO     0            entries dropped at distance 16
0x020   DISPLACEMENTS RO     0            residents moved out of their slot by a carried entry
0x024   OCCUPANCY     RO     0            entries stored in the table
0x028   STALLS        RO     0            cycles with build_valid or probe_valid high and its ready low
0x02C   MAX_DISTANCE  RO     0            bits 3:0 largest distance at which an entry took a slot
======= ============= ====== ============ ===================================================================================

The reset values are those after a core reset. An AXI4-Lite reset alone
changes no register.

* A read of any other address, or of an address whose bits 1:0 are not zero,
  returns 0 with SLVERR. Every other read returns the register with OKAY.
* Write strobes apply per byte to CTRL and SEED. A byte whose strobe is 0 keeps
  its value, and CTRL.CLEAR and CTRL.CLEAR_ERROR are written only when strobe
  0 is set.
* The counters are 32 bits wide and wrap. STALLS counts at most one per
  cycle. BUILDS, PROBES and STALLS take an event into the count one edge after
  the event.

Write responses
~~~~~~~~~~~~~~~

The core answers a write with OKAY when it carries the write out, and with
SLVERR when it refuses it. A refused write changes nothing but
STATUS.WRITE_ERROR, which it sets (see WRITE_ERROR). The response does not
depend on the strobes. Revision 1.3 refuses writes to the read-only
registers, which the earlier revisions answered with OKAY.

=============================== ======== ======================= ===================================
Write                           Response Effect                  Before revision 1.3
=============================== ======== ======================= ===================================
CTRL, strobe 0 set              OKAY     ENABLE, CLEAR and       OKAY, without CLEAR_ERROR
                                         CLEAR_ERROR written
CTRL, strobe 0 clear            OKAY     none                    OKAY
SEED, table empty and idle      OKAY     bytes with strobe set   OKAY
SEED, at any other time         SLVERR   none                    SLVERR
ID, STATUS, the seven counters  SLVERR   none                    OKAY, no effect
MAX_DISTANCE                    SLVERR   none                    OKAY, no effect, in 1.1 and 1.2.
                                                                 SLVERR in 1.0, where 0x02C is
                                                                 unmapped.
Unmapped or misaligned address  SLVERR   none                    SLVERR
=============================== ======== ======================= ===================================

CTRL
~~~~

ENABLE lets the streams accept keys. When it is 0, build_ready and
probe_ready are low, and keys already accepted are processed to the end.

Writing 1 to CLEAR empties the table. The slice first drops build_ready and
probe_ready and waits until no key is left anywhere in it (stream buffers, hash
stages, bank queues, insert chains and probes). Matches of the probes that
finish during this drain are written into the output buffer as usual. It then
zeroes the seven counters and STATUS.OVERFLOW on the first edge of the sweep,
and writes every bucket of every bank empty, which takes 256 cycles of clk.
Matches that drained probes write into the output buffer after that edge are
counted in MATCHES.
STALLS counts again from the second edge of the sweep. STATUS.CLEARING is 1 from the
write until the last bucket has been written. build_ready and probe_ready rise
on the edge after CLEARING falls, if ENABLE is 1. A write of 1 to CLEAR while
CLEARING is 1 has no further effect. Words already in the output buffer are
kept and delivered.

The end of a core reset starts the same sweep, so STATUS.CLEARING is 1 and the
stream readys are low for 256 to 270 cycles after rst_n rises.

Writing 1 to CLEAR_ERROR clears STATUS.WRITE_ERROR, and writing 0 leaves it.
CLEAR_ERROR does not touch the table, the counters or the streams. Every CTRL
write with strobe 0 set also writes ENABLE, so write 0x00000005 to clear
WRITE_ERROR and keep the slice enabled.

ID
~~

ID reads 0x484A21nn, where nn is NUM_BANKS (0x04). MAJOR (bits 11:8) is 1 and
MINOR (bits 15:12) is the revision of this register map.

========== ========== ===== ============================================================
Release    ID         MINOR Register map
========== ========== ===== ============================================================
1.0        0x484A01nn 0     first map, 0x02C unmapped
1.1, 1.2   0x484A11nn 1     adds MAX_DISTANCE at 0x02C (release 1.2 changes no register)
1.3 to 1.5 0x484A21nn 2     adds SLVERR for writes to read-only registers,
                            STATUS.WRITE_ERROR and CTRL.CLEAR_ERROR (releases 1.4
                            and 1.5 change no register)
========== ========== ===== ============================================================

Software that finds MINOR at 0 must not read MAX_DISTANCE. Software that finds
MINOR below 2 must not rely on the rules of revision 1.3 (the SLVERR of a
write to a read-only register, WRITE_ERROR and CLEAR_ERROR).

STATUS
~~~~~~

BUSY is 1 while any key is inside the slice, from its acceptance to the end of
its chain or its last compare. Matches waiting in the output buffer do not
count. CLEARING is 1 during the drain and the sweep of a clear and during the
sweep after a core reset. OVERFLOW is set by the first dropped entry and stays
set until a core reset or a clear. WRITE_ERROR is set by a refused write, as
the next section gives.

WRITE_ERROR
~~~~~~~~~~~

WRITE_ERROR tells you that the core has refused a write since the last core
reset or since you last cleared it. Every write that the core answers with
SLVERR sets it, whatever the reason (see Write responses). It stays set until
a core reset or until you write 1 to CTRL.CLEAR_ERROR with strobe 0 set. A
table clear (CTRL.CLEAR) leaves it as it is, and so do reads and every other
write answered with OKAY.

A refused write can meet another event that acts on WRITE_ERROR, with the
outcomes below.

================================== =======================================================
Events                             Outcome
================================== =======================================================
Refused write and core reset       The reset wins, and WRITE_ERROR reads 0 after the
                                   reset. A write caught by the reset is answered with
                                   SLVERR by the AXI4-Lite slave itself (see Core reset
                                   alone). It never reaches the core and sets nothing.
Refused write and CLEAR_ERROR      They can't meet. The core takes one request at a
                                   time and accepts every CTRL write, so a set and a
                                   clear never fall on one edge. The later of the two
                                   writes decides the value.
Refused write and AXI4-Lite reset  A write that reached the core before the reset sets
                                   WRITE_ERROR, although the reset drops its response.
                                   A write that had not reached the core sets nothing.
================================== =======================================================

SEED
~~~~

A write to SEED takes effect only when the table is empty and idle: OCCUPANCY
is 0, BUSY is 0 and CLEARING is 0, as seen by the core when the write reaches
it. A write at any other time gets SLVERR and changes nothing. A seed of 0 is
legal, and sends every key to global bucket 0.

MAX_DISTANCE
~~~~~~~~~~~~

MAX_DISTANCE holds, in bits 3:0, the largest distance with which any entry
has taken a slot since the last core reset or clear, by steps 1 and 2 of the
insert rule in the specification. Bits 31:4 read 0. A dropped entry takes no
slot, and a probe never changes the figure. It is zeroed with the seven
counters, on the first edge of the sweep of a clear and of the sweep after a
core reset, and reads 0 during the rest of that sweep.

A slot taken in a bank enters MAX_DISTANCE on the edge on which the same
take is counted in OCCUPANCY (an empty slot) or DISPLACEMENTS (a displaced
resident). Slots taken in several banks on one edge all enter on that edge,
and the figure becomes the largest of them and of the old value. A read
whose value is taken on that edge returns the figure from before it, as for
the counters.

A resident loses its slot only to an entry with a larger distance, so
MAX_DISTANCE always equals the largest distance among the entries that the
banks have decided to store, and never decreases between clears. While
chains are in flight, a read returns the largest distance taken so far,
which never exceeds the figure after the last chain has ended. The
specification shows (Table function, Distances) that the distances in each
bucket follow from the set of keys alone, however the chains interleave.
This gives two rules that hold whatever the build rate:

* Whenever STATUS.BUSY reads 0 and the table has at least one empty slot,
  MAX_DISTANCE equals the largest distance that a model inserting the same
  keys one at a time, in any order, stores.
* Whenever STATUS.OVERFLOW reads 1, MAX_DISTANCE reads 15, because an entry
  is dropped only at a bucket whose four residents all have distance 15.

AXI4-Lite slave
---------------

The slave follows AXI4-Lite with one write and one read in progress at most.

* s_axil_awready and s_axil_wready are high when the slave holds no write
  address and no write data respectively, no write response is waiting, both
  resets are released, and the core is out of reset as seen by the slave. The
  address and data of a write can be accepted on different edges, in either
  order. s_axil_arready behaves the same way for reads.
* The slave carries each access to the core domain, and answers with bvalid or
  rvalid, held until bready or rready.
* When a write and a read are both waiting to be carried to the core, the
  write goes first. A read accepted on the same edge as the last half of a
  write therefore returns the value after the write.
* A read and a write to the same register are performed in the order above.
  A counter read returns the count at one clk edge during the access. An event
  and a read on the same edge give the count from before that edge.

Resets
------

Both resets are synchronous and active low. Each is registered twice in its
own domain before use, and each domain also sees the other's reset through
one more register.

========== ======================= =============================================
Reset      Minimum low time        Content cleared
========== ======================= =============================================
rst_n      16 cycles of clk        table (by the sweep after release), CTRL,
                                   SEED, counters, STATUS, streams, output
                                   buffer, both sides of the clock-crossing
                                   handshake
axil_rst_n 8 cycles of axil_clk    AXI4-Lite slave state and both sides of the
                                   clock-crossing handshake
========== ======================= =============================================

The two resets can be asserted together or alone, in any order.

Core reset alone
~~~~~~~~~~~~~~~~

While the core is in reset, build_ready, probe_ready and match_valid are low,
and the AXI4-Lite slave accepts no new access (awready, wready and arready
low). An access that the slave accepted before the core reset reached it is
answered with SLVERR (rdata 0) once the core reset is seen, and is not carried
out. Words in the output buffer are lost. After rst_n rises, the slice sweeps
the table, so the streams accept keys from about 260 cycles later. AXI4-Lite
accesses are accepted again once the core is out of reset, during the sweep
too.

AXI4-Lite reset alone
~~~~~~~~~~~~~~~~~~~~~

The slave drops every access in progress without a response, and bvalid and
rvalid stay low during and after the reset until a new access is accepted. The
master is taken to have been reset with it, so it expects no response. A write
that had been carried to the core before the reset took effect whole, and one
that had not been carried is dropped whole, so a register is never left half
written. The table, SEED, CTRL and the counters are unchanged, and the streams
keep running.

Latency and throughput
----------------------

A probe that ends in its home bucket, accepted while no insert is in flight,
with its bank queue empty, no earlier match waiting in the compactor and the
output buffer not full, has its matches written into the output buffer no
later than the ninth rising edge after the edge that accepted it: the first
word at edge 8 and a second word, for a third or fourth match, at edge 9. A
word written at edge 8 can appear on match_data at edge 10 at the earliest.
The output buffer holds 128 words in its memories and one more in the output
register, and takes one word per cycle, so a burst of matches drains at one
word per cycle while match_ready is high.

The slice accepts one probe key per cycle, and one build key per two cycles
up to 85% full, with valid held high and match_ready held high. The figures
are measured with random keys:

* the build figure over a fill from empty to 0.85 x 1,024 x NUM_BANKS keys,
  as 1,000 x (keys - 1) / (cycles from the first acceptance to the last);
* the probe figure over at least 4,096 random probes against the table at that
  fill, in the same way.

With build_valid held high, build keys are accepted at edges 0, 1, 2, 4, 6 and
so on, because the hash front end passes one build every second cycle behind
the two-entry skid buffer. While probes and builds alternate, each
kind waits for the other to finish, as the specification's ordering rule says.

Scan
----

With scan_en high, every flip-flop shifts from scan_in to scan_out along its
chain at up to 200 MHz on both clocks. Each chain stays in one clock domain,
chain SCAN_CHAINS - 1 on axil_clk and the others on clk, and holds at most
1,000 flip-flops. The flip-flops have an inverting output, so a chain inverts
at each stage, and the value at scan_out is the value shifted in, inverted
once for each flip-flop of the chain. Clock gates are open while scan_en is
high. scan_en must be 0 in functional mode.
