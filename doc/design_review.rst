Design review
=============

The plan of the slice was reviewed before design work by reviewers who had
only the requirements and the plan, and who worked concrete cases through it.
A second set of cases, found by reading the plan and the requirements, came
later. Every fault that held is listed here with its failing case, the fix now
in the specification and the test or run that covers it. The runs named in the
last column are those of the top-level testbench (see the verification plan)
and of the two protocol models and the cycle model.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Near 85% full an insert reads about 4.5 buckets, so a port that reads
       inserts only in even cycles falls behind one build per two cycles.
     - high
     - The insert backlog (skid buffers and bank queues) is sized by a cycle
       model of the port schedule so that the build figure holds over the
       whole fill, and the rate in each tenth of the fill is stated. Its
       flip-flops are carried in the cell, area and scan budgets.
     - Cycle model; workload run (build figure and rate per tenth)
   * - R2
     - A build window of 4,096 keys overfills a 4,096-entry table, so the
       last keys read dozens of buckets and entries are dropped.
     - high
     - The build figure is counted over a fill from empty to 0.85 x 1,024 x
       NUM_BANKS keys, and the probe figure over at least 4,096 probes at that
       fill.
     - Workload run
   * - R3
     - Two stage lists disagreed, and the longer one put the second word of a
       three-match probe past edge 9.
     - high
     - One stage table. The multiply-shift writes the bank queue at edge 3 and
       the ordering check runs at the arbiter, beside the hash.
     - Latency run (1 to 4 matches)
   * - R4
     - Three back-to-back probes with three matches each need five words, so
       the last lands past the nine-edge bound.
     - high
     - The bound holds only with no earlier match in the compactor and the
       output buffer not full. Bursts drain at one word per cycle.
     - Latency run (burst drain rate)
   * - R5
     - An arbiter that passed a later probe ahead of an earlier build, in a
       cycle barred to builds, left the probe waiting for a build queued
       behind it.
     - high
     - The arbiter passes keys in acceptance order, build first on a tie, and
       passes nothing when the oldest key is a barred build.
     - Arbiter run; message model
   * - R6
     - A core reset alone cleared the acknowledge toggle while the request
       toggle stayed set, so the access was repeated after the reset.
     - high
     - Either reset clears both toggles, each domain seeing the other's reset
       through a registered copy. A pending access gets SLVERR on a core
       reset. The minimum reset length covers the copy.
     - Reset runs (each reset alone in each cycle of a transfer, then an
       access in the first cycle after the reset)
   * - R7
     - With match_ready low every queue fills, and a probe that must continue
       finds the next bank's queue full, round the whole ring.
     - high
     - Continuation entries per bank with credits held by the previous bank,
       and a cap on issued probes below the number of entries.
     - Pipeline model with full queues; backpressure run
   * - R8
     - A clear during traffic left chains and queued keys to write after the
       sweep had passed their buckets.
     - high
     - CTRL.CLEAR drops the readys, drains every key and chain, then sweeps
       with the ports to itself. STATUS.CLEARING covers both.
     - Clear run (clear with chains in flight, probes that find nothing, a
       SEED write after it)
   * - R9
     - A synchronous reset never reaches registers behind a closed clock gate.
     - high
     - Every clock gate's enable is ORed with its domain's reset, and the
       reset length counts the gate's latch.
     - Four-state simulation that no control output is unknown after reset;
       counter reads right after reset in the reset runs
   * - R10
     - The fakeram pins lie on its long edge, so two macros of a bank cannot
       be stacked in a 160 um core.
     - medium
     - The two macros of a bank are placed side by side, the west one
       mirrored, with their pins facing a channel. Row width is checked
       against the core.
     - Floorplan check in CI; placed layout picture

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - With ring reads served before write-backs in every cycle, eight long
       chains read every bank in every cycle and no write buffer drains.
     - high
     - Insert reads, ring reads included, are made only in even cycles and
       write-backs only in odd cycles. Each read makes at most one write and
       each odd cycle drains one, so a write buffer never grows past its
       depth.
     - Pipeline model (overflow seen with the rule removed); assertion in the
       bank; cycle model (largest write buffer occupancy)
   * - S2
     - Eight probes fill all eight continuation entries, each bank then waits
       for the next, and the slice hangs.
     - high
     - Issued and unfinished probes are capped at one below the number of
       continuation entries, so one entry is always free. The entries are
       deepened until the probe figure holds.
     - Pipeline model with enough probes to fill the entries; backpressure
       run; workload run (probe figure)
   * - S3
     - Two inserts that read one bucket in consecutive cycles both take the
       same empty slot, and the later write-back erases the first key.
     - high
     - A bank's insert reads are at least two cycles apart (even cycles
       only), so the earlier decide's bucket is in the write buffer or the
       macro when the later read register loads.
     - Pipeline model; traffic run with duplicate and colliding keys
   * - S4
     - An access pending at an AXI4-Lite reset was to be answered with SLVERR
       after the reset, a response that the reset master never asked for.
     - high
     - On an AXI4-Lite reset the slave drops pending accesses with no
       response. SLVERR is given only for a core reset alone. A write that
       reached the core took effect whole.
     - AXI4-Lite reset run
   * - S5
     - The skew between the two clock ports was not budgeted, so a crossing
       that met hold at block level could fail in the chip.
     - medium
     - The interface states a skew of at most 10 ps between the clock ports,
       the constraints add it to the setup and hold uncertainty of every path
       between the clocks, and chip integration checks it.
     - Sign-off timing of the func mode with those uncertainties

Review of revision 1.1
----------------------

The change of revision 1.1 and its ECO were read against the interface
description, the routed 1.0 database and the flow's own scripts before the
ECO was written. The cases below held, and each has its fix and the test or
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - The registers unit lies among gated clk nets (each counter has its own
       clock gate) and beside the axil_clk domain, so a new flip-flop hung on
       the nearest clock net could be clocked through a counter's gate or by
       axil_clk.
     - high
     - The ECO takes a clk leaf net whose driver is a clock buffer with no
       clock gate above it (clknet_leaf_110_clk), and the register is a plain
       enable register with no gate of its own.
     - Sign-off equiv and rtl checks (clock source and edge of each
       register), crossings and clocks checks; the ECO's query takes only a
       leaf net driven by a buffer that traces back to clk through no gate,
       and stops if it finds none
   * - E2
     - The bank outputs cross up to about 250 um to the registers unit. Taken
       straight from the decide register, their wire would load the decide
       cycle's 256-bit write multiplexer and ring, the block's tightest
       logic.
     - high
     - One inverter beside each distance register is its only new load, and
       repeaters about every 80 um carry the bits west. The max logic is in
       LVT, because in RVT the path from bank 2 missed setup by 11.7 ps.
     - Sign-off slack and electrical checks at 820 and 850 MHz; the ECO's
       timing of the new paths (+209.6 ps at SS)
   * - E3
     - Several banks decide on one edge. A priority pick of one bank, or an
       OR of the banks' distances, passes every test that takes one slot at a
       time.
     - high
     - The registers unit takes the largest of the old value and every
       distance taken on the edge.
     - Traffic and workload runs at the full build rate; sign-off faults
       max_distance_or and max_distance_lowest_bank; directed same-edge cases
       in the register unit bench
   * - E4
     - The ECO makes and cuts scan links and functional links, and the timing
       ECO's hold round read only the functional constraints, so a shift-mode
       hold failure sent to it would find nothing to mend. A cut shift link
       could also leave its old hold buffer on the wrong net.
     - high
     - The functional ECO times the 15 link ends that it made or cut on
       extracted wires at FF with scan_en free and repairs them to 10 ps (the
       cut link had no hold buffer). The hold round now reads the func and
       shift constraints.
     - Sign-off hold in both modes at FF; the scan shift of make eco-1.1 and
       scan-shift-eco; make eco-hold-selftest (a shift link with its hold
       buffers taken out)
   * - E5
     - Two RTL revisions in one checkout can drift: an edit for 1.1 in
       ``rtl/`` would change the 1.0 database that the ECO starts from, and
       a check could read the wrong revision.
     - medium
     - ``rtl/`` and ``tb/`` stay as in 1.0, revision 1.1 is a patch applied
       to copies, and each sign-off configuration names the design
       description of its revision.
     - make check-base (the rebuilt 1.0 database against the digests of
       release 1.0) and its selftest; lint of both revisions in CI
   * - E6
     - A clear that does not reach MAX_DISTANCE leaves the figure of the old
       table, and the software's probe budget with it.
     - medium
     - MAX_DISTANCE is zeroed by the counters' sync clear.
     - Clear, errors and traffic runs; sign-off fault max_distance_clear

Review of release 1.2
---------------------

The review of the spare-cell plan found the cases below before the ECO was
written. Each has its fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - A spare flip-flop with its clock tied is an unclocked register. The
       sign-off's timing setup reports an unclocked register pin for each in
       func and in shift, and the timing ECO's rounds, which run only the
       slack, electrical and clock checks, never see it.
     - high
     - Each spare flip-flop is clocked from the clk leaf net of the register
       nearest its group, whose driver is a clock buffer with no clock gate
       above it, and stands beside that register. The frozen section of the
       820 MHz bin lists ``spare*`` under except for the new sinks.
     - Sign-off constrained and clocks checks of both bins; make
       spare-report (every flip-flop clocked from clk through buffers alone)
       and its plants clock_tie, clock_gated and clock_axil
   * - D2
     - A spare flip-flop outside the chains breaks full scan, and the
       project's scan trace fails on it ("1 flip-flops on no chain").
     - high
     - Each spare flip-flop goes into the nearest chain on clk, ahead of the
       nearest chain flop, with SE on that flop's scan enable net. Every
       chain stays at 1,000 or fewer.
     - The scan shift of make eco-1.2 and make scan-shift-1.2 and
       scan-shift-eco (chain lengths); make spare-report (every flip-flop in
       a chain) and its plants chain_drop and chain_join
   * - D3
     - dont_touch blocks the rewiring that a metal-only change needs: the
       database refuses to disconnect a pin of a dont_touch cell, so the
       first move of a spare's input off its tie stops.
     - medium
     - The integration notes say that a metal-only script clears dont_touch
       on each spare that it takes, keeps a used flip-flop in its chain and
       clock, and routes only the touched nets.
     - The integration notes; make spare-report checks dont_touch on every
       spare (plant dont_touch). The first real metal-only change runs the
       script.
   * - D4
     - Hold could fall below the 10 ps margin with every sign-off check
       passing. The worst end of 1.1 (+10.147 ps at FF, bank 3
       wb_data[0][121] into its macro) lies in a channel where groups go,
       and the spare flip-flops load clk leaf nets, which clocks their
       registers later.
     - high
     - The spare ECO repairs hold on every link that it makes or cuts and on
       every register and macro input on the leaf nets that it loads, to
       12 ps in the router's timing. The insertion is accepted only if the
       sign-off's hold at FF is at least 10 ps in both modes and setup at SS
       loses no more than 3 ps (make eco-1.2-accept).
     - make eco-1.2-accept (before and after, both modes, SS and FF); the
       sign-off's hold figures at FF of both bins in run signoff-3
   * - D5
     - A rehearsed metal-only change is a demonstration and a test of a
       build script, which needs its own RTL patch, synthesis, design
       description, configuration and record, and ships in neither bin.
     - low
     - No rehearsal. The integration notes say how a change takes spares,
       and the metal-only script is written and first run on a real change.
     - The integration notes

A first trial of the spare ECO placed each group's flip-flop with its gates
and repaired only the links that it made or cut, to 10 ps. The sign-off then
read 7.6 ps of hold at FF on existing scan links whose capture clock the new
loads had delayed by up to 9 ps, and on new links that the router had timed
at 10.1 ps, and its clocks check failed the slew limit at TT (68.6 ps) on a
flip-flop at the top of a channel. The fixes above (flip-flop beside its
clock register, repair of the loaded leaf nets' ends, 12 ps aim) come from
those two runs.

Review of release 1.3
---------------------

The review of the write-error change found the cases below. E1 to E5 were
known before the change was made, E6 and E7 came up on its first runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - MINOR is bits 15:12 and MAJOR bits 11:8, so revision 1.3 reads
       0x484A21nn. A value written as 0x484A12nn would set MAJOR to 2 and
       leave MINOR at 1, and software would take the block for another
       major revision.
     - high
     - The RTL sets ID to {24'h484A21, NUM_BANKS}. Bit 12 falls and bit 13
       rises against 1.2.
     - The bench checks MAJOR and MINOR as separate fields in every run; the
       fault id_minor_one (MINOR still 1) is caught by the sign-off's faults
       check; make reset-x-1.3 reads ID 0x484A2104 from the 1.3 netlist
   * - E2
     - The 1.2 ECO set dont_touch on every tie net, so the first move of a
       spare's input off its tie stops (ODB-0372, ODB-0373), while the free
       spares on the same net must keep it.
     - high
     - ``eco/metal.tcl`` clears the tie net's dont_touch around each
       disconnect and sets it again at once.
     - make eco-1.3; make spare-report-1.3 checks dont_touch on all 104 tie
       nets (plant tie_net)
   * - E3
     - The project's ECO route step removes each changed net's whole wire
       and runs the full router, which also moves neighbours and clock
       trunks, so no mask is held. A routing session from the DEF drops
       dont_touch.
     - high
     - A route step of its own holds every other net as special wiring,
       routes the changed nets on M2 to M4 and splices their wiring into
       the edited DEF; make compares every other line with the edit. The
       final step sets dont_touch again by name on the free spares, their
       ties and the tie nets.
     - make metal-route-selftest (six plants); make metal-layers (M1 and V4
       to M9 equal to 1.2); the sign-off's frozen check of both bins with
       base_layers and layers; make spare-report-1.3 (dont_touch on every
       free spare)
   * - E4
     - The three 1.1 fault plants patch build/rev1.1, which the 1.3 bench
       never reads, so the faults check would pass on plants that change
       nothing that it runs.
     - medium
     - The plants are rebased onto the 1.3 sources (tests/faults/rev1.3)
       and applied to build/rev1.3, beside the four plants of revision 1.3.
     - The sign-off's faults check, 7 of 7 caught (a run on the 1.3
       sources, runs signoff-4, release-4 and signoff-5)
   * - E5
     - The view writer puts its own name and version on the first line of
       each LEF and Liberty file, which committed views must not carry.
     - low
     - The views step replaces that line with one naming the make target
       and the project's script, and fails a file that names any of the
       four tools.
     - make views-selftest (plants writer-line and writer-name for each
       bin); the sign-off's rebuilt check compares the committed views
   * - E6
     - WRITE_ERROR is a spare flip-flop that keeps its spare name, and the
       equivalence checker pairs registers by the names of synthesis, so
       its proof of the first edit ended undecided after 532 s.
     - medium
     - The proof's copy of the netlist names the spare as synthesis names
       u_csr.write_error (scripts/proof_names.py). A rename changes no
       function. The netlist itself keeps the spare's name.
     - make eco-1.3 and make eco (proof in 28 s and 21 s); the sign-off's
       equiv and rtl checks on the netlists as they are
   * - E7
     - Rerouting a net that already reaches M5 changes masks above M4. The
       first trial read access, the inverted core reset and req_wstrb[0]
       there, and V4 to M7 changed.
     - high
     - The script reads the nearest copy of such a net behind the existing
       buffers and inverters whose wiring stays on M1 to M4, through a spare
       inverter where only the other sense qualifies.
     - make metal-layers on the second trial and on make signoff

Review of release 1.4
---------------------

The review of the 1 GHz grade found the cases below before its rounds were
written. Each has its test or run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - The project's hold bar of 10 ps is checked by nothing at sign-off,
       since the slack check passes at 0, and a setup round that swaps a
       cell to a faster Vt takes hold margin from every short path through
       it.
     - high
     - Each of the three configurations has a goal of at least 10 ps on
       hold_slack_ns. The hold round runs after every setup round, in func
       and shift at FF, and aims at 12 ps in the sign-off's terms, with each
       end's reading corrected by its gap to the sign-off. The acceptance
       fails any end under 10 ps of hold at FF or SS in either mode.
     - The sign-off's goals check of all three bins (run signoff-6); make
       eco-accept-1000 on every end (plants hold and output in make
       eco-accept-selftest)
   * - F2
     - Moving the used spare flip-flop of WRITE_ERROR, or a gate on its
       output, reroutes a clock leaf or a scan link, which the frozen clock
       tree and the chains' hold padding do not allow.
     - high
     - No round may change a register, a clock tree cell, a hold buffer, a
       free spare or a tie. A gate that drives or reads a scan link, through
       hold buffers too, is not moved, and the edit check stops a round that
       would route a clock net or a scan link.
     - make eco-1000-selftest (plants register, scan_link, clock_net,
       free_spare and hold_buffer); the sign-off's frozen check keeps
       clock_tree and logic; the clock check after the last round; make
       scan-shift-1000
   * - F3
     - The spare report checks a used spare against its exact cell and
       draws a group's box over its used gates, so on the 1 GHz bin it
       fails on every sized or swapped used gate, or passes falsely where a
       moved used gate stretches a group's reach.
     - medium
     - The 1 GHz ECO writes the used list from its own database with the
       present cells, the report matches a used spare by kind, and each
       group's box is drawn from its free gates and ties alone.
     - make spare-report-1000; make spare-report-1000-selftest (plant
       moved_used, which the earlier box rule passed)
   * - F4
     - The 850 MHz ECO targets fix build/eco and the 850 MHz configuration,
       so a 1 GHz run through them would time round 0 at 1.176 ns, pass,
       skip every round and overwrite the 850 MHz bin unseen.
     - high
     - The 1 GHz grade has a make include, a folder (build/eco-1000) and a
       configuration of its own. The rounds read their period from the
       configuration's functional mode, and each timing run stops where the
       sign-off's period_ns differs from it.
     - make eco-1000-selftest (a 1 GHz timing read at 1176 ps is refused);
       make eco and make eco-1000 in make signoff, each bin with its own
       sign-off
   * - F5
     - The logic of revision 1.3 reaches five registers, not one path: the
       WRITE_ERROR flip-flop, ack_error and ack_rdata bits 3, 12 and 13. A
       round aimed at the worst path alone leaves the others short.
     - medium
     - The logic round takes every end that the used spares reach, with
       the five registers of the change listed whatever their slack, and
       records each before and after.
     - make eco-1000 (round1_logic lists the five ends); make
       eco-accept-1000 on every end
