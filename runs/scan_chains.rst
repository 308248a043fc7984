Scan chains
===========

The chains are stitched by location after the first global placement, in
``flow/scan_stitch.tcl``, which the placement script runs before repair. Runs 7 and 8 are
the placements with the chains in place, on the run 4 floorplan.

How the chains are built
------------------------

The scan swap after the floorplan writes every scan flop with its domain and clock to
``build/floorplan/scan_plan.txt``. Synchronizer flops are never swapped, so they stay plain
flops and no chain can end on a first stage. The stitch reads that plan and builds ten
chains:

=======  ===========  ========  ==========  =======================================================
chain    domain       clock     flops       ends
=======  ===========  ========  ==========  =======================================================
0 to 7   PD_SW        clk       475 or 476  ``scan_in[k]`` to the input of the ``scan_out[k]`` clamp
8        PD_AO        reg_clk   104         ``scan_in[8]`` to the ``scan_out[8]`` port buffer
9        PD_AO        clk       13          ``scan_in[9]`` to the ``scan_out[9]`` port buffer
=======  ===========  ========  ==========  =======================================================

* Flops are ordered in bands 20 rows high, west to east and east to west in turn, so each
  link runs to a neighbour. The switched flops form one such order, which is cut into
  eight pieces whose lengths differ by at most one.
* ``scan_in[k]`` drives the SI pin of the first flop, and each QN drives the SI pin of the
  next flop.
* The RTL ties ``scan_out[7:0]`` of ``u_core`` low through one buffer each, ahead of the
  clamps in ``u_iso``. The stitch removes those eight buffers and their tie cell and
  connects the last flop of chain k to the A pin of the clamp of ``scan_out[k]``. The clamp
  is a kept cell and is released for that one connection only.
* For chains 8 and 9 the port buffers of ``scan_out[8]`` and ``scan_out[9]`` stay, so that
  each switching port has a buffer, and take the last flop's QN in place of the tie.
* ``scan_en`` is buffered by the repair after placement. Its buffers follow the domain rule
  of new cells, so the buffers that reach always-on flops stand in the strip on ``VDD_AO``.
  The clock tree stage checks that no switched cell lies on the way from ``scan_en`` or
  ``clk`` to the SE or CLK pin of an always-on cell.

SDFH has QN only, so every link inverts. The stitch writes ``build/place/scan_chains.txt``
for the scan shift simulation. Each chain starts with a line
``chain K CLOCK DOMAIN length N inverting P``, where P is 1 if the chain inverts (odd
length). Then each flop follows, from ``scan_in`` on, as ``POSITION INVERSIONS NAME``,
where INVERSIONS is 1 if the flop holds the complement of the bit that entered at
``scan_in``. The clamps pass their input while ``scan_mode`` is high, so they add no
inversion.

The floorplan check holds the file to the plan: ten chains, every scan flop in exactly one,
chains 0 to 7 within one flop of each other, and each chain of one domain and clock with no
synchronizer. It failed on a copy of the file with one flop moved from chain 0 to chain 1
and chain 8 relabelled ``clk``::

    FAIL  chains 0 to 7 lengths [474, 477, 476, 476, 475, 476, 476, 476]
    FAIL  chain 8 on clk, 104 flops of its own domain
    2 failures

Run 7: a port-to-port path through the clamps
---------------------------------------------

The first placement with the chains stitched missed timing by far::

    slack     levels launch  cells   wires    startpoint -> endpoint
      -1435.8      7  2511.7   131.9     4.3  scan_mode -> scan_out[5]
      -1435.7      7  2511.7   131.8     4.3  scan_mode -> scan_out[0]

With a tie on their A pins the scan-out clamps were constant, and no path passed them. Once
the chains drive them, ``scan_mode`` reaches ``scan_out`` through the clamp enable and the
clamp, from port to port. The SDC's flow mode leaves ``scan_mode`` free and gives it 2.5 ns
outside, and ``scan_out`` has 2.5 ns outside as well, so 5 ns are spent against a
three-cycle multicycle of 3.75 ns. The path cannot be met and does not exist in either
sign-off mode, since both hold ``scan_mode`` by case analysis.

Run 8: scan_mode held at 0 in the flow
--------------------------------------

The layout scripts now put ``scan_mode`` under case analysis at 0 after reading the SDC.
Its other paths go to the clock gates' test enables and the reset selects, which are static
as well. ``scan_en`` stays free, so shift paths still get hold repair.

==========================  ============  ============
figure                      run 7         run 8
==========================  ============  ============
setup WNS, SS, placed       -1,583.6 ps   +32.8 ps
setup WNS, SS, repaired     -1,435.8 ps   +123.5 ps
setup TNS, SS, repaired     -11,485.1 ps  0
hold WNS, SS, ideal clocks  +1.2 ps       +3.3 ps
design area                 11,752 um2    11,752 um2
==========================  ============  ============

The early sign-off run on run 8 matches every functional-mode multicycle on ``scan_in`` and
``scan_out`` with a path, so the pending row for those exceptions is removed.

Not checked: the scan shift simulation through the chains (it reads the file above), and
the equivalence of the stitched netlist with scan_en held at 0.
