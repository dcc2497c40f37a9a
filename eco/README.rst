Revision B changes
==================

Revision B is made from the routed base through spare cells, with only V1
and the layers above changed. Each change is given here as a patch of the
RTL and as the cells that build it in the base netlists, so that the layout
change can be scripted and then proved equal to the patched RTL. The
behaviour at the ports is specified in the Interface document, section
Respin (revision B).

The patches are against the frozen RTL with its reset-time divider fix, and
each applies on its own at the root of a copy of the tree:

.. code-block:: text

   patch -p1 < eco/change1_rtl.patch    # rop_slice
   patch -p1 < eco/change2_rtl.patch    # rop_top

Net and instance names below are those of the final netlists of the base
layout (``build/rop_slice/pnr/6_final.v`` and
``build/rop_top/pnr/6_final.v``). Register names do not move between layout
runs; combinational net names do, so each tapped net is also given by its
function and can be found again from it after a new base run. A spare set
holds NAND2x1, NOR2x1, XOR2x1, INVx1, AO22x1, BUFx2 and SDFHx1. SDFHx1 has
only an inverted output, so every new register below is read through its
``QN``.

We checked each cell network below against the patched RTL's equations for
every value of the registers it reads (2,048 states for Change 1; 128, 65,536,
32 and 8,192 states for the four parts of Change 2), with the cell functions
of the kit's Liberty and the base netlist's own logic for the tapped nets.

Counts
------

==========  =====  ==============================================  =======================
change      level  new cells                                       registers (patched RTL)
==========  =====  ==============================================  =======================
Change 1    slice  8: 2 NAND2, 2 NOR2, 3 XOR2, 1 INV               7,993, unchanged
Change 2    top    23: 13 NOR2, 3 NAND2, 4 INV, 1 AO22, 2 SDFHx1   16,852 to 16,854
==========  =====  ==============================================  =======================

The layout changes as built on the current base differ from these
networks, and the project's gate count on the final netlists reads 5 and 30
cells; six of the top's 30 are BUFx2 spares that keep Change 2's long nets
within the slew limit: three on the way from the reject register to the
flag, two from the STATUS word decode to the clear's gate, and one from the
STATUS read decode to R1. The current slice makes the ready term, 1 for ``reserved`` of 1 to
10, in one AO21 as (mod 4 term & mod 8 term) | up-to-8 term, so the ECO
moves the AO21's mod 4 input to an AO22 used as an AND of the mod 4 term
and bit 0 of ``reserved`` (E1 to E4 below), which leaves 10 out. The mod 4
term comes a full adder ahead of the AO21's other inputs. The current top
decodes the STATUS word's bits 2, 3, 8 and 9 in one gate beside the
strobe and data registers, while the word register stands at the west
edge. The ECO therefore decodes the write in two halves where their
registers stand: an AO22 used as an AND takes word bit 0 and C3's term at
the west edge, two AO22s take the joint decode, ``write_data[3]`` and
``write_strobe[0]`` in the east, and C4 joins the halves.
The net names below are those of the base layout that these networks were
first drawn on; the ECO stages find every net by its function.

Synthesis of the sequencer alone gives 1,054 cells for the base and 1,066
for the patched RTL, a difference that is mostly the optimizer's noise; the
eight cells below are the change itself. Synthesis of the patched top keeps
two more registers, ``u_memory_side.u_decoder.dec_reject`` (removed as
unused in the base) and ``u_status.reject_seen``, and no other register
changes; its cell count (52,670 against 52,836) moves by noise alone.

Change 1: one queue entry kept free
-----------------------------------

The slice's ready register loads ``free(c) > 6`` instead of ``free(c) > 5``.
With ``reserved = occupied + port quads in S0 to S2`` (six bits), the base
computes ``~room = (reserved >= 11) & (reserved <= 16)`` at ``_31352_``
(AND3x1 ``_53263_``), which feeds the OR5x1 ``_53264_``, the inverter
``_53265_`` and the D pin of ``u_sequencer.quad_ready_q``. The patched RTL
needs ``reserved >= 10`` there. The only input of ``_53263_`` that tells 10
from 11 is ``_31348_`` (AOI21x1 ``_53260_``), which is 0 for ``reserved`` of
9 and 10; the ECO replaces it by a copy that is 0 for 9 only, using bit 0 of
``reserved`` rebuilt from the registers.

Tapped nets (rop_slice):

============  ===================================================  =====================================
net           driver                                               function
============  ===================================================  =====================================
``_31337_``   OR2x2 ``_53253_``                                    not a port quad in S0
``_14277_``   OR2x2 ``_37412_``                                    not a port quad in S1
``_14279_``   INVx1 ``_37414_``                                    ``s2_valid``
``_07745_``   QN of ``u_front.s2_replay_q``                        not ``s2_replay``
``_07224_``   QN of ``u_miss_queue.count_q[0]``                    not ``count_q[0]``
``_31342_``   SN of FAx1 ``_53256_`` (input A1 of ``_53260_``)     1 for ``reserved mod 4`` of 1 or 2
``_31345_``   INVx1 ``_53258_`` (input A2 of ``_53260_``)          1 for ``reserved mod 8`` of 1 to 4
``_31347_``   SN of FAx1 ``_53259_`` (input B of ``_53260_``)      1 for ``reserved`` of 1 to 8, 17 to 19
============  ===================================================  =====================================

New cells:

=====  =====  ========================  ===========================================
cell   type   inputs                    output
=====  =====  ========================  ===========================================
E1     NAND2  ``_14279_``, ``_07745_``  not a port quad in S2
E2     XOR2   ``_31337_``, ``_14277_``
E3     XOR2   E1, ``_07224_``
E4     XOR2   E2, E3                    bit 0 of ``reserved``
E5     INV    E4
E6     NAND2  ``_31342_``, ``_31345_``
E7     NOR2   E6, E5                    ``reserved`` of 1, 9 or 17
E8     NOR2   E7, ``_31347_``           new ``_31348_``: 0 for ``reserved`` of 9
=====  =====  ========================  ===========================================

Reconnection: pin A of AND3x1 ``_53263_`` moves from ``_31348_`` to E8. The
AOI21x1 ``_53260_`` is left driving nothing. The cells belong beside the
sequencer's ready logic, between the miss queue count and the front's
stage-valid registers. The hardened slice is changed once and placed four
times.

Change 2: sticky fill-reject flag
---------------------------------

``STATUS`` bit 3 (``FILL_REJECT``) is a ``clk`` register, set by the
decoder's reject pulse and cleared by a control write of one to the bit. It
takes three pieces and two spare flops on ``clk`` leaves.

Tapped nets (rop_top):

=============  ================================================  ================================================
net            driver                                            function
=============  ================================================  ================================================
``_027244_``   INVx1 ``_063247_``                                ``u_decoder.stage2_row[0]``
``_027245_``   INVx1 ``_063248_``                                ``stage2_row[1]``
``_027247_``   INVx1 ``_063250_``                                ``stage2_row[2]``
``_013430_``   QN of ``u_decoder.stage2_valid``                  not ``stage2_valid``
``_012810_``   QN of ``u_decoder.mode[0]``                       not ``mode[0]``
``_012811_``   QN of ``u_decoder.mode[1]``                       not ``mode[1]``
``_000503_``   QN of ``u_core_reset_pipe.rst_out_n[7]``          memory side in reset (core reset branch)
``_000498_``   QN of ``u_core_reset_pipe.rst_out_n[2]``          status unit in reset (core reset branch)
``_013709_``   QN of ``core_phase``                              not ``ctl_phase`` (core copy)
``_048948_``   AND2x2 ``_084395_``                               ``write_strobe[0] & write_word[0]``
``_048839_``   INVx1 ``_084286_``                                ``write_data[3]``
``_049290_``   OR3x1 ``_084730_``                                0 for ``write_word`` bits 2, 3, 8, 9 of STATUS
``net10901``   BUFx4 ``rebuffer10901`` (INVx1 ``_084348_``)      ``write_word[1]``
``net11114``   BUFx4 ``rebuffer11114`` (OR4x2 ``_087736_``)      0 for ``write_word`` bits 4 to 7 of STATUS
``_048943_``   OR4x1 ``_084390_``                                not ``do_write`` (both channels in, core running)
``_053643_``   NAND2x1 ``_088907_``                              not (``read_word`` is STATUS, word 0x019)
``net5584``    BUFx4 ``rebuffer5584`` (INVx1 ``_057330_``)       control registers out of reset (branch 0)
``net54333``   BUFx2 ``hold55769``                               present D of ``u_ctl_regs.ctl_rdata[3]``
=============  ================================================  ================================================

Decoder reject register. A spare SDFHx1 near the decoder's stage-2
registers becomes ``u_memory_side.u_decoder.dec_reject$_DFF_P_`` (its ``QN``
is called ``dr_n`` below):

=====  =====  ==========================  ==============================================
cell   type   inputs                      output
=====  =====  ==========================  ==============================================
G1     NOR2   ``_027244_``, ``_027245_``  rows 0 and 1 clear
G2     NOR2   ``_027247_``, ``_013430_``  row 2 clear and stage 2 valid
G3     NAND2  G1, G2                      not (row 0 of a tile in stage 2)
G4     NOR2   ``_012810_``, ``_012811_``  mode 3 (reserved)
G5     INV    G4
G6     NOR2   G5, ``_000503_``            mode 3 and the memory side out of reset
G7     INV    G6
G8     NOR2   G3, G7                      D of ``dec_reject``
=====  =====  ==========================  ==============================================

Flag register. A spare SDFHx1 becomes ``u_status.reject_seen$_DFF_P_``
(``QN`` called ``f_n``). Most of its inputs come from the control registers,
so it and C1 to C11 are best placed at the west end of the status logic,
near ``u_ctl_regs``:

=====  =====  ==========================  ==============================================
cell   type   inputs                      output
=====  =====  ==========================  ==============================================
C1     NAND2  ``_048948_``, ``_048839_``
C2     NOR2   ``_049290_``, C1
C3     NOR2   ``net10901``, ``net11114``
C4     NAND2  C2, C3                      not (STATUS written with bit 3 set)
C5     NOR2   C4, ``_048943_``            ``reject_clear`` (the write takes effect)
C6     INV    C5
C7     NOR2   C6, ``_013709_``            clear in the cycle with ``ctl_phase`` high
C8     NOR2   ``f_n``, C7                 flag kept
C9     INV    ``dr_n``                    ``dec_reject``
C10    NOR2   C9, C8
C11    NOR2   C10, ``_000498_``           D of ``reject_seen``
=====  =====  ==========================  ==============================================

Read path. Pin D of ``u_ctl_regs.ctl_rdata[3]$_DFFE_PP_`` is moved from
``net54333`` to R2, and ``net54333`` stays on R2's A inputs:

=====  =====  ================================================  ====================================
cell   type   inputs                                            output
=====  =====  ================================================  ====================================
R1     NOR2   ``_053643_``, ``f_n``                             STATUS read and flag set
R2     AO22   A1 and A2 ``net54333``, B1 R1, B2 ``net5584``     new D of ``ctl_rdata[3]``
=====  =====  ================================================  ====================================

``ctl_rdata[3]`` loads only while a read is pending or the control domain is
in reset (its clock gate), and ``net54333`` is already 0 in reset, so the
reset term on R2 keeps the register at 0 there as the RTL does.

Timing to watch
~~~~~~~~~~~~~~~

* C1 to C11 carry a path from the ``ctl_clk`` registers of ``u_ctl_regs``
  (``write_word``, ``write_data``, ``write_strobe``, ``aw_taken``,
  ``w_taken``) to ``reject_seen`` on ``clk``. The flag takes the clear only
  with ``ctl_phase`` high, two ``clk`` cycles after those registers change,
  so revision B's constraints give the path two cycles; as one cycle it
  missed by 244 ps. An assertion in the patched status unit checks that
  those terms (``reject_clear_written``) change only in cycles with
  ``ctl_phase`` low. ``core_run``, which releases a write held through a
  core reset, is a ``clk`` register, and its path is timed as one cycle.
* R1 and R2 carry ``reject_seen`` (``clk``) into ``ctl_rdata[3]`` (gated
  ``ctl_clk``), the same kind of path as ``BUSY`` and ``FLUSHING``.
* ``dec_reject`` and ``reject_seen`` are spare flops on ``clk`` leaves and
  keep their scan links. Their D pins are fed as above instead of the tie.

In a four-state simulation of the revision B netlist from an unknown start,
``FILL_REJECT`` stays unknown after reset until it is first set or cleared,
because its clear comes from control registers that are reset only after
the core has left its reset. No control output depends on it, so the
netlist's reset check is not affected.
