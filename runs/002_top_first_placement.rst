002 Top, first placement with the complete RTL
==============================================

The top netlist has 53,667 cells, 16,592 registers and 609 clock gates, of
which synthesis inferred 582. The inherited flow gave -5,071 ps at global
placement (-4,510 ps in the previous run) and -698 ps after detailed
placement, and the trial global route overflowed on 336 gcell edges around
the channel between slices 1 and 2.

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: spare_24_2_flop1
      253  809.43 3055.43  349.22  349.22 ^ scan_en (in)
               10919.71 3706.51 4055.73 ^ spare_24_2_flop1/SE (SDFHx1_ASAP7_75t_R)
                                -4509.68   slack (VIOLATED)

   Startpoint: u_encoder.u_output.next_data[250]$_DFF_P_
   Endpoint: scan_out[3] (output port clocked by clk)
        1  114.83  251.85  145.87  222.70 ^ scan_out_buffer_3/Y (BUFx4_ASAP7_75t_R)
               2858.61  945.45 1168.15 ^ scan_out[3] (out)
                                 -698.15   slack (VIOLATED)

Diagnosis
---------

The -4.5 to -5.1 ns was not a slice path. It was ``scan_en`` timed at 1 GHz
into 16,600 scan flops, the spares and the slices' ``scan_en`` pins, with
the spare flops added after placement straight onto the port net (10.9 ns
slew at the pin). The slice views, their corner and the ``ctl_clk`` edges
were checked and are right: the ``ctl_clk`` paths read one ``clk`` cycle
from ``clk`` launches, and the view's ``scan_en`` setup of 627 ps is the
slice's own buffer tree. Once ``scan_en`` was bounded, the paths that
remained after detailed placement were:

* chain links across the die. The stitch took flops in 32 full-width bands
  and cut them by count, so chains started at slice 3's ``scan_out`` (x 430
  um) with a flop near the west edge, and ended anywhere, here at x 480 um,
  with the port on the west edge;
* the codec and metadata cache spread over 300 um of the north strip,
  because the L2 pins had been placed with nothing to draw them and sat in
  the middle of the north edge;
* the inferred clock gates, all with their test enable tied low.

Fix
---

Runs 003 to 006. The clock gates are put on ``scan_en`` at the floorplan,
and the floorplan check now fails on any gate whose test enable does not
come from ``scan_en``. It was seen to fail on a copy of the placement with
one gate tied low.

In this run the detailed placement stage read a first form of the
``scan_en`` exception, a multicycle of 10 with hold at 9. Between ``clk`` and
``ctl_clk`` that put the hold check 9 ns early (-8,996 ps), so the exception
became a 10 ns maximum delay.
