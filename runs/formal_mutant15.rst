Proof of mutant draw 15
=======================

Draw 15 of the mutant check inverts the second stage of ``u_core.u_ctrl.u_toggle_sync``,
the synchronizer of ``bist_start_toggle`` in ``bop_core_ctl``. The stage's only reader is
the BIST request edge detector, which compares it with ``toggle_seen``, and every cycle of
a core reset loads ``toggle_seen`` from the same stage. After a reset both sides of the
comparison carry the inversion, so no output of ``bop_core_ctl`` changes. We prove this
with SBY on a miter, and ``make formal`` repeats the proof with two runs that must fail.
The target is not one of the CI steps.

Miter
-----

The mutant copy is written at run time from the committed RTL into
``build/formal/mutant_toggle_sync``. The generator renames ``bop_sync`` and
``bop_core_ctl`` in the copy, inverts the stage in the synchronizer that only
``u_toggle_sync`` instantiates, and stops with an error if the line to change or the
instance is not found exactly once. We take the inversion to act at the flop's output, so
every reader of the stage sees the inverted value (``assign q = ~stage2;``).

The miter ``toggle_sync_miter`` holds ``bop_core_ctl`` and the mutant copy at ``LANES`` = 5
and drives both from the same inputs. In every cycle it asserts that the four outputs
are equal:

================  =====  ==========================================
output            width  reset
================  =====  ==========================================
``stat_req``      1      0
``stat_data``     32     none, loaded while the handshake is idle
``lane_enable``   5      all ones
``bist_request``  1      0
================  =====  ==========================================

What the proof assumes:

* One clock drives both copies. ``bist_start_toggle``, ``cfg_stable`` and ``stat_ack``
  come from the register clock domain, and in the miter they are free inputs sampled at
  that clock, which is the usual abstraction of a crossing. Both copies see the same
  settled value in the same cycle, so metastability is not modelled.
* Every input, ``rst`` included, is free in every cycle, apart from the reset below.
* Every register (17 in each copy, the six synchronizer stages and ``stat_data``
  included) starts at any value, but the same value in both copies. The mutant changes
  logic and not the state at power-up.
* ``rst`` is high in the first cycle and free afterwards.

The interface requires ``rst_n`` low for at least 32 ``clk`` cycles (Interface of
bop_engine, section Resets), and ``core_rst`` follows it into ``u_ctrl``. A single cycle
is the weakest form of that rule, so the proof covers any longer reset and any later one.

Runs
----

Every run uses abc pdr with a time-out of 600 s, on Yosys 0.69 and SBY 0.68.

==========  ===============  ==================  ========  ================================  ======
task        mutant           ``rst`` high        expected  result                            time
==========  ===============  ==================  ========  ================================  ======
proof       stage2 inverted  first cycle         PASS      PASS, proved by abc pdr           1.3 s
no_reset    stage2 inverted  never assumed       FAIL      FAIL, ``bist_request`` at step 1  2.0 s
stage1      stage1 inverted  first cycle         FAIL      FAIL, ``bist_request`` at step 2  1.9 s
==========  ===============  ==================  ========  ================================  ======

Times are the wall time of each ``sby`` call. The whole target takes 6.4 s. It runs::

    make formal

which comes down to::

    python3 formal/mutant_toggle_sync/make_mutant.py --stage stage2 --out build/formal/mutant_toggle_sync/stage2.sv
    python3 formal/mutant_toggle_sync/make_mutant.py --stage stage1 --out build/formal/mutant_toggle_sync/stage1.sv
    sby -f -j 1 -d build/formal/mutant_toggle_sync/proof formal/mutant_toggle_sync/toggle_sync.sby proof
    sby -f -j 1 -d build/formal/mutant_toggle_sync/no_reset formal/mutant_toggle_sync/toggle_sync.sby no_reset
    sby -f -j 1 -d build/formal/mutant_toggle_sync/stage1 formal/mutant_toggle_sync/toggle_sync.sby stage1

The target passes only if the proof returns 0 with ``PASS`` in its status file, and each
of the other two returns 2 with ``FAIL`` in its status file and a counterexample trace.
An undecided result, a time-out or an error fails the target.

From ``build/formal/mutant_toggle_sync``::

    proof.log:      summary: engine_0 (abc pdr) returned PASS
                    DONE (PASS, rc=0)
    proof/engine_0/logfile.txt:
                    Property proved.  Time =     0.34 sec
    no_reset.log:   summary: engine_0 (abc pdr) returned FAIL
                    summary:   failed assertion toggle_sync_miter._witness_.check_262 at miter.sv:122.9-122.59 step 1
                    DONE (FAIL, rc=2)
    stage1.log:     summary: engine_0 (abc pdr) returned FAIL
                    summary:   failed assertion toggle_sync_miter._witness_.check_265 at miter.sv:122.9-122.59 step 2
                    DONE (FAIL, rc=2)

Line 122 of the miter is the ``bist_request`` assertion. In the ``no_reset`` trace ``rst``
stays low, both copies start with ``toggle_seen`` at 0, and the synchronized toggle is 1
in the design and 0 in the mutant. The design raises ``bist_request`` at step 1 and the
mutant does not. In the ``stage1`` trace the reset in the first cycle loads
``toggle_seen`` with 0 in both copies. The inverted first stage reaches the mutant's
synchronizer output one cycle later, after the reset has ended, and the mutant raises
``bist_request`` at step 2.

Failing on bad input
--------------------

Each of these changes, made on a scratch copy, made ``make formal`` fail:

======================================================  ==========================================
change                                                  outcome
======================================================  ==========================================
proof run on the stage1 copy                            proof FAIL at step 2, target fails
``no_reset`` given the reset in the first cycle         ``no_reset`` PASS, target fails
line ``assign q = stage2;`` altered in the RTL          generator stops, found 0
``sby`` not on the path                                 command not found, target fails
engine ``smtbmc z3`` at depth 1 (induction too short)   proof UNKNOWN (rc 4), target fails
same engine on ``no_reset`` only                        ``no_reset`` UNKNOWN, target fails
``yosys-abc`` replaced by a sleep, time-out of 3 s      proof TIMEOUT (rc 8), target fails
======================================================  ==========================================

Not checked
-----------

* The stage1 run fails only through a core reset of one cycle, which the interface never
  gives. With ``-G RESET_CYCLES=2``, ``3`` or ``32`` in its ``read_slang`` line, run by
  hand, the stage1 copy is also proved equal. The run shows that the miter can fail, not
  that a stage1 draw would be caught.
* If the mutant check inverts the stage at its input instead of its output, its copy is
  the same as the stage1 copy, which is equal for any reset of two cycles or more and so
  under the interface's rule, but not for the single cycle that the proof assumes.
* The proof depends on the same start in both copies. With independent starts the
  outputs differ in the first cycle, before the reset acts (tried by hand, FAIL at
  step 0), and ``stat_data``, which has no reset, keeps a different value for as long as
  ``stat_ack`` stays high.
* Only ``bop_core_ctl`` is in the miter. The rest of the engine reads only its outputs,
  so equal outputs give an equal engine, but that step is argued and not proved.
* Only ``LANES`` = 5 was run.
