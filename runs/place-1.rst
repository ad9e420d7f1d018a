Placement with the sized queues (place-1)
=========================================

Run place-1 took commit ba26129 through synthesis, the floorplan, scan swap,
global placement, scan stitching and detailed placement at 1.2195 ns, with
the functional constraints at the slow corner and ideal clocks.

Cause
-----

The cycle model sized the bank queues at 67 entries, so the RTL grew to
24,549 flip-flops. Synthesis first gave 90,824 cells, most of them hold
multiplexers on the queue entries, far above the planned 50,000. The earlier
run place-0 (see ``tools/logs/place_820mhz.rst``) had also shown that 16 scan
chains could not hold the flip-flops at 1,000 each, and that the PROBES
counter, fed straight from the stream ports, was the worst path at +30.6 ps.

Fix
---

Synthesis now turns register enables of 16 bits or more into clock gates
(ICGx1), one per queue entry, and the scan swap moves every gate's test
enable onto scan_en. SCAN_CHAINS went to 27. The stream port events are
registered before the counters.

Results
-------

============================ =============== ===============
Figure                       place-0         place-1
============================ =============== ===============
Synthesized cells            57,454          50,598
Flip-flops                   15,422          24,549
Placed cells, without taps   62,768          55,924
Core                         240.3 x 171.7   253.8 x 181.4
Setup WNS, SS, ideal clocks  +30.6 ps        +127.5 ps
SLVT share                   0.4%            0.9%
Longest scan chain           1,022           941
============================ =============== ===============

Lines from the report::

    worst slack max 127.5
    Utilization 53.2% (standard cells and macros over the core)
    SLVT 541 of 61159 standard cells, 0.9% (at most 32%)
    scan_swap: 1616 clock gates moved onto scan_en

The worst endpoints now lie in the ordering unit (the probe cap grant,
+127.5 ps), the output buffer's write ready (+129.6 ps) and the hash product
(+130.9 ps). At 1.176 ns each keeps about 84 ps.

Cells by unit after placement::

    unit                cells   area (um2)
    u_bank[0]           11384       5645.3
    u_bank[1]           11387       5642.8
    u_bank[2]           11391       5643.8
    u_bank[3]           11399       5642.9
    u_csr                1322        219.9
    u_hash                985        159.1
    u_compactor           651        115.6
    u_out_buffer          521        638.4
    hjt_slice             413         28.6
    u_order               281         39.7
    u_build_in            254         56.3
    u_probe_in            254         56.3
    u_axil_regs           218         50.2
    layout               5474        425.8
    taps                 5235        152.7

The areas of u_bank and u_out_buffer include their macros. The cells named
layout are the buffers and tie cells that placement and repair added.

Not checked
-----------

Clock trees, hold, routing and the fast corner were not run. The placed cell
count stays 12% over the planned 50,000, because the queues hold 18,000 of
the flip-flops.
