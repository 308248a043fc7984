Integration notes for bop_engine
================================

``bop_engine`` is one parser of the compressor and is placed once per
compression engine, eight times on the chip. It is a hard macro with two
supplies, two clocks and two resets. Its core rail ``VDD_SW`` is switched on
the board, while ``VDD_AO`` must stay on whenever the chip is powered. These
notes give what chip integration needs beyond the interface specification,
which defines every port's behaviour.

Ports and sides
---------------

=====================  ======  =====================================================
group                  side    placement
=====================  ======  =====================================================
candidate stream       west    inputs within the lanes band, ``cand_ready`` within
                               the always-on strip's height
sequence stream        east    within the always-on strip's height (south end)
register port          south
power handshake        south
scan                   south
clocks and resets      south   ``clk`` near the middle of the edge
=====================  ======  =====================================================

The exact pin spans and layers are in the plan, section Floorplan. Pins are on
M4 and M6 on the east and west edges and on M5 and M7 on the south edge. The
block uses M1 to M7 for signals and M8 and M9 for its supply straps.

Every output is driven by a cell on ``VDD_AO`` in the south strip, so the
outputs keep defined values while ``VDD_SW`` is off. The inputs of the two
streams go into the switched domain. They can be driven while ``VDD_SW`` is
off, but the engine ignores them.

Clocks
------

===========  ==========  ====================================================
clock        func        relation
===========  ==========  ====================================================
``clk``      800 MHz     none to ``reg_clk``, every crossing is synchronized
``reg_clk``  200 MHz     none to ``clk``
===========  ==========  ====================================================

In the ``shift`` mode both clocks run at 100 MHz. ``clk`` must run through
every power-up, power-down and reset, because the handshake counts in ``clk``
cycles and the synchronous resets need edges. It may start after ``reg_clk``,
and the handshake then waits. ``reg_clk`` must run whenever the register port
or the power handshake is used.

The block's clock pins have no latency target of their own. The chip should
balance ``clk`` at the engine's pin with the match finder and the sequence
sink, because the stream budgets below assume a common edge at the pins.

Resets and their order
----------------------

``reg_rst_n`` resets the whole engine and ``rst_n`` resets the core alone.
Their minimum lengths are in the interface specification, section Resets, and
both must be applied with both clocks running. The order between them is
free. At chip power-on we suggest:

1. Bring up ``VDD_AO``, start ``reg_clk`` and ``clk``, and hold both resets low
   for their minimum lengths.
2. Release ``reg_rst_n`` and ``rst_n``. The engine stays isolated with its core
   in reset, because ``pwr_req`` is still low.
3. Switch ``VDD_SW`` on and raise ``pwr_req`` once the rail is stable.

A reset never lifts isolation on its own. While ``pwr_req`` is low and
``pwr_ack`` is low, the clamps and the core reset stay on whatever the reset
inputs do.

Power handshake
---------------

The power controller drives ``pwr_req`` and owns the regulator's switch for
``VDD_SW``. ``pwr_req`` high means that the rail is on and stable and that
the engine should operate. The sequences are given in the interface
specification, section Power handshake. For the controller they reduce to
two rules:

* switch ``VDD_SW`` on, wait until it is stable, then raise ``pwr_req`` and
  wait for ``pwr_ack`` high before sending work,
* lower ``pwr_req``, wait for ``pwr_ack`` low, and only then switch
  ``VDD_SW`` off.

The power-down waits for every closed segment to be sent, so the sequence sink
must keep taking beats until ``pwr_ack`` falls. A frame cut short by the
power-down is closed, sent and flagged in ``ERROR.frame_cut``. The host can
read ``pwr_idle`` first to power down an engine that holds no work.

Clamp values
------------

While isolation is on (rail off, power-up or power-down in progress, or
``reg_rst_n`` asserted), the block's outputs show these values.

=====================  =========  ===============================================
output                 value      note
=====================  =========  ===============================================
``cand_ready``         0          the match finder holds its record
``seq_valid``          0
``seq_data``           0
``seq_last``           0
``scan_out[7:0]``      0          switched-domain chains
``scan_out[9:8]``      live       always-on chains
``pwr_ack``            0          from the handshake, not a clamp
``pwr_idle``           1          from the handshake, not a clamp
``reg_ack``            live       the register port keeps answering
``reg_rdata``          live
=====================  =========  ===============================================

The clamps are kept AND and OR cells in the always-on strip, listed in the
UPF as the cells that implement each isolation strategy. Internal crossings
from the core to the always-on logic are clamped the same way: ``drained`` to
0, ``core_idle`` to 1, ``stat_req`` and ``stat_data`` to 0. The core's
``cand_valid`` input is also held at 0 under isolation.

Bump assignment
---------------

The block is placed on the chip's 50 um bump array, 4 bumps wide and 3 high,
with the south row of bumps over the always-on strip. ``VSS`` takes alternate
bumps. Positions are bump centres in um from the south-west corner of the
die, for the die of 175.34 by 126.90 um at ``LANES`` = 5.

=========  ==========  ==========  ==========  ==========
row        x = 12.7    x = 62.7    x = 112.7   x = 162.7
=========  ==========  ==========  ==========  ==========
y = 107.4  VSS         VDD_SW      VSS         VDD_SW
y = 57.4   VDD_SW      VSS         VDD_SW      VSS
y = 7.4    VSS         VDD_AO      VSS         VDD_AO
=========  ==========  ==========  ==========  ==========

The two ``VDD_AO`` bumps are the supply bumps nearest the strip, and the one
at x = 162.7 sits over the sequence outputs' drivers. If the chip's grid puts
the block at another offset, the same rule holds: ``VDD_AO`` on the two supply
bumps nearest the strip and ``VDD_SW`` on the rest.

Timing at the ports
-------------------

The block is closed against the external delays in the plan, section Timing.
For the chip this leaves the following windows, measured at the block's pins
from the ``clk`` or ``reg_clk`` edge.

=======================  =============================================  =============================================
group                    chip drives inputs                             chip samples outputs
=======================  =============================================  =============================================
candidate stream         stable by 500 ps after the edge                valid 690 ps after the edge, 560 ps left
sequence stream          stable by 500 ps after the edge                valid 690 ps after the edge, 560 ps left
register port            stable by 2.5 ns after the ``reg_clk`` edge    valid 2.5 ns after the edge, 2.5 ns left
power handshake          stable by 2.5 ns after the ``reg_clk`` edge    valid 2.5 ns after the edge, 2.5 ns left
=======================  =============================================  =============================================

The handshake inputs are synchronized inside the block, so their timing
matters only for the signoff of each path, not for function. Hold is checked
with 10 ps of uncertainty at FF on every port.

Hand-off views
--------------

=========  =============================================================
view       contents
=========  =============================================================
GDS        the routed block, with the macros merged
LEF        abstract with pins, obstructions and the M8 and M9 straps of
           ``VDD_AO``, ``VDD_SW`` and ``VSS``
Liberty    one per corner (SS, FF, TT), with the stream and register
           port timing (estimates, because the macros have typical-only
           views)
netlist    the final netlist, with the clamps and the stitched scan
           chains
SPEF       one per corner, from the routed block
SDC        one per mode (``func`` and ``shift``)
UPF        both domains, the supply sets, the isolation strategies and
           the power states
IR maps    static drop of ``VDD_SW`` and ``VDD_AO`` at the workload's
           power
=========  =============================================================

Every view is built by ``make`` from a clean checkout with the installed
tools, as the README describes.

Scan chains
-----------

=======  ==========  ========  ======================
chain    domain      clock     length
=======  ==========  ========  ======================
0 to 7   PD_SW       clk       475 or 476 flops
8        PD_AO       reg_clk   104 flops
9        PD_AO       clk       13 flops
=======  ==========  ========  ======================

``scan_mode`` is held high for the whole test and ``scan_en`` high shifts. The
chains shift at 100 MHz on both clocks. Scan runs with ``VDD_SW`` on, and
``scan_mode`` keeps the clamps open. The chains of each domain can be joined
at chip level with other chains of the same clock and supply.
