Clock tree and global route of place-1 (route-explore-1)
========================================================

Run route-explore-1 took the placed database of run place-1 (commit ba26129)
through the flow's stock clock tree step, global route and detailed route,
to judge routability and timing before the project's own clock and repair
hooks are written. It used no project hook after placement: the SDC was not
sourced again after the tree, and only the slow corner was repaired.

Results
-------

================================== =====================================
Figure                             Value
================================== =====================================
clk tree latency                   363.6 to 391.4 ps, skew 27.7 ps
axil_clk tree latency              116.2 to 128.2 ps, skew 12.0 ps
Global route overflow, first pass  7,361 tracks on 3,971 gcell edges
Global route overflow, final       0 edges short of tracks
Setup WNS after global route, SS   +50.5 ps, TNS 0
Hold endpoints before repair       452
Detailed route                     0 violations after 26 s, 717,210 vias
================================== =====================================

Lines from the logs::

    [INFO CTS-0901]  Latency 363.6 - 391.4 ps, skew 27.7 ps, largest slew at a register 38.5 ps, wire 45570 um
    [INFO GRT-9038] Overflow: 6 tracks on 6 gcell edges, 0 edges short of tracks.
    Total          5755380        966504           16.79%             2 /  0 /  6
    [INFO RSZ-0098] No setup violations found

The design routes globally with 16.8% of the tracks used and no edge short
of tracks, so the floorplan and its channels hold. Setup keeps +50.5 ps at
820 MHz with the clock trees in. The two trees are not yet balanced to each
other: their latencies differ by about 250 ps, which the crossings between
the clocks must not see, so the next run balances them as the specification
asks.

Not checked
-----------

Hold repair at the fast corner, the two trees' balance, GDS and every
sign-off check. The run was made before the flow had stages after
placement, so it does not rebuild from the committed files; run route-1 does.
