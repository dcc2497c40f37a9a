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

Both revisions are **signed off**: the whole sign-off runs of `rop_slice`,
`rop_top`, `rop_slice_respin` and `rop_top_respin` end SIGNOFF PASS with an
empty pending list, and every one of the project's own checks passes on the
same layouts (Building and testing lists them).

Release 1.0 is the commit whose figures this README gives: the RTL and flow
of f604885 (later commits change documents and records only), with the whole sign-off runs recorded in `runs/signoff.csv`
(runs 019 and 022). The RTL was frozen at b1f572a; three later changes each
had a failing check as its reason (the divider's state after reset and the
gate on two control events, run 020; the metadata fetch ahead, run 021) and
the specification states them.

## Targets and results

Revision A unless the row says otherwise. Figures come from the whole
sign-off runs of run 019 (revision A) and run 022 (revision B) and from the
project's own checks of the same layouts.

| target | specification | measured | source |
|---|---|---|---|
| `rop_slice` sign-off, revision A | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks passed | whole run, run 019 |
| `rop_top` sign-off, revision A | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks passed | whole run, run 019 |
| `rop_slice_respin` sign-off, revision B | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks passed | whole run, run 022 |
| `rop_top_respin` sign-off, revision B | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks passed | whole run, run 022 |
| setup slack, every mode and corner | met | slice +41.5 ps, top +48.5 ps (slow corner, func); revision B slice +39.1 ps, top +48.5 ps | sign-off runs |
| hold slack, every mode and corner | met | slice +13.4 ps, top +9.7 ps (fast corner, func and shift); revision B slice +13.5 ps, top +9.7 ps | sign-off runs |
| flat timing across both levels, func and shift, slow and fast | met | func: setup +37.98 ps (slow), hold +9.76 ps (fast); shift: hold +35.68 ps (slow), +9.76 ps (fast); revision B the same four figures | `make layout-checks`, `make layout-checks-respin` |
| clock balance, flat at SS | port registers within 50 ps of the mean | `clk` 384.5 to 445.5 ps (mean 404.5), `ctl_clk` registers mean 397.7 ps against the top's `clk` registers' 400.2 ps; worst port register 39.4 ps from the mean | `make clock-report`, sign-off clocks |
| static IR drop | 1.0% slice, 2.0% top | slice 0.80% and 0.80%; top 1.49% (VDD) and 1.46% (VSS); revision B slice 0.80%, top 1.49% and 1.46% | sign-off runs |
| power at the workload (typical corner) | recorded | slice 84.6 mW; top with its four slices 409.2 mW | sign-off power check |
| router violations, DRC, LVS | none; no class of error beyond a stock block's | both levels of both revisions: routing (no marker), DRC and LVS pass | sign-off runs |
| hit throughput per lane | at least 0.98 | 1.000 (4.000 pixels a clock a slice) | bench `test=workload` |
| L2 traffic, both directions, incompressible tiles | at least 60.8 bytes a clock | 62.42, the lowest of four windows at 8, 16, 24 and 29 cycles of L2 round trip (62.70, 62.84, 62.69, 62.42) | bench `test=workload` |
| hit path, quad port to tile-cache write | at most 8 cycles | 7 | slice assertion, every hit in every run |
| fill path, north port to first row written | at most 9 cycles | 9 (slice 0) to 6 (slice 3) | memory-side assertion, every fill |
| `rop_slice` size | about 27,000 cells (at most 81,000 by sign-off) | 29,976, `BLEND_LANES` = 4 | sign-off size check |
| `rop_top` own size | at most 54,000 cells | 52,607 without buffers and ties | sign-off size check |
| SLVT share | at most 28% of cells | 0% at both levels | `make slvt-share` |
| slice outline at 53% to start | at most 15,285 um2 | 101.088 x 151.2 um, 15,284.5 um2; 55.7% of the core routed | sign-off goal, routed floorplan check |
| top outline | about 2.5:1, channels at most 10 um, at most 111,259 um2 | 536.544 x 207.36 um (2.59), 111,258 um2; channels 9.72 to 9.94 um | sign-off goal, routed floorplan check |
| spare cells | about 2%, one of each logic kind in every 20 um square | revision A: slice 40 squares, top 167 squares, all whole; revision B leaves every square a spare of each kind | `make routedcheck-LEVEL`, `make spares-LEVEL`, `make spares-LEVEL_respin` |
| metal-only respin | within 30 gates a change; layers through M1 identical | Change 1: 7 gates; Change 2: 24 gates (2 spare flops); GDS layers through M1 identical at both levels, V1 to M6 (slice) and V1 to M7 (top) changed | `make respin-gates`, `make layers-LEVEL`, sign-off frozen |
| scan chains | eight a level, joined through the slices | every chain shifts end to end in both revisions' final netlists: 1,013 or 1,014 flops a slice, 6,207 to 6,211 at the top | `make scan-shift-LEVEL`, `make respin-scan` |
| control outputs after reset, four-state | none unknown | all known from the first cycle, from an all-unknown start, both levels and both revisions | `make xcheck-LEVEL`, `make respin-xcheck` |
| testbench | every run passes | 12 of 12 (top), 10 of 10 (slice list) in Verilator and in the four-state simulator with the same cycle counts; on the netlists from four random starts every run passes; revision B 12 and 11 runs | sign-off runs, `make sim` |
| mutants | 26 of 30 and 14 of 20 caught | top 29 of 30 and 16 of 20, slice 28 of 30 and 20 of 20 | sign-off runs |
| line and branch coverage | 90% | slice 99.5% and 99.5%; top 99.1% and 98.2% | sign-off coverage check, in CI |
| hold buffers | cut at their cause | top 9,585 to 5,620 (464 um2, 0.53 uW at TT), slice 1,347 to 1,285 | run 015 |

## Status

Revision A is **signed off**: the whole runs of `rop_slice` and `rop_top` end
SIGNOFF PASS, every own check passes on the same layouts, and
`signoff/pending` is empty. Revision B is **signed off** too: both
respin levels end SIGNOFF PASS, and its own checks pass.

Closed in this release (each with its run record in `runs/`):

* The control clock's branch balanced against `clk`'s leaves on the extracted
  wires (run 017): the divider's gate and the `ctl_phase` register move along
  `clk`'s tree and the gate takes the size that lands its registers on the
  mean; the flat means read 397.7 and 400.2 ps at SS. Hold in shift passes
  (+9.76 ps flat at FF), and so does every port register's skew.
* The test-mode reset count on the netlists (run 020): the sign-off
  simulator evaluated the synchronizer bypass's `rst_n & scan_mode` only at
  time 0; the bench now drives the reset and mode inputs from module
  variables. The divider's phase is set as the core reset ends, so the
  four-state reset check starts every register unknown and forces nothing.
* Static IR drop (run 018): M7 straps every 2.7 um and M8 and M9 straps of
  2 um every 6 um took the drop into the slices from 2.72% to 1.46%, with the
  bump model unchanged (drop maps in `doc/images/`).
* Hold buffers (run 015): the constraints are read again once the wires are
  annotated, so port budgets count from the register that sign-off picks,
  and chains are walked leaf by leaf in falling clock arrival; the top's hold
  buffers fell from 9,585 to 5,620.
* L2 bandwidth over the round trips that the specification allows (run
  021): the metadata cache fetches each new sector ahead on the
  distributor's hint; the workload reports the lowest of four windows,
  62.42 bytes a clock.
* One traffic in both simulators (run 021), spares locked on legal sites in
  their squares (run 016), coverage in CI, and tool names kept in `tools/`.
* Revision B (run 022): both changes made through spares on the closed base,
  with the gate count, layer comparison, spare report and hand-off views.

Listed weaknesses and items not covered:

* Revision B's frozen tables name, beside the change's own nets, one base
  net a level (`_31348_` in the slice, `net44946` at the top) that gives a
  pin to the change and loses the via on it. The sign-off command counts
  such a via as an M1 shape; its M1 enclosure lies inside the pin, and the
  GDS comparison shows every layer through M1 identical.
* Revision B's flag takes its clear two `clk` cycles after the control write
  changes it, and revision B's constraints give that path two cycles; an
  assertion in the patched status unit holds the premise.
* The respin top's ECO stage and its hand-off Liberty views are timed with
  revision A's slice views; its sign-off run uses revision B's.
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
* The top's control draw of mutants catches 16 of 20 (bar 14); the
  survivors change no port or only delay an answer that no bound limits.
* `BLEND_LANES` is built at 4 only; the RTL flags any other value.
* The shift constraints leave out the removal check from the reset pins to
  their synchronizers' stages, which `scan_mode` bypasses (a structural
  argument, written beside the exception).


## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL, one module per file: `common/` wrappers, `slice/`, `top/` |
| `tb/` | top-level self-checking testbench and the macro models |
| `model/` | reference model and the Murphi protocol models |
| `constraints/` | SDC by level and mode; `respin/` holds revision B's own |
| `flow/` | one layout script per stage, with per-level settings, and the respin's ECO stages |
| `eco/` | revision B's patches to the RTL and the tests, and the cells of each change |
| `scripts/` | the project's own checks on layouts, the layer comparison, the spare report, the bump feed points and the drop map |
| `tools/` | the tool layer: commands, synthesis script, layout options, equivalence jobs |
| `signoff/` | sign-off configurations of both revisions, the locked limits and the pending list |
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
each level and revision. About three hours on 8 threads.

`make handoff` packs each level and revision (GDS, DEF, LEF, Liberty and
SPEF at each corner, the final netlist, the constraints of each mode) into
`build/handoff/` with a manifest of each file's source stage, commit and
sha256. `make model` runs the protocol models, `make sim` the testbench in
the four-state simulator, `make review` the review bench, and
`make layout-checks-bad`, `make netsim-faults-LEVEL`, `make layers-bad`,
`make spares-bad`, `make respin-gates-bad`, `make equivalence-bad`,
`make views-compare-bad`, `make drc-draws-bad` and `make timing-reports-bad`
show the own checks failing on bad inputs. `make timing-reports` lists the
hold cells on the top's worst setup paths with the hold check each one
serves, and the top's clock tree by region and unit with the derates' cost;
`make hold-insertion` replays the route stage's repairs to show where those
hold cells came from (run 023).

The project needs the machine's sign-off command `signoff` (only its SIGNOFF
PASS is a sign-off), the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, OpenROAD with its ASAP7 platform (`$FLOW_HOME`),
KLayout and its Python module (`$PYTHON_EXE`), Verilator, Python 3 and make.
`.ci/run` installs the rest from Debian's packages.

`build/` holds every result. Each stage reruns when the content of its
inputs changes, and every result is made again from the committed files.
