Verification of hjt_slice
=========================

The top-level testbench ``hjt_slice_tb`` drives ``hjt_slice`` only through its
ports, with the default parameters, and checks every result against a
reference model of the table. It was written from the interface description
and the specification, without the RTL. The model is the package
``hjt_ref_model_pkg`` in ``tb/hjt_ref_model.sv``, and the bench is
``tb/hjt_slice_tb.sv``.

Reference model
---------------

The model holds the table as NUM_BANKS x 256 global buckets of four entries.
It hashes with the GF(2^32) product of SEED and the key reduced by
x^32 + x^7 + x^3 + x^2 + 1, takes the multiply-shift to the home bucket, and
applies the insert rules 1 to 4 (with the drop at distance 16) and the probe
rules of the specification. It counts BUILDS, PROBES, MATCHES, DROPPED,
DISPLACEMENTS and OCCUPANCY and keeps STATUS.OVERFLOW. A clear empties the
table and zeroes the counters, and a core reset also restores the reset seed.

The model is also the scoreboard. The bench gives every build and every probe
its own row ID, so that a match is identified by its pair (probe row, build
row). When a probe is accepted, the model records the exact set of pairs it
must return. Every half of every word taken from the match port must remove
one recorded pair, and no pair may be left when the slice is idle. The order
of the matches is not checked, because it is free.

The bench applies keys to the model in the order of acceptance at the ports,
a build before a probe accepted on the same edge. The model is therefore a
sequential table, with each insert chain finished before the next begins.

Running the bench
-----------------

You run the bench from the repository root.

============================ ===============================================================
Command                      Result
============================ ===============================================================
``make bench``               builds the bench in Verilator and runs every run
``make bench-RUN``           one run, for example ``make bench-latency``
``make bench-break``         the errors run with a broken model, which must fail
``make bench-poppy``         every run in the simulator named in ``tools/``
============================ ===============================================================

The Verilator targets are in ``tb/tb.mk`` and write their logs to
``build/tb/``. A run is selected with ``+test=RUN`` and takes the period of clk
from ``+period_ns`` (1.2195 by default). axil_clk runs at exactly twice that
period, with its rising edges on every second rising edge of clk. A run passes
when its last line is ``BENCH PASS``, and each failed check prints a line that
starts with ``BENCH FAIL`` and gives the edge of clk and what was expected.
A watchdog ends a run after 400,000 edges of clk, and every wait has its own
time-out.

The reset runs take ``+verilator+rand+reset+2`` and a seed, so that the design
starts from a random state. The bench judges no output before the first reset
has reached it.

The bench changes its inputs on the falling edge of clk and reads the outputs
on the rising edge, so no result depends on the order in which processes wake
on one edge. Edges are counted from the edge that accepts a key (edge 0). A
word appears at edge k when match_valid is high right after edge k.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - What it checks
     - Covers
   * - workload
     - Fills the empty table with 3,482 random keys (0.85 x 1,024 x
       NUM_BANKS, rounded) with build_valid and match_ready held high, then
       sends 4,096 probes, half of them keys in the table, with probe_valid
       held high. Prints ``FIGURE build_keys_per_kcycle`` and ``FIGURE
       probe_keys_per_kcycle`` as 1,000 x (keys - 1) / (cycles from the first
       acceptance to the last), rounded, and the build rate in each tenth of
       the fill. Checks every match and every counter at the end. Its
       activity is used for power.
     - R1, R2, S2 (probe figure)
   * - traffic
     - Keys homed on the last bucket of the last bank and the one before it,
       so that chains wrap to bank 0. Ten keys with one home, each built twice
       back to back. Then four rounds of builds and probes with repeated keys,
       random gaps in both valids and match_ready high 60% of the time.
     - S3, the wrap-around
   * - latency
     - Into an idle slice, one probe that ends in its home bucket with 1, 2, 3
       and 4 matches. The first word must appear by edge 10 and the second by
       edge 11. Then four back-to-back probes, one home per bank, with three
       matches each, whose words must leave on consecutive edges.
     - R3, R4
   * - arbiter
     - Builds accepted at edges 0, 1 and 2 and a probe at edge 3, in eight
       rounds that also put the probe at edges 1, 2 and 4. The probe must see
       exactly the builds ordered before it, and the slice must go idle. Then
       200 alternating builds and probes.
     - R5
   * - reset_core
     - rst_n alone for 16 edges in mid-traffic, and once at each edge of a
       CTRL write and of an ID read between the clocks. An access pending at
       the reset must be answered OKAY (with correct data) or SLVERR (with
       rdata 0), at least one of each kind with SLVERR, and before the reset
       ends. In the first cycle after the reset a counter read must return 0,
       CTRL 1 and SEED its reset value, so no write is repeated. Keys built
       before the reset must not be found.
     - R6, R9
   * - reset_axil
     - axil_rst_n alone for 8 edges of axil_clk at each edge of a SEED write
       and of a read, and three times in mid-traffic during a counter read.
       No response may follow the reset, SEED must hold the old or the new
       value whole, the streams must keep accepting keys, and the table, SEED,
       CTRL and counters must be unchanged.
     - R6, S4
   * - reset_both
     - Both resets from one edge at each edge of a write and of a read, and in
       mid-traffic together, core first and AXI4-Lite first, overlapping.
       Registers read their reset values in the first cycle after.
     - R6, S4
   * - backpressure
     - 210 entries crowded into 48 buckets, so that probes run on across
       banks. match_ready is held low while probes are sent until probe_ready
       has been low for 300 edges, then released. Every match must come out.
       Then builds and probes with match_ready high 25% of the time.
     - R7, S2
   * - clear
     - 30 probes whose matches wait in the output buffer, then CTRL.CLEAR in
       mid-build with chains in a crowded stretch. STATUS.CLEARING must be
       set, the readys low, CTRL.CLEAR read 0, a second CLEAR during the sweep
       must not start another sweep, and the waiting words must still be
       delivered. Probes of the cleared keys must find nothing, a SEED write
       must then succeed, and builds and probes follow with the new seed.
     - R8
   * - errors
     - Reset values, write strobes on SEED and CTRL (CLEAR only with strobe
       0), address before data and data before address, held responses,
       a write and a read on the same edge (the read returns the new value),
       CTRL.ENABLE off holding both streams, writes to read-only registers
       (OKAY, unchanged), unmapped addresses including an unaligned one
       (SLVERR, rdata 0, unchanged), SEED writes while busy and while not
       empty (SLVERR, unchanged), 73 keys on one home so that entries reach
       distance 16 (DROPPED and STATUS.OVERFLOW), and a clear that zeroes
       them.
     - Register rules, distance overflow

Every run ends by reading all seven counters and STATUS.OVERFLOW and comparing
them with the model and with the bench's own count of stall cycles.

Checks at the ports
-------------------

These checks run on every edge of every run once the first reset has reached
the outputs. They are written as clocked checks in the bench, so that they
run in any simulator whatever its assertion options.

============================ =================================================================
Port group                   Check
============================ =================================================================
build, probe                 valid stays high and data stable until the transfer
match                        match_valid stays high and match_data stable until match_ready
match                        half 0 valid in every word, bits 62:54 zero, half 1 valid or zero
streams, core reset          build_ready, probe_ready and match_valid low from the fourth
                             edge of a core reset, readys low until 256 edges after rst_n
                             rises and high again by edge 272
AXI4-Lite                    bvalid and rvalid held, with their response, until taken
AXI4-Lite                    no bvalid or rvalid without an access outstanding, counted
                             from the fourth edge of an AXI4-Lite reset
AXI4-Lite, resets            awready, wready and arready low from the fourth edge of
                             axil_clk in either reset
AXI4-Lite                    bresp and rresp OKAY or SLVERR, rdata 0 with SLVERR
all control outputs          never unknown (in a four-state simulator)
============================ =================================================================

The rule that no ready depends combinationally on an input cannot be seen at
the ports, so no run checks it.

Check of the bench
------------------

``make bench-break`` runs the errors run with ``+break_model=1``, which
inverts bit 31 of the hash of odd keys in the model only. The keys that the
model chooses for one home then land in two homes in the slice, and the run
must fail. It fails on DROPPED (0 against 10), DISPLACEMENTS, OCCUPANCY and
STATUS.OVERFLOW. Inverting the bit for every key would not do, because it
only moves the whole table by 512 buckets.

Results
-------

========================== ========= ===========================================================
Run                        Result    Figures and failures
========================== ========= ===========================================================
workload                   fail      build 500, probe 1,000 keys per kcycle, rate 500 in every
                                     tenth, every match correct, DISPLACEMENTS 1,000 against
                                     1,003
traffic                    pass
latency                    pass      first word at edge 10, second at edge 11, burst of 6 words
                                     on 6 consecutive edges
arbiter                    pass
reset_core                 fail      an assertion in the ordering unit fails at the first edge,
                                     from the random start, before the reset has acted; with
                                     another seed the run passes, with 2 writes and 2 reads
                                     answered SLVERR
reset_axil                 pass
reset_both                 fail      as reset_core
backpressure               fail      DISPLACEMENTS 210 against 208 after 210 builds, then, once
                                     entries are dropped, matches that differ from the model
clear                      pass
errors                     pass
break (errors, bad model)  fails     as it must
========================== ========= ===========================================================

The same runs give the same results in the simulator named in ``tools/``,
where the random start of the reset runs also trips assertions of the
ordering unit and the bank before the reset has acted.

The two failures come from inserts whose chains overlap in time. The
sequential model finishes one chain before it starts the next, while the
slice lets a later insert reach a bucket before the carried entry of an
earlier chain does. Every entry is still stored, so the matches agree while
nothing is dropped, but the displacements differ, and once entries are
dropped the dropped entries differ too. The interface says that a model of
the table predicts these values exactly, so either the slice or that sentence
must change.

Not checked
-----------

* That no ready depends combinationally on an input.
* Scan shift, and scan_out beyond being driven.
* Parameters other than NUM_BANKS = 4 and SCAN_CHAINS = 16.
* Internal timing of the stages (edges 1 to 9) other than through the port
  latency, and the bank port schedule, write buffer and bypass other than
  through the table contents and counters.
* The exact edge at which a clear zeroes STALLS and MATCHES. The bench stops
  its streams before a clear and accepts any MATCHES value from the matches
  written after the zeroing.
* Clock skew between clk and axil_clk, which only timing can check.
* Counter wrap at 2^32.
