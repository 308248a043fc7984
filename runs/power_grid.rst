Supply grid and hold ECO
========================

Run 18 signed off with a static ``VDD_SW`` drop of 15.27 mV (2.18%) against
the limit of 2.4% at the workload's power. That left 0.22% of margin, resting
on the macros' estimated power. Runs 19 and 20 strengthen the grid and add a
hold ECO stage that the stronger grid turned out to need.

Where the drop came from
------------------------

The drop map of run 18 rose from the ``VDD_SW`` bumps towards the band above
the always-on strip in the south-east, under the east window column, the
literal macro and the trace stores. The five window macros draw about 4.1 mW
each (two clocked pins and their stated power), so they take almost half of
the rail's 65 mA in that quarter, and the nearest ``VDD_SW`` bump stands at
(112.7, 57.4) um. We read the drop at the cells' supply pins of run 18 in
three places:

* beside that bump the cells already saw 4.3 mV on average, which is the
  current entering two 1.6 um M9 straps under the pad and spreading from them;
* the band above the strip east of x = 100 um saw 10.6 mV on average, so about
  6 mV was spent carrying the current across the M8 and M9 mesh, at 2.0 ohm
  per square in each direction (0.40 ohm per square, 1.6 um straps every
  8.0 um);
* the window macros' supply pins saw 2 to 5 mV more than the cells around
  them (15.27 mV at the lane 3 macro). An M7 strap at 10.8 um crosses an
  8.4 um wide macro once or not at all, so the macro's current ran along its
  M6 straps to the next M7 strap before it could climb.

The switched grid stops at the strip, so the band right above it is fed from
the north only. The bump pattern is fixed by the requirements, so the fix had
to be in the straps.

Fix
---

* M8 and M9 carry no signals. Their straps are now 2.0 um wide, the layers'
  widest, and each net repeats every 6.0 um, which leaves the wide-metal
  spacing of 1.0 um between the nets. Each layer then spreads a bump's
  current at 1.2 ohm per square, and a 16 um pad covers two or three straps
  of its net.
* M7 straps repeat every 5.4 um, so at least one strap of each net crosses
  every window macro and the literal macro. M7 carries 7.6% of the signal
  routing, and the halved pitch takes 15% of its tracks.

Both regions get the same grid, so that the ``VSS`` straps of the strip still
meet those of the switched region. ``flow/pdn.tcl`` now writes the points under
each bump at which the drop analysis feeds the grid, and the floorplan check
fails when the sign-off configuration's sources differ from them. Fed with one
source moved by 4 um it printed::

    FAIL  101 drop-analysis sources on the bumps' M9 straps (1 missing, such as
          [('VDD_SW', 5.08, 51.425)]; 1 off the grid, such as [('VDD_SW', 9.08, 51.425)])

Run 19 rebuilt the layout from the floorplan with the new grid. The sign-off
drop check gave::

    VDD_SW   252276      8.40      1.200       2.40  (134.4, 32.3)
    VDD_AO    71154      1.93      0.276       2.40  (111.8, 13.2)

==============================================  =============  ============
``VDD_SW`` drop at the cells' supply pins (mV)  run 18         run 19
==============================================  =============  ============
beside the bump at (112.7, 57.4) um, mean       4.31           1.26
band above the strip east of x = 100 um, mean   10.63          5.22
band above the strip east of x = 100 um, worst  13.86          7.67
window macros, least to most                    8.42 to 15.27  4.60 to 8.40
literal macro                                   7.61           3.67
worst, ``VDD_SW``                               15.27          8.40
worst, ``VDD_AO``                               2.16           1.93
==============================================  =============  ============

Global routing had no overflow after three extra passes (the first routes
overflowed on 1,952 gcell edges, against 1,949 in run 18), and the tightest
area stayed at 120% of what detailed routing can fill.

Timing
------

Setup slack after the clock tree's repair fell from +107.3 ps (run 18) to
+68.0 ps, and the sign-off slack at SS from +127.6 to +83.8 ps. Placement and
the tree before repair are the same in both runs. The repair aims at a margin
of 10 ps and takes whatever it reaches above that. Its cell moves take the
grid into account (it moved 9 and 49 cells off the rails that sag most, against
1 and 30 in run 18), so the grid changed its path, and its last step, which
had gained 45 ps in run 18, gained nothing. Both layouts meet setup with a wide
margin. We keep the stronger grid, because the drop margin of run 18 was the
thinnest of the design and rested on estimated macro power, while 83.8 ps is
6.7% of the period.

Run 19 missed hold at sign-off on one end::

    fail hold/func/SS: -0.009143 ns (at least 0), scan_in[0] to
        u_core.u_parse.length_price[59]$_SDFFE_PP0P_/SI; 1 of 9318 endpoints miss

The flow had read that path as met (+1.4 ps at FF after detailed routing). It
extracted once with both corners loaded, and the fast corner then read hold
several ps better than sign-off, which times one corner a session. The hold
repair at global routing had left the path at its 10 ps margin, and the wires
of detailed routing took the rest.

The new ECO stage (``flow/eco.tcl``) reads the routed and filled database,
writes the extraction and reads it back into each corner on its own. The flow
then read -9.5 ps at SS on that path, as sign-off did. It pads every end under
a 5 ps margin, with every other cell locked, routes the touched nets again and
writes the final layout. In run 20 it added one buffer and rerouted two nets::

    HOLD ECO worst hold -9.5 ps, margin 5.0 ps
    HOLD ECO 1 new or resized cells, 2 nets routed again
    [INFO DRT-0199]   Number of violations = 0.
    TIMING hold ECO
    worst slack max 70.6
    worst slack min 6.8

The route stage's check that setup is near before detailed routing compared
the timer's slack in seconds with a bound in ps, so it could never stop a run.
It now converts the slack to ps.

Run 20: whole sign-off
----------------------

``signoff run signoff/bop_engine.toml --record`` on run 20 (11 minutes) gave
``SIGNOFF PASS bop_engine: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, and wrote the figures into
``runs/signoff.csv``.

=============================  ============  ============  ============
figure                         run 18        run 19        run 20
=============================  ============  ============  ============
setup WNS, func SS             +127.6 ps     +83.8 ps      +83.8 ps
hold WNS, every mode           +5.2 ps (FF)  -9.1 ps (SS)  +8.6 ps (FF)
``VDD_SW`` drop                2.18%         1.20%         1.20%
``VDD_AO`` drop                0.31%         0.28%         0.28%
workload power                 45.38 mW      45.39 mW      45.39 mW
wire length                    218,585 um    n/a           218,894 um
DRC, judged markers            0             n/a           0
=============================  ============  ============  ============

The DRC deck's markers in rules that stock blocks break too, which sign-off
does not judge, rose from 34,272 to 71,969. Almost all of the rise is in
V7.M8.AUX.2 (13,808 to 46,962), about as much as the number of M7 to M8 via
cuts grew (twice the M7 straps, and more and wider M8 straps). We did not map
the markers to the cuts one by one. The deck ran on 47 of the die's 234
windows of 10 um.

Not checked
-----------

* The drop rests on the macros' stated power and their typical-only views, so
  it is an estimate, as in run 18.
* Run 19 ran only the drop, timing, clock and electrical checks, not the whole
  sign-off command.
* We did not try the wider M8 and M9 straps without the M7 change, or the
  other way round, so the share of each in the gain is read from the map and
  not measured.
