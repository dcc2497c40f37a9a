# Foresail-ROP

Foresail-ROP is the render output block of a desktop GPU: four hardened blend
slices, each with a 32-line tile cache, and a top with the quad distributor, a
lossless color codec, a metadata cache, a credit-based 256-bit L2 port and
AXI4-Lite control. It is built in ASAP7 for 1.0 GHz at the slow corner (SS,
0.63 V, 100 C), as two levels: `rop_slice`, placed four times, and `rop_top`.

![Placed rop_top](doc/images/rop_top_placed.png)

The design is **not signed off**. This revision reaches placement at both
levels; routing, GDS and the whole sign-off run are the next work (see Status).

## Targets and results

Figures come from the runs named beside them, on the RTL, flow and bench of
commit 2831b3c (later commits change documents only). Placement figures are at the slow corner (SS, 0.63 V,
100 C) in the functional mode, with scan flops, clock gates, 5% OCV and the
specification's uncertainty in, on ideal clocks before the clock tree.

| target | specification | measured | source |
|---|---|---|---|
| setup slack, `rop_slice` placed | within 5% of 1.0 ns (no worse than -50 ps) | +55.6 ps, TNS 0 | run 007 (`make detail-rop_slice`) |
| setup slack, `rop_top` placed | within 5% of 1.0 ns | +69.2 ps, TNS 0 | run 006 (`make detail-rop_top`) |
| trial global route overflow | none | 0 at both levels | runs 006, 007 |
| hit throughput per lane | at least 0.98 | 1.000 (4.000 pixels a clock a slice) | bench `test=workload` |
| L2 traffic, both directions, incompressible tiles | at least 60.8 bytes a clock | 60.97 at a 24-cycle L2 latency | bench `test=workload` |
| hit path, quad port to tile-cache write | at most 8 cycles | 7 | slice assertion, every hit in every run |
| fill path, north port to first row written | at most 9 cycles | 9 (slice 0) to 6 (slice 3) | memory-side assertion, every fill |
| `rop_slice` size | about 27,000 cells | 29,994 cells, `BLEND_LANES` = 4 | `make synth-rop_slice` |
| `rop_top` own size | at most 54,000 cells (1.5 x 36,000) | 54,382 (**missed**, 0.7% over) | `signoff run --only size` |
| SLVT share | at most 28% of cells | 0% (RVT 87%, LVT 13%) | synthesis and placement |
| slice utilization, spares in | 53% to start | 53.5% | floorplan check |
| top outline | about 2.5:1, channels at most 10 um | 518.4 x 207.36 um (2.50), channels 9.94 um | floorplan check |
| spare cells | about 2%, one set in every 20 um square | top 2.00% in 232 sets; rule holds at both levels | floorplan check |
| scan chains | eight a level, joined through the slices | eight, stitched by location | floorplan check |
| testbench | every run passes | 12 of 12 in 14 s (Verilator) and in the four-state simulator | `make ci`, `make sim` |
| mutants | 26 of 30 and 14 of 20 caught | top 29 of 30 and 17 of 20, slice 28 of 30 and 20 of 20 | `make ci` |
| line and branch coverage | 90% | 99.9% and 99.9% (one unreachable case default excluded) | `signoff run signoff/rop_top.toml --only coverage` |
| equivalence, slice placed netlist against RTL | proved | equivalent | `make equivalence` |
| early sign-off, both levels | no failure | SIGNOFF PARTIAL, all early checks pass | `make early` |
| static IR drop | 1.0% slice, 2.0% top | not measured yet | |
| timing after routing, DRC, LVS, sign-off | SIGNOFF PASS | not run yet | |


## Status

Closed in this revision: the specification and interface, the design review
table, the protocol models and the reference model, the whole RTL at full
size, the self-checking testbench with a run for each review finding, the
constraints of both modes, and the flow of both levels through detailed
placement within the period.

Open, and listed in `signoff/pending` where the sign-off command judges it:

* `rop_top` is 0.7% over the size limit. The codec alone takes about 27,000
  cells, and same-polarity registers on the kit's QN-only scan flops add an
  inverter to most registers.
* The L2 goal is met by 0.17 bytes a clock at the L2 model's 24-cycle latency;
  at 16 cycles the figure is 59.64 and at 48 it is 41.66.
* Coverage is not yet part of CI; it is 99.9% and joins CI at RTL freeze.
  The mutants that still survive change nothing at the ports, or only
  delay an answer that no bound of the specification limits.
* Clock trees, routing, GDS, the power grid's IR drop and the whole sign-off
  run of each level are the next work, and so are the two metal-only changes.
* `BLEND_LANES` is built at 4 only; the RTL flags any other value.


## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL, one module per file: `common/` wrappers, `slice/`, `top/` |
| `tb/` | top-level self-checking testbench and the macro models |
| `model/` | reference model and the Murphi protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | one layout script per stage, with per-level settings |
| `tools/` | the tool layer: commands, synthesis script, equivalence job |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions read by the sign-off command and make |
| `doc/` | specification, interface, units, integration notes, design review |
| `runs/` | the table of deciding runs and a record of each |
| `tests/` | unit benches, cases the project writes, fixtures |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the function checks of both levels with the sign-off command, the
slice's flow through global placement, the equivalence proof of that netlist
against the RTL, the early sign-off of both levels and the floorplan check.
`make model` runs the protocol models, `make sim` the testbench in the
four-state simulator, and `make signoff` the whole sign-off of every level.

The project needs the machine's sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD with its ASAP7 platform (`$FLOW_HOME`), Verilator, Python 3 and
make. `.ci/run` installs the rest from Debian's packages.

`build/` holds every result. Each stage reruns when the content of its
inputs changes, and every result is made again from the committed files.
