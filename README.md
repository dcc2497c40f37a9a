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

![Routed rop_top, revision A, on current main](doc/images/rop_top_routed.png)

The routed release top of run 034, drawn by `make picture-rop_top`: the four
slices in a row, the codec column and its memories at the east end, the L2
pins over it on the north edge and the quad pins on the south edge. The
slice (`doc/images/rop_slice_routed.png`, run 032) and the grade's top
(`doc/images/rop_top_1100_routed.png`, run 034) are drawn the same way.

## Verdicts

Current main holds the mends that followed release 1.1: a base write drops
its surface's clean lines and metadata words, delta width fields above 8
act as 8, lookups answered from the metadata sector buffer install their
word, three assertions state only what legal runs keep, and the core forms
its addresses from copies of the bases, which a control reset leaves until
the old target is written back and dropped, and a drop that a base write or
that write-back asks for holds through a further control reset. Both levels,
revision B and the grade were laid out again on release 1.1's pins in run
032, and the three tops again for the base copies in run 033 and for the
kept drop in run 034 (8 threads). Each name below had one whole sign-off
run under the release bars at the commit given:

| product | sign-off name | verdict | commit | run |
|---|---|---|---|---|
| release, revision A | `rop_slice` | **SIGNOFF PASS**, 29 checks | 612f58d | 034 |
| release, revision A | `rop_top` | **SIGNOFF PASS**, 30 checks | 612f58d | 034 |
| release, revision B | `rop_slice_respin` | **SIGNOFF PASS**, 30 checks | 612f58d | 034 |
| release, revision B | `rop_top_respin` | **SIGNOFF PASS**, 31 checks | cb403bc | 034 |
| 1100 MHz grade | `rop_slice_1100` | **SIGNOFF PASS**, 29 checks | 7d17fdb | 034 |
| 1100 MHz grade | `rop_top_1100` | **SIGNOFF PASS**, 30 checks | 7d17fdb | 034 |

The release's own checks of `make signoff` pass on these layouts: flat
timing, clock report and SLVT share of both revisions, scan shift and
four-state reset of every level, routed floorplan checks, pictures, the
respin's gate count and scan, the Liberty comparison of both revisions, the
four final-netlist equivalence proofs, the layer comparison (every layer
through M1 identical) and the spare tables. Of the grade's own checks of
`make signoff-1100`, flat timing, clock report, SLVT share, scan shift,
four-state reset, equivalence, spares, picture, grade files, latency and
pins (equal to the release's) pass on run 034's grade top; its routed floorplan
check **fails** (see Open items).

These verdicts were reached name by name in one build folder, while the
tops' flow, revision B's spares and the sign-off configurations were
mended between runs; no later commit changes an input of the runs in this
table. A clean `make signoff`
and `make signoff-1100` of one commit of current main (about four and three
hours) have not been run. The pending
list (`tb/pending`) is empty. Release 1.1 (8e9d24f) was signed off by one
clean `make signoff` (run 029) and one clean `make signoff-1100` (run 030);
those verdicts are of its RTL, not of current main's.

## Targets and results

Figures of current main: the slices' from run 032, which run 034 repeats,
and the tops' from run 034 (the sign-off runs and own checks listed there).

| target | specification | revision A | revision B | grade 1100 |
|---|---|---|---|---|
| `clk`, `ctl_clk` at SS | 1.0 and 2.0 ns; grade 0.909 and 1.818 ns | met | met | met |
| setup slack, every mode and corner | met | slice +39.3 ps, top +43.6 ps | slice +38.6 ps, top +43.6 ps | slice +31.9 ps, top +16.0 ps |
| hold slack, every mode and corner | met | slice +13.7 ps, top +11.3 ps | slice +13.7 ps, top +11.3 ps | slice +8.8 ps, top +2.7 ps |
| flat timing across both levels, func and shift, SS and FF | met | setup +36.74 ps, hold +11.34 ps | setup +36.70 ps, hold +11.34 ps | setup +18.37 ps, hold +1.75 ps |
| final netlists equal to their RTL | proven | 1,709 and 2,967 compare points | the same | 1,709 and 2,967 |
| port registers from the mean clock arrival | at most 50 ps (grade 45.45 ps) | slice 7.6 ps, top 36.6 ps | slice 7.6 ps, top 36.6 ps | slice 8.9 ps, top 37.6 ps |
| static IR drop | slice 1.0%, top 2.0% | 0.80%, 1.50% | 0.80%, 1.50% | 0.85%, 1.59% |
| power at the workload (TT) | recorded | slice 84.6 mW, top 409.9 mW | the same | slice 89.8 mW, top 436.3 mW |
| SLVT share of cells | at most 28% | 0%, 0% | 0%, 0% | 4.8%, 12.0% |
| DRC, LVS, router violations | none | none | none | none |
| hit throughput per lane | at least 0.98 | **missed**: 1.000 on the workload, but 0.334 with a slice on one pixel every quad, 0.668 every second quad, 1.000 every third, 0.334 on disjoint pixels of one position, 0.978 on random hits (`hit_rate` run) | the same | the same |
| L2 traffic, incompressible tiles | at least 60.8 bytes a clock | 62.57 on the workload; lowest one-window figure 62.69 at 8, 16, 24 and 29 cycles (`miss_bandwidth` run) | the same | 62.57 on the workload |
| hit path, fill path to slice 0 | at most 8 and 9 cycles | 8, 9 | 8, 9 | 8, 9 (`make latency`: every latency equals the release's) |
| top pins | release 1.1's | every pin from release 1.1's pin table | the same | the same: 0 differences over 1,414 pins (`make pins-compare-release`) |
| outlines | 101.088 x 151.2 um, 536.544 x 207.36 um | met | met | met |
| spares | one of each kind in every 20 um square | 40 and 167 squares whole | every square keeps a spare of each kind; Change 1 takes 5 spares, Change 2 30 of 30 | 40 and 167 squares whole |
| testbench, mutants, coverage | every run passes; 26 of 30 and 14 of 20; 90% | pass; top 29/30 and 18/20, slice 28/30 and 20/20; lines 99.0%, branches 98.1% and more | the same | pass; the same draws, top 29/30 and 18/20; the same coverage |
| scan chains, four-state reset | shift end to end; outputs known | pass | pass | pass |

## Open items

* Same-pixel forward in one cycle and hit throughput are missed
  (Specification, Same-pixel forward and spacing): a quad one or two behind
  another on the same tile and position of its slice is held back.
* The top's surviving mutants (a slice's miss-request tile bit held, the
  metadata sector-valid term and update wait) and the slice's (flush mark
  bit 15, miss-request surface bit held) have no port-visible effect that a
  test can catch; they are listed in the specification (Verification).
* The grade top's configuration lists the two crossings from the reset pins
  to the clock divider as scheme other: its synthesis keeps a consensus term
  of the synchronizers' test-mode bypass in the divider's realign logic,
  which the sign-off's structure search reports and the final netlist's
  equivalence proof shows inert. The release tops' netlists no longer hold
  the term.
* Revision B's respin stage reads the base's constraints, so its own report
  times the flag's paths from `ctl_clk` in one cycle and shows -668.67 ps
  there; revision B's constraints give them two cycles, and its sign-off
  finds setup met (+43.6 ps). The stage's report is not revision B's figure.
* Change 2 takes all 30 spares that a change may use at the top, six of
  them buffers on its long nets; a further change at the top has none left
  in hand.
* The grade top's hold at FF is its thinnest figure: +2.7 ps alone and
  +1.75 ps flat across both levels (run 034).
* The port registers of the tops now stand 36.6 ps (grade 37.6 ps) from the
  mean clock arrival, against 50 ps (grade 45.45 ps); run 033 read 18.4 ps.
  Four `ctl_araddr` inputs keep BUFx4 port buffers under dont_touch, which
  later repair cannot resize.
* No directed run covers a `CONTROL` flush that arrives while a control
  reset's write-back runs, a second control reset during that write-back,
  or a core reset during it (integration notes, Weaknesses);
  `control_reset_redo` covers a second control reset during the drop that
  follows it.
* The grade top's routed floorplan check (`make GRADE=1100
  routedcheck-rop_top`) fails on run 034's layout: it reports five clock
  gates (`clockgate$_231`, `$_512` to `$_515`) whose test enable comes from
  no driver, while the final netlist drives that net (`net42402`) from the
  repair buffer `load_slew43001`. The cause, in the check or the layout, is
  not found yet; sign-off's checks of the same layout pass.
* The grade's slice own checks were not run again in run 034 (its layout
  is run 032's).
* Not measured again on current main: the further DRC draws on revision B's
  masks (`make drc-draws`, run 024; each sign-off run's own draw passed),
  the hand-off folders (`make handoff`), the placed IR estimates and the
  timing reports of run 023 that the integration notes cite.
* No clean `make signoff` or `make signoff-1100` of one commit of current
  main has been run; runs 032 to 034 signed the names off one by one.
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
