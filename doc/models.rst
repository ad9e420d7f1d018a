Protocol models
===============

The ordering rule and the bank pipeline of the slice are checked in two
Murphi models, which the rumur model checker explores exhaustively at a small
size. The message model (``model/hjt_messages.m``) follows keys from the
stream inputs through the arbiter, the hash stages, the bank queues, the ring
and back to the ordering unit, with every step taken in any order. The
pipeline model (``model/hjt_bank_pipeline.m``) follows the banks cycle by
cycle, with the port schedule, the ring, the read register and its bypass,
the decide, the write buffer, the continuation entries with their credits,
the probe cap and the match register. Together they check that each bucket
has one owner, that no entry is lost or duplicated, that a probe sees exactly
the builds ordered before it, and that every request finishes.

Running the models
------------------

========================== ==========================================================
Command                    What it does
========================== ==========================================================
``make model``             builds and runs both models as specified; fails on any
                           error, on a cover point that is never reached, or on a
                           run longer than 300 s
``make model-hazards``     reruns the models with one protection removed at a time;
                           each run passes only when the expected error appears
========================== ==========================================================

rumur turns each model into C, which is compiled with ``gcc -O2 -mcx16`` and
run with three threads. Deadlock is checked as a liveness property ("every
request finishes"), because a clocked model always has an enabled rule.
Results and traces go to ``build/model/<run>.log``. Neither target runs in
CI.

Sizes
-----

Both models use two banks of two buckets with two slots each, so global
buckets 0 to 3 alternate between bank 0 and bank 1 and the ring wraps from
bucket 3 to bucket 0. An entry is dropped at distance 4 in place of 16.

=========================== ============== ==============
Constant                    Message model  Pipeline model
=========================== ============== ==============
Builds, probes              4, 2           up to 4, up to 4
Key values                  2              home bucket
Skid buffer, hash stages    2, 2           not modelled, 2
QUEUE_DEPTH                 2              1
CONT_DEPTH                  1              2
PROBE_CAP                   1              3
WB_DEPTH                    not modelled   1
Match register entries      not modelled   2
States                      about 426,000  about 232,000
Run time (3 threads)        15 s           60 s
=========================== ============== ==============

CONT_DEPTH is 2 in the pipeline model, so PROBE_CAP = 2 x 2 - 1 = 3 and four
probes are enough to fill every continuation entry. QUEUE_DEPTH is 1 so that
the hash stall on a full queue is reached in a few cycles.

Message model
-------------

Each clock edge of the front end accepts a build, a probe, both or neither,
and the arbiter passes the oldest key under the bar of one build every second
cycle and the in-flight counts. A bank then takes, in any order, the carried
entries that the ring brings it, its continuing probes, and the head of its
queue, and applies the insert rules or the probe compare to one whole bucket
in one step. Completions reach the ordering unit as messages and decrement its
counts when they arrive. The keys of the builds and probes (0 or 1) and the
home bucket of key 1 are chosen in every combination at the start, with key 0
at bucket 0.

These messages are errors in any state that does not expect them:

* a probe entering a bank queue that holds inserts, or an insert entering one
  that holds probes;
* an insert step while a probe is in flight, or a probe compare while an
  insert is in flight;
* a probe issued while a build ordered before it has not been passed;
* a continuing probe with no free continuation entry;
* a finish message with no request of its kind in flight.

The invariants check that a finished probe found exactly the builds ordered
before it with its key, less those dropped, that no entry is held twice, that
every build is stored or dropped once the inserts are done, and that the
issued probes stay within PROBE_CAP.

The message model leaves out the cycle timing of the banks: it has no port
schedule, read register, write buffer or match register, and takes every
bucket step whole.

Pipeline model
--------------

One rule is one rising edge of clk. The next state of every register is
computed from the state before the edge, as in the RTL: the arbiter and hash
stages, the in-flight counts and the cap grants, the parity bit, and in each
bank the queue, the continuation entries and credits, the ring reservation,
the read stage, the read register, the write buffer and the match register. Two inputs are free at every edge:
whether a key is offered to the arbiter, and whether the compactor takes the
head of a match register (round robin over the banks). Keys are identified by
their home bucket, so entries with the same home are duplicate keys and a
probe must return all of them.

Three starting tables are explored, each with every combination of the free
home buckets:

=================== ======================================== ===============================
Start               Table                                    Requests, in acceptance order
=================== ======================================== ===============================
colliding inserts   bucket 0 full, bucket 1 half full        build, build, probe, build,
                                                             probe
long chains         every bucket full at distance 0          four builds, then a probe
probe ring          every bucket full, residents at          one build that must drop, then
                    distance 0 and 1                         probes of buckets 0, 1, 2, 3
=================== ======================================== ===============================

The checks are:

* one owner of each bucket: no two insert reads of one bucket are between
  their read and their decide at once;
* the read register, after the bypass, always equals the newest decided value
  of its bucket;
* the write buffer never overflows, a continuing probe always finds a free
  entry, and a compare with matches always finds room in the match register;
* a carried entry always meets the reserved read of the next bank;
* no bank holds an insert and a probe at once, and a probe never issues before
  an insert ordered before it has finished;
* no entry is held twice or lost, and the macro equals the newest values once
  the write buffers are empty;
* a probe that stops has found exactly the entries with its key;
* every request finishes (liveness).

Every cover point of the model is reached in the specified run: a
displacement, a drop, the bypass replacing macro data, a reserved read after
its chain ended, a hash stall on a full queue, a full write buffer, the probe
cap reached, a waiting probe without a cap grant, full continuation entries, a
full match register, and a continuing probe waiting for a credit.

The pipeline model leaves out the clear sweep and both resets, the seed, the
counters and the register interface, NUM_BANKS above 2, buckets of four
slots, the compactor's two-match packing and the output buffer (a take
removes one whole match register entry), and random request lists: each start
has a fixed order of kinds with free home buckets and free timing.

Results
-------

=================== ========================== ======================================= ========= =======
Run                 Protection removed         Result                                  States    Time
=================== ========================== ======================================= ========= =======
messages            none                       no error                                425,984   12 s
pipeline            none                       no error, every cover point reached     232,493   56 s
hazard_write_buffer parity rule                write buffer overflows                  22,719    1 s
hazard_owner        parity rule (WB_DEPTH 4)   two owners of one bucket                9,368     1 s
hazard_lost_key     parity rule, owner check   read register misses the newest bucket  12,392    1 s
hazard_probe_lock   probe cap                  "every request finishes" violated       233,636   69 s
hazard_overtake     in-order arbiter           probe issued ahead of an earlier build  19,419    1 s
finding_counters    none (counter check added) counters differ from a sequential fill  340,832   7 s
=================== ========================== ======================================= ========= =======

A run that fails stops at its first error, so its state count changes a
little from run to run with the three threads.

Counterexamples
---------------

Each counterexample below has a directed test of the same name in
``tests/cases/``, written for NUM_BANKS = 4 and four slots per bucket.

Write buffer overflow (hazard_write_buffer)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the parity rule removed, the port serves the ring read, then the write
buffer, then the queue, in every cycle. Three builds with home bucket 0 go
into a table whose buckets are all full at distance 0, so every step after the
first displaces a resident and needs a write-back. The three chains step
through bank 1 with ring reads at edges 6, 9, 10 and 11. The decide of the
edge-6 read puts a bucket into bank 1's write buffer at edge 8, where it
waits behind the ring reads, and the decide of the edge-9 read adds a second
bucket at edge 11, so the one-entry buffer overflows. With the rule, each even
edge adds at most one entry and the next odd edge always drains it, so
WB_DEPTH = 1 is enough (directed test
``write_buffer_pressure``).

Two owners of one bucket (hazard_owner, hazard_lost_key)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With insert reads allowed in odd cycles, build A (home 0, bucket 0 full) is
carried to bucket 1 and read there by the ring at edge 6, and build B (home 1)
is read from bank 1's queue at edge 7. Both read registers hold bucket 1 with
its one empty slot. A takes the slot at edge 8, and B's read register, loaded
at the same edge, misses it, so B's write-back erases A. The bypass cannot
help, because the earlier decide reaches the write buffer on the edge that
loads the later read register. With insert reads in even cycles only, the two
reads are at least two cycles apart and the bypass covers the gap (directed
test ``same_bucket_inserts``).

Continuation entries lock (hazard_probe_lock)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without the cap, after one build into the full table, the probes of buckets 0
and 2 issue in bank 0 and take both of its credits, and the probes of buckets
1 and 3 do the same in bank 1. All four continue, so bank 1's two entries hold
the bank 0 probes and bank 0's two entries hold the bank 1 probes. Each bank
now needs a credit for the other's entries, which are all held, and no probe
can move. With PROBE_CAP = 3 at most three probes hold entries, so one entry
is always free and its probe can move on (directed test
``probe_ring_lock``). The cap is reached in the specified run, and a waiting
probe is then held back by its missing grant.

Probe overtaking a build (hazard_overtake)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Probe P1 is accepted alone, and build B1 and probe P2, with equal keys, are
accepted on the next edge. P1 passes, and B1, now the oldest key, must wait for
P1 to finish. An arbiter that lets the probe head pass a blocked or barred
build passes P2, whose check sees no insert in flight, and P2 misses B1,
which is ordered before it. The same happens with a build barred by the
one-in-two-cycles rule (directed test ``probe_behind_blocked_build``).

Counters of overlapping chains (finding_counters)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This run adds a check that DISPLACEMENTS, DROPPED and the set of dropped
entries equal those of the same builds inserted one at a time in acceptance
order. Five builds with homes 0, 1, 0, 1, 0 break it. In acceptance order,
the fifth build reaches the full bucket 1 at distance 1 and displaces a
distance-0 resident, so DISPLACEMENTS is 1. When bank 1's queue is slower
than the fifth build's chain, the chain reaches bucket 1 first and takes its
empty slot, and the last home-1 build is then carried on without a
displacement, so DISPLACEMENTS is 0. The table still holds every key and every
probe still returns its exact set, because each bucket step keeps the Robin
Hood order whatever the interleaving (directed test
``overlapping_chains_counters``). The interface description, section Table
function, states this. At the model's size DROPPED and the dropped entries
agreed with the one-at-a-time fill, which is not a proof for larger tables.

Rules that the RTL follows
--------------------------

These rules were decided while writing the models, and the RTL
(``hjt_order``, ``hjt_bank`` and the ring in ``hjt_slice``) follows each of
them.

1. The arbiter passes only the oldest key. An insert is counted in flight from
   its pass, and a probe from its pass until its last compare, so a build may
   pass only while no probe is in flight and a probe only while no insert is.
2. An insert leaves the ordering unit's count at the edge that ends the
   decide of its last bucket (an empty slot or a drop), not after its last
   write-back. That write-back is at most one edge later, and a probe passed
   after the count reaches zero reads its bucket three edges after its pass
   at the earliest. A probe leaves both counts at the edge that ends its
   last decide.
3. WB_DEPTH = 1. Insert reads, ring reads included, are made only in even
   cycles, and write-backs only in odd cycles.
4. The reserved ring read is made whether or not the chain continued, with
   its chip enable taken from the registered reservation. The read register
   loads only when the carried entry arrived.
5. A continuing probe travels on the ring with its distance plus one, is
   written into the next bank's continuation entries at the edge that ends
   its decide, and can be issued in the next cycle. Its credit returns to the
   previous bank at that issue.
6. Continuing probes are issued before new probes, and a new probe is issued
   only while the bank's continuation entries are empty.
7. Up to NUM_BANKS probes can issue in one cycle, so the ordering unit grants
   the cap to each bank separately. At every edge it counts the room left
   under PROBE_CAP after that edge's issues and finishes, and registers one
   grant for each place of room, first to the banks with a new probe waiting
   and then to the others, each group in an order that rotates every edge. A
   bank issues a new probe only with its grant, so the count never exceeds
   PROBE_CAP.
8. The match register keeps the matches of one compare together in an entry
   of four slots, MATCH_DEPTH / 4 entries in all, because the compactor takes
   one probe row per bank. A bank issues a probe read only if four matches for
   every entry held and for every compare still to come, this one included,
   fit in MATCH_DEPTH, so that no compare finds the register full.
9. A bank counts as idle only with its queue, continuation entries,
   reservation, read stage, decide stage and write buffer all empty, so that
   a clear sweep never starts ahead of the last write-back of a chain.

Changes to the specification
----------------------------

These statements of the specification need to change to match the models
and the RTL.

* Specification, section Arbiter and ordering rule. An insert is in flight
  from its pass to the edge that ends the decide of its last bucket, which
  can be one edge before its last write-back (rule 2).
* Specification, section Queues and continuing probes. The order of the
  per-bank cap grants is that of rule 7.
* Specification, section Compactor and output buffer. The match register is
  counted in entries of four (rule 8). This is stricter than counting the
  matches held when several entries are partly filled, and the same while
  the register holds one entry or none.
* Specification, section Bank port schedule. The reserved cycle of an ended
  chain still makes a read, which the read register ignores (rule 4).
* Specification, section Memories. The bank macros are at
  ``u_bank[k].u_core.u_sram_lo`` and ``u_sram_hi``, because ``u_bank`` is
  the generate block around each bank instance.
