Reset paths
-----------

Each reset port is registered twice in its own clock domain, and the second
register drives the internal reset (core_reset in hjt_csr, axil_reset in
hjt_axil_regs) that is fanned out to the domain. Each domain also copies the
other domain's internal reset through one register of its own clock. The
request toggle in hjt_axil_regs is cleared while axil_reset or its copy of
core_reset is high, and the acknowledge toggle in hjt_csr is cleared while
core_reset or its copy of axil_reset is high. While the acknowledge toggle is
held at zero, hjt_csr also sets ack_error, so that a request whose toggles are
cleared under it is answered with SLVERR and rdata 0.

In the tables below, edge 0 is the first rising edge of the reset's own clock
that samples the port low, and the port is sampled low on N edges (rst_n) or
M edges (axil_rst_n). An axil_clk edge falls on every second clk edge, so an
event in the other domain can come one clk edge later, depending on where the
reset starts. The tables give the later case.

Core reset
~~~~~~~~~~

Edges are clk edges.

========= ==================================================================
Edge      Event
========= ==================================================================
0         rst_n is sampled low into the first register.
1         core_reset rises. build_ready, probe_ready and match_valid fall.
2         Every register of hjt_csr takes the reset. The acknowledge toggle
          is cleared and ack_error is set, CTRL, SEED, STATUS.OVERFLOW and
          (from revision 1.3) STATUS.WRITE_ERROR return to their reset
          values, and the clear control enters the
          drain. The counters take the reset at this edge too, because the
          latch of each clock gate is transparent while clk is low and
          passes enable, which includes core_reset, from edge 1 on.
3         The first axil_clk edge after edge 1 loads the copy of core_reset
          in hjt_axil_regs. awready, wready and arready fall.
5         At the next axil_clk edge, hjt_axil_regs clears the request toggle
          and answers every access it has accepted with SLVERR.
N         rst_n is sampled high.
N + 1     Last edge that resets the core. core_reset falls.
N + 2     hjt_csr takes requests again. The idle slice lets the clear
          control start the sweep.
N + 258   The last bucket is written and STATUS.CLEARING falls.
N + 259   build_ready and probe_ready rise if ENABLE is 1, and the first key
          can be taken at edge N + 260.
========= ==================================================================

The request toggle must be back at zero before hjt_csr takes requests again,
so edge 5 must not come after edge N + 1. **rst_n must be low for at least 4
clk cycles.** With 3 cycles and the later alignment, the request toggle of an
access in progress is still 1 when the core leaves reset, and the core carries
the access out a second time. The 16 cycles given in the interface description
cover this.

AXI4-Lite reset
~~~~~~~~~~~~~~~

Edges are axil_clk edges, with the matching clk edge beside them.

======== ======== ===========================================================
Edge     clk edge Event
======== ======== ===========================================================
0        0        axil_rst_n is sampled low into the first register. bvalid
                  and rvalid are held low from here on.
1        2        axil_reset rises. awready, wready and arready fall.
                  hjt_csr loads its copy of axil_reset at clk edge 3, where
                  it can still carry out a request launched at this edge or
                  before. Such a request takes effect whole.
2        4        Every register of hjt_axil_regs takes the reset, which
                  drops the accepted accesses, the transfer in progress and
                  the waiting responses, and clears the request toggle.
                  hjt_csr clears the acknowledge toggle and takes no request
                  from this edge on.
M        2M       axil_rst_n is sampled high.
M + 1    2M + 2   Last edge that resets the slave. axil_reset falls.
M + 2    2M + 4   The slave accepts accesses again. The copy in hjt_csr fell
                  after clk edge 2M + 3, so hjt_csr takes requests from the
                  same edge.
======== ======== ===========================================================

The toggles are both zero from edge 2 for any M. The limit comes from the
master instead, which can drive a new access from edge M, the first edge after
its own reset. awready, wready and arready are low from edge 2 to edge M + 1,
and the slave must not accept that access before its last reset edge, because
the reset would then drop it without a response. **axil_rst_n must be low for
at least 2 axil_clk cycles.** The 8 cycles given in the interface description
cover this.

Both resets together
~~~~~~~~~~~~~~~~~~~~

When both resets are low, each path runs as in its own table, in any order
and with any overlap. The core leaves reset with both toggles at zero as long
as each reset meets its own minimum.

The register testbench (``unit-regs``) applies each reset alone and both
together at these minimum lengths and at the lengths of the interface
description, starting at each clk edge of a transfer between the clocks, and
runs an access in the first cycle after each reset.
