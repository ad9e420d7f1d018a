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
``make bench-fourstate``     every run in the four-state simulator named in ``tools/``
============================ ===============================================================

The Verilator targets are in ``tb/tb.mk`` and write their logs to
``build/tb/``. A run is selected with ``+test=RUN`` and takes the period of clk
from ``+period_ns`` (1.2195 by default). axil_clk runs at exactly twice that
period, with its rising edges on every second rising edge of clk. A run passes
when its last line is ``BENCH PASS``, and each failed check prints a line that
starts with ``BENCH FAIL`` and gives the edge of clk and what was expected.
A watchdog ends a run after 400,000 edges of clk, and every wait has its own
time-out.

In Verilator every run starts with all registers at zero, and in the
four-state simulator with all registers unknown, so the reset runs there show
that the resets alone bring the slice to a known state. A two-state random
start is not used on the RTL, because the RTL's assertions check invariants
that hold only once a reset has reached them. Random starts are left to the
sign-off command's gate-level runs on the netlists. The bench judges no
output before the first reset has reached it.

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
   * - cases
     - The six directed cases of ``tests/cases/`` in sequence, each from an
       empty table (the sweep after reset for the first, CTRL.CLEAR for the
       others): write_buffer_pressure, same_bucket_inserts (B at 2, 1, 3, 4,
       5 and 6 edges after A), probe_ring_lock, probe_behind_blocked_build,
       overlapping_chains_counters (3,482 keys spaced, then back to back)
       and probe_after_chain_end (four runs). Each case file states what the
       run checks beyond the scoreboard and counters, such as acceptance
       edges, match counts per probe and the 5,000-edge limit on the drain.
     - S1, S2, S3, R5, R7, Table function (DISPLACEMENTS)
   * - probes
     - 64 keys with one home fill that bucket and the 15 after it. Probes of
       absent keys homed on the first four of these buckets, one in each
       bank, then find every bucket full and run 14 to 16 buckets, so that
       the probe cap and the continuation entries of every bank are under
       load. 800 such probes, a fifth of them keys in the table, go in with
       match_ready high, and 1,200 more with match_ready low until
       probe_ready has been low for 200 edges, after which it is released.
       Then, for each of the 32 key bits in turn, the table is cleared and
       SEED is set to T x x^-j in GF(2^32), with j the key bit and T a
       random value below 2^22. The hash of two keys that differ only in bit
       j then differs only below the home bits, so the pair shares one home.
       In each bank one key of a pair is built and both keys are probed,
       then the other key is built and both are probed again. Each probe
       must return exactly the builds of its own key.
     - R7, S2, Table function (key compare)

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
AXI4-Lite                    bvalid and rvalid low from the second edge of an AXI4-Lite
                             reset, and never high without an access outstanding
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

The cases run is checked the same way with a broken expectation. Run the
bench binary with ``+test=cases +break_cases=1`` (for example
``build/tb/obj/Vhjt_slice_tb +test=cases +break_cases=1``). The run then
expects no match for P2 of probe_behind_blocked_build, as if a probe were
ordered ahead of a build accepted on its edge, and it must fail. It fails
with exactly one error, ``P2: probe row 309 returned 1 matches, expected 0``.

Results
-------

These results are from ``make bench`` in Verilator, with the seed that the
bench gets by default. Times are the simulator's own wall time on one thread.

========================== ========= ======= ===================================================
Run                        Result    Time    Figures
========================== ========= ======= ===================================================
workload                   pass      1.1 s   build 500, probe 1,000 keys per kcycle, rate 500 in
                                             every tenth, DISPLACEMENTS 1,003 in the model
traffic                    pass      0.6 s
latency                    pass      0.1 s   first word at edge 10, second at edge 11, burst of
                                             6 words on 6 consecutive edges
arbiter                    pass      0.7 s
reset_core                 pass      0.5 s   2 writes and 2 reads answered SLVERR
reset_axil                 pass      0.8 s
reset_both                 pass      0.6 s
backpressure               pass      0.8 s
clear                      pass      0.5 s
errors                     pass      0.4 s
cases                      pass      8 s     90,600 edges, of which 66,000 are the spaced fill
probes                     pass      1.6 s   800 long probes sent and drained in 4,648 edges,
                                             811 probes unsent and 194 matches waiting at the
                                             release, 12 matches from 16 probes for each key bit
break (errors, bad model)  fails             as it must
cases, ``+break_cases=1``  fails             as it must, with one error
========================== ========= ======= ===================================================

The twelve runs took 12.9 s in the latest ``make bench``, against a limit of
40 s. All twelve also pass in the four-state simulator named in ``tools/``
(``make bench-fourstate``), where the RTL's assertions are evaluated as well.
In the full sign-off of run grid-1, the runs cover 100% of the RTL's lines
(487) and branches (249), and pass on the synthesized and final netlists from
three random starts and from all ones.

Figures of the cases run:

==================================== ===========================================================
Case                                 Result
==================================== ===========================================================
write_buffer_pressure                eight chain builds accepted over 12 edges, DISPLACEMENTS
                                     56 as in the model, OCCUPANCY 40
same_bucket_inserts                  DISPLACEMENTS 0 at every offset, as in the model, so A
                                     reached bucket g before B each time
probe_ring_lock                      all 256 probes accepted before the release, BUSY still 1
                                     at 2,000 edges and 0 within 80 edges of the release
probe_behind_blocked_build           P1 0, P2 1 and P3 4 matches, every acceptance on its edge
overlapping_chains_counters          no entry dropped, DISPLACEMENTS 1,576 spaced (as in the
                                     model) and 1,578 back to back
probe_after_chain_end                one match for P in each of the four runs
==================================== ===========================================================

Inserts whose chains overlap in time can visit a bucket in another order than
the sequential model, which finishes one chain before it starts the next.
Every entry is still stored, so the matches agree while nothing is dropped,
but DISPLACEMENTS can differ, as the back-to-back fill of
overlapping_chains_counters shows. The bench therefore compares DISPLACEMENTS
exactly only in runs where no chain can overtake another, and within the
larger of 2% and 4 elsewhere.

Scan shift
----------

The scan shift run checks that every chain of a netlist shifts. It runs on
a netlist, because the chains exist only once layout has swapped and
stitched the flip-flops. ``tb/scan/scan_chains.py`` first traces the chains.
It walks back from each bit of scan_out through buffers and inverters, and
across each flip-flop from QN to SI, until it reaches a port. This gives the
length, the clock and the order of every chain. The bench
``tb/scan/scan_shift_tb.sv`` then holds both resets inactive and scan_en
high, and shifts all chains at once, each on its own clock, with clk at 5 ns
and axil_clk at 10 ns and aligned rising edges. Every register starts
unknown, the cells run with zero delay, and the LVT and SLVT cells use the
kit's RVT models, which are the only ones it has.

Each chain gets a pattern of its own: a walking one for 32 bits, a walking
zero for 32 bits, then a 32-bit LFSR (x^32 + x^22 + x^2 + x + 1) seeded from
the chain's index. The run goes on until the longest chain has flushed and
returned 320 more bits. A chain passes when the trace reaches its own scan_in,
the bench measures the traced length, and every bit from that length on
equals the pattern, inverted when the length is odd, with no X. The run also
fails when the trace finds fewer chains than SCAN_CHAINS, a flip-flop on no
chain or without scan, a chain longer than 1,000 flip-flops, a chain on both
clocks or on another clock than the interface gives, an odd number of
inverters between two flip-flops, or a cell without a model. Timing repair
puts pairs of inverters on some links (330 on the current netlists).

=================================== =============================================
Command                             Netlist
=================================== =============================================
``make scan-shift``                 the placed netlist (CI)
``make scan-shift NETLIST=FILE``    another netlist
``make scan-shift-final``           the final netlist (``make signoff``)
``make scan-shift-selftest``        broken copies, each of which must fail
=================================== =============================================

The selftest first runs the unbroken placed netlist, which must pass, then
six faults: SI of two chains swapped, an SI left open, one flip-flop of the
axil_clk chain moved to clk, ten flip-flops looped off a chain, a wrong
expected length, and an interface that asks for 28 chains. Each must fail with
the lines that name it, and every other chain must still pass. On the placed
and final netlists of run grid-1 all 27 chains pass (25 of 941, one of 918,
and one of 106 flip-flops on axil_clk, 24,549 in all) in about 10 s, and the
selftest takes about 80 s. The macros are not on the chains, but their
enables come from shifting flip-flops, so their models warn of reads of an
address being written during shift. Shift timing is left to the sign-off's
shift mode, and capture with scan_en low is not checked.

Reset from an unknown state
---------------------------

``make reset-x`` runs ``tb/resetx/hjt_resetx_tb.sv`` in four states, from all
registers unknown and from three random two-state starts, on the RTL and on
the placed netlist. Both resets are held for their minimum lengths, and the
bench then checks that no control output (build_ready, probe_ready,
match_valid, the AXI4-Lite readys and valids) is unknown, and that every
register reads its reset value. ``tb/resetx/README.rst`` gives the sequence
and the outputs that count as data. ``make reset-x-selftest`` runs it on a
copy of the RTL whose counter clock gates no longer open in reset, from an
unknown and from a random start, and with axil_rst_n one cycle short of its
minimum. Each of the three must fail. Removing only the reset term of the
counters' gate is not caught, since the sweep after every core reset zeroes
the counters through the same gate before a read can reach them.

Targets of the layout
---------------------

``make targets`` measures what the sign-off command leaves to the project,
from the DEF files of the current build:

================ ============== ================================ ================
Check            Layout         Limit                            Step
================ ============== ================================ ================
utilization      floorplan      52% of the core, 50 to 54%       ``targets``
slvt             placed, final  at most 32% of standard cells    ``targets``
placed_cells     placed         50,000, 45,000 to 55,000         ``placed_cells``
================ ============== ================================ ================

Utilization counts the synthesized cells and macros over the core, taps left
out as in the specification's derivation. Two points is about 8% of the cell
area, so a core that was not resized after the netlist grew by that much
fails. Placed cells leave out taps, fill and decap. ``make targets-selftest``
writes, for each limit, one copy just inside, which must pass, and one just
outside, which must fail, and a placed DEF cut short, which must fail every
check.

Not checked
-----------

Each mutant of the sign-off draws that the bench does not catch falls under
one of these items.

* That the ordering unit's grants of one edge stay within the probe cap. The
  bench sees only the probes that issue, and the credits alone keep two banks
  from both issuing a new probe when one place is left under the cap. Every
  issued probe holds one credit until it stops, so two credits are then free.
  A bank without a credit has a probe in the next bank's continuation
  entries, since at most two of its own probes are between their issue and
  that entry. Two banks that both issue need empty continuation entries and
  hold both free credits. The bank before a bank with empty entries always
  holds a credit, so each of the two would have to be the bank before the
  other. A grant too many can therefore change only the edge on which one
  queued probe issues, which is free, and the ring never locks.
* The order in which the compactor serves the banks. It changes only the
  order of the words, which is free.
* Whether a clock gate opens, or a macro's chip enable rises, in a cycle that
  loads or accesses nothing. Such a fault costs power and changes no port.
  The bench reads no internal signal, because the sign-off command also runs
  it on flattened netlists, where the hierarchy of the RTL is gone.
* The queue and continuation terms of each bank's idle output. STATUS.BUSY
  also follows the ordering unit's counts of keys in flight, which include
  every request in a queue or a continuation entry, so these terms change
  nothing at the ports.
* That no ready depends combinationally on an input.
* Shift timing in simulation, and capture with scan_en low.
* Parameters other than NUM_BANKS = 4 and SCAN_CHAINS = 27.
* Internal timing of the stages (edges 1 to 9) other than through the port
  latency, and the bank port schedule, write buffer and bypass other than
  through the table contents and counters.
* The exact edge at which a clear zeroes STALLS and MATCHES. The bench stops
  its streams before a clear and accepts any MATCHES value from the matches
  written after the zeroing.
* Clock skew between clk and axil_clk, which only timing can check.
* Counter wrap at 2^32.
