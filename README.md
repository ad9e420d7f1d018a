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

![Routed layout, run grid-5 at commit 3769c10](doc/images/hjt_slice_routed.png)

The picture is the routed design of run grid-5 (commit 3769c10): the four
banks stand along the north edge in the column order 0, 1, 3, 2, each as a
mirrored pair of macros around its logic channel, and the output buffer
macros sit in the south-east under the match pins.

## Targets and results

Figures are from the runs named in the last column, recorded in `runs/`. The
layout of run grid-5 was made at commit 3769c10, and its full sign-off
(`signoff run signoff/hjt_slice.toml -j 6 --record`) ran in a worktree of that
commit. It ended SIGNOFF OPEN: 26 checks passed, and the mutant check missed
its bar (25 of 30). The bench has since caught 27 of 30 (sign-off command,
`--only bench,coverage,mutants`, commit 64607c1), and `signoff/pending` is
empty. A full sign-off of one commit with both changes, and a `make signoff`
from a clean checkout, have not been run yet, so the block is not signed off.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, netlist freeze | 820 MHz (1.2195 ns) at SS and FF | setup +189.3 ps at SS, hold +10.2 ps at FF (sign-off slack check, both modes) | grid-5, 3769c10 |
| Core clock, ECO revision | 850 MHz (1.176 ns) | setup +165.4 ps at SS, hold +10.2 ps at FF (sign-off slack, electrical and clocks checks of round 0); the ECO touched 0 of 67,016 cells | eco round 0 on grid-5, 64607c1 |
| Build throughput | 500 keys per 1,000 cycles to 85% full | 500, and 500 in every tenth of the fill | bench workload, 980ce7f |
| Probe throughput | 1,000 keys per 1,000 cycles | 1000 | bench workload, 980ce7f |
| Home-bucket probe latency | output-buffer write by edge 9 | first word on the port at edge 10, second at 11 | bench latency, 980ce7f |
| Displacement step | at most 3 cycles | 2 cycles | pipeline model, dcbcce7 |
| Utilization at the floorplan | 52% | 52.1% of the fixed core (floorplan step) | grid-5, 3769c10 |
| Aspect ratio and outline | 1.4:1, die at most 48,300 um2 | core 253.638 x 181.170 um and die 259.686 x 185.490 um, both 1.400, die 48,169 um2 | grid-5, 3769c10 |
| SLVT share | at most 32% of cells | 1.0% placed, 0.3% final (`make targets`) | grid-1, 34cd774 |
| Placed cells | about 50,000 | 55,924 and 5,235 taps, against a plan of about 56,000 (53,200 to 58,800, `make placed_cells`) | place-1, ba26129 |
| SRAM macros | 10 | 10 | grid-5, 3769c10 |
| Scan chains | at most 1,000 flip-flops each | 27 chains, longest 941, each shifts a pattern in the final netlist (`make scan-shift-final`) | grid-1, 34cd774 |
| Static IR drop | at most 2.5% per rail | 1.15% worst rail (sign-off ir check) | grid-5, 3769c10 |
| DRC and LVS | clean | 0 violations, LVS passes (sign-off drc and lvs checks) | grid-5, 3769c10 |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage check, 64607c1 |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30), control 95% (19 of 20) | sign-off mutants check, 64607c1 |
| Equivalence, final netlist | proved | equiv and rtl checks pass | grid-5, 3769c10 |
| Control outputs after reset | never unknown | known from all-X and three random starts, RTL and placed netlist (`make reset-x`) | grid-1, 34cd774 |

## Status

The RTL is frozen at commit 9780353. After the freeze an RTL change needs a
reason from a report, a review finding or a failing test, named in its commit
message.

Closed: the specification, the interface, the protocol and cycle models, the
RTL, the testbenches, constraints for the func and shift modes, the flow to
GDS on the designed floorplan and power grid, the hand-off views
(`make views`), and the project's own checks (scan shift, reset from an
unknown state, utilization, SLVT share and placed cells), each with a
selftest that plants bad inputs.

Open: a full sign-off of both revisions from one clean checkout
(`make signoff`) and release 1.0. The 850 MHz revision is the 820 MHz
database unchanged, since round 0 of the ECO found every timing check met at
850 MHz. Three mutants survive, each argued in `doc/verification.rst`.

## Using the repository

The test command is `make test`, which CI runs through `.ci/run`. It lints the
RTL, runs the unit testbenches, runs the sign-off command on the sources
(`lock`, `design`, `bench`, `coverage`, `mutants`), runs the flow through
global placement, proves that netlist equal to the RTL, runs the sign-off
command's early checks, and runs the project's own floorplan, scan shift,
target, reset and flow-check selftests, in five lanes side by side. A miss
listed in `signoff/pending` is named but does not fail the run. A run from a
clean clone with an empty HOME took 11 minutes (commit 3769c10 with the CI
files of 64607c1, on a loaded machine).

`make signoff` rebuilds everything from the sources: the flow to GDS, the
hand-off views, the full sign-off (`signoff run signoff/hjt_slice.toml`) and
the project's own checks on the final layout. From a clean clone it took 60
minutes (commit 9c17997), 45 of them in the full sign-off, which ended SIGNOFF
OPEN on the listed mutant item, and every other step passed but the listed
placed cell count. That run predates the fixed outline, the routed hold
repair, the ECO and the new bench checks, and `make signoff` does not yet
build and sign off the 850 MHz revision. The 850 MHz figures in
`doc/integration.rst` come from a trial on the grid-1 database and are still
to be replaced. Only the sign-off command's SIGNOFF PASS signs the block off.

| Command | What it does |
|---|---|
| `make test` | what CI runs |
| `make bench` | the top-level testbench in Verilator |
| `make model` | the protocol models (outside CI, needs rumur) |
| `make place` | synthesis, floorplan and placement into `build/flow/` |
| `make final` | clock trees, repair, routing and GDS after placement |
| `make check-floorplan` | the floorplan and scan target check |
| `make place-global` | the flow through global placement, where CI stops |
| `make eco` | the 850 MHz revision by ECO rounds on a copy of the routed database, into `build/eco/` |
| `make views` | the hand-off views of both revisions into `build/views/820/` and `build/views/850/` |
| `make flow-checks-selftest` | plants faults in the flow's design checks and expects each to fail |
| `make signoff` | everything from the sources, and the full sign-off |
| `make scan-shift`, `make reset-x`, `make targets` | the project's own checks |

You need these tools:

- the installed `signoff` command, which is the project's sign-off;
- the synthesis, layout, simulation and equivalence tools described in
  `tools/README.rst`, with OpenROAD-flow-scripts in `$FLOW_HOME` and the
  ASAP7 platform;
- Verilator, OpenROAD, Python 3, ImageMagick for `make images` and, for
  `make model`, rumur.

`build/` holds every result and is never committed. Make it a link to a folder
outside the checkout if you want results to survive a clean checkout.

## Documents

- `doc/specification.rst`: the table function, units and pipeline, clocks,
  resets, modes, memories and the sizing of the queues.
- `doc/interface.rst`: ports, registers and what you see at them.
- `doc/design_review.rst`: faults found in the plan and what covers them.
- `doc/models.rst`, `doc/verification.rst`: the models and the test plan.
- `doc/integration.rst`: the hand-off views and how chip integration reads them.
- `runs/`: the runs table and a record of each run that decided something.
  `runs/signoff.csv` is written by the sign-off command's `--record`.
