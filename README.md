# hjt_slice

`hjt_slice` is one Robin Hood hash join table slice of an analytics
accelerator. It takes build keys and probe keys from the filter stage as 64-bit
valid/ready streams, hashes each key by a GF(2^32) multiply with a programmed
seed, stores build entries in four single-port table banks of 256 buckets of
four entries (eight fakeram_256x128), and returns the matches of every probe,
two to a 128-bit word, through an output buffer of two fakeregfile_128x64.
Seed, control and counters sit behind AXI4-Lite. The block is taken from RTL to
GDS in ASAP7 at 820 MHz, and then to 850 MHz by timing ECO on the routed
database.

![Routed layout, run route-1 at commit a5c8479](doc/images/hjt_slice_routed.png)

The picture is the routed design of run route-1 (commit a5c8479): the four
banks stand along the north edge in the column order 0, 1, 3, 2, each as a
mirrored pair of macros around its logic channel, and the output buffer
macros sit in the south-east under the match pins.

## Targets and results

Figures are from the runs named in the last column, recorded in `runs/`.
Only the timing checks of the sign-off command have been run on the routed
design, so the block is not signed off.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, netlist freeze | 820 MHz (1.2195 ns) at SS | setup slack +127.5 ps after placement, ideal clocks | place-1, ba26129 |
| Core clock, ECO revision | 850 MHz (1.176 ns) | not run | |
| Build throughput | 500 keys per 1,000 cycles to 85% full | 500, and 500 in every tenth of the fill | bench workload, 980ce7f |
| Probe throughput | 1,000 keys per 1,000 cycles | 1000 | bench workload, 980ce7f |
| Home-bucket probe latency | output-buffer write by edge 9 | first word on the port at edge 10, second at 11 | bench latency, 980ce7f |
| Displacement step | at most 3 cycles | 2 cycles | pipeline model, dcbcce7 |
| Utilization at the floorplan | 52% | 52.28% | check-floorplan on place-1, ba26129 |
| Aspect ratio | 1.4:1 | 1.399 (253.8 x 181.4 um) | place-1, ba26129 |
| SLVT share | at most 32% of cells | 0.9% | place-1, ba26129 |
| Placed cells | about 50,000 | 55,924 and 5,235 taps | place-1, ba26129 |
| SRAM macros | 10 | 10 | place-1, ba26129 |
| Scan chains | at most 1,000 flip-flops each | 27 chains, longest 941 | place-1, ba26129 |
| Mutants caught | 85% of 30, 70% of 20 in control | 83% (25 of 30), control passes | sign-off mutant check, 7698ffb |
| Equivalence, placed netlist to RTL | proved | proved in 36 s | CI trial, 912a2ac |
| Setup and hold, routed, SS and FF | no violation | setup +200.0 / +385.2 ps, hold +21.2 / +6.1 ps (sign-off slack check) | route-1, a5c8479 |
| Static IR drop | at most 2.5% per rail | not run by the sign-off command; the flow's own estimate with stock sources reads about 4% | route-1, a5c8479 |

## Status

Closed: the specification, the interface, the protocol models and the cycle
model, the full RTL, the top-level testbench (12 runs pass in Verilator and
in the four-state simulator), unit testbenches, constraints for the func and shift modes, and the flow through
placement with scan stitching on the designed floorplan.

Routed (run route-1): the flow's own clock tree hooks balance axil_clk to clk
(means 24.8 ps apart at SS, 1.6 ps at FF), repair setup and hold at both
corners, route with no router violation and write a GDS. The sign-off
command's slack, clocks and electrical checks pass on it.

Open: the rest of the full sign-off (IR drop, DRC, LVS, gate-level simulation,
coverage and the others), the project's own scan shift and four-state scripts,
the hand-off views, the RTL freeze and the 850 MHz revision. The block is not
signed off. Every known miss is listed in `signoff/pending` with its figure
and cause.

## Using the repository

The test command is `make test`, which CI runs through `.ci/run`. It lints the
RTL, runs the unit testbenches, runs the sign-off command on the sources
(`lock`, `design`, `bench`), runs the flow through global and detailed
placement, proves the placed netlist equal to the RTL, runs the sign-off
command's early checks on the placed design, and holds the placed design to
the floorplan and scan targets. A run from a clean clone with an empty HOME
took about 28 minutes, most of it in the mutant check and the early sign-off.

| Command | What it does |
|---|---|
| `make test` | what CI runs |
| `make bench` | the top-level testbench in Verilator |
| `make model` | the protocol models (outside CI, needs rumur) |
| `make place` | synthesis, floorplan and placement into `build/flow/` |
| `make final` | clock trees, repair, routing and GDS after placement |
| `make check-floorplan` | the floorplan and scan target check |

You need these tools:

- the installed `signoff` command, which is the project's sign-off;
- the synthesis, layout, simulation and equivalence tools described in
  `tools/README.rst`, with OpenROAD-flow-scripts in `$FLOW_HOME` and the
  ASAP7 platform;
- Verilator, OpenROAD, Python 3 and, for `make model`, rumur.

`build/` holds every result and is never committed. Make it a link to a folder
outside the checkout if you want results to survive a clean checkout.

## Documents

- `doc/specification.rst`: the table function, units and pipeline, clocks,
  resets, modes, memories and the sizing of the queues.
- `doc/interface.rst`: ports, registers and what you see at them.
- `doc/design_review.rst`: faults found in the plan and what covers them.
- `doc/models.rst`, `doc/verification.rst`: the models and the test plan.
- `runs/`: the runs table and a record of each run that decided something.
