The metal-only change of revision 1.5 (eco15-1)
===============================================

Run eco15-1 is ``make eco-1.5`` and ``make eco-1.5-1000`` on the development
build, which was rebuilt on this machine from the sources: ``make
check-base-1.3`` passed on its 820 MHz bin of release 1.3, and the views of
its 1 GHz bin of release 1.4 (``make views-1000`` on that bin) equal the
ones committed with release 1.4, from which ``runs/base-1000.sha256`` was
written. The final edit is that of commit db82a46, and ``make eco`` (round 0
at 850 MHz) and ``make views`` ran on its results. Each change took about
three minutes: the edit 2 to 3 s, the route 15 s and its check 8 s, the
proof 19 to 23 s, the GDS, the scan shift and the layer comparison.

Cause and fix
-------------

Revision 1.5 ANDs each of build_ready, probe_ready and match_valid with the
inverted core reset. On the layout, each port is driven by an output buffer
whose input net also reaches other loads of the register, scan links among
them, and whose port net reaches its M5 pin through one via from M4. The
change therefore leaves the output buffer's input net alone and works
between that buffer and the pin: the buffer drives a spare AND2, whose other
input reads a copy of the inverted core reset, and a spare buffer drives the
port.

Three trials decided the script:

=================== =============== ==================================================
Trial               Bin             Sign-off's slack and electrical checks
=================== =============== ==================================================
AND2 drives the     820 MHz         slack passes; electrical fails port_buffers on
port (b69b9be)                      build_ready, match_valid and probe_ready
AND2, then a spare  820 MHz         both pass; output setup at match_valid +79.6 ps
buffer (4d444c7)                    at SS
the same, up to M7, 1 GHz           slack fails output_setup/func/SS at match_valid,
nearest core reset                  -32.9 ps
copy (4d444c7)
copy fewest stages  1 GHz           both pass; setup +9.4 ps, hold +12.0 ps; output
from the register                   setup at match_valid +209.7 ps at SS
(db82a46)
=================== =============== ==================================================

In the first trial the sign-off's electrical check found no buffer between
logic and the three ports::

    fail port_buffers: 3 ports meet logic with no buffer or pad between: build_ready, match_valid, probe_ready

In the 1 GHz trial the match_valid path left the core reset register, ran
five stages down the reset tree to net3895 at 0.800 ns, and then through
35 um of new wire, the AND2 and the buffer to the port at 0.934 ns, against
0.901 ns required with the port budget of 450 ps. Each stage of the tree
costs 60 to 100 ps there. The edit now reads the copy with the fewest stages
from the register among those with a pin within 100 um of the gate. On the
1 GHz bin that is the register's own output net (_0097_), with pins 51 to
77 um from the three gates. On the 820 MHz bin only one copy, net6889
(seven stages, 36 loads), keeps its wiring on M1 to M4, so the rule reads
it there as before and that bin's DEF is the same byte for byte.

An earlier pass on the 820 MHz bin, with gates taken by distance alone, read
spare tie nets and a core reset copy whose wiring reached M5 to M7. The
route lays such a net afresh, so the edit now takes only spares whose tie
nets, and copies whose wiring, stay on the layers that the change may route.
Of the 104 tie nets, 35 reach M5 or above, 23 of them M6 and 11 M7, which is
why the 820 MHz gates stand 33 to 69 um from the output buffers.

Results
-------

============================== ============================ ============================
Figure                         820 MHz bin (from 1.3)       1 GHz bin (from 1.4)
============================== ============================ ============================
Spares taken (AND2 and BUFx4)  g23 (build_ready), g24       g12 (build_ready), g14
                               (probe_ready), g37           (probe_ready), g17
                               (match_valid)                (match_valid)
Gate from the output buffer    47.2, 33.0, 69.4 um          6.3, 8.2, 21.3 um
Core reset copy read           net6889, 7 stages            _0097_, the register's net
Nets routed again              13, on M2 to M4              13, on M2 to M7
Cells added, removed, moved    0, 0, 0 of 67,998            0, 0, 0 of 68,001
Masks changed (GDS)            M2 to M4, V1 to V3           M2 to M7, V1 to V6
Masks equal                    M1, V4 to M9, base layers    M1, V7 to M9, base layers
Proof against revision 1.5     equivalent (19 s)            equivalent (23 s)
Scan shift                     27 chains pass               27 chains pass
Setup at SS (worst end)        +79.6 ps, match_valid        +9.4 ps, u_bank[2]
                               output from the core reset   queue_count[7], as in 1.4
Register ends at SS            +98.3 ps, as in 1.3          +9.4 ps, as in 1.4
Hold at FF                     +11.1 ps, as in 1.3          +12.0 ps, as in 1.4
============================== ============================ ============================

The 850 MHz bin is round 0 of ``make eco`` on a copy of the 820 MHz bin:
its netlist is proved against revision 1.5, and the sign-off's slack,
electrical and clock checks pass at 850 MHz with setup +54.8 ps (the
WRITE_ERROR flip-flop of revision 1.3, as in 1.3; match_valid from the core
reset follows at +55.6 ps) and hold +11.1 ps, so no later round runs.

The port nets keep their M5 wire and the via down to M4 (one or two lines of
each net's DEF entry), and are routed to that via's M4 landing, which stands
in for the pin in the route's session (``scripts/port_landing.py``). The
router ends its wire somewhere on the landing, and its own wiring check then
counts a dead end at the via, so the script ends the wire at the via's
centre. The check of the routed layout finds no open, no rule violation and
no wiring fault, and every other line of the DEF equals the edit.

The proof step does not pass the unmended 820 MHz bin of release 1.3
against the revision 1.5 RTL, with the same proof names: the equivalence
checker ended undecided after its 600 s budget (exit 2), which the step
counts as a failure. It printed no counterexample.

Not checked here
----------------

* The full sign-off of the three bins, the acceptance on every end and the
  other own checks belong to run signoff-7.
* The gates of the 820 MHz bin stand up to 69 um from the output buffers,
  and its match_valid path reads the core reset through seven stages and
  about 100 um of M2 to M4 wire. That bin meets 850 MHz with +55.6 ps on
  that path in round 0, but a later metal-only change near the south band
  has fewer spares with low tie nets to choose from.
* The three gates of the 1 GHz bin differ in place from those of the
  820 MHz bin. The sign-off's frozen check of the 1 GHz bin keeps the logic
  against the 820 MHz bin of release 1.5 and found 0 changes in a trial.
