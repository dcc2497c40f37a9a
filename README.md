# Foresail-ROP

Foresail-ROP is the render output block of a desktop GPU: four hardened blend
slices, each with a 32-line tile cache, and a top with the quad distributor, a
lossless color codec, a metadata cache, a credit-based 256-bit L2 port and
AXI4-Lite control. It is built in ASAP7 for 1.0 GHz at the slow corner (SS,
0.63 V, 100 C), as two levels: `rop_slice`, placed four times, and `rop_top`.
Revision A is the base layout; revision B is its metal-only respin through
spare cells, with Change 1 in the slice (a missing quad stalls while the miss
queue holds its last free entry) and Change 2 in the top (a sticky fill-reject
flag in `STATUS`).

![Routed rop_top](doc/images/rop_top_routed.png)

Both revisions are **signed off** under the sign-off command's release
bars: the whole runs of `rop_slice`, `rop_top`, `rop_slice_respin` and
`rop_top_respin` with `--release` end SIGNOFF PASS with an empty pending list
and the main figures within 2% of `runs/signoff.csv`, every final netlist is
proven equal to its own RTL, and every one of the project's own checks passes
on the same layouts (Building and testing lists them).

Release 1.0.1 is commit 2f20573, and this README gives its figures. One
`make signoff` ran from a clean checkout of it with an empty build folder,
on 8 threads, with the machine to itself: all 27 steps passed in 3 h 01 min
(run 025), with every figure equal to run 024's. The RTL was frozen at
b1f572a; three later changes each had a failing check as its reason (runs
020 and 021), and revision A's layout has not changed since release 1.0
(run 019). After the release, cb2e999 added two metadata phases to the
bench's `evict` run, which catch two more of the top's mutants; the
sign-off's bench checks ran with them on the release run's layouts
(run 025).

## Targets and results

Revision A unless the row says otherwise. Figures come from the release
run 025 (the four sign-off runs under the release bars and the project's own
checks of the same layouts, in one `make signoff`), whose figures equal run
024's; where the row names another run, the figure comes from it.

| target | specification | measured | source |
|---|---|---|---|
| `rop_slice` sign-off, revision A | SIGNOFF PASS | **SIGNOFF PASS** under the release bars, 29 checks passed | run 025 |
| `rop_top` sign-off, revision A | SIGNOFF PASS | **SIGNOFF PASS** under the release bars, 30 checks passed | run 025 |
| `rop_slice_respin` sign-off, revision B | SIGNOFF PASS | **SIGNOFF PASS** under the release bars, 30 checks passed | run 025 |
| `rop_top_respin` sign-off, revision B | SIGNOFF PASS | **SIGNOFF PASS** under the release bars, 31 checks passed | run 025 |
| setup slack, every mode and corner | met | slice +41.5 ps, top +48.5 ps (slow corner, func); revision B slice +39.1 ps, top +48.5 ps | sign-off runs |
| hold slack, every mode and corner | met | slice +13.4 ps, top +9.7 ps (fast corner, func and shift); revision B slice +13.5 ps, top +9.7 ps | sign-off runs |
| flat timing across both levels, func and shift, slow and fast | met | func: setup +37.98 ps (slow), hold +9.76 ps (fast); shift: hold +35.68 ps (slow), +9.76 ps (fast); revision B the same four figures | `make layout-checks`, `make layout-checks-respin` |
| final netlists equal to their RTL | proven | all four (both levels, both revisions, each against its own RTL): 1,709 of 1,709 compare points at the slice, 2,967 of 2,967 at the top (slice a box) | `make equivalence-LEVEL` |
| clock balance, flat at SS | port registers within 50 ps of the mean | `clk` 384.5 to 445.5 ps (mean 404.5), `ctl_clk` registers mean 397.7 ps against the top's `clk` registers' 400.2 ps; worst port register 39.6 ps from the mean | `make clock-report`, sign-off clocks |
| static IR drop | 1.0% slice, 2.0% top | slice 0.80% and 0.80%; top 1.50% (VDD) and 1.46% (VSS); revision B slice 0.80%, top 1.50% and 1.46% | sign-off runs |
| power at the workload (typical corner) | recorded | slice 84.6 mW; top with its four slices 409.3 mW | sign-off power check |
| router violations, DRC, LVS | none; no class of error beyond a stock block's | both levels of both revisions: routing (no marker), DRC and LVS pass; the DRC checks a draw of windows (36 of the slice's 176, 227 of the top's 1,134), and further draws on revision B found no marker outside the stock classes (130 of the slice's windows and 536 of the top's checked at least once) | sign-off runs, `make drc-draws` |
| hit throughput per lane | at least 0.98 | 1.000 (4.000 pixels a clock a slice) | bench `test=workload` |
| L2 traffic, both directions, incompressible tiles | at least 60.8 bytes a clock | 62.42, the lowest of four windows at 8, 16, 24 and 29 cycles of L2 round trip (62.70, 62.84, 62.69, 62.42; run 021) | bench `test=workload` |
| hit path, quad port to tile-cache write | at most 8 cycles | 7 | slice assertion, every hit in every run |
| fill path, north port to first row written | at most 9 cycles | 9 (slice 0) to 6 (slice 3) | memory-side assertion, every fill |
| `rop_slice` size | about 27,000 cells (at most 81,000 by sign-off) | 29,976, `BLEND_LANES` = 4 | sign-off size check |
| `rop_top` own size | at most 54,000 cells | 52,607 without buffers and ties | sign-off size check |
| SLVT share | at most 28% of cells | 0% at both levels | `make slvt-share` |
| slice outline at 53% to start | at most 15,285 um2 | 101.088 x 151.2 um, 15,284.5 um2; 55.7% of the core routed | sign-off goal, routed floorplan check |
| top outline | about 2.5:1, channels at most 10 um, at most 111,259 um2 | 536.544 x 207.36 um (2.59), 111,258 um2; channels 9.72 to 9.94 um | sign-off goal, routed floorplan check |
| spare cells | about 2%, one of each logic kind in every 20 um square | revision A: slice 40 squares, top 167 squares, all whole; revision B leaves every square a spare of each kind | `make routedcheck-LEVEL`, `make spares-LEVEL`, `make spares-LEVEL_respin` |
| metal-only respin | within 30 gates a change; layers through M1 identical | Change 1: 7 gates; Change 2: 24 gates (2 spare flops); GDS layers through M1 identical at both levels, V1 to M6 (slice) and V1 to M7 (top) changed | `make respin-gates`, `make layers-LEVEL`, sign-off frozen |
| revision B's views | the slice that revision B contains | revision B's top stage and views read revision B's slice views; `quad_ready`'s arcs 0.01 ps from revision A's at every corner, any arc of the top at most 2.88 ps (SS) | `make views-compare` |
| scan chains | eight a level, joined through the slices | every chain shifts end to end in both revisions' final netlists: 1,013 or 1,014 flops a slice, 6,207 to 6,211 at the top | `make scan-shift-LEVEL`, `make respin-scan` |
| control outputs after reset, four-state | none unknown | all known from the first cycle, from an all-unknown start, both levels and both revisions | `make xcheck-LEVEL`, `make respin-xcheck` |
| testbench | every run passes | 12 of 12 (top), 10 of 10 (slice list) in Verilator and in the four-state simulator with the same cycle counts; on the netlists from four random starts every run passes, `evict`'s metadata phases included (run 025); revision B 12 and 11 runs | sign-off runs, `make sim` |
| mutants | 26 of 30 and 14 of 20 caught | top 29 of 30 and 18 of 20, slice 28 of 30 and 20 of 20 | `make function-rop_top`, `make function-rop_slice` |
| line and branch coverage | 90% | slice 99.5% and 99.5%; top 99.1% and 98.2% | sign-off coverage check, in CI |
| hold buffers | cut at their cause | top 9,585 to 5,620 (464 um2, 0.53 uW at TT), slice 1,347 to 1,285 (run 015); 20 of the 22 chains at the 50 worst setup endpoints serve no check that sign-off times (run 023) | runs 015 and 023 |

## Status

Revision A is **signed off**: the whole runs of `rop_slice` and `rop_top` end
SIGNOFF PASS under the release bars, every own check passes on the same
layouts, and `tb/pending` is empty. Revision B is **signed off** too:
both respin levels end SIGNOFF PASS under the release bars, and its own
checks pass.

Closed in release 1.0.1 (run 024, unless another is named):

* One `make signoff` from a clean checkout of the release commit runs and
  passes every step: 27 of 27 in 3 h 01 min (run 025).
* Revision B's top is built and timed with revision B's slice views: a
  session may name its slice views, and the respin top's ECO stage, reports
  and hand-off views read revision B's. Its DEF, netlist and GDS layers are
  as before; its Liberty is compared with revision A's arc by arc at each
  corner (`make views-compare`).
* Every final netlist of both levels and revisions is proven equal to its
  own RTL by the equivalence checker, a step of `make signoff`. The sign-off
  command proves each final netlist equal to the synthesized one in full,
  but leaves compare points of the synthesized netlist against the RTL to
  20,000 random cycles: 385 of 25,561 in the slice (the blend lanes' product
  registers) in both revisions, and 4 of 53,882 at the top
  (`u_encoder.u_pack.s2_data[100]` to `[103]`; revision B 3 of 53,886). The
  checker's proofs cover them.
* The DRC's sampling is stated here and in the integration notes, and
  `make drc-draws` ran five further draws a level on revision B.
* `make signoff` applies the release bars. The sign-off command refuses
  `--record` in a release run, so recording is a run of its own
  (`make signoff RECORD=1`); the record of runs 019 and 022 stands, and the
  release runs met it.
* The hand-off documents carry the release run's figures.
* The hold chains at the top's setup-critical D pins and the clock tree's
  depth are measured and explained (run 023, `make timing-reports`).

Listed weaknesses and items not covered:

* Hold chains at setup-critical D pins (run 023): of the 50 worst setup
  endpoints of the top, 22 end in a chain of hold buffers at the D pin (88
  cells, 2.50 ns at SS), serving only that pin's check from a
  configuration register; 20 of them are not needed by any check that
  sign-off times. The worst setup path, into `u_meta_cache.c_base[14]`,
  carries 99.6 ps of them, `bs_ctrl[13]` 132.9 ps. The route stage's hold
  repair padded endpoints that already met its margin. Revision A keeps them;
  a next layout would drop such chains or delay the configuration bit's own
  branch.
* Clock depth (run 023): the top's registers sit 9 to 13 buffers deep,
  395.8 to 456.9 ps at SS (61.1 ps apart); the flat 5% derate costs a
  typical path about 22 ps, and 36.7 ps on paths that share only the root
  buffer.
* The top's equivalence proof lets an x of the RTL take any value: thirteen
  reads in the encoder can pass the end of an array of 3, 5 or 15 entries,
  and the RTL does not keep their pointers in range by construction. The
  proofs list `clk` alone as a clock (`ctl_clk` is made inside the top),
  hold the scan controls at 0, and check no clock crossing.
* The DRC covers sampled windows, and the draws favour windows with
  standard cells: over the release run's draw and ten further draws of
  revision B's slice, 46 of its 176 windows were checked by none (40 of
  them over the register files); over seven draws of the top, 598 of its
  1,134 (508 over the slices, whose inside the slice's draws cover, 16 over
  the memories and 74 of the top's own cells).
* Revision B's frozen tables name, beside the change's own nets, one base
  net a level (`_31348_` in the slice, `net44946` at the top) that gives a
  pin to the change and loses the via on it. The sign-off command counts
  such a via as an M1 shape; its M1 enclosure lies inside the pin, and the
  GDS comparison shows every layer through M1 identical.
* Revision B's flag takes its clear two `clk` cycles after the control write
  changes it, and revision B's constraints give that path two cycles; an
  assertion in the patched status unit holds the premise.
* The top's four-state reset check releases `ctl_rst_n` eight cycles after
  `rst_n`: released together, no four-state simulation can give the divider
  a known phase. In silicon the phase is set whenever `ctl_rst_n` rises in
  the same cycle as `rst_n` or later.
* The slice's hold buffers stay mostly on its port paths (991 of 1,285),
  whose budgets give every input a minimum delay of 0 from the mean.
* Power and IR drop are estimates: the memories' views are typical only and
  the sign-off command draws each slice's power at its centre.
* Beyond a 29-cycle L2 round trip the six tile reads limit the figure
  (61.74 bytes a clock at 32 cycles, 50.32 at 48).
* The top's control draw of mutants catches 18 of 20 (bar 14) with the
  metadata phases added to `evict`; the survivors change no port or only
  delay an answer that no bound limits. Those phases came after the release
  run; the sign-off's bench, gatesim and mutant checks ran with them on the
  release run's layouts of both revisions (run 025), but no whole sign-off
  run has yet included them.
* `BLEND_LANES` is built at 4 only; the RTL flags any other value.
* The shift constraints leave out the removal check from the reset pins to
  their synchronizers' stages, which `scan_mode` bypasses (a structural
  argument, written beside the exception).


## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL, one module per file: `common/` wrappers, `slice/`, `top/` |
| `tb/` | top-level self-checking testbench, the macro models and the pending list of open sign-off items |
| `model/` | reference model and the Murphi protocol models |
| `constraints/` | SDC by level and mode; `respin/` holds revision B's own |
| `flow/` | one layout script per stage, with per-level settings, and the respin's ECO stages |
| `eco/` | revision B's patches to the RTL and the tests, and the cells of each change |
| `grade1100/` | the 1100 MHz grade's own patches to the RTL, applied after revision B's |
| `scripts/` | the project's own checks on layouts, the layer comparison, the spare report, the bump feed points and the drop map |
| `tools/` | the tool layer: commands, synthesis script, layout options, equivalence jobs |
| `signoff/` | sign-off configurations of both revisions and the locked limits, the 1100 MHz grade's too |
| `designs/` | design descriptions read by the sign-off command and make |
| `doc/` | specification, interface, units, integration notes, design review |
| `runs/` | the table of deciding runs, a record of each, and `signoff.csv` |
| `tests/` | unit benches, netlist benches, the review bench, bad inputs of own checks |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's tests, the function checks of both levels with
the sign-off command (lock, design, bench, coverage, mutants), the slice's
flow through global placement, the equivalence proof of that netlist against
the RTL, the early sign-off of both levels, the floorplan check and the
review bench (about 15 minutes).

    make signoff

rebuilds revision A of both levels from the committed files to GDS
(synthesis, floorplan, placement, clock tree, route, ECO rounds on extracted
wires, final stage, GDS merge, the slice's views), runs the sign-off command
whole on `rop_slice` and then on `rop_top`, and the project's own checks:
flat timing across the hierarchy in both modes at both corners, the clock and
utilization report, the SLVT share, the scan shift through every chain and
the four-state reset check on both final netlists, the floorplan check on
both routed levels, and the routed pictures. It then builds revision B
(`make respin`: the patched tree, its synthesis, the ECO stage of each
level, the GDS, the slice's views, the gate count and the scan shift), runs
the sign-off command whole on `rop_slice_respin` and `rop_top_respin`,
revision B's flat timing, clock and SLVT reports and four-state reset check,
the equivalence proof of each level's final netlist of both revisions against
its own RTL (`make equivalence-LEVEL`, with LEVEL one of `rop_slice`,
`rop_top`, `rop_slice_respin` and `rop_top_respin`), the layer comparison of
each level's GDS between the revisions, and the spare-placement report of
each level and revision. The sign-off runs apply the release bars;
`make signoff RECORD=1` records their figures in `runs/signoff.csv` instead.
It took 3 h 01 min on 8 threads with the machine to itself (run 025),
most of it in the four sign-off runs. A top's sign-off run holds up to about
17 GB, so run nothing large beside it on a 48 GB machine.

`make drc-draws` runs five further draws of the sign-off's DRC windows on
each level of revision B, each in its own folder, and lists every draw's
windows and markers (about 10 minutes a draw for the slice and an hour for
the top on 8 threads).

For the 1100 MHz grade, `make pins-compare` holds the grade's top abstract
(`build/grade1100/rop_top/views/rop_top.lef`) to the release's: the same
outline, and every pin with the same direction, use and shapes, each on the
same layer and rectangle (`PINS_RELEASE` and `PINS_GRADE` may name another
build's files). `make GRADE=1100 placed-ir-LEVEL` estimates a level's power
and static drop on its detailed placement, before the tree and routing,
against the level's sign-off limit. It builds a trial clock tree in its
session, takes the switching of registers, clock gates and ports from the
release's sign-off workload run, adds the macros' own power and feeds the
grid where the sign-off does, at the sign-off's typical corner. On the
release slice's placement it reads 85.1 mW and 0.82% (VDD) where the sign-off
read 84.6 mW and 0.80% on the routed slice (run 025). At the top the two
disagree: 2.83% against 1.49% on the routed top, from the drop that the
layout tool finds at the register files of the encoder, so the top's figure
is no estimate of the sign-off's.

`make handoff` packs each level and revision (GDS, DEF, LEF, Liberty and
SPEF at each corner, the final netlist, the constraints of each mode) into
`build/handoff/` with a manifest of each file's source stage, commit and
sha256. `make model` runs the protocol models, `make sim` the testbench in
the four-state simulator, `make review` the review bench, and
`make layout-checks-bad`, `make netsim-faults-LEVEL`, `make layers-bad`,
`make spares-bad`, `make respin-gates-bad`, `make equivalence-bad`,
`make views-compare-bad`, `make drc-draws-bad`, `make timing-reports-bad`,
`make metadata-bad`, `make latency-bad`, `make index-reads-bad`, `make pins-compare-bad` and `make placed-ir-bad` show the own checks failing on
bad inputs. `make index-reads` lists every read by a variable index that can
pass the end of its array in each level's RTL; the release's top still has
fifteen, in the encoder, and the 1100 MHz grade's patch removes them. `make timing-reports` lists the
hold cells on the top's worst setup paths with the hold check each one
serves, and the top's clock tree by region and unit with the derates' cost;
`make hold-insertion` replays the route stage's repairs to show where those
hold cells came from (run 023).

`make latency` runs three bench runs (`workload` at an 8-cycle L2 round
trip, `fills` and `miss_storm`) with a passive probe
(`tests/latency/rop_latency_probe.sv`) bound into the testbench, on the
release RTL and on the 1100 MHz grade's, and fails unless every pipeline
latency that the probe measures is the same on both: the hit path, the fill
path to each slice, the same-pixel forward, the distributor's path, spacing
and buffer, and the slice's ready window. The figures are in
`build/latency/`.

The project needs the machine's sign-off command `signoff` (only its SIGNOFF
PASS is a sign-off), the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, OpenROAD with its ASAP7 platform (`$FLOW_HOME`),
KLayout and its Python module (`$PYTHON_EXE`), Verilator, Python 3 and make.
`.ci/run` installs the rest from Debian's packages.

`build/` holds every result. Each stage reruns when the content of its
inputs changes, and every result is made again from the committed files.
