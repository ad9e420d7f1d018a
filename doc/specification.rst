Specification of hjt_slice
==========================

``hjt_slice`` is the Robin Hood hash join table slice of the analytics
accelerator, one of 16 identical slices, one per join pipeline. It takes build
keys and probe keys from the filter stage, stores the build entries in a Robin
Hood hash table spread over NUM_BANKS single-port banks, and returns the
matches of each probe to the filter stage, two to a 128-bit word. It is one flat
block in ASAP7, signed off at 820 MHz (1.2195 ns) and then, by timing ECO on the
routed database, at 850 MHz (1.176 ns). Ports, registers and what you see at
them are in the interface description. This page gives the table function, the
units and their pipeline, the clocks, resets and modes, the floorplan and the
budgets.

Table function
--------------

An entry is 64 bits.

======= ==============================
Bits    Field
======= ==============================
63      valid
62:59   probe distance
58:27   key
26:0    row ID
======= ==============================

A bucket holds four entries, slots 0 to 3. A bank holds 256 buckets in two
fakeram_256x128 macros that share one address: slots 0 and 1 in the low macro
(slot 0 in bits 63:0), slots 2 and 3 in the high one. A bucket is always read
and written whole.

Hash
~~~~

The hash of a key is h = SEED x key in GF(2^32), in polynomial basis, reduced
by p(x) = x^32 + x^7 + x^3 + x^2 + 1. Bit i of a 32-bit word is the coefficient
of x^i. The multiplier is the bit-parallel polynomial-basis (Mastrovito) form
described in Multiplicador em Corpo Finito Utilizando Redes Neurais Discretas,
section 4.1, built from AND and XOR gates only.

The global bucket is g = (h x NUM_BANKS x 256) >> 32, taken as an unsigned
product. The bank is g mod NUM_BANKS and the bucket within the bank is
g div NUM_BANKS. The next global bucket, g + 1 modulo NUM_BANKS x 256, is
therefore in the next bank, and the table wraps from bucket 255 of bank
NUM_BANKS - 1 to bucket 0 of bank 0. The home bucket of a key is its g, and
the distance of an entry is its global bucket minus its home bucket, modulo
NUM_BANKS x 256.

Insert
~~~~~~

An insert carries one entry, with distance 0, to its home bucket. At each
bucket:

1. If a slot is empty, the carried entry takes the lowest empty slot, and the
   chain ends. OCCUPANCY is incremented.
2. Otherwise, if some resident has a smaller distance than the carried entry,
   the carried entry takes the slot of the resident with the smallest distance
   (the lowest such slot on a tie), and that resident becomes the carried
   entry. DISPLACEMENTS is incremented.
3. Otherwise the carried entry stays carried.
4. The carried entry moves to the next global bucket with its distance plus
   one. If that distance would be 16, the entry is dropped, DROPPED is
   incremented, STATUS.OVERFLOW is set and the chain ends.

Duplicate keys are stored as separate entries.

Distances
~~~~~~~~~

The insert rule fixes the distances stored in each bucket from the set of
keys alone, whatever the order in which the chains reach the buckets, as long
as one bucket is left with an empty slot. Call the entries that arrive at a
bucket, as the start of a chain or carried from the bucket before, the
bucket's arrivals. Step 1 fills a bucket before anything leaves it, and an
entry is never removed, so an entry leaves a bucket only while the bucket is
full, and a bucket that ends with an empty slot has passed nothing on. At a
full bucket the entry that moves on has the smallest distance among the
residents and the carried entry, and a resident is replaced only by an entry
of strictly larger distance, so the smallest resident distance never falls.
Every entry that has left a bucket therefore has a distance no larger than
that of any final resident. The final residents carry the four largest
distances of the arrivals, and the entries passed on carry the rest, each
one larger at the next bucket, or are dropped if it was 15. Starting from a
bucket that ends with an empty slot and going round the table, the
distances of each bucket's arrivals, residents and drops follow from the
number of keys whose home is each bucket. They are the same for a model that
inserts the keys one at a time in any order, and for any interleaving of the
banks' bucket steps, because each step reads the bucket as every earlier
step left it (Bank port schedule).

Three things follow, and the interface description states them for
MAX_DISTANCE. Once every chain has ended and a slot is still empty, the
largest stored distance equals the one-at-a-time model's. The largest
distance at which any entry has taken a slot equals the largest stored
distance at every edge, because a resident is replaced only by a larger
distance. A drop needs a bucket whose four residents have distance 15, so
once an entry is dropped the largest stored distance is 15. Which key is
dropped, the slot that each entry takes and DISPLACEMENTS still depend on the
interleaving.

Probe
~~~~~

A probe starts at its home bucket with distance 0. At each bucket it reports
every valid slot whose key equals the probe key, as one match (probe row ID,
entry row ID). It then stops if any slot of the bucket is empty, if every
resident has a smaller distance than the probe's own, or if its distance is
15. Otherwise it moves to the next global bucket with its distance plus one.

Because of the Robin Hood order, an entry with the probe key can never lie
beyond the bucket where a probe stops.

Ordering
~~~~~~~~

Keys are ordered by the edge on which their port accepted them, and a build and
a probe accepted on the same edge are ordered build first. A probe sees every
build key ordered before it, and none ordered after it. This is kept by the
ordering rule below.

Units and pipeline
------------------

=================== ============================== =============================================
Unit                Module                         Contents
=================== ============================== =============================================
Stream input        hjt_stream_in (two instances)  two-entry skid buffer with a registered ready
Ordering unit       hjt_order                      acceptance order, arbiter, counts of inserts
                                                   and probes in flight, probe issue cap
Hash front end      hjt_hash, hjt_gf32_mul         product, reduction and multiply-shift stages
Bank                hjt_bank (NUM_BANKS instances) request queue, continuation entries, port
                                                   scheduler, read register, decide logic,
                                                   write buffer with bypass, carried-entry
                                                   register, match register
Ring                hjt_slice                      carried entry, bucket and read reservation
                                                   from bank k to bank k + 1
Compactor           hjt_compactor                  merges the banks' match registers into words
Output buffer       hjt_out_buffer                 128-word FIFO in two fakeregfile_128x64 and
                                                   the match output register
Registers           hjt_axil_regs, hjt_csr         AXI4-Lite slave on axil_clk; configuration,
                                                   counters and clear control on clk
Wrappers            hjt_sram_256x128,              one for each macro or cell kind
                    hjt_rf_128x64, hjt_clock_gate
=================== ============================== =============================================

Stages of a probe
~~~~~~~~~~~~~~~~~

Stages are counted in rising edges of clk from the edge that accepts the key.
An uncontended probe goes through these stages, and no other stage list
applies.

==== =================================================================
Edge Stage
==== =================================================================
0    input register (the skid buffer)
1    partial products: the unreduced 63-bit product
2    reduction to h
3    multiply-shift, written into the bank queue
4    macro read
5    read register
6    compare into the match register
7    compactor merge
8    output-buffer write of the first word (a second word at edge 9)
==== =================================================================

Arbiter and ordering rule
~~~~~~~~~~~~~~~~~~~~~~~~~

The ordering unit records the order in which the two skid buffers accepted
their keys, and its arbiter passes the oldest key into the hash stages, a build
before a probe accepted on the same edge. It passes at most one build every
second cycle. When the oldest key is a build in a cycle barred to builds, it
passes nothing.

The ordering check is made at the arbiter, beside the hash, and needs no hash.
A probe is not passed while any insert ordered before it is still in flight,
and an insert is not passed while any probe ordered before it is still in
flight. An insert is in flight from its pass to the write-back of the last
bucket that its chain changed. A probe is in flight until its last compare.
Requests of one kind pass freely. Checking at the arbiter is stricter than
checking at the bank queues and costs a few cycles at each change of kind,
which the throughput figures never see, since they are measured over runs of
one kind.

A bank therefore never holds inserts and probes at the same time, and a probe
never reads a bucket that an earlier insert has yet to write.

Bank port schedule
~~~~~~~~~~~~~~~~~~

Each bank has one port for its two macros. A free-running parity bit, 0 in the
first cycle after reset, splits the cycles into even and odd ones. Insert reads
are made only in even cycles, and write-backs only in odd cycles. Each cycle
the port serves the first of these that applies:

1. the sweep of a clear or reset, which has the port alone;
2. in an even cycle, the ring's read for a carried entry, reserved by the
   previous bank;
3. in an odd cycle, the oldest entry of the write buffer;
4. a continuing probe from the bank's continuation entries;
5. the head of the bank queue: an insert in an even cycle, or a new probe in
   any cycle.

A chain reads bank k at an even edge T. Its read register loads at T + 1. The
decide cycle, from T + 1 to T + 2, compares, picks the victim, puts the new
bucket into the write buffer at T + 2 and drives the next bank's address and
chip enable across the ring, so that the next bank reads the carried entry's
bucket at T + 2, which is even again. The displacement step is therefore two
cycles. A read of bank k at T reserves bank k + 1's port at T + 2, and the
reservation is registered at T + 1, so the next bank knows its address
select a cycle ahead. When the chain ends, the reserved cycle serves nothing else, and its read is discarded.

Because each insert read makes at most one write and every odd cycle drains
one, a write buffer entry made at an even edge is written at the next odd
edge, whatever the ring does. Ring reads can therefore never starve
write-backs, and a write buffer of WB_DEPTH entries never overflows.

A bucket that the decide leaves unchanged is not written back. A read whose
bucket matches an entry of the write buffer takes the newest matching entry in
place of the macro's data when the read register loads. This bypass is the
only forwarding path. Since a bank's insert reads are at least two cycles
apart, the bucket of the previous decide is always in the buffer, or already
in the macro, when the next read register loads.

Queues and continuing probes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has a queue of QUEUE_DEPTH entries, written by the hash front end
with inserts or new probes in order, and CONT_DEPTH continuation entries for
probes that come on from the previous bank. Bank k may issue a probe read, new
or continuing, only while it holds a credit for a free continuation entry of
bank k + 1. The credit is taken at the issue and given back when the probe
stops, or when the continuing probe leaves the entry by its next issue. The
ordering unit also caps the probes that have been issued and not finished at
PROBE_CAP = NUM_BANKS x CONT_DEPTH - 1, so that at least one continuation
entry is always free and the ring of entries can never fill and lock. New probes that several banks issue on one edge are counted against the cap
together, so the ordering unit grants the cap to each bank separately.

Compactor and output buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compare of a probe loads the bank's match register with up to four
matches. The compactor takes up to two matches per cycle from the banks' match
registers, round robin over the banks, into its staging register, and writes
each staged word into the output buffer on the next edge. A bank's match
register holds MATCH_DEPTH matches. A bank issues a probe read at an edge only
if the matches already in its match register, plus four for every compare
still to come, this one included, fit in MATCH_DEPTH. With MATCH_DEPTH = 12 a
bank can issue a probe read on every edge.
The output buffer is a 128-word FIFO over the two fakeregfile_128x64 macros,
half 0 in u_rf_lo and half 1 in u_rf_hi, followed by the match output
register.

.. include:: sizing.rst

Clear and sweep
~~~~~~~~~~~~~~~

hjt_csr runs the clear. On CTRL.CLEAR it drops the stream readys, waits until
the ordering unit reports no key in the slice, zeroes the counters and
STATUS.OVERFLOW, and then sweeps: for 256 cycles every bank writes an empty
bucket at the sweep address, with the port to itself. The end of a core reset
starts the sweep directly.

Clocks, resets and modes
------------------------

Two clocks enter on the west edge: clk, and axil_clk at half its frequency,
from the same source with aligned rising edges. They are timed together as
related clocks, and every path between them is a single-cycle path at the clk
period, with no multicycle or false path. A transfer between the domains is a
request toggle and an acknowledge toggle, each registered, with its address and
data held in registers until acknowledged. 10 ps of skew between the two clock
ports is added to the uncertainty of every path between them.

Both resets are synchronous and active low. Each is registered twice in its
own domain and fanned out from there. Each domain also takes a registered copy
of the other domain's internal reset. Both sides of every request and
acknowledge pair are cleared by either reset, so that both toggles are back at
zero before either domain leaves reset. Every clock gate's enable is ORed with
its own domain's reset, so that a synchronous reset reaches the registers
behind a closed gate.

.. include:: resets.rst

Hold margin
~~~~~~~~~~~

The flow repairs hold at the FF corner to 10 ps of slack on the extracted
wires of the routed design. This margin is the specification's choice. The
flow's own hold slack on extracted wires lies within about 2 ps of the
sign-off's (0.9 ps at run route-1, 2.0 ps at grid-1, 1.7 ps at grid-5), and the
rest is left for chip integration, whose flat timing sees the block's ports
and clock tree under the chip's own wires and tree. No run of this project
has measured hold at the chip. The sign-off command's notes on closing
(section asap7, at 20,000 cells and more) report hold inside a block 4 to
6 ps worse in flat timing than alone, on another design, and 10 ps covers
that with the flow's gap of about 2 ps.

Modes
~~~~~

====== ========== ========= ======= =============
Mode   clk        axil_clk  scan_en Held by
====== ========== ========= ======= =============
func   1.2195 ns  2.439 ns  0       case analysis
shift  5.0 ns     5.0 ns    1       case analysis
====== ========== ========= ======= =============

The 850 MHz revision runs func at 1.176 ns and 2.352 ns.

All flip-flops are scan flip-flops (SDFHx*, which have only QN, so chains
invert). Every chain stays in one clock domain and holds at most 1,000
flip-flops. Chains are stitched by location after global placement. Clock
gating uses ICGx1 behind hjt_clock_gate, with its SE pin on scan_en. Gates
cover each bank's read register, write buffer and carried-entry register, the
compactor's staging register, and the counters. There is no asynchronous reset,
latch (apart from the one inside each clock gate) or internally generated clock.

Memories
--------

============================== ================== ======== ============================
Instance                       Macro              Count    Use
============================== ================== ======== ============================
u_bank[k].u_sram_lo, u_sram_hi fakeram_256x128    2 x NB   slots 0 and 1, slots 2 and 3
u_out_buffer.u_rf_lo, u_rf_hi  fakeregfile_128x64 2        match halves 0 and 1
============================== ================== ======== ============================

Both macros have only a typical timing view, so they carry a 10% derate and
figures that rest on them are estimates. The fakeram reads on the rising edge
with about 218 ps of clock-to-output. Its data output is unknown after a cycle
without chip enable, so the read register loads only after an enabled read.
The fakeregfile is a two-port memory with a read port (rclk, ren_in, raddr_in,
rdata_out) and a write port (wclk, wen_in, waddr_in, wdata_in, wmask_in), both
clocked by clk. The project writes its own simulation models of both macros
from their LEF and Liberty pins, with ordinary (not ORed) writes.

The macros are enabled only for the accesses below, so an idle bank or an
empty output buffer makes no access. The two macros of a bank share their
chip enable, write enable and address, so both are enabled on the same edges.
A bank macro's chip enable is high only on an edge on which the port serves
one of the requests of the port schedule, which gives these counts. Once a
core reset has reached them, the enables of every macro are never unknown.

======================== ======================================================
Access                   Count on each macro of a bank
======================== ======================================================
Sweep write              256 zero words in every sweep
Write-back               one for each entry stored in the bank and each
                         resident displaced there
Insert read              one for each bucket of the bank that a chain visits,
                         and one more for the bucket after the last bucket of
                         a chain, which the reserved ring cycle reads and
                         discards
Probe read               one for each bucket of the bank that a probe visits
======================== ======================================================

Each fakeregfile_128x64 writes once for each word that enters the output
buffer. Its read port is enabled only to fetch the word at the head of the
buffer for the match output register. Each word is read once, and read again
on every edge on which the output register is held by match_ready while the
word waits behind it. With match_ready high, every word is read exactly once.

Floorplan
---------

The die and the core are rectangles of 1.4:1, wider than tall. They were
derived once from the frozen netlist, so that standard cells and macros fill
52% of the core at the floorplan, and are fixed in the flow settings
(DIE_AREA, CORE_AREA) since the RTL freeze. A change in synthesis therefore
never moves the outline, the pins or the abstract that chip integration holds,
and the 850 MHz revision keeps them exactly. The area is taken from the
synthesized netlist with every flip-flop at the area of its scan twin:

======================== ==================== ==================================
Quantity                 Value                Source
======================== ==================== ==================================
Standard cells           12,122 um2           synthesis, scan twins
Macros                   11,798 um2           8 x 1,404.5 + 2 x 280.9
Core area at 52%         46,000 um2           (cells + macros) / 0.52
Core                     253.638 x 181.170 um 671 rows of 0.27 um, and 4,697
                                              sites of 0.054 um (7 per row, so
                                              exactly 1.4:1)
Margin to the die        3.024 um east and    56 sites and 8 rows, in the ratio
                         west, 2.16 um north  1.4:1, room for the pins
                         and south
Die                      259.686 x 185.490 um 48,169 um2, 1.4:1
======================== ==================== ==================================

The 671 rows are the nearest whole count to the height of a 1.4:1 core of
46,000 um2 (181.3 um), and the netlist fills 52.1% of the core. The floorplan
step stops when a netlist fills less than 50% or more than 54% of the fixed
core, and the floorplan check (``make check-floorplan``) fails when the die or
the core differs from the fixed figures or the utilization leaves 52% by more
than one point. The specification's limits hold the die to at most 48,300 um2.

The plan's estimate of 7,000 um2 of cells gave a core of 225 x 160 um. The
sized bank queues raised the cells to about 12,100 um2, and the core grew
with them.

The banks form a row along the north edge. Each bank places its two
fakeram_256x128 side by side, the west one mirrored (MY), so that both pin
edges face a vertical channel between them. The channel holds the bank's read
register, decide logic and write buffer. The columns run west to east in the
folded order 0, 1, 3, 2, so that no ring hop, the wrap from bank 3 to bank 0
included, spans more than two columns. The row must fit the core:
NUM_BANKS x (2 x 16.72 + 2 x 2 + channel) is at most the core width, which
leaves channels of 26.0 um at four banks. Every macro has a keep-out of 2 um.
The two fakeregfile_128x64 stand in the south-east corner under the match
pins, 10 um apart.

The south edge carries the build, probe and match pins in the order of the
interface table, and the west edge carries AXI4-Lite, the clocks, the resets
and the scan ports. Signals route on M2 to M7, since M1 holds the cell pins
and rails and is reached by pin access.

The power grid has followpin rails on M1 and M2, a mesh on M5 and M6 (5.4 um
pitch), straps on M7 (10.8 um pitch) that carry the mesh up, because M6 and
M8 both run horizontally, and straps on M8 and M9 (1.6 um wide, 10.8 um
pitch) that are the block's supply pins. Every macro is joined from the M5
stripes that cross its M4 supply pins. Each fakeregfile_128x64 draws about
6.5 mW (2 mW by the budget and 4.5 mW of its own Liberty power) through a
macro 8.4 um wide, so it gets M5 stripes of its own at 1.08 um pitch, and the
M7 straps are close enough that no M6 stripe carries its current more than
about 5 um. With M7 to M9 at 21.6 um pitch and no stripes of its own, the
register file at the east edge saw 4.1% of static drop against the 2.5%
budget (run route-1). The present grid gives 1.15% at 820 MHz and 1.19% at
850 MHz (run signoff-1).

Clock structure
---------------

The clock trees of clk and axil_clk are built separately, with the macros'
clock pins hung on the register tree and the insertion delays of the two
trees balanced to each other, so that the single-cycle crossings see the same
clock edge on both sides. Clock gates (ICGx1) stand in front of the bank
queues' entries, the read, write-buffer and carried-entry registers, the
compactor's staging register and the counters. Each gate's test enable is on
scan_en.

The macros are taken off clk before the tree is built, and each is then hung
on a buffer of its own, driven from the tree net whose arrival is nearest the
mean register latency. axil_clk is delayed by buffers at its root until its
mean latency at the slow corner is within half a buffer (about 16 ps) of
clk's. In run route-1 the routed means were 24.8 ps apart at SS and 1.6 ps at
FF. The constraints are read again on the propagated trees, and setup and hold
are repaired at both corners with scan_en left free, so that the shift paths
get hold repair too.

Budgets
-------

================================ =========================================================
Item                             Budget
================================ =========================================================
Placed cells                     about 56,000 standard cells after detailed placement,
                                 taps and fill left out, within 5% (the requirements
                                 estimate about 50,000, see Placed cells below)
Synthesized cells                at most 100,000 (50,598 after synthesis)
Flip-flops and scan chains       24,549 flip-flops, 27 chains of at most 1,000
SLVT                             at most 32% of standard cells
Utilization                      52% at the floorplan, cells and macros over the core
Static IR drop                   at most 2.5% on each rail, with 4 mW per fakeram_256x128
                                 and 2 mW per fakeregfile_128x64
Setup uncertainty                36.6 ps on clk and 73.2 ps on axil_clk, kept at 850 MHz
Hold uncertainty                 8 ps, with hold checked at the FF corner too
Clock port skew                  10 ps, added to every path between the clocks
Derates                          5% early and late on cells and nets, 10% on the macros
Ports                            input 40% of the clk period on build and probe, output
                                 40% on their readys, 45% each way on match, 55% of the
                                 axil_clk period each way on AXI4-Lite, 50% on the resets
Decide cycle                     scan flop clock-to-output (80 to 95 ps at SS), about
                                 800 ps of logic and 100 ps of ring wire
Hold padding                     about 1,400 macro inputs at about 20 ps each at FF; run
                                 grid-1 added 7,928 hold buffers, most of them on scan paths
================================ =========================================================

NUM_BANKS stays at 4. Five banks would take 12 macros against the 10 of the
requirements, and the cycle model shows that their backlog costs nearly as
many flip-flops (19,680 against 21,788). Three banks need queues of 94 entries.

Placed cells
~~~~~~~~~~~~

The requirements estimate about 50,000 placed cells at NUM_BANKS = 4, a figure
given before the cycle model sized the bank queues. With queues of 67 entries
the frozen netlist places 55,924 standard cells, so the plan is about 56,000.
The table counts them by unit after detailed placement (run place-1). Tie
cells are counted as logic, and the buffers and inverters of a unit are those
of the synthesized netlist. The 5,235 taps are not counted.

================================== ========== =========== ====== ===================== ======
Unit                               Flip-flops Clock gates Logic  Buffers and inverters Cells
================================== ========== =========== ====== ===================== ======
Bank queues, 4 x 67 entries        18,052     1,340       8,660  740                   28,792
Rest of the four banks             5,388      248         7,448  3,677                 16,761
Registers (hjt_axil_regs, hjt_csr) 414        14          906    206                   1,540
Hash front end                     158        10          718    99                    985
Compactor                          112        1           526    12                    651
Output buffer                      141        7           226    145                   519
Stream inputs (two)                242        16          128    122                   508
Ring and top level                 1          0           160    252                   413
Ordering unit                      41         0           184    56                    281
Placement buffers                  0          0           0      5,474                 5,474
Total                              24,549     1,636       18,956 10,783                55,924
================================== ========== =========== ====== ===================== ======

The flip-flops follow from the register widths. A queue entry holds the key,
the row ID and the bucket (67 bits), and the kind is kept once per queue,
because a bank never holds inserts and probes at the same time. With its head,
tail and count, a queue of 67 entries takes 4,513 flip-flops. The rest of a
bank holds 1,347: the read register and the write buffer (534, a 256-bit
bucket each with its address), the match register (423 for twelve build row
IDs, three probe row IDs and a valid bit per match), the continuation entries
(222) and the decide and ring registers (168). The other units hold 1,109,
about half of them in the counters of hjt_csr and the two skid buffers.

Synthesis gates every register enable of 16 bits or more, and each gate it
adds clocks at most 16 flip-flops. A queue entry therefore has five gates of
13 or 14 flip-flops.

The read side of a queue is a 67-to-1 multiplexer on each of its 67 bits,
selected by the decoded head, which synthesis builds from 2,071 cells per
bank, about one cell for two stored bits. The write side needs only the 94
cells per bank that decode the tail into the gate enables, because the entries
load the hash stage's output directly behind their gates. The other logic of a
bank (about 1,860 cells) is the decide cycle, the bypass compare, the port
scheduler and the match register. In the other units, most of the logic is the
GF(2^32) product and the multiply-shift of the hash front end and the counters
and read multiplexer of the registers. Of the banks' inverters, 1,023 invert
the outputs of the write buffers, since the scan flip-flops have only QN. The
output buffer's logic includes 145 tie cells, because the repair after global
placement gives every constant pin of the register files a tie cell of its
own.

Placement adds 5,474 buffers and inverters, nearly all of them during global
placement. Of these, 1,184 carry the hash stage's key, row ID and bucket to
the 268 queue entries, where each bit has 268 loads, 966 drive the queues'
read multiplexers, and 1,124 form the scan_en tree to its 26,185 scan and
gate enable pins. The other 2,200 are spread over the banks, the ports and
the other units.

The queues are what puts the count near 56,000 and not 50,000. With their
gates, multiplexers and the placement buffers on their nets they take about
30,900 cells, 115 per entry, and the build figure needs 67 entries at
NUM_BANKS = 4 (see Chosen sizes).

The target check (``make placed_cells``) counts the standard cells of the
placed DEF, taps, fill and decap left out, and passes from 53,200 to 58,800
cells. Rebuilds of the frozen netlist give the same count, but the placement
buffers (about 10% of the cells) change with the floorplan, the placement
settings and the constraints, and the band lets them move by half. A netlist
change of more than about 2,800 cells fails, as the netlist of run place-0
(62,768) would have. A DEF written straight after global placement holds 196
fewer cells (the tie cells and 51 slew buffers of the repair) and passes too.

RTL freeze
----------

The RTL is frozen at commit 9780353, the last change to ``rtl/``. The first
full sign-off (runs route-1 and grid-1) called for changes to the power grid
and the sign-off configuration, and for none to the RTL. Its open items, the
mutant bar and the placed cell count, were closed by better bench checks and
by a planned count derived from the frozen netlist. Neither changed the RTL,
and neither did the fixed outline or the hold repair of run grid-5. After the
freeze, an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit message. The 850 MHz revision changes the
routed database by ECO and leaves the RTL as it is.

The freeze stands for release 1.1 too. Its one change of function,
specification revision 1.1, is kept as a patch of the three modules that it
touches (``eco/rev1.1/rtl.patch``), with the bench changes beside it
(``eco/rev1.1/tb.patch``). ``make rev-1.1`` applies both to copies in
``build/rev1.1/``. ``rtl/`` and ``tb/`` stay as released in 1.0, so ``make``
still rebuilds the routed 1.0 database from them, and
``make check-base`` holds its DEF, database and netlist to the digests of
release 1.0 in ``runs/base-1.0.sha256``. ``design.json`` describes revision
1.0 and ``design-1.1.json`` revision 1.1, which names the patched copies of
the changed modules and the unchanged ones in ``rtl/``.

Revisions 1.3 and 1.5 are kept in the same way. ``eco/rev1.3/rtl.patch``
changes hjt_csr alone, and ``make rev-1.3`` applies it after the revision 1.1
patches to copies in ``build/rev1.3/``, which ``design-1.3.json`` names.
``eco/rev1.5/rtl.patch`` changes hjt_stream_in and hjt_out_buffer, and
``make rev-1.5`` applies it after those of 1.1 and 1.3 to copies in
``build/rev1.5/``. ``design-1.5.json`` names those copies, and the benches
and the sign-off configurations of the three bins read it.

Revision 1.1
------------

Revision 1.1 adds MAX_DISTANCE (0x02C) and the MINOR field of ID, as the
interface description gives them. Each bank drives two new outputs from its
decide stage: took, which is high when the decide stores into an empty slot
or displaces a resident (the write buffer's push), and took_distance, the
distance field of the carried entry in that decide. The four banks' pairs
reach the registers unit, which takes the largest of the old value and every
distance taken on the edge, in one cycle, as it takes the counters' events.
MAX_DISTANCE is a plain four-bit enable register on clk, below the 16 bits
at which synthesis gates a clock, and is zeroed by a core reset and by the
counters' sync clear.

Functional ECO
~~~~~~~~~~~~~~

Both bins of release 1.1 are built on the routed 1.0 database, not by a new
run of the flow. ``make eco-1.1`` runs ``eco/functional.tcl`` and
``eco/functional_hold.tcl`` on a copy of it and writes
``build/eco-1.1/``. The scripts find their objects by query, and:

* take each bank's distance bits from an inverter beside its decide
  register, the register's only new load, so that the decide cycle's write
  multiplexer and ring see no change, and drive them to the registers unit
  through repeaters about every 80 um;
* take each bank's took from the stored and displaced events that already
  run to the counters, at the registers unit's end;
* add the largest-distance logic and the four scan flip-flops, named as
  synthesis of revision 1.1 names them, on a clk leaf net that a clock buffer
  drives, and stitch them into the nearest chain (chain 9, 945 flip-flops);
* add one gate before the D pin of ack_rdata bits 3:0 and 12 and of
  ack_error for the reads of 0x02C and ID, with an address decode of their
  own;
* take out the fill and decap beside each new cell, place the new cells with
  every start cell locked, fill again, and route only the nets that changed;
* time the links that the ECO made or cut on extracted wires at FF with
  scan_en free, and repair hold on them to 10 ps.

The outline, pins, macros, power grid and clock tree buffers are those of
1.0. The result is proved equal to the revision 1.1 RTL, and its chains
carry the scan shift pattern. ``build/eco-1.1/touched.txt`` counts what the
ECO changed against the 67,016 standard cells of the 1.0 database.

Spare cells
-----------

Chip integration fixes the base layers of the chip before its metal layers,
so a late change must be made by rewiring metal alone. Release 1.2 adds
spare cells for such a change to both bins. Its RTL is that of revision 1.1,
and ID keeps its value. ``make eco-1.2`` runs ``eco/spare.tcl`` and
``eco/spare_hold.tcl`` on a copy of the 820 MHz bin of revision 1.1 and
writes the 820 MHz bin of release 1.2 to ``build/eco-1.2/``. The timing ECO
of the 850 MHz bin starts from a copy of that.

Group mix
~~~~~~~~~

The change of revision 1.1 used 4 scan flip-flops, 21 inverters, 31 buffers
and 66 gates (AO22, AO21, OA21, NOR2, NOR3, AND2, AND3, OR2 and NAND2), and
the netlist itself adds XOR2 for its counters and AO and OA gates for its
multiplexers. A group holds the cells below, all RVT, with its own tie
cells. The gates and ties stand in two rows, 2.43 and 2.484 um wide, and the
flip-flop beside the nearest clk register. A wider gate than these is built
from two of them, and a late register comes from the group's scan
flip-flop.

============ ===== ===============================================
Cell         Count Use in a late change
============ ===== ===============================================
SDFHx1       1     a register, already clocked and in a chain
INVx2        2     polarity, and the true value of a register's QN
BUFx4        1     a repeater on a long net
NAND2x1      2     decode and any two-input function
NOR2x1       2     decode and any two-input function
AND2x2       1     enables and decode
OR2x2        1     event ORs, such as took in revision 1.1
AO22x1       1     a two-way multiplexer
AO21x1       1     a next-state term ORed into a register's D
OA21x2       1     a gated enable
XOR2x1       1     a counter bit or a compare
TIELOx1      1     ties of the group's inputs
TIEHIx1      1     ties of the NOR2 and OR2 inputs
============ ===== ===============================================

Every input of a spare gate is tied, so that every output is a known value.
The inputs of NOR2 and OR2 are tied high and the rest low, since with those
values the stacked devices of each gate are off and it leaks least. Outputs
are left unconnected. The flip-flop has D tied low, its clock on the nearest
clk leaf net that a clock buffer drives (never a clock gate's output or
axil_clk), and SI and SE in the nearest chain on clk. It is a working scan
flop that holds 0, and feeds only the next flop's SI, so the function does
not change and full scan is kept.

Groups and their reach
~~~~~~~~~~~~~~~~~~~~~~

There are 52 groups, 832 cells (728 spares and 104 tie cells), 1.2% of the
standard cells. Each bank's channel holds three, at a sixth, a half and five
sixths of its height. The band south of the banks holds a grid of ten
columns and four rows, less the points on the output buffer's macros. Every
logic cell (not fill, decap, tap, tie or spare) then lies within 30 um,
Manhattan, of a group.

The routed rows hold no free site, so a group's gates go where fill and decap
alone fill a window of its width in two abutting rows, the nearest such
window to its point. Where the logic is packed, as at the foot of the
channels, no such window lies within 4 um of the point, and the two rows go
into the nearest two runs of fill, each row still abutting. The flip-flop
goes into the run of fill nearest the clk register that lies nearest the
group, whose leaf net clocks it. The tops of the channels hold macro pin
buffers but no register, and a flip-flop there, clocked over a wire of
20 um or more, broke the clock slew limit at TT (68.6 ps against 60 ps, in
a trial run of the sign-off's clocks check). The fill and decap under each
cell are taken out, the cells are placed, legalized with every start cell
locked (none moves), and the gaps are filled again. Only the tie nets, the
flip-flops' clock, scan enable and scan links, and the cut links are
routed.

Names and dont_touch
~~~~~~~~~~~~~~~~~~~~

Every spare and tie cell is named ``spare_gNN_KIND_I`` (group, kind as in
the table in lower case, index in the group), and the tie nets
``spare_gNN_lo`` and ``spare_gNN_hi``. Scripts find them by the prefix, and
the frozen sections name them as ``spare*``. Spares, ties and tie nets carry
dont_touch in the database, so that the timing ECO never sizes, swaps or
buffers them. The integration notes say how a later change takes a spare.

Timing
~~~~~~

Each spare flip-flop makes two scan links and cuts one, and loads a clk leaf
net that is routed again, so the registers on that net are clocked a few ps
later. Hold on every link that the ECO makes or cuts, and on the data and
scan inputs of every register and macro on those leaf nets, is repaired on
extracted wires at FF, with scan_en free so that both modes are timed. The
repair aims at 12 ps, because the sign-off read the new scan links up to
1.6 ps below the router's timing in a first trial, which met 10 ps in the
router's timing and left 7.6 ps in the sign-off's. The sign-off's slack
check then times the result, and a last round pads every end still under
11 ps on the sign-off's own parasitics, on which the router and the sign-off
read within a ps. It exists because the router's extraction read the worst
macro input of 1.1 about 6 ps above the sign-off, and new wires beside it
had taken 0.25 ps of its margin. The insertion is
accepted only if the sign-off's hold at FF stays at 10 ps or more in func
and in shift and its setup at SS loses no more than 3 ps, which
``make eco-1.2-accept`` checks on the sign-off's slack figures of both bins.
``make spare-report`` checks the spares in the database: the count by kind,
every gate input tied, every gate output unloaded, every flip-flop clocked
from clk and in a chain, dont_touch, the groups in each channel and the
largest distance from a logic cell to the box of a group's free gates and
ties. A used spare is checked against the change's list by kind, whatever
its drive and Vt.

Revision 1.3
------------

Revision 1.3 refuses every write to a read-only register, records each
refused write in STATUS.WRITE_ERROR and adds CTRL.CLEAR_ERROR to clear it.
ID reads 0x484A21nn. The interface description gives the responses, the
history of ID and the outcome where a refused write meets a reset or a clear
(sections Write responses, ID and WRITE_ERROR). Release 1.3 carries the
revision in both bins as a metal-only change on the base layers of release
1.2, built from its spare cells.

The change is in hjt_csr alone:

* The error term of the acknowledge now also covers every write whose
  address is neither CTRL nor SEED. No write enable changes, so such a write
  still stores nothing.
* WRITE_ERROR is one flip-flop on clk. It is set on the edge on which the
  core takes a write that it answers with SLVERR, and cleared by core_reset
  and by a CTRL write with strobe 0 and bit 2 set. The sync clear of the
  counters does not reach it.
* The core reset comes first in its next-state logic, and the core takes no
  request while in reset. A set and a clear never fall on one edge, because
  the acknowledge lets one request in at a time and a CTRL write is never
  refused.
* STATUS bit 3 reads WRITE_ERROR, and CTRL bit 2 reads 0. Against revision
  1.1, bit 12 of ID falls and bit 13 rises.

Metal-only change
-----------------

Release 1.3 keeps every cell, fill and decap cell of the 820 MHz bin of
release 1.2 where it is, so the chip's base layers stay. The new logic is
built from spare gates and one spare flip-flop, and only the wiring of the
nets whose pins change is made again.

``eco/metal.tcl`` finds its objects by query. The changed registers are found
by name (ack_error, ack_rdata[3], [12] and [13], and the first stage of the
core reset). The address decode, access and req_write are the nets on the
pins of the decode that revision 1.1 added, and the old next states are the
nets on the registers' D pins. The spares are taken kind by kind from the
groups nearest the middle of hjt_csr, g22 first (7 um) and then g32 (18 um).

============== ===== ==================================================
Function       Cells Kinds
============== ===== ==================================================
decode         5     AND2, NAND2 (3), NOR2: the low block 0x000 to
                     0x00C, CTRL or SEED, not CTRL, STATUS
refuse         2     OA21 (read-only write), AO21 (next state of
                     ack_error)
write_error    7     SDFHx1, INV, AND2, AO22 (2), OA21, and the NOR2 and
                     NAND2 of the clear (clear_error)
status         3     OR2, NOR2, AO21 (next state of ack_rdata[3])
copy           1     INV, for a copy of req_wstrb[0] in the needed sense
============== ===== ==================================================

Each gate that is taken has every input on logic and its output loaded.
WRITE_ERROR is the spare SDFHx1 of g22. Its D leaves TIELO for the next
state, and its CLK, SI and SE stay as release 1.2 stitched them, so it stays
on its clk leaf and in its chain, whose next flop reads its QN as before.
The flip-flop keeps its spare name, so the equivalence step names it as
synthesis names u_csr.write_error in the copy of the netlist that it proves
(``build/eco-1.3/register_names.txt``).

ID needs no spare. The AO21 with which revision 1.1 raised bit 12 now
raises bit 13, and bit 12 takes back its old next state, so only three pins
move.

A new load on a net whose wiring reaches M5 would have that net routed
again from scratch, and so change the masks above M4. Three of the nets
that the logic reads do (access, the inverted core reset and req_wstrb[0]).
The script reads instead the nearest copy of each behind the existing
buffers and inverters whose wiring stays on M1 to M4, and takes one spare
inverter where only a copy of the other sense qualifies.

The route step reads the edited DEF in a session of its own, holds every
other net as special wiring, routes the 37 changed nets on M2 to M4 and
splices their wiring back, so that every other line of the DEF stays as it
was. A DEF carries no dont_touch, so the final step sets it again by name on
the free spares, their ties and the tie nets. The masks that changed, from
``make metal-layers`` on the GDS of the 1.2 and 1.3 bins, are M2, V1, V2,
M3, V3 and M4. M1 and everything from V4 up, the power grid included, are
equal in the GDS. The sign-off's frozen check holds V4 to M9 under its
layers item. It counts a via on both of its metals, so the new M1 to M2 vias
on pins count as changes on M1, and M1 is left out of that item.

The change is accepted on the sign-off's slack of both bins against those
of release 1.2 (``make eco-1.3-accept`` and ``make eco-1.3-accept-850``).
Hold at FF must keep 10 ps in func and shift. Setup at SS may fall only on
the registers whose next state was rewired (``build/eco-1.3/endpoints.txt``),
and must stay positive there, since those paths are new or longer by the
new gates. A hold miss would be mended by a route detour or by spare buffers
and inverter pairs, because no cell can be added.

Revision 1.5
------------

Revision 1.5 holds build_ready, probe_ready and match_valid low from edge 1
of a core reset, the edge at which core_reset rises (see the resets notes,
Core reset), so that no stream transfer happens while the core is in reset.
Each of the three outputs is its register ANDed with the inverted
core_reset, which is a register too, so no output depends on an input. The
registers are named ready_held in hjt_stream_in and output_valid in
hjt_out_buffer, and bit 63 of match_data still carries output_valid. Nothing
else changes. ID keeps 0x484A21nn, since the register map is that of
revision 1.3. Release 1.5 carries the revision in all three bins as a
metal-only change.

Metal-only change of revision 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change is made twice, once on the 820 MHz bin of release 1.3, whose
masks the 850 MHz bin shares, and once on the 1 GHz bin of release 1.4,
whose base layers are its own. ``make eco-1.5`` and ``make eco-1.5-1000``
run ``eco/metal_reset.tcl`` on a copy of each and write ``build/eco-1.5``
and ``build/eco-1.5-1000``. Every cell, fill and decap cell stays where it
is.

For each of the three outputs the script finds the buffer that drives the
port, takes the free spare AND2 nearest to it and the free spare buffer
nearest to that AND2, each among the spares whose tie nets stay on M1 to M4,
since a tie net that loses a pin is routed again. The output buffer now drives the
AND2, whose other input reads the inverted core reset, and the spare buffer
drives the port, since the sign-off wants a buffer between logic and every
port. The output buffer's input net, and with it the register and every
other load such as a scan link, is left as it is. Of the copies of the
core reset behind the reset tree's buffers and inverters, only one keeps its
wiring on M1 to M4, and the three AND2s read that one.

The pins are on M5, and each port net reaches its pin through one via from
M4. The route keeps each port net's wiring above M4 and routes the net on M2
to M4 to the M4 landing of that via, which stands in for the pin during the
route (``scripts/port_landing.py``). The wire is then ended at the via, so
that the router's own wiring check finds no dead end. The other changed nets
(the new nets, the tie nets that lose a pin and the core reset copy) are
routed on M2 to M4 with every other net held, by the method of revision
1.3. ``make metal-layers-1.5`` and ``make metal-layers-1.5-1000`` compare
each GDS with that of its start and require M5 to M9 and V4 to V8 equal.

The three registers that the revision renames keep their names in the
netlists, so the equivalence step names them as synthesis does in the copy
that it proves (``build/eco-1.5/register_names.txt``), beside the spare
flip-flop of WRITE_ERROR. The change is accepted on the sign-off's slack of
every end of each bin against its start (``make eco-accept-1.5`` and
``make eco-accept-1.5-1000``): every end must keep 0 ps of setup and 10 ps of
hold at SS and FF in both modes.

850 MHz revision
----------------

The 850 MHz revision is the routed 820 MHz database with timing fixes made
by ECO. Both revisions ship. The RTL, the flow scripts and the constraints
are those of the 820 MHz revision. In release 1.5, ``make eco`` works on a
copy of the 820 MHz bin of release 1.5 (``build/eco-1.5``), and each round
is proved against the revision 1.5 RTL. The outline, pins, macros, power
grid and clock trees stay as they are. Both bins share the base layers of
release 1.2, so release 1.5 runs round 0 alone. A miss at 850 MHz would be
mended inside the metal-only change, for both bins, and never by a sizing
or buffering round.

Clocks
~~~~~~

Only the functional mode changes. The functional constraints take the period
from ``CLK_PERIOD_PS``, which is 1176 in this revision, and scale axil_clk
and every port budget with it. The uncertainties stay at their 820 MHz
values, which exceed 3% of the shorter period.

======== ========== ================= ================ ==============================
Clock    Period     Setup uncertainty Hold uncertainty From the other clock, setup
                                                       and hold
======== ========== ================= ================ ==============================
clk      1.176 ns   36.6 ps           8 ps             46.6 ps and 18 ps
axil_clk 2.352 ns   73.2 ps           8 ps             83.2 ps and 18 ps
======== ========== ================= ================ ==============================

The build and probe inputs and their readys get 470.4 ps, the match port
529.2 ps, the AXI4-Lite port 1,293.6 ps and the resets half of their own
clock period (588 ps and 1,176 ps). The scan shift mode keeps 5 ns on both
clocks.

ECO rounds
~~~~~~~~~~

Round 0 writes the 820 MHz database through unchanged, proves its netlist
equal to the RTL and times it at 850 MHz with the sign-off's slack,
electrical and clock checks, in both modes at SS, TT and FF, on parasitics
that the sign-off extracts. Each later round mends one class of what fails
there, and runs only when that class fails:

========= ===================================================================
Round     Class and fix
========= ===================================================================
round0    none: the 820 MHz database, timed at 850 MHz
round1    setup at SS: cells on the failing paths go to a faster threshold
          flavour (RVT to LVT, then SLVT), then to a larger size where that
          shortens the failing paths
round2    hold at FF in func and shift: a buffer before each failing
          register or macro pin, where its setup slack in both modes allows
========= ===================================================================

A round aims at 5 ps of setup slack or 2 ps of hold slack, in the router's
own timing on the parasitics that the sign-off extracted after the round
before. On run grid-1 that timing read the same setup slack as the sign-off
and 0.3 ps more hold slack.

A class that meets is not touched. The clock trees, registers and macros are
never changed, so a failing clock check can't be mended by a round and stops
the ECO, as does a failing electrical check, for which no round exists.

After each round that runs, its netlist is proved equal to the RTL by the
equivalence check before the next round starts, and the layout is timed
again. Resized and new cells are legalized with every other cell held in
place. Fill and decap are taken out only around them and put back after, and
only the nets whose pins were added or moved are routed again. A threshold
swap keeps the footprint, so it needs no placement or routing.

Frozen layout
~~~~~~~~~~~~~

In releases 1.3 to 1.5 the sign-off's frozen check of the 820 and 850 MHz
bins starts from the 820 MHz bin of release 1.2, which differs from either
layout. It keeps
the base layers (the same cells in the same places, fill and decap too), the
pins, the pin order, the outline, the placement and the clock trees, and
holds the layers from V4 to M9 under its layers item. The logic is not
kept, because the function changed in revisions 1.3 and 1.5, and the equiv
and rtl checks prove it instead. Release 1.2 started both checks from the routed
1.0 database, and its 850 MHz goal took off a typed count of the cells of
the earlier ECOs, because the sign-off stops a frozen check whose start is
the final layout itself. The 1.2 start removes both.
``make check-frozen-1.5`` (820 MHz bin) and ``make check-frozen``
(850 MHz bin) compare the routed DEF files with the 1.0 DEF for the rest of
what must stay: the die, rows and tracks, every pin shape, the places,
orientations and placement status of the ten macros and of every tap cell,
and every wire and via of VDD and VSS. Standard cells, signal nets and fill
may differ. ``make check-frozen-selftest`` plants a change of each kind in a
copy of the 1.0 DEF and expects the check to fail on it.

Touched cells
~~~~~~~~~~~~~

Sizing, threshold swaps, buffers, clones and moves together may touch at
most 5% of the standard cells of the routed 820 MHz database that the timing
ECO starts from, counted over all rounds. A cell is touched when it is added, resized (a threshold swap
included) or moved, and a cell that is both resized and moved counts twice,
as in the sign-off's frozen check. The count that the 5% is taken of
includes clock tree, hold and tie cells, and leaves out the macros, the tap
cells, and the fill and decap cells of the final stage, which carry no
logic.

=================================== ========= ============ ============ ============ ============
Cells of the 820 MHz database       1.0       1.1          1.2          1.3          1.5
=================================== ========= ============ ============ ============ ============
Standard cells, counted             67,016    67,138       67,998       67,998       67,998
Tap cells, left out                 5,228     5,228        5,228        5,228        5,228
Fill and decap cells, left out      106,404   106,402      106,383      106,383      106,383
Macros, left out                    10        10           10           10           10
Touched cells allowed (5%)          3,350     3,356        3,399        3,399        3,399
=================================== ========= ============ ============ ============ ============

The 1.1 database is the 1.0 one with the functional ECO's 122 cells added,
892 fill and decap cells taken out and 890 put back. The 1.2 database is
the 1.1 one with the spare ECO's 832 cells and 28 hold buffers added, and
the 1.3 and 1.5 databases have the same cells in the same places. The SLVT share stays
within 32% of the counted cells.
``make eco`` counts the cells of the database that it starts from and writes
the touched cells of each round and in all to ``build/eco/touched.txt``. The
goal on the touched share in the 850 MHz sign-off configuration counts from
the 820 MHz bin of release 1.2 and divides by the count above. When that
start changes, you must renew the count in the goal and in this table.

Speed grades
------------

Release 1.5 ships the slice in three speed grades with the function of
revision 1.5. Every grade has the same ports, outline, pins, macros, power
grid, clock trees and registers, so a chip takes any of them in the same
place.

========= ========= ========= ======================================= ============================
Grade     clk       axil_clk  How it is made                          Masks
========= ========= ========= ======================================= ============================
820 MHz   1.2195 ns 2.439 ns  metal-only changes of revisions 1.3 and base layers of release 1.2
                              1.5 on the 820 MHz bin of release 1.2
850 MHz   1.176 ns  2.352 ns  round 0 of the timing ECO on a copy of  those of the 820 MHz bin
                              the 820 MHz bin, which met every check
1 GHz     1.000 ns  2.000 ns  timing ECO rounds on a copy of the      base layers and M1 to M7 of
                              820 MHz bin of release 1.3, then the    its own
                              metal-only change of revision 1.5
========= ========= ========= ======================================= ============================

The scan shift mode runs both clocks at 5 ns in every grade. A metal-only
change is made once on the masks of the 820 and 850 MHz bins and once on
those of the 1 GHz bin, since their base layers differ, as revision 1.5 was.

1 GHz grade
-----------

The 1 GHz grade (hjt_slice_1000) is the 820 MHz bin of release 1.3 with
timing fixes made by ECO rounds on its routed database, which make the
1 GHz bin of release 1.4, and the metal-only change of revision 1.5 on
that. ``make eco-1000`` works in ``build/eco-1000`` with the sign-off
configuration ``signoff/hjt_slice_1000.toml``. The rounds read their period from the
functional mode of that configuration (CLK_PERIOD_PS), and each timing run
stops where the sign-off's period_ns differs from it, so that no round can
be timed at another grade's period. The 820 and 850 MHz bins and their
make targets are left as they are.

Clocks
~~~~~~

Only the functional mode changes. The functional constraints take 1000 ps
from CLK_PERIOD_PS and scale axil_clk and every port budget with it. The
uncertainties keep their 820 MHz values: 36.6 ps of setup on clk, which is
the least that the specification's limits allow, 8 ps of hold, and 46.6 ps
and 18 ps between the clocks (83.2 ps of setup from clk to axil_clk). The
build and probe inputs and their readys get 400 ps, the match port 450 ps,
the AXI4-Lite port 1,100 ps, and the resets 500 ps and 1,000 ps.

Rounds
~~~~~~

Round 0 writes the 1.3 bin through unchanged, proves it and times it at
1 GHz with the sign-off's slack, electrical and clock checks. Each later
round edits the database of the round before in a session timed on the
parasitics that the sign-off extracted after that round, and stops on any
change that the rules below forbid:

============== ==================================================================
Round          Class and fix
============== ==================================================================
round1_logic   the ends that the used spares of revision 1.3 reach, and the five
               registers that it rewired whatever their slack: used gates are
               moved to the middle of the pins that they join and swapped to
               LVT, then the cells of their paths are swapped and sized
round2_setup   every other setup end under the aim: Vt swaps (RVT to LVT on the
               first pass, LVT to SLVT after), then sizes that are kept only
               where the summed shortfall of the ends falls
round3_hold    hold at FF in func and shift, run every time: a buffer at the
               end pin where its setup slack allows one and its wire, otherwise
               at the first pin back along the short path that has the room
============== ==================================================================

A setup round aims at 8 ps of setup slack and the hold round at 12 ps of
hold slack, in the sign-off's terms. The session's own reading of each end
is set against the sign-off's slack of the same end, so that the gap
between the two timers is allowed for end by end. The logic and setup
rounds run only while setup fails.

Rules of the rounds
~~~~~~~~~~~~~~~~~~~

- Registers, clock tree cells, macros, ties, hold buffers and the free
  spares never change. The 18 gates that revision 1.3 took are logic and
  may be swapped, sized and moved. The used flip-flop of WRITE_ERROR stays.
- A gate that drives or reads a scan link, directly or through hold
  buffers, is not moved, so no clock net or scan link is routed again.
- Sized, moved and added cells are legalized with every other cell locked,
  after the fill and decap around them are taken out, and the gaps are
  filled again.
- Only the nets whose pins changed are routed, on M2 to M7, with every
  other net's wiring held. Every line of the DEF outside those nets must
  equal the edit, and the route's own check must find no open and no rule
  violation. A Vt swap keeps footprint and pins and needs no routing.
- Dont_touch is set again by name on the free spares, their ties and the
  tie nets after each route, since a DEF carries none.
- Each round's netlist is proved equal to the revision 1.3 RTL, and the
  last round runs the sign-off's clock check too.
- At most 5% of the 67,998 standard cells of the 1.3 bin (3,399) may be
  touched, and the SLVT share stays within 32%.

``make eco-1000-selftest`` plants a moved register, a scan link and a clock
net to route, a changed free spare and a swapped hold buffer, and expects
the edit check to name each. It also expects a 1 GHz timing run to be
refused when read at 1176 ps.

Frozen layout
~~~~~~~~~~~~~

The sign-off's frozen check of the 1 GHz bin starts from the 820 MHz bin of
release 1.5, which takes the same change of revision 1.5, so that the two
differ by the rounds alone. It keeps the logic (sizes, buffers and Vt swaps may differ,
registers keep their names), the pins, the pin order, the outline and the
clock trees, and holds V7, M8, V8 and M9 under its layers item, since no
round and no change routes above M7. The count of touched cells comes from the same
check (cells_added, cells_resized, cells_moved), and the goal
eco_touched_share divides it by 67,998. ``make metal-layers-1.5-1000``
compares the GDS with that of the 1 GHz bin of release 1.4 layer by layer.
The three gates of revision 1.5 stand in other groups than in the 820 MHz
bin, and read the core reset from the register's own net, since the 1 GHz
bin may route up to M7 (see Metal-only change of revision 1.5). The frozen
check counts this as no change of logic, since the gates do the same.
