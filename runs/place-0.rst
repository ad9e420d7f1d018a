First placement (place-0)
=========================

Run place-0 was the first synthesis and placement of the full RTL, before
the cycle model had sized the bank queues (32 entries then) and before
synthesis inferred clock gates. It was made from a working copy that was
never committed, so it does not rebuild. The tool's own lines are kept in
``tools/logs/place_820mhz.rst``.

What it showed
--------------

============================ =====================================
Figure                       Value
============================ =====================================
Synthesized cells            57,454 (15,422 registers)
Placed cells, without taps   62,768 (4,823 taps)
Core                         240.3 x 171.7 um at 52.0%
Setup WNS, SS, ideal clocks  +30.6 ps, at u_csr's PROBES counter
Flip-flops on clk            15,316, so 17 chains were needed
============================ =====================================

Lines from the log::

    scan_stitch: SCAN_CHAINS = 16 is not enough for chains of at most 1,000 flip-flops, 17 are needed
    u_csr                 30.6        0  u_csr.g_counter[1].value[31]$_SDFF_PP0_/D

Three changes followed: the stream port events are registered before the
counters, SCAN_CHAINS was raised (to 27, once the sized queues had grown the
flip-flop count), and synthesis turns wide register enables into clock
gates. Run place-1 shows their effect.
