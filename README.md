# Foresail-ROP

Foresail-ROP is the render output block of a desktop GPU: four hardened blend
slices, each with a 32-line tile cache, and a top with the quad distributor, a
lossless color codec, a metadata cache, a credit-based 256-bit L2 port and
AXI4-Lite control. It is built in ASAP7 for 1.0 GHz at the slow corner (SS,
0.63 V, 100 C), as two levels: `rop_slice`, placed four times, and `rop_top`.

![Routed rop_top](doc/images/rop_top_routed.png)

The slice is **signed off** (SIGNOFF PASS, whole run recorded in
`runs/signoff.csv`). The top's whole run ended SIGNOFF FAIL with 25 checks
passed and four open (gatesim, ir, slack, clocks), each on
`signoff/pending` with its figure and cause, so the block as a whole is
**not signed off**. Figures below come
from the runs named beside them, on the RTL frozen at b1f572a and the flow of
4c72dc2 (later commits change documents and records only).

## RTL freeze

The RTL is frozen at commit b1f572a (the last RTL change; the slice's logic is unchanged since 2831b3c, the top's since aee3265, and b1f572a touched assertion-only code, which synthesis removes). Later RTL changes need a reason from
a report, a review or a failing test, and each names it in its commit.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| `rop_slice` sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks passed | whole run, `runs/signoff.csv` (run 012) |
| `rop_top` sign-off | SIGNOFF PASS | **SIGNOFF FAIL**: 25 passed; gatesim, ir, slack, clocks open (pending) | whole run, `runs/signoff.csv` (run 014) |
| setup slack, `rop_slice`, every mode and corner | met | +34.4 ps (slow corner, func) | sign-off run of the slice |
| hold slack, `rop_slice` | met | +11.9 ps | sign-off run of the slice |
| setup and hold, `rop_top` | met | setup +3.1 ps (every mode and corner met); hold met in func, **-26.7 ps in shift** at FF (17 endpoints, control inputs; pending) | sign-off run of the top |
| flat timing across both levels, func and shift, slow and fast | met | func: setup +0.68 ps (slow), hold +10.99 ps (fast); shift: hold +6.24 ps (slow), **-26.45 ps (fast)**, the control-port paths the top's run also misses; across the slices' boundary setup +54.5, hold +35.5 ps | `make layout-checks` |
| clock skew at the registers, flat | sign-off's port-register bound | clk at SS 413 to 498 ps (85 ps) over 48,720 registers, the top's and the slices' means within 1.3 ps; port registers within 50 ps but `ctl_phase`'s (57.3 ps, pending) | `make clock-report` |
| static IR drop | 1.0% slice, 2.0% top | slice passes; top **2.36% VDD, 2.72% VSS** (pending), the top's own cells about 1% | sign-off runs |
| power at the workload (typical corner) | recorded | slice 84.5 mW; top with its four slices 404.5 mW | sign-off power check |
| router violations, DRC, LVS | none; no class of error beyond a stock block's | both levels: routing (no marker), DRC and LVS pass | sign-off runs |
| hit throughput per lane | at least 0.98 | 1.000 (4.000 pixels a clock a slice) | bench `test=workload` |
| L2 traffic, both directions, incompressible tiles | at least 60.8 bytes a clock | 60.97 at a 24-cycle L2 latency; 62.0 in the eviction-rate phase | bench `test=workload` |
| hit path, quad port to tile-cache write | at most 8 cycles | 7 | slice assertion, every hit in every run |
| fill path, north port to first row written | at most 9 cycles | 9 (slice 0) to 6 (slice 3) | memory-side assertion, every fill |
| `rop_slice` size | about 27,000 cells (at most 54,000) | 29,986 by sign-off, `BLEND_LANES` = 4 | sign-off size check |
| `rop_top` own size | at most 54,000 cells | 52,550 without buffers and ties | `make synth-rop_top`, sign-off size check |
| SLVT share | at most 28% of cells | 0% at both levels | `make slvt-share` |
| slice outline at 53% to start | spares included | 101.088 x 151.2 um, 15,284.5 um2; 55.7% of the core routed | routed floorplan check |
| top outline | about 2.5:1, channels at most 10 um | 536.544 x 207.36 um (2.59), 111,258 um2; channels 9.72 to 9.94 um | routed floorplan check |
| spare cells | about 2%, one set in every 20 um square | slice 40 squares, all whole; top 167 squares, **one short of its INVx1** (listed miss) | `make routedcheck-rop_slice routedcheck-rop_top` |
| scan chains | eight a level, joined through the slices | every chain shifts end to end in the final netlists: 1,013 or 1,014 flops a slice, 6,193 to 6,198 flops at the top | `make scan-shift-rop_slice scan-shift-rop_top` |
| control outputs after reset, four-state | none unknown | all known from the first edge after reset, both levels | `make xcheck-rop_slice xcheck-rop_top` |
| testbench | every run passes | 12 of 12 in Verilator (17 s) and in the four-state simulator; on the netlists from random starts all runs pass at the slice and 11 of 12 at the top (`test=core_reset +l2_release=5` open, pending) | sign-off runs, `make sim` |
| mutants | 26 of 30 and 14 of 20 caught | top 29 of 30 and 17 of 20, slice 28 of 30 and 20 of 20 | sign-off runs |
| line and branch coverage | 90% | slice 99.5% lines, 99.5% branches; top 99.1% lines, 98.2% branches | sign-off coverage check |
| equivalence, slice against RTL | proved | equivalent (sign-off's equiv and `make equivalence`) | sign-off runs |


## Status

Closed in this revision: the flow of both levels from synthesis to GDS
(clock trees from a plan, route, two ECO rounds at the top on extracted
wires, fillers and decaps before the detailed route, GDS merge, the slice's
LEF and a Liberty view per corner from one session each), the whole sign-off
run of each level with its figures recorded, the project's own checks, the
six cases of the second review (five already handled or settled by an
integration rule, one fixed in the RTL), the top back within its size limit,
and the RTL freeze.

The slice is signed off. The top's whole run left four checks open, each on
`signoff/pending` with its figure and cause:

* **Hold in shift, -26.7 ps at FF** (17 endpoints), from the control port's
  inputs into the control registers. In shift these ports count from clk's
  mean arrival, and the control registers stand behind the `ctl_clk` gate,
  46 ps later than that mean (clock report). The layout repairs hold under
  the functional constraints only. A hold-repair ECO round under the shift
  constraints on the routed top is the next step; flat timing shows the
  same miss (-26.45 ps).
* **Netlist simulation, one run**: `test=core_reset` with
  `+l2_release=5` expects `quad_ready` exactly 20 cycles after `rst_n` in test
  mode and reads 22 on both netlists from every start, 20 in RTL. Cause not
  yet found; the suspect is the reset-less clock divider's start phase.
* **Static IR drop at the top: 2.36% (VDD) and 2.72% (VSS)** against 2.0%,
  worst at the slices' centres and the encoder banks; the top's own cells
  read about 1%. From 9.0% with the first grid (run 013).

* **Port-register skew, one register**: `ctl_phase`'s port register is
  clocked 57.3 ps after the mean of clk's port registers at SS (51.4 ps at
  TT) against 50 ps; it stands on the clock divider's leaf, which the tree
  builder took as a gated branch. Every other of the 1,946 port registers is
  within bound.

Own checks that failed, listed here as misses:

* Flat timing, shift at the fast corner: hold -26.45 ps, the paths above.
* Floorplan check on the routed top: one spare square (column 24, row 7)
  lacks its INVx1, which legalization at global placement left 0.16 um
  across the square's west edge; every other square of both levels holds a
  whole set.

Further weaknesses and open items:

* The L2 goal is met by 0.17 bytes a clock at the L2 model's 24-cycle
  latency; at 16 cycles the figure is 59.64 and at 48 it is 41.66.
* Verilator and the four-state simulator differ by tens to a couple of
  hundred cycles in four runs (fills, evict, miss_storm, ctl_reset); all
  runs pass in both, and the cause has not been looked into.
* The four-state reset check of the top's netlist starts the reset-less
  clock divider at 0 in one run and at 1 in another; left unknown, it keeps
  `ctl_clk` and the control outputs unknown.
* The assertions wait for five cycles of their unit's own reset, through an
  assertion-only counter that synthesis removes (it warns of the counter's
  start value).
* Mutants that survive change nothing at the ports or only delay an answer
  that no bound of the specification limits.
* Power and IR drop are estimates for the memories and the slices
  (`power.macro_mw` and the slices' own runs), and glitch power is left out.
* About 7,000 hold buffers at the top and 1,350 in each slice, most on
  scan links at the fast corner.
* `BLEND_LANES` is built at 4 only; the RTL flags any other value.
* The two metal-only changes through spare cells are still to come; the
  second needs `dec_reject` brought out of the memory side, which synthesis
  now removes.
* The shift constraints leave out the removal check from the reset pins to
  their synchronizers' stages, which `scan_mode` bypasses (a structural
  argument, written beside the exception).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL, one module per file: `common/` wrappers, `slice/`, `top/` |
| `tb/` | top-level self-checking testbench and the macro models |
| `model/` | reference model and the Murphi protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | one layout script per stage, with per-level settings |
| `scripts/` | the project's own checks on layouts, and the bump feed points |
| `tools/` | the tool layer: commands, synthesis script, layout options, equivalence job |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions read by the sign-off command and make |
| `doc/` | specification, interface, units, integration notes, design review |
| `runs/` | the table of deciding runs, a record of each, and `signoff.csv` |
| `tests/` | unit benches, netlist benches, the review bench, bad inputs of own checks |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's tests, the function checks of both levels with
the sign-off command (lock, design, bench, mutants), the slice's flow through
global placement, the equivalence proof of that netlist against the RTL, the
early sign-off of both levels, the floorplan check and the review bench.

    make signoff

rebuilds both levels from the committed files to GDS (synthesis, floorplan,
placement, clock tree, route, ECO on extracted wires, final stage, GDS merge,
the slice's views), runs the sign-off command whole on `rop_slice` and then on
`rop_top`, and then the project's own checks: flat timing across the
hierarchy in both modes at both corners, the clock and utilization report,
the SLVT share, the scan shift through every chain and the four-state reset
check on both final netlists, the floorplan check on both routed levels, and
the routed pictures. It takes about two hours (about 25 minutes to build both levels, 25 for the slice's run and 55 for the top's) on 8 threads.

`make model` runs the protocol models, `make sim` the testbench in the
four-state simulator, `make review` the review bench, and
`make layout-checks-bad` and `make netsim-faults-LEVEL` show the own checks
failing on bad inputs.

The project needs the machine's sign-off command `signoff` (only its SIGNOFF
PASS is a sign-off), the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, OpenROAD with its ASAP7 platform (`$FLOW_HOME`),
KLayout, Verilator, Python 3 and make. `.ci/run` installs the rest from
Debian's packages.

`build/` holds every result. Each stage reruns when the content of its
inputs changes, and every result is made again from the committed files.
