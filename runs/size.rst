Size and the choice of LANES
============================

The plan priced four candidates per position and allowed three to five after
the first synthesis, choosing the value whose design comes nearest the
estimate of 48,000 placed instances. We synthesized the same RTL at each value
with the project's synthesis script (slow corner, RVT and LVT, registers kept by
name).

=========  ==============  ====================  ========
``LANES``  cells           area (cells, macros)  macros
=========  ==============  ====================  ========
3          16,156          10,145 um2            10
4          17,810          10,597 um2            11
5          19,527          11,058 um2            12
=========  ==============  ====================  ========

These three runs used the constraints with the reset inputs as startpoints,
which moved the count at ``LANES`` = 5 by 28 cells against the table below.
Each lane adds about 1,000 cells of pricing logic, one window macro and a wider
minimum in the recurrence, so no value comes near 48,000. ``LANES`` = 5 is the
nearest and is the one built. Nothing was added to reach a size.

Cells per unit at ``LANES`` = 5, from the first synthesis with the core's
borders kept:

========================  ======  ==========
unit                      cells   area (um2)
========================  ======  ==========
``u_ingress``             2,455   5,800.0
``u_reader``              695     101.4
``u_parse`` (own logic)   2,217   673.6
``u_lane[0..4]``          996     142.6
``u_window``              1,693   1,341.6
``u_select``              1,823   261.1
``u_trace``               855     1,481.8
``u_traceback``           3,741   544.8
``u_bist``                230     29.3
``u_ctrl``                162     24.0
``u_regs``                354     49.6
``u_power``               133     17.6
``u_iso``                 119     10.2
top and ``u_core`` own    48      4.8
total                     19,499  11,051.6
========================  ======  ==========

The unit areas include the macros that each unit holds. The lane row gives one
lane; the five lanes range from 991 to 997 cells. After placement, the clock
tree, hold repair and routing, run 16 holds 22,491 cells, 3,521 taps and end
caps and the 12 macros.

The figures for ``LANES`` = 3 and 4 come from synthesis runs of copies of the
RTL with the top parameter changed, outside the make flow. Only ``LANES`` = 5
was placed.
