Verification of hjt_slice
=========================

The top-level testbench ``hjt_slice_tb`` drives ``hjt_slice`` only through its
ports, with the default parameters, and checks every result against a
reference model of the table. It also counts the accesses of every macro in
the macros' simulation models, which stand at the block's boundary in the RTL
and in every netlist alike. It was written from the interface description and
the specification, without the RTL, except for the access rules of the
specification's Memories section, which were written down from the frozen RTL
and then checked here. The model is the package ``hjt_ref_model_pkg`` in
``tb/hjt_ref_model.sv``, and the bench is ``tb/hjt_slice_tb.sv``.

Reference model
---------------

The model holds the table as NUM_BANKS x 256 global buckets of four entries.
It hashes with the GF(2^32) product of SEED and the key reduced by
x^32 + x^7 + x^3 + x^2 + 1, takes the multiply-shift to the home bucket, and
applies the insert rules 1 to 4 (with the drop at distance 16) and the probe
rules of the specification. It counts BUILDS, PROBES, MATCHES, DROPPED,
DISPLACEMENTS and OCCUPANCY and keeps STATUS.OVERFLOW. A clear empties the
table and zeroes the counters, and a core reset also restores the reset seed.
The model also counts the reads of each bank's macros that its inserts and
probes make. A core reset zeroes these counts and a clear keeps them.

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
``make bench-takes``         traffic and workload, with the count of same-edge takes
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

The project's own RTL builds define ``RTL_HIERARCHY``, and only there the
bench also watches each bank's took output inside the design. It counts the
edges of clk on which two or more banks take a slot, prints the count at the
end of every run, and fails traffic and workload on a count of 0, since the
MAX_DISTANCE rule on same-edge takes is only tested where they happen. On
revision 1.1 traffic sees 242 such edges and workload 1,237. The sign-off
command's bench must not reach inside the design, so its builds leave the
monitor out, and the count runs in ``make bench-takes``, which CI runs. It
was seen to fail with the count forced to 0 and on the probes run, which has
no such edge.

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
       matches each, whose words must leave on consecutive edges. Then 24
       probes of two keys with four matches each, homed in banks 1 and 2 and
       sent in turn, so that both match registers stay loaded. Each compare
       must leave as two words in a row, and the compactor must serve the
       two banks compare by compare until one of them has none left.
     - R3, R4, compactor round robin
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
them with the model and with the bench's own count of stall cycles, and by
checking the macro accesses as described below.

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
streams, core reset          build_ready, probe_ready and match_valid low, and no transfer,
                             from edge 2 of a core reset until core_reset falls (from the
                             fourth edge in the benches of revisions 1.0 to 1.3), readys
                             low until 256 edges after rst_n rises and high again by edge 272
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

Checks of the macro accesses
----------------------------

Each macro model counts its own accesses in a package of the same file
(``fakeram_256x128_counts`` and ``fakeregfile_128x64_counts`` in
``tb/macros/``). An instance enrols its hierarchical name at time 0, and the
bench finds each bank half and register file half by the text of that name
(``u_bank[k]``, ``u_sram_lo``, ``u_sram_hi``, ``u_rf_lo``, ``u_rf_hi``), which
a flattened netlist keeps in its escaped instance names. The bench zeroes every
count on each falling edge of clk while rst_n is low, so the counts start at
a reset and not at time 0, as a gate-level run from a random state needs. An
instance that can't be placed, or a missing one, fails the run.

Wherever the counters are checked, the slice is idle and every match has
been taken. The bench then compares the counts since the last core reset with
the access rules of the specification (section Memories):

=========================== =============================================================
Macros                      Check
=========================== =============================================================
both macros of each bank    the same number of enabled edges and of writes
each bank                   reads (enabled edges that do not write) equal to the model's
                            reads of that bank, exactly
each bank, low macro        zero words written in whole sweeps of 256, the same number in
                            every bank
all banks, low macros       writes after the last zero word equal OCCUPANCY plus
                            DISPLACEMENTS as read from the slice
both register files         the same number of reads and of writes, and one write for
                            each word taken from the match port
both register files         at least one read for each word, and at most one more for
                            each edge with match_valid high and match_ready low
every macro                 no edge with an unknown enable (chip enable of a bank macro,
                            read or write enable of a register file)
=========================== =============================================================

The model's reads are exact even where insert chains overlap in time and the
slots that entries take differ from the model. A bucket keeps the four entries
of greatest distance among all that reach it, and passes the rest on (or drops
them at distance 15), whatever the order of their arrival. The number of
entries that reach each bucket, their distances, the chains that end there and
the buckets that each probe reads therefore follow from the keys alone. Only
DISPLACEMENTS depends on the order. A write-back of the low macro always holds
slot 0, so a zero word on it is always a sweep. The high macro's zero words are
not counted, because a write-back with slots 2 and 3 empty writes one.

Check of the bench
------------------

``make bench-break`` runs the errors run with ``+break_model=1``, which inverts
bit 31 of the hash of odd keys in the model only. The keys that the model
chooses for one home then land in two homes in the slice, and the run must
fail. It fails on DROPPED (0 against 10), DISPLACEMENTS, OCCUPANCY,
STATUS.OVERFLOW, the reads of all four banks and the write-backs. Inverting the
bit for every key would not do, because it only moves the whole table by 512
buckets.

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
workload                   pass      0.8 s   build 500, probe 1,000 keys per kcycle, rate 500 in
                                             every tenth, DISPLACEMENTS 1,003 in the model,
                                             19,047 bank reads, 1,681 words each read once
traffic                    pass      0.4 s
latency                    pass      0.1 s   first word at edge 10, second at edge 11, burst of
                                             6 words on 6 consecutive edges, 24 compares of
                                             banks 1 and 2 delivered in turn
arbiter                    pass      0.4 s
reset_core                 pass      0.6 s   2 writes and 2 reads answered SLVERR
reset_axil                 pass      1.0 s
reset_both                 pass      0.5 s
backpressure               pass      0.7 s
clear                      pass      0.4 s   30 held words read 922 times before the release
errors                     pass      0.2 s
cases                      pass      5.4 s   90,600 edges, of which 66,000 are the spaced fill
probes                     pass      2.5 s   800 long probes sent and drained in 4,648 edges,
                                             811 probes unsent and 194 matches waiting at the
                                             release, 12 matches from 16 probes for each key bit
break (errors, bad model)  fails             as it must
cases, ``+break_cases=1``  fails             as it must, with one error
========================== ========= ======= ===================================================

The twelve runs took 13.1 s in the latest ``make bench``, against a limit of
40 s. All twelve also pass in the four-state simulator named in ``tools/``
(``make bench-fourstate``, 22 s in all), where the RTL's assertions are
evaluated as well. In the full sign-off of run grid-1, the runs cover 100% of
the RTL's lines (487) and branches (249), and pass on the synthesized and
final netlists from three random starts and from all ones. With the checks of
the macro accesses and the compactor turns added, a sign-off of the bench,
coverage and mutants gave the same coverage, 487 of 487 lines and 249 of 249
branches. A gate-level sign-off (``--only gatesim``) on the synthesized and
final netlists of the layout that the 850 MHz ECO starts from passed all
twelve runs on both netlists from three random starts and from all ones, 96
runs in 14 min on 3 threads. On the final netlist the latency run counted the
same 24 compares in turn and exact bank reads, as on the RTL.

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

Continuous integration
----------------------

CI runs ``make test`` through ``.ci/run`` on every landing.
``scripts/ci_checks.sh`` runs the steps in five lanes side by side, each lane
in order. A step passes when its make target exits 0.

======= ============================================================= ========
Lane    Steps                                                         Layout
======= ============================================================= ========
sources signoff-quick (lock, design, bench, coverage, mutants)
benches lint, unit, unit-regs-banks-4, flow-checks-selftest
flow    place-global, then early                                      global
netlist equivalence, scan-shift, scan-shift-selftest, reset-x,        global
        reset-x-selftest
placed  place, check-floorplan, check-floorplan-selftest,             placed
        targets-placed, placed_cells, targets-selftest
======= ============================================================= ========

The flow of CI stops at global placement (``make place-global``), with the
scan chains stitched. It writes ``build/flow/hjt_slice_global.def`` and the
netlist ``hjt_slice_global.v``, which the equivalence check, the scan and
reset simulations and the early sign-off read when they are given
``LAYOUT=global`` (for example ``make scan-shift LAYOUT=global``). Without it
they read the detailed placement, as ``make signoff`` does. The floorplan check
and the targets always read the detailed placement, because standard cells lie
in the macro halos until it legalizes them, and the SLVT share and the cell
count are defined after the repair of placement. ``make place`` therefore runs
in a lane of its own and redoes global placement on the way. The last three
lanes start once ``place-global`` has passed. When it fails, their steps are
reported as failed without being run.

Each step writes ``build/ci/STEP.log`` and prints one line with PASS or FAIL,
and a failed step that has a row in ``signoff/pending`` also prints the reason
of that row. Such a listed miss is named in the summary and does not fail CI.
Any other failure fails CI. The lanes share the cores of the machine
(``CI_CORES``, all of them by default): half go to the sign-off of the sources
and the rest, but two, to the flow and the early sign-off, so that its six
timing sessions run at once. The other steps use fixed counts of one to four
threads.

A run from a clean clone with an empty HOME passed all 18 steps in 11 min 5 s
on 15 cores, while other jobs shared the machine (load average 17.5 on
average, 8.7 to 23.3). An earlier run under a load near 22 took 15 min. The
sign-off of the sources is the longest lane:

======= ========================== ======
Lane    Step                       Time
======= ========================== ======
sources signoff-quick              665 s
benches lint                       3 s
benches unit                       186 s
benches unit-regs-banks-4          100 s
benches flow-checks-selftest       241 s
flow    place-global               66 s
flow    early                      485 s
netlist equivalence                65 s
netlist scan-shift                 23 s
netlist scan-shift-selftest        133 s
netlist reset-x                    130 s
netlist reset-x-selftest           5 s
placed  place                      103 s
placed  check-floorplan            18 s
placed  check-floorplan-selftest   49 s
placed  targets-placed             7 s
placed  placed_cells               6 s
placed  targets-selftest           83 s
======= ========================== ======

Design checks of the flow
~~~~~~~~~~~~~~~~~~~~~~~~~

The flow stops on the design checks of ``flow/checks.tcl`` after the power
grid, and again after detailed placement. ``make flow-checks-selftest`` copies
the project once for each plant ``tests/faults/flow/*.sh``, applies it, and
runs ``make place-global`` in the copy from an empty build folder, or the
target on the ``target`` line of the plant. The clean
copy must pass, and each planted copy must fail with the message on the
``expect`` line of its plant. The copies run four at a time (two in CI) under
``build/checks/flow/``, and a copy that behaves as expected keeps only its
logs.

==================== ========================================== ================================
Plant                Fault                                      The flow stops with
==================== ========================================== ================================
unconstrained_output no output delay on build_ready and          ``timing: build_ready is
                     probe_ready                                 unconstrained``
unmatched_constraint a misspelt port (probe_vaild) among the     ``constraints:`` and the warning
                     stream inputs                               that names it
macro_off_grid       u_rf_hi one database unit off its place     ``pin rdata_out[0] of ... is off
                                                                 the M4 tracks``
macro_keepout        u_rf_hi 3 um from u_rf_lo                   ``... overlap with their
                                                                 keep-outs``
macro_overlap        u_rf_hi 1 um east of the origin of u_rf_lo  PDN-0233 from the power grid
macro_outside_core   u_rf_hi 20 M4 pitches below the core        ``... lies outside the core``
macro_unfixed        west macro of bank 0 released in the first  DPL-0033 from the detailed
                     placement hook (runs to ``make place``)     placer's check
supply_open          VDD pin of u_rf_lo disconnected after the   ``supply: ... is not on a POWER
                     global connection                           net``
==================== ========================================== ================================

Three plants are stopped by something other than the rule written for them.
Two macros that overlap stop the power grid generator before the checks run,
and the M4 track rule sees only a vertical offset. The checks had two rules
that could not fire, and both were taken out in release 1.1. The rule on
macros that are not fixed never fired: a macro left movable before the macro
placer is placed again and fixed by it, the power grid generator refuses one
released after it (PDN-0235, seen on a plant in the power grid script), and
one released in the placement stage is moved by global placement and stops
the detailed placer's own check (DPL-0033, the plant above). In an ECO, the
frozen-layout check compares each macro's placement status with the start.
The rule on the manufacturing grid could not fire, because in ASAP7 the grid
equals the database unit. The checks are not run after global placement,
where check_power_grid fails on every cell that is not yet on a row.

Mutant score
------------

The sign-off command's mutant check draws 30 mutants over all modules and a
control draw of 20, runs the bench on each in Verilator on a flattened
netlist of the mutated RTL, and needs 85% of the first draw caught. The run
below took 13 min on 3 threads (bench 278 s, coverage 280 s, mutants 765 s):

.. code-block:: text

   signoff run signoff/hjt_slice.toml --only bench,coverage,mutants -j 3 --out DIR

========================== ===================== =====================
Bench                      All modules           Control draw
========================== ===================== =====================
before the new checks      25 of 30 (83%)        19 of 20
with the new checks        27 of 30 (90%)        19 of 20 (95%)
========================== ===================== =====================

The new checks are those of the macro accesses and the compactor turns of the
latency run. Two more mutants of the first draw are proved equivalent and are
not counted. The two that the new checks catch both fail the latency run:

.. code-block:: text

   mutant 12, chip enable of u_bank[2].u_core.u_sram_hi stuck at 1
   BENCH FAIL: edge 672: bank 2 macros after the latency probes: enabled 277 and 655 edges, written 261 and 261

   mutant 14, bank 1 slot 3 dropped from the compactor's bank of the second pick
   BENCH FAIL: edge 682: compactor turns: one bank was served twice in a row 10 times while the other had matches

The three survivors are the probe cap grant (``rtl/hjt_order.sv:158``), the
test enable of bank 1's read register clock gate (``rtl/hjt_clock_gate.sv:10``)
and the queue and continuation terms of bank 0's idle output
(``rtl/hjt_bank.sv:665``). The survivor of the control draw, the write term of
bank 1's probe select (``rtl/hjt_bank.sv:313``), can only act when a probe
issues on the edge of a write-back, which the ordering rule never allows.

Revision 1.1
------------

The bench of revision 1.1 is the 1.0 bench with ``eco/rev1.1/tb.patch``
applied, written from the interface description by an engineer other than
the RTL's author. It keeps the twelve runs and adds these checks:

============== ===============================================================
Runs           MAX_DISTANCE and ID checks
============== ===============================================================
all            ID reads 0x484A1104. Wherever the counters are compared with the
               reference model, MAX_DISTANCE must equal the model's largest
               stored distance (BUSY 0, a slot still empty), and must read 15
               whenever OVERFLOW reads 1.
reset_core,    0 right after every core reset, during the sweep
reset_both
clear          0 during and after the sweep. The CTRL.CLEAR write arrives
               while chains are still running (STATUS must read BUSY and
               CLEARING right after it), and during the drain BUILDS and
               MAX_DISTANCE must keep their values from before the clear.
errors         the ID fields; reads and writes of 0x02C (OKAY, a write
               changes nothing); 0x030, 0x02E and other unmapped addresses
               still SLVERR; a serialized fill that reaches every value from
               0 to 15, compared after each build; reads during the overflow
               fill never falling and never above the final value
workload       361 reads during the fill at the full build rate, then
               equality with the model
traffic        16 rounds, each a clear and a fill at the full rate of five
               crowded home buckets in different banks, with reads during
               the fill and equality after it
============== ===============================================================

The register unit bench drives the banks' took and distance inputs at random,
often several banks on one edge, and checks every read of 0x02C and of ID
against its own model, at 3, 4 and 5 banks, with directed cases for takes in
several banks on one edge.

The sign-off configuration of the 820 MHz bin listed three faults, each a
patch applied to the copy of the 1.1 RTL in ``build/rev1.1`` (tests/faults/
rev1.1): MAX_DISTANCE as the OR of the banks' distances, as the lowest
bank's distance, and without the clear's zeroing. The sign-off's faults check
found each caught by the bench (traffic, workload and traffic runs in run
signoff-2). The mutant draw of revision 1.1 equals that of 1.0 and has no
mutant in the new logic, so these faults stand in for it.

Revision 1.3
------------

The bench of revision 1.3 is the bench of 1.1 with ``eco/rev1.3/tb.patch``
applied on top, written from the change request of revision 1.3 and not from
the RTL patch. It keeps the twelve runs and every check of 1.1. The reference
model now holds STATUS.WRITE_ERROR. A write that the bench expects to be
answered SLVERR sets it, an accepted CTRL write with strobe 0 and bit 2 set
clears it, a core reset zeroes it and a clear keeps it. Wherever the counters
are compared with the model, WRITE_ERROR must equal the model's and bits 31:4
of STATUS must read 0.

============== ===============================================================
Runs           WRITE_ERROR, read-only and ID checks
============== ===============================================================
all            ID reads 0x484A2104 at the start of every run.
errors         The ID fields one by one: MAJOR (bits 11:8) 1, MINOR (bits
               15:12) 2, bits 31:16 0x484A and NUM_BANKS in bits 7:0. Reads
               of every register and of ten unmapped or misaligned addresses
               (0x001, 0x005 and 0x00D among them) leave WRITE_ERROR clear, and
               so do accepted SEED writes, CTRL writes without strobe 0 and
               CLEAR_ERROR. Each of the ten read-only registers, written with
               the inverse of its value, answers SLVERR, reads the same value
               afterwards (STATUS with WRITE_ERROR added) and sets
               WRITE_ERROR, as does a write to BUILDS with no strobe. Every
               unmapped or misaligned write and every refused SEED write
               (busy, not empty, during a clear) sets it. CLEAR_ERROR written
               without strobe 0 and a CTRL write of ENABLE alone leave it set,
               CLEAR_ERROR clears it, and CTRL then reads 1. A clear zeroes
               OVERFLOW and keeps WRITE_ERROR.
clear          A SEED write refused before CTRL.CLEAR sets WRITE_ERROR, which
               must read 1 in the drain, in the sweep, after the clear and
               after an accepted SEED write into the empty table, until
               CLEAR_ERROR.
reset_core     WRITE_ERROR set in mid-traffic reads 0 right after the core
               reset. A write to ID with a core reset in each cycle of it
               answers SLVERR, and WRITE_ERROR reads 0 after every reset.
               Two writes with one half held across a core reset (address to
               STATUS, or data to CTRL) and the other half sent after it are
               answered SLVERR after the reset, and change neither CTRL nor
               WRITE_ERROR.
reset_axil     WRITE_ERROR set before the AXI4-Lite resets reads 1 after each
               of them, and an AXI4-Lite reset with WRITE_ERROR clear leaves it
               clear.
reset_both     WRITE_ERROR set before each of the three resets in mid-traffic
               reads 0 right after it.
============== ===============================================================

The register unit bench's model predicts WRITE_ERROR from every core access
and checks every read of STATUS against it, the random traffic included.
Directed cases cover each kind of refused write, the CTRL writes that must
not clear it, CLEAR and CLEAR_ERROR in one write, a clear that keeps it, a
SEED write refused during a clear, AXI4-Lite resets with it set and clear, and
a core reset. Half the cases of the reset matrix start with WRITE_ERROR set,
which an AXI4-Lite reset must keep and a core reset must clear. Writes to
CTRL and to STATUS split by a core reset are answered SLVERR by the slave
alone and must leave it clear.

These runs were made on the revision 1.3 sources in ``build/rev1.3``:

=============================================== ==========================================================
Run                                             Result
=============================================== ==========================================================
``make unit-regs``                              pass at 3, 4 and 5 banks, 10,032 checks each, no failure
``make bench``                                  12 of 12 runs pass
``make bench-takes``                            pass, 242 edges with takes in two or more banks in
                                                traffic and 1,237 in workload, as on 1.1
sign-off bench, coverage and mutants            12 of 12 runs pass (2.1 s of simulation); 505 of 505
(signoff-bench13, ``-j 4``)                     lines and 259 of 259 branches; 27 of 30 mutants caught
                                                (2 more proved equivalent), control 19 of 20 (1 more
                                                proved equivalent); bench 284 s, coverage 286 s,
                                                mutants 661 s
sign-off faults (signoff-faults13, ``-j 4``)    7 of 7 faults caught, in 316 s
=============================================== ==========================================================

The mutant draw of revision 1.3 holds two mutants in the new logic, the
read-only term of the refused writes (caught by latency) and the bit 2 term
of CLEAR_ERROR (caught by clear). The four survivors are those of 1.1, at the
same places: ``rtl/hjt_order.sv:158``, ``rtl/hjt_clock_gate.sv:10``, and
bank 0's idle output and bank 1's probe select in ``hjt_bank.sv`` (now lines
672 and 315).

The sign-off configuration of the 820 MHz bin lists seven faults, each a
patch in ``tests/faults/rev1.3`` applied to ``build/rev1.3``. The three of
1.1 are rebased onto the 1.3 sources, and four are new. The faults check
names the first run that fails:

============================= ==================================================================
Fault                         Caught by
============================= ==================================================================
max_distance_or               workload: MAX_DISTANCE after the workload reads 7, expected 4
max_distance_lowest_bank      traffic: MAX_DISTANCE after hot homes, round 4 reads 7, expected 8
max_distance_clear            traffic: MAX_DISTANCE after the clear before hot homes, round 0
                              reads 6, expected 0
read_only_write_okay          reset_core: the write to ID answered OKAY, expected SLVERR
write_error_cleared_by_clear  clear: STATUS.WRITE_ERROR is 0 during the sweep
write_error_on_seed_write     errors: STATUS.WRITE_ERROR is 1 after accepted SEED and CTRL writes
id_minor_one                  workload: ID reads 484a1104, expected 484a2104
============================= ==================================================================

Each of the four new faults was also run by hand on all twelve runs and on
the register unit bench at 4 banks, which fails on each.
read_only_write_okay fails reset_core, reset_axil, reset_both and errors,
write_error_cleared_by_clear fails clear and errors, write_error_on_seed_write
fails errors and probes, and id_minor_one fails every run.

Revision 1.5
------------

The bench of revision 1.5 adds ``eco/rev1.5/tb.patch`` to the patches of 1.1
and 1.3, written from the interface description by an engineer other than the
RTL's author. The bench follows core_reset from the rst_n that it sampled two
edges before, and on every edge of every run fails where build_ready,
probe_ready or match_valid is high, or a key or a match word is transferred,
from edge 2 of a core reset until core_reset falls. Keys taken at edges 0
and 1 are lost with the reset and stay out of the reference model, and the
bench's count of stall cycles leaves out the edges before the second edge of
the sweep, as STALLS does.

The reset_core run ends with two new parts. In the first, 19 core resets come
in mid-traffic, 1 to 131 edges after the readys rise, with build_valid and
probe_valid high and a new key after every transfer. In the second, 6 core
resets come with a match word waiting at the port and match_ready low, and in
every second one match_ready rises during the reset. The run fails if no build
and no probe was taken at edge 1, or if a word was not waiting, since the
check at edge 2 would then test nothing. Builds and probes of fresh keys
follow, and the counters and matches are compared with the model.

These runs were made on the revision 1.5 sources in ``build/rev1.5``:

=============================================== ==========================================================
Run                                             Result
=============================================== ==========================================================
``make bench`` on the revision 1.5 RTL          12 of 12 runs pass
``make bench`` on the revision 1.3 outputs      reset_core and reset_both fail: both readys high before
(same bench)                                    edge 2, build and probe keys and a match word transferred
                                                at edge 2
sign-off bench, coverage and mutants            12 of 12 runs pass; 505 of 505 lines and 259 of 259
(``make signoff-quick``, ``-j 4``)              branches; 27 of 30 mutants caught (2 more proved
                                                equivalent), control 19 of 20 (1 more proved
                                                equivalent); bench 217 s, coverage 218 s, mutants 522 s
=============================================== ==========================================================

The mutant draw of revision 1.5 holds one mutant in the new logic, the
inverted core reset in the probe stream's ready (caught by latency). The
survivors are those of 1.3.

The sign-off configuration of the 820 MHz bin lists nine faults, each a patch
in ``tests/faults/rev1.5`` applied to ``build/rev1.5``: the seven of 1.3,
which apply unchanged, and two that bring back the revision 1.3 outputs. The
sign-off's faults check caught all nine in run signoff-7, the two new ones
in reset_core. Each was also run by hand on all twelve runs:

============================= ==================================================================
Fault                         Runs that fail
============================= ==================================================================
stream_ready_not_held         reset_core and reset_both: readys high and keys transferred at
                              edge 2
match_valid_not_held          reset_core: match_valid high and a word transferred at edge 2
============================= ==================================================================

Only 3 builds and 2 probes of the 19 resets are taken at edge 1, because the
held streams take turns and a ready is low on most edges. About 6 of the 19
resets show the revision 1.3 fault at edge 2 on the fixed seeds. The bench
does not check match_data while match_valid is low, so bit 63, which still
follows output_valid during a core reset, is not looked at.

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
* The order in which the compactor serves the banks, beyond the round robin
  of two loaded banks in the latency run. The order of the words is free at
  the ports.
* Whether a clock gate opens in a cycle that loads nothing. Such a fault
  costs power only, and changes neither a port nor a macro access. The bench
  reads no internal signal, because the sign-off command also runs it on
  flattened netlists, and the gate is a standard cell whose model the
  sign-off command and the kit supply, so it can't count the gate's pulses
  as it counts the macros' accesses.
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
