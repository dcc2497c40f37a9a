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

FIGURES

## Status

STATUS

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
