The table_cut fix on the spare base
===================================

Release 1.4 adds ``ERROR.table_cut`` and the revision 0x02 to the spare base of release 1.3
in metal alone. Runs 37 and 38 built it. Slacks are the sign-off command's, setup at SS and
hold at FF, and the 1.3 figures are those of run 36. Each layout here took about 90 seconds
from the routed base to the final DEF at four threads: the plan, the edit session, the
scratch routing session, the splice and the session that writes the database.

Run 37: the first fixes
-----------------------

The first plan compared the patched RTL's synthesis with the base's netlist under random
patterns, found 33 changed register inputs and three new registers, and replaced two base
nets of the control unit at their loads (the snapshot's load term and ``stat_data[24]``'s data
input). The other patches were built from nets that matched under the patterns. It used 22
spares, changed 58 nets and routed them on M2 to M5 with no router marker. Sign-off on that
layout passed ``frozen`` (16 of 16: no cell added, removed, moved or resized, clock tree and
layers held) and ``slack``, and failed ``equiv`` and ``rtl``::

    fail registers: 2 of 3966 registers' next states differ from the RTL: u_core.drained, u_regs.reg_rdata[5]
    note: 1 registers of the RTL have no partner: u_regs.error[5]

Both were faults of the plan, and both came from states that random patterns seldom reach:

- The patterns never wrote the ERROR address, so the net that matched ``error[5]``'s clear
  term ignored ``reg_wdata[5]``, a port that the base left unread. New registers and changed
  endpoints are now rebuilt from their own cones in the patched RTL, cut only at base nets
  that read the same registers and ports, which makes their truth tables exact (F4).
- ``drained`` reads the new pending bit only when every other idle condition holds, so the
  patterns showed no change at all. Every endpoint that a new register reaches in the patched
  RTL is now rebuilt, unless a replaced net feeds it already. ``drained`` became its base input
  ANDed with the pending bit at rest (F5).

The later layouts of this run mended what sign-off showed:

- ``reg_wdata[5]`` had no input buffer (``electrical``, ``port_buffers``). A spare buffer of
  the strip drives its new loads, the one nearest the pin (F6).
- The pin of ``reg_wdata[5]`` lies on M7, so its via stack changed V5, M6, V6 and M7, and a
  scan-enable net wired on M6 and M7 lost its upper vias when it was routed again::

      fail layer/M6: 2 changes: net1416 (VIA56 gone from 67.404 17.232), reg_wdata[5] (VIA56 new at 171.804 0.208)

  The plan now passes over nets wired above M5 where another net of the same value, another
  chain neighbour or another clock leaf serves. The pin's stack can't be avoided, so the
  configuration freezes M8, M9 and V7 to V9, and ``make tc-layers`` holds every other net on
  M1 to M7 to the base.
- The configuration's crossing entry for the flop that holds snapshot bit 24 stood after the
  shell's entry, which took the crossing first, and its ``[frozen]`` exceptions named the
  spares of an earlier plan. The entry now comes first, and both name the spares of the plan.

A reviewer with no part in the fix then read the plan section, the RTL hunks and the listing
(R1 to R8 of the design review). The plan now shares inverters that two patches build alike,
places a patch whole in the nearest group that holds every master it needs, and anchors a
port's buffer at its pin, which took the fix from 28 to 27 spares and from 1,890 to 1,761 um
of new wire.

Run 38: the recorded sign-off
-----------------------------

The final plan (``build/1ghz_table_cut/final/plan.txt``) uses 27 spares and changes 75 nets::

    changed endpoints 34, new registers 3
    substitute u_core.u_ctrl._060_ by u_core.u_ctrl._067_: 4 endpoints left
    substitute u_core.u_ctrl._091_ by u_core.u_ctrl._092_: 3 endpoints left
    endpoint u_core.drained$_SDFF_PP0_/D reads a new register: rebuilt from its cone
    port reg_wdata[5] was unread in the base: a spare buffer drives its new loads
    patched layout matches the changed RTL under the patterns

The scratch session held 24,831 nets as special (483,165 shapes) and routed the 75 changed
nets on M2 to M5 in seven passes of the detailed router, ending with no marker. The whole
sign-off command then passed every check but ``record``, and ``--record`` wrote the level's
row into ``runs/signoff.csv``. Against 1.3:

=====================================  ==============  ==============
figure                                 1.3 (run 36)    1.4 (run 38)
=====================================  ==============  ==============
setup, worst path                      +77.2 ps        +77.0 ps
hold, worst path                       +5.8 ps         +5.8 ps
port registers from the mean           26.3 ps         25.7 ps
slowest clock pin at TT                26.4 ps         28.6 ps
worst signal slew at SS                279.1 ps        279.1 ps
workload power at TT                   56.40 mW        56.40 mW
wire length                            227,092 um      228,384 um
cells added, removed, moved, resized   n/a             0, 0, 0, 0
nets rerouted                          n/a             75 (goal 75)
=====================================  ==============  ==============

The frozen check compares the layout with the routed base of 1.3::

    PASS  frozen       12 of 12 items passed

On the three clock leaves that gained a flop, the other flops' worst hold moved by at most
1.8 ps (leaf 11 of ``clk``: +14.8 to +13.0 ps; leaf 0 of ``reg_clk``: +19.3 to +19.2 ps;
leaf 4 of ``reg_clk``: +15.6 to +14.8 ps). The new flop of ``clk`` hangs 22 um from its leaf
and has the block's slowest clock pin at TT.

The equivalence tool ended without a verdict four times on the final netlist against the
patched RTL directly: as the job stood, with the resets named, with the used spare flops named
as their RTL registers, and with the grade's synthesis as hints. It found no relation between
the registers, though no run it made differed at a port. Against the patched RTL's own
synthesis, with the spare flops named as their registers in a copy of the netlist, it proved
the netlist, and it proved that synthesis against the RTL. ``make tc-equiv`` runs both::

    synth: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace
    final: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

The project's final-netlist checks pass 9 of 9 on this layout (``make tc-check-final``),
with the scan shift through chains 0 and 8 that hold the new flops, and the rail-off and
restore runs of the patched final bench, which keep ``table_cut`` in ``ERROR``.

The idle-power check gives 5.0% of full load for the standard cells (0.469 of 9.467 mW,
4.9% on 1.3). Its line for the spares, which it still labels as their tied state, reads
1.765 uW for the 510 spares, the 27 used ones included, against 0.070 uW on 1.3.
