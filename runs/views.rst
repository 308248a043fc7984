Hand-off views against the routed layout
========================================

The chip team times and routes ``bop_engine`` from its hand-off views: one Liberty view for
each of SS, TT and FF, and an abstract LEF. ``flow/views.tcl`` writes them from the routed
database, one corner a session, from a copy of the SDC without the driving cells.
``scripts/check_views.py`` checks them against the layout that they were written from,
and the ``check-views`` target runs it after ``make views``. It was first run on the layout
of run 18 with views of the ``func`` mode alone. The release run (run 22) writes views of
both modes and checks them all, and its figures are given below. It fails on a slack difference over the tolerance, a port without
an arc, a pin or outline that differs, a routing layer without obstruction, and a session or
report that is missing or cannot be read.

Timing views
------------

For each corner the check runs two sessions of the router's timer
(``scripts/view_timing.tcl``), each with that corner's libraries alone:

* Flat: the routed database with that corner's SPEF from the views, the SDC in ``func``
  mode and propagated clocks.
* View: a generated top with one instance of ``bop_engine`` read from that corner's
  Liberty view and the abstract, every port wired straight through, and the same SDC
  applied to the top's ports.

Each side reports the worst setup and hold slack of every port bit, over all its path
groups, and the check compares them bit by bit.

Both sides read the committed SDC with its driving cells. The views were written without
them so that the clock port's driver is not counted into every arc. The top then adds its
own driver once, on its side of the pin, which is what the SDC's driving cells do here.
Timed this way the comparison covers the views' slew tables and pin capacitances under the
drive that sign-off assumes. Without the driving cells both sides agree within 0.7 ps,
because the inputs then switch in zero time, the condition at which the views were
characterized. That comparison hides the part of the error that the chip will see (layout
of run 18, ``func`` mode):

==================================  ==================  ==================
largest difference, view less flat  no driving cells    driving cells
==================================  ==================  ==================
setup, any port and corner          -0.6 ps             -3.0 ps (cand_last, FF)
hold, any port and corner           -0.7 ps             +2.6 ps (cand_last, FF)
==================================  ==================  ==================

Two things differ between the sides by construction, and the check takes both out:

* The port budgets count from the mean clock arrival at the registers
  (``at_mean_arrival``), which sets a reference register. The top has no register, so
  there they count from the clock port. The check reads the reference register's early
  and late arrival from the flat session (for SS, 355.0 and 412.3 ps for ``clk``) and
  moves the top's port delays by them, so that both sides time the same budgets. It then
  reads the top's delays back and fails if one differs.
* Clock reconvergence credit is off on both sides. In flat timing a port path shares
  clock buffers only with the reference register, and that credit (up to 33 ps at SS on
  ``scan_out``) is one that the top never gets through the view.

``rst_n`` and ``reg_rst_n`` are bounded by ``set_max_delay -ignore_clock_latency``. A
Liberty arc holds the capture clock's insertion delay, which that bound leaves out, so no
view can carry it. The check reports the bound on both sides without judging it, and then
times both ports as ordinary paths on both sides, which is compared.

Tolerance
---------

The tolerance is 5 ps on every port, check and corner. The top will see the view's slack at
each port, off from flat timing by the difference in the table above. The thinnest port hold
slack at FF is 7.0 ps in flat timing on the release layout (``cand_data[92]``; 5.6 ps on
``scan_in[1]`` on the layout of run 18), so with every difference under
5 ps the top, timing the block's own budgets through the views, sees every port meet hold as
flat timing does. 5 ps is also half of the
10 ps that hold repair leaves on every path in the flow. A view written with the driving
cells would count the clock port's driver into its arcs, which takes 5.7 to 6.9 ps at SS
here, so it would fall outside the tolerance. We did not write such a view to try it. The
tolerance must be checked again against the thinnest port hold slack of the release
layout.

Results
-------

In run 22 all 1,818 port lines (303 ports at three corners in two modes) are within the
tolerance, and the check passed in about 50 s on 8 threads. The 27 bits ``reg_wdata[31:5]``
have no path on either side, since no register reads them. ``scan_en`` and ``scan_mode``
are held at 0 in ``func`` and have no arc and no path either, and ``scan_mode`` is held at 1
in ``shift``.

=====  ======  ============  ==========================  ==========================  ==========================
mode   corner  ports timed   largest setup difference    largest hold difference     thinnest hold, flat / view
=====  ======  ============  ==========================  ==========================  ==========================
func   SS      272           -2.8 ps, ``cand_last``      +2.3 ps, ``cand_last``      23.9 / 23.3 ps
func   TT      272           -3.2 ps, ``cand_last``      +2.7 ps, ``cand_last``      14.0 / 13.4 ps
func   FF      272           -2.9 ps, ``cand_last``      +2.5 ps, ``cand_last``      7.0 / 6.5 ps
shift  SS      273           -2.8 ps, ``cand_last``      +2.3 ps, ``cand_last``      23.9 / 23.3 ps
shift  TT      273           -3.2 ps, ``cand_last``      +2.7 ps, ``cand_last``      14.0 / 13.4 ps
shift  FF      273           -2.9 ps, ``cand_last``      +2.5 ps, ``cand_last``      7.0 / 6.5 ps
=====  ======  ============  ==========================  ==========================  ==========================

Every other difference is within 1.5 ps. The outputs read about 1 ps less setup slack
through the view at SS, the safe side. Some lines of the report (slack in ps)::

    mode  corner port             dir    setup flat     view    diff  hold flat     view    diff  result
    func  SS     cand_data[92]    input       515.3    515.8    +0.5       23.9     23.3    -0.6  ok
    func  SS     seq_valid        output      294.4    293.1    -1.3      172.8    172.9    +0.1  ok
    func  TT     seq_ready        input       317.8    318.1    +0.3       32.5     32.1    -0.4  ok
    func  TT     reg_ack          output     2203.1   2202.5    -0.7       93.8     94.1    +0.3  ok
    func  FF     cand_last        input       493.8    490.8    -2.9       35.8     38.3    +2.5  ok
    func  FF     cand_data[92]    input       605.6    605.9    +0.3        7.0      6.5    -0.4  ok
    shift SS     scan_en          input      6929.4   6929.6    +0.2       27.5     27.2    -0.3  ok  (setup bound flat 1685.3 view 1781.3 not judged)
    shift SS     scan_out[0]      output     7151.7   7150.4    -1.2      152.5    152.6    +0.1  ok
    PASS views: 1818 port lines over func shift SS TT FF, largest difference -3.2 ps (cand_last shift TT), tolerance 5 ps, 0 failures, 47 s (29 s in timing sessions)

``cand_last`` has the largest difference because its pin is joined to its first buffer by
a wire of 12.9 fF. The view holds that wire as a lumped pin capacitance, so the top's
driver sees the whole 12.9 fF, where flat timing sees part of it shielded by the wire's
resistance and adds the wire delay to the buffer. The view is 3.0 ps pessimistic for setup
and 2.6 ps optimistic for hold. Every other input loads its driver with 3.3 fF or less. The
difference cannot be closed in the view. It would shrink with the first buffer of
``cand_last`` placed next to its pin, which is a change to the layout.

Both sides apply the SDC's 5% derates, and the views depend on that. Their clock-to-output
arcs hold no derate and take the top's: ``seq_data[5]`` reads 709.9 ps through the SS view
with the SDC's derates and 676.1 ps without them. A cell delay derate at the top leaves
their setup and hold arcs as they are (172.0 and 285.0 ps on ``cand_data[5]`` at SS either
way), and these still agree with flat timing, so they hold the block's derates already. The
top must derate the block's cell delays by the specification's 5%, as the block's SDC does,
and add no derate on its checks.

The latency-free bounds, which are not judged:

===========  ======  ==================  ==================  ==================================
port         corner  bound, flat         bound, view         as an ordinary path, flat / view
===========  ======  ==================  ==================  ==================================
rst_n        SS      1197.4 ps           1517.3 ps           1484.9 / 1485.1 ps
rst_n        FF      1226.2 ps           1387.7 ps           1352.2 / 1352.4 ps
reg_rst_n    SS      1187.8 ps           1283.5 ps           4889.0 / 4889.1 ps
reg_rst_n    FF      1219.7 ps           1271.6 ps           4874.2 / 4874.3 ps
===========  ======  ==================  ==================  ==================================

Through the view the bound reads up to 320 ps optimistic on ``rst_n`` at SS. The top must
bound these two resets by its own constraints, or time them flat.

Shift mode
~~~~~~~~~~

The first views were of the ``func`` mode alone. Checked against flat timing in ``shift``
mode on the layout of run 18, they failed with 242 findings over the three corners:

=============================  ==================================================
ports                          difference, view less flat
=============================  ==================================================
``scan_en``                    no arc in the views, timed in flat timing
``scan_out``                   hold 9 to 106 ps pessimistic
``seq_data``, ``seq_last``     setup 5 to 94 ps, hold 5 to 23 ps pessimistic
``cand_ready``, ``seq_valid``  setup up to 23 ps, hold up to 15 ps pessimistic
``rst_n``, ``reg_rst_n``       setup as ordinary paths 171 to 421 ps optimistic
=============================  ==================================================

``scan_mode`` holds the clock gates open and takes the resets from the pins in that mode,
which moves the clock arrivals and the reset paths that the views were written from. The
flow now writes a view of each mode for each corner (``bop_engine_shift_CORNER.lib``), each
in a session of its own that reads its corner's SPEF, and the check compares both modes.
The shift views agree with flat timing as closely as the functional ones, ``scan_en``
included (hold 27.5 ps flat and 27.2 ps through the view at SS).

Abstract
--------

The abstract has the DEF's die as its outline (SIZE 175.338 BY 126.9, ORIGIN 0 0, against
DIEAREA ( 0 0 ) ( 175338 126900 )), and all 306 pins of the DEF's PINS section with the same
layer, boxes, direction and use. These are 114 pins on M4, 64 on M5, 85 on M6, 40 on M7 and
the three supplies on M9 (29 straps each for ``VDD_AO`` and ``VDD_SW``, 58 for ``VSS``).

The obstructions cover the whole die on M1 to M9 and on the threshold-voltage layers. Every
wire, special wire, via landing and macro footprint of the DEF lies inside them::

    layer  M1      macros 12, signal 81702, supply 3106 shapes; obstruction 100.0% of the die, 0.0 um2 open  ok
    layer  M7      signal 3888, supply 1315 shapes; obstruction 100.0% of the die, 0.0 um2 open  ok
    layer  M8      supply 1170 shapes; obstruction 100.0% of the die, 0.0 um2 open  ok
    layer  M9      supply 770 shapes; obstruction 100.0% of the die, 0.0 um2 open  ok

The abstract leaves nothing open. The top cannot route over the block on any layer, and
reaches the signal pins from outside the die edge and the supplies through the M9 pins.
The cut layers V1 to V8 carry no obstruction, which the check reports without judging,
because both metals of every via are blocked.

Failing run
-----------

We altered a copy of the views in two places: the FF hold table of ``cand_data[92]`` scaled
by 0.95, and the ``cand_data[0]`` pin moved up by 0.048 um. The check then failed with exit
code 1::

    pin  cand_data[0]  M6 (0 40.752 0.069 40.784)  FAIL shapes differ: DEF M6 (0 40.704 0.069 40.736) LEF M6 (0 40.752 0.069 40.784)
    func  FF     cand_data[92]    input       606.3    606.6    +0.3        5.8     14.4    +8.5  FAIL hold off by +8.5 ps
    FAIL views: 909 port lines over func SS TT FF, largest difference +8.5 ps (cand_data[92] func FF), tolerance 5 ps, 2 failures, 27 s (11 s in timing sessions)

A second copy, with the M5 obstruction taken out, the M7 obstruction cut to the lower half,
the ``seq_valid`` pin taken out and the TT view missing, failed on each of those, and on
``seq_valid`` having no path through the view.

Supply views
------------

The chip integrates the block with two supplies, so the views also carry its power intent.
``make views`` runs ``scripts/supply_views.py`` after the timing sessions. It writes the UPF
of the flat final netlist from the RTL's UPF and the routed DEF, and adds the related supply
of every pin to the six Liberty views. The router writes the power and ground netlist
(``write_verilog -include_pwr_gnd``), the abstract's supply pins (``write_abstract_lef``) and
the Liberty ``pg_pin`` groups and ``voltage_map`` (``write_timing_model``) itself. It gives a
signal pin no related supply, which is the part done in Python.

``make check-views`` then runs ``scripts/check_supply_views.py`` after the timing check. It
reads the layout its own way. An instance is always-on when its origin lies in the ``PD_AO``
fence of the DEF's regions, and its ``VDD`` tie in the special nets must agree. A port's
supply comes from the DEF's nets and the pin directions of the cell LEFs. The generator
takes the DEF's group and the netlist instead. The check holds:

* UPF: every instance of the DEF and the netlist in exactly one domain, whose primary supply
  is the instance's ``VDD`` tie. Every clamp cell of ``u_iso`` named in exactly one strategy,
  with its gate, clamp value, sense and enable net as the strategy states, and its enable
  traced back to ``u_iso.u_clamp_and`` through an odd number of inversions for sense low.
  Each strategy's elements are the clamp's switched driver or loads. Every net from ``PD_SW``
  into ``PD_AO`` or to a port meets a named clamp on its A pin. Every port's driver or
  receiver supply matches the layout, and the power states read an input of the clamp enable
  gate. The UPF is evaluated by ``tclsh`` with every UPF command recorded, so a line that Tcl
  cannot evaluate fails the check.
* Power and ground netlist: ``VDD_SW``, ``VDD_AO`` and ``VSS`` as ``inout`` ports, the
  instances and masters of the DEF, every supply pin that a master's LEF declares tied to the
  DEF's net, and the signal connections of the final netlist.
* Liberty: in each view the ``voltage_map`` of the three supplies at the view's nominal
  voltage (``VSS`` at 0 V), the ``pg_pin`` types, and the related power and ground pin of
  every port bit.
* Abstract: the three supply pins with ``DIRECTION INOUT`` and the ``USE`` of the DEF's
  special net, every shape on M9 and inside an M9 wire of its net, every M9 strap of the net
  a pin shape, and every bump feed point of the sign-off configuration on a pin shape of its
  net.

On release 1.0 (run 22 layout, THREADS=4) ``make views`` took 11 minutes, 9.5 of them in the
drop analysis, and ``make check-views`` passed in 74 s, of which the supply check took 21 s.
The build folder held the routed layout without the earlier stages, so both targets were run
with ``-o build/final/bop_engine.gds``, which keeps make from rebuilding the layout. Some
lines of the report::

    UPF: 71154 instances in PD_AO (VDD_AO), 252274 in PD_SW (VDD_SW), 0 against the layout
    UPF: 111 clamps named in 13 strategies, 111 clamp cells in the netlist, 110 crossings out of PD_SW
    UPF: 276 port bits with a driver or receiver supply, 0 against the layout
    PG netlist: 323428 instances (12 macros), supply pins tied as in the DEF: VDD_SW 252274, VDD_AO 71154, VSS 323428, 0 otherwise
    Liberty bop_engine_FF.lib: pg pins VDD_SW primary_power, VDD_AO primary_power, VSS primary_ground at 0.77 V; related power VDD_SW 139, VDD_AO 164 of 303 ports, 0 findings
    LEF: VDD_AO INOUT POWER, 29 M9 shapes for 29 straps and 0 other M9 wires of the DEF, 15 bump feed points landed, ok
    LEF: VSS INOUT GROUND, 58 M9 shapes for 58 straps and 29 other M9 wires of the DEF, 53 bump feed points landed, ok
    PASS supply views: 0 failures, 21 s

==================================  ===========  ===========  ===========
figure                              ``VDD_AO``   ``VDD_SW``   ``VSS``
==================================  ===========  ===========  ===========
instances in the rail's domain      71,154       252,274
supply pins tied                    71,154       252,274      323,428
input ports related                 52           139          191
output ports related                112          0            112
M9 pin shapes in the abstract       29           29           58
bump feed points on them            15           33           53
==================================  ===========  ===========  ===========

Of the 52 inputs on ``VDD_AO``, 27 are ``reg_wdata[31:5]``, which reach no cell. They take
the top domain's supply in the Liberty views and get no port attribute in the UPF. The 29
other M9 wires of ``VSS`` are the bridges of 2 by 1 um across the gap between the grids,
which are no pin shapes. The ``seq_data`` clamps hang on four buffered enable nets, so
``iso_seq_data`` became four strategies, and the RTL's 10 clamp strategies became 13.

The layout, view folder and configuration are make variables, so that release 1.1 can be
written from ``build/bad_index/final``. Its layout does not exist yet. To try the variables,
the four layout files of release 1.0 were linked into ``build/param_trial/final`` and both
targets were run with ``VIEW_LAYOUT=build/param_trial/final VIEW_DIR=build/param_trial/views
VIEW_CONFIG=signoff/bop_engine.toml``. The views went to that folder and the reports to
``build/param_trial/view_checks``, and both checks passed with the figures above.

Failing runs
~~~~~~~~~~~~

Each trial links every file of ``build/views`` into its own folder, replaces one file by an
altered copy and runs the check on that folder::

    python3 scripts/check_supply_views.py --layout build/final --views build/view_trials/NAME \
        --platform $FLOW_HOME/platforms/asap7 --config signoff/bop_engine.toml --out build/view_trials/NAME

Every trial exited with code 1:

==========  ======================================================  =============================================================================================================
trial       alteration                                              failing line
==========  ======================================================  =============================================================================================================
upf         ``{\u_core.u_ctrl._115_ }`` taken out of ``PD_SW``      ``FAIL  UPF: u_core.u_ctrl._115_ is in PD_AO (VDD_AO), the layout ties it to VDD_SW``
clamp       the pair of ``u_iso.u_stat_data.g_bit[5]...u_clamp``     ``FAIL  UPF: clamp u_iso.u_stat_data.g_bit[5].g_zero.u_clamp is named in no strategy``
            taken out of ``iso_stat_data``
pg          ``VDD`` of ``u_core.u_ctrl.stat_req$_SDFFE_PP0P_``       ``FAIL  PG netlist: u_core.u_ctrl.stat_req$_SDFFE_PP0P_ (SDFHx1_ASAP7_75t_R) VDD is tied to VDD_AO in the PG netlist, VDD_SW in the DEF``
            retied to ``VDD_AO``
liberty     ``related_power_pin`` of ``cand_data[3]`` in            ``FAIL  Liberty bop_engine_FF.lib: cand_data[3] is related to VDD_AO and VSS, the layout gives VDD_SW and VSS``
            ``bop_engine_FF.lib`` set to ``VDD_AO``
lef         ``PIN VDD_AO`` deleted from the abstract                ``FAIL  LEF: no PIN VDD_AO``
==========  ======================================================  =============================================================================================================

The altered copies were made from ``build/views`` with::

    grep -v -F '    {\u_core.u_ctrl._115_ }' bop_engine.upf
    sed 's/ {{\\u_iso.u_stat_data.g_bit\[5\].g_zero.u_clamp } {[^}]*}}//' bop_engine.upf
    sed '/u_core.u_ctrl.stat_req\$_SDFFE_PP0P_ /,/;/ s/\.VDD(VDD_SW)/.VDD(VDD_AO)/' bop_engine_pg.v
    sed '/pin("cand_data\[3\]")/,/direction/ s/related_power_pin : "VDD_SW"/related_power_pin : "VDD_AO"/' bop_engine_FF.lib
    sed '/^  PIN VDD_AO$/,/^  END VDD_AO$/d' bop_engine.lef

The UPF trial also reported the crossing that the moved cell then receives from ``PD_SW``
without a clamp, and the clamp trial the element that its strategy now names without a
clamp.

Not checked
-----------

* Clock arcs: the views' clock tree latency and pulse width against the layout. The check
  only requires an arc on each clock port.
* Combinational arcs from port to port. The block has none, and neither side reports one.
* The Liberty's bus groups name bus types that the library does not define. The router's
  timer reads them, other Liberty readers may not.
* The SPEF of the views is used as it stands and is not compared with a new extraction.
  Drivers without parasitics fail the check unless their net has no load. 23 drivers
  have none, and all drive nets without load.
* Antenna data, which the abstract does not carry. The abstract's supply pins are held
  against the bump feed points of the sign-off configuration, not against the bump table
  of the integration notes (Bumps).
* The GDS of the hand-off.
* The UPF in a power-aware simulator. It was read by Tcl only, so a tool that does not
  take the escaped instance names or bit-selected ports in braces has not been tried.
* The power and ground netlist in an LVS run of the chip. It holds fill, taps and end caps
  with their supply ties as the DEF has them.
* The views of release 1.1, whose layout does not exist yet. The targets were run with
  another layout and view folder to check the variables (see Supply views).
