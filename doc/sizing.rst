Sizing of the queues and the probe cap
--------------------------------------

The bank queues, the continuation entries, the probe cap and the match
registers are sized with a cycle model of the schedule in this specification,
model/cycle_model.py. The model steps every rising edge of clk through the
skid buffers with their registered ready, the arbiter, the two hash stages and
the queue write at edge 3, the bank queues, the parity rule, the ring
reservations, the write buffers, the insert and probe rules, the continuation
entries with their credits, the probe cap, the match registers, the compactor
and the output buffer. Keys are random 32-bit values hashed with the default
SEED, and match_ready is held high.

Chosen sizes
~~~~~~~~~~~~

=============== ======= ======= ======= =============================================
Parameter       NB = 3  NB = 4  NB = 5  Meaning
=============== ======= ======= ======= =============================================
QUEUE_DEPTH     94      67      48      bank queue entries
MATCH_DEPTH     12      12      8       matches held by a bank's match register
CONT_DEPTH      4       3       3       continuation entries per bank
PROBE_CAP       11      11      14      NUM_BANKS x CONT_DEPTH - 1
WB_DEPTH        1       1       1       write buffer entries per bank
=============== ======= ======= ======= =============================================

These are the smallest sizes that hold both figures on 64 key sets (model
seeds 101 to 164). The smallest sizes that hold them on the eight key sets of
seeds 1 to 8 are lower, and are listed with the figures below. Do not build
the eight-seed sizes, because 9 of the 64 key sets fail them (see Margin).

Why the front end must never stall
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With valid held high, the build skid buffer accepts keys at edges 0, 1, 2, 4,
6 and so on, so a fill of N keys gives at best 1,000 x (N - 1) / (2N - 4),
which is 500.14 at N = 3,481. Each cycle in which the hash front end stalls on
a full bank queue adds one cycle. Two stall cycles bring the figure to 500.00
and a third fails it. The probe figure is exactly 1,000 only if the arbiter
passes a probe on every edge, so a single stall fails it. The sizes are
therefore chosen so that no queue fills while a stream is measured, and every
key of the backlog must fit in the bank queues.

Build backlog
~~~~~~~~~~~~~

Insert reads use even cycles only, and a ring read takes the same even slot as
a read from the queue. The banks can therefore read NB / 2 buckets per cycle,
while builds arrive at one per two cycles and ask for half the reads per
insert. At NB = 4 the ports keep up until the reads per insert pass 2, which
happens in the ninth tenth of the fill. In the last tenth an insert reads 4.4
buckets on average, the ports fall behind, and the backlog grows until the
last key is accepted. The accepted rate stays at 500 in every tenth because the
queues absorb the backlog.

The table gives the fill at NB = 4 and QUEUE_DEPTH = 67 over seeds 1 to 8.
The rate is keys accepted per 1,000 cycles within each tenth of the 3,481
keys, and the queue peak is the fullest bank queue in that tenth.

===== ===== ================ ==========
Tenth Rate  Reads per insert Queue peak
===== ===== ================ ==========
1     501.4 1.00             3
2     500.0 1.00             3
3     500.0 1.01             3
4     500.0 1.04             3
5     500.0 1.09             4
6     500.0 1.17             3
7     500.0 1.31             4
8     500.0 1.65             5
9     500.0 2.31             12
10    500.0 4.41             40
===== ===== ================ ==========

Over seeds 101 to 164 the queue peak of the last tenth reaches 67, and the
inserts in flight reach 215. The ordering unit's count of inserts in flight
must hold NB x QUEUE_DEPTH + NB + 2 (the queues, one chain per bank and the
two hash stages), so it is 9 bits wide at NB = 4. The write buffer never holds
more than one entry, as the parity rule predicts.

Probes
~~~~~~

A random probe at 85% fill reads 2.3 to 2.5 buckets (2.95 on the worst of the
64 key sets), so the banks must serve about 2.5 probe reads per cycle. A
continuing probe is written into the next bank's continuation entry at its
compare and issued one edge later at the earliest, so each further bucket
costs three edges. At one probe per cycle about six probes are between issue
and last compare on average, with bursts above that. A cap of 7 (CONT_DEPTH =
2) holds the issue back and the queues fill (655.62 at NB = 4 over seeds 101
to 164), while a cap of 11 (CONT_DEPTH = 3) holds the figure with at most 11
probes issued and 3 continuation entries used.

A bank issues a probe read at edge T only if the matches already in its match
register, plus four for every compare still to come, this one included, fit
in MATCH_DEPTH. The compactor's draining is not counted, because a bank cannot
know when the round robin will reach it. With room for one bucket (4 matches)
a bank issues one probe read in three edges and the probe figure falls to
459.65 at NB = 4 over seeds 101 to 164. With 8 it issues two reads in three
edges, which is enough at NB = 5 and for seeds 1 to 8 at NB = 4, but not for
the key sets at NB = 4 that need 2.9 reads per probe (910.20). With 12 it can
issue on every edge. The register never held more than 2 matches in any run,
so MATCH_DEPTH sets the issue rate, not the storage that is used.

A probe that ends in its home bucket has its first word written into the
output buffer at edge 8, as the stage table requires. With three matches the
second word is written at edge 9. Four matches fill the home bucket, so the
probe also reads the next bucket, and its words are still written at edges 8
and 9.

Figures and cost
~~~~~~~~~~~~~~~~

The worst figure over the seeds is given. A queue entry holds the kind, key,
row ID and bucket (68 bits), a continuation entry holds the key, row ID,
bucket, distance and a valid bit (72 bits), and a match takes 54 bits. The
flip-flop count includes the queue pointers and counts, per bank and for all
banks.

=== ======= ===== ===== ==== ====== ======= ======== ======
NB  Seeds   Queue Match Cont Build  Probe   Per bank Total
=== ======= ===== ===== ==== ====== ======= ======== ======
3   1-8     61    12    4    500.19 1000.00 5,109    15,327
4   1-8     40    8     3    500.14 1000.00 3,392    13,568
5   1-8     25    8     3    500.11 1000.00 2,369    11,845
3   101-164 94    12    4    500.19 1000.00 7,356    22,068
4   101-164 67    12    3    500.14 1000.00 5,447    21,788
5   101-164 48    8     3    500.11 1000.00 3,936    19,680
=== ======= ===== ===== ==== ====== ======= ======== ======

The queues are most of the cost. At NB = 4 they take 18,308 of the 21,788
flip-flops. NB = 5 needs a shallower queue per bank, but its total is close to
that of NB = 4.

Margin
~~~~~~

The backlog depends strongly on how clustered the table of a key set is.
With the eight-seed sizes at NB = 4 (40, 8, 3), 7 of the 64 key sets of seeds
101 to 164 fail the build figure (the worst at 475.28) and 5 fail the probe
figure (the worst at 890.41), 9 key sets in all. The worst of them have about twice the usual
number of displacements (2,878 against about 1,300). Sixty-four key sets still
do not bound the tail, so a key set in the workload run can need more than the
chosen depth.

Overlapping chains
~~~~~~~~~~~~~~~~~~

Several insert chains are in flight at once near the end of the fill, and a
later chain can change a bucket before an earlier chain reaches it. The stored
keys and OCCUPANCY are the same as when the keys are inserted one at a time,
and every probe returns exactly its matches, but the slots differ and
DISPLACEMENTS differs by up to 12 per fill (2,351 against 2,339 for seed 149
at NB = 4). No key set dropped an entry. With one insert in flight at a time
(``--serial``) the table and the counters equal those of the one-at-a-time
reference. A testbench that predicts
DISPLACEMENTS, or DROPPED near a full table, must therefore follow the order in
which the banks visit the buckets.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The model does not cover the clear and the sweep, resets, the register
interface, match_ready held low, a full output buffer, gaps in valid, or
traffic that changes between builds and probes. It uses the default SEED and
uniform random keys only. It is not a model of the RTL, so where the
schedule leaves a detail open it takes one reading:

* a build is barred in the cycle after a build pass;
* a bank queue counts as full at its registered count, with no credit for a
  read that empties an entry on the same edge;
* new probe issues on one edge are counted against the cap together, in a
  bank order that rotates every edge;
* a credit and a cap place that are given back on an edge can be used from the
  next edge.

The results do not change when the first build arrives in an odd cycle
(``--phase 1``). Timing closure of the issue rules and of the decide cycle is
outside the model.

Reproducing the numbers
~~~~~~~~~~~~~~~~~~~~~~~

The model needs Python 3.11 and its standard library, and runs two
processes. Each command prints its progress and ends with PASS or FAIL. The
first checks the chosen sizes at NB = 4 on seeds 1 to 8 and prints the
per-tenth table above. The second checks the chosen sizes on seeds 101 to 164,
and the next two repeat the searches for both seed ranges. The fifth runs the
eight-seed sizes against seeds 101 to 164, and the last runs one insert at a
time, which fails the build figure by design.

.. code-block:: sh

   python3 model/cycle_model.py
   python3 model/cycle_model.py --banks 3 4 5 --seed 101 --seeds 64
   python3 model/cycle_model.py --banks 3 4 5 --search
   python3 model/cycle_model.py --banks 3 4 5 --search --seed 101 --seeds 64
   python3 model/cycle_model.py --queue-depth 40 --match-depth 8 --seed 101 --seeds 64
   python3 model/cycle_model.py --serial
