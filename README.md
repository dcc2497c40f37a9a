# Foresail-ROP

Foresail-ROP is the render output block of a desktop GPU: four hardened blend
slices, each with a 32-line tile cache, and a top with the quad distributor, a
lossless color codec, a metadata cache, a credit-based 256-bit L2 port and
AXI4-Lite control. It is built in ASAP7 as two levels, `rop_slice`, placed
four times, and `rop_top`, in three products:

* release, revision A: the base layout at 1.0 GHz at SS (0.63 V, 100 C);
* release, revision B: its metal-only respin through spare cells, with
  Change 1 in the slice and Change 2 (a sticky fill-reject flag) at the top;
* the 1100 MHz grade (`rop_slice_1100`, `rop_top_1100`): revision B's
  function in its RTL at 1.1 GHz at SS, with the same outlines and the top's
  pins where the release has them.

![Routed rop_top of the 1100 MHz grade](doc/images/rop_top_1100_routed.png)

## Verdicts

Release 1.1 is commit 8e9d24f. Each product's verdict comes from one
clean run of that commit with an empty build folder, on 8 threads: the
release's from `make signoff` (run 029, 27 of 27 steps in 15,103 s), the
grade's from `make signoff-1100` (run 030, 19 of 19 steps in 9,582 s).

| product | sign-off names | verdict | run |
|---|---|---|---|
| release, revision A | `rop_slice`, `rop_top` | **signed off**: SIGNOFF PASS under the release bars, own checks pass | `make signoff`, run 029 |
| release, revision B | `rop_slice_respin`, `rop_top_respin` | **signed off**: SIGNOFF PASS under the release bars, own checks pass | `make signoff`, run 029 |
| 1100 MHz grade | `rop_slice_1100`, `rop_top_1100` | **signed off**: SIGNOFF PASS under the release bars, own checks pass | `make signoff-1100`, run 030 |

The pending list (`tb/pending`) is empty.

### Current main: the mended RTL, not yet signed off as a whole

Commits from cc7bbb3 on mend four faults found at the ports (a base write
now drops its surface's clean lines and metadata words, delta width fields
above 8 act as 8, lookups answered from the metadata sector buffer install
their word, and three assertions state only what legal runs keep) and lay
both levels, revision B and the grade out again. Run 031 signed off what it
reached in one build folder begun empty, at 3c6095e with the layout and
configuration commits after it:

| sign-off name | verdict at current main | run |
|---|---|---|
| `rop_slice` | **SIGNOFF PASS** under the release bars: setup +39.3 ps, hold +13.7 ps, 84.65 mW | run 031 |
| `rop_slice_respin` | **SIGNOFF PASS** under the release bars | run 031 |
| `rop_slice_1100` | **SIGNOFF PASS** under the release bars: setup +31.9 ps, hold +8.8 ps, 89.8 mW | run 031 |
| `rop_top` | **not signed off**: its first whole run failed only crossings (the reset pins' structural path into the clock divider, now listed as the grade's is); the second passed crossings and 27 other checks but failed levels and record, since the slice's run folder no longer held its whole run when the top's was judged (the slice counted from Liberty, 70.8 mW in all); it needs a whole slice run and then a whole top run | run 031 |
| `rop_top_respin`, `rop_top_1100` | **not signed off**: no whole run on the mended RTL | open |

The release 1.1 verdicts above are of 8e9d24f and do not carry over to the
mended RTL. Until the three top runs pass, current main is not signed off.

## Targets and results

| target | specification | revision A | revision B | grade 1100 |
|---|---|---|---|---|
| `clk`, `ctl_clk` at SS | 1.0 and 2.0 ns; grade 0.909 and 1.818 ns | met | met | met |
| setup slack, every mode and corner | met | slice +41.5 ps, top +48.5 ps | slice +39.1 ps, top +48.5 ps | slice +34.8 ps, top +20.4 ps |
| hold slack, every mode and corner | met | slice +13.4 ps, top +9.7 ps | slice +13.5 ps, top +9.7 ps | slice +9.9 ps, top +4.2 ps |
| flat timing across both levels, func and shift, SS and FF | met | setup +37.98 ps, hold +9.76 ps | the same | setup +20.34 ps, hold +3.50 ps |
| final netlists equal to their RTL | proven | 1,709 and 2,967 compare points | the same | 1,709 and 2,967 |
| port registers from the mean clock arrival | at most 50 ps | 39.6 ps | 39.5 ps | 38.1 ps |
| static IR drop | slice 1.0%, top 2.0% | 0.80%, 1.50% | 0.80%, 1.50% | 0.85%, 1.59% |
| power at the workload (TT) | recorded | slice 84.6 mW, top 409.3 mW | the same | slice 89.7 mW, top 435.7 mW |
| SLVT share of cells | at most 28% | 0%, 0% | 0%, 0% | 5.0%, 10.5% |
| DRC, LVS, router violations | none | none | none | none |
| hit throughput per lane | at least 0.98 | **missed**: 1.000 on the workload, but 0.334 with a slice on one pixel every quad, 0.668 every second quad, 1.000 every third, 0.334 on disjoint pixels of one position, 0.978 on random hits (`hit_rate` run, current main) | the same | the same |
| L2 traffic, incompressible tiles | at least 60.8 bytes a clock | 62.42 (current main: 62.57 on the workload, lowest one-window figure 62.69 at 8, 16, 24 and 29 cycles, `miss_bandwidth` run) | 62.42 | 62.42 |
| hit path, fill path to slice 0 | at most 8 and 9 cycles | 8, 9 | 8, 9 | 8, 9 (`make latency`: every latency equals the release's) |
| top pins | the release's | as placed | the same | 0 differences over 1,414 pins (`make pins-compare`) |
| outlines | 101.088 x 151.2 um, 536.544 x 207.36 um | met | met | met |
| spares | one of each kind in every 20 um square | 40 and 167 squares whole | every square keeps a spare of each kind | 40 and 167 squares whole |
| testbench, mutants, coverage | every run passes; 26 of 30 and 14 of 20; 90% | pass; top 29/30 and 18/20, slice 28/30 and 20/20; 99.1% and more | the same | pass; the same draws; the same coverage |
| scan chains, four-state reset | shift end to end; outputs known | pass | pass | pass |

Figures come from runs 029 (release, every figure equal to release
1.0.1's run 025) and 030 (grade); `runs/` holds each run's record and the
table of runs.

## Open items

* Current main is not signed off at the top: `rop_top` needs its whole run
  again with the crossing entry, and `rop_top_respin` and `rop_top_1100`
  their record and whole runs, followed by the own checks of `make signoff`
  and `make signoff-1100` on the mended RTL (run 031 lists what passed).
* Same-pixel forward in one cycle and hit throughput are missed
  (Specification, Same-pixel forward and spacing): a quad one or two behind
  another on the same tile and position of its slice is held back.
* The top's surviving mutants (a slice's miss-request tile bit held, the
  metadata sector-valid term and update wait) and the slice's (flush mark
  bit 15, miss-request surface bit held) have no port-visible effect that a
  test can catch; they are listed in the specification (Verification).

* The grade's two crossings from the reset pins to the clock divider are
  listed as scheme other: its synthesis kept a consensus term in the
  synchronizers' test-mode bypass, which the sign-off's structure search
  reports and the final netlist's equivalence proof shows inert.
* The grade top's hold at FF is its thinnest figure: +4.2 ps alone and
  +3.50 ps flat.
* DRC runs on a sample of windows; the windows that no draw reached are
  listed in run 024.
* Power and IR drop rest on the memories' typical views and 4 mW a memory.
* Weaknesses of each product are listed in the integration notes
  (Weaknesses and items not covered).

## Building

    make ci              # the test command: function, early and CI checks of both products, about 15 min
    make signoff         # release: revisions A and B rebuilt, signed off and checked
    make signoff-1100    # 1100 MHz grade: rebuilt under build/grade1100, signed off and checked
    make handoff         # hand-off views of every level, revision and the grade

The project needs the machine's sign-off command `signoff`, whose SIGNOFF
PASS alone is a sign-off, and the synthesis, layout, simulation and
equivalence tools of the tool layer (`tools/`). The integration notes
(Building and checking) describe every target, the repository and the
hand-off, and list each product's weaknesses.
