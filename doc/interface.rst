Interface of bop_engine
=======================

The engine is seen through five port groups: the candidate stream, the sequence
stream, the register port, the power handshake and the scan ports. This note
gives everything that is visible at them, in enough detail to verify the engine
from its ports alone. The parameter ``LANES`` (candidates priced per position)
is 5, chosen from the first synthesis as the plan's Size section says. The
engine has 7 + ``LANES`` SRAM macros, 12 at that size.

Ports
-----

All ports are synchronous to the clock in the table. Budgets are given in the
plan. Release 1.2 runs ``clk`` at 1 GHz and changes nothing else that is seen
at the ports: every rule below, and every count of cycles, holds for it as
written.

==================  =====  ======  ========  ==========================================
port                dir    width   clock     meaning
==================  =====  ======  ========  ==========================================
``clk``             in     1                 core clock, 800 MHz (1 GHz in release 1.2)
``rst_n``           in     1       clk       core reset, active low
``reg_clk``         in     1                 register clock, 200 MHz, asynchronous to clk
``reg_rst_n``       in     1       reg_clk   engine reset, active low
``cand_valid``      in     1       clk       a candidate record or table beat is offered
``cand_ready``      out    1       clk       the engine takes the offered beat
``cand_data``       in     128     clk       record or table beat
``cand_table``      in     1       clk       the beat is a table beat
``cand_last``       in     1       clk       the record ends a frame
``seq_valid``       out    1       clk       a sequence beat is offered
``seq_ready``       in     1       clk       the sink takes the offered beat
``seq_data``        out    64      clk       sequence beat
``seq_last``        out    1       clk       the beat ends a frame
``reg_req``         in     1       reg_clk   register access request
``reg_we``          in     1       reg_clk   write (1) or read (0)
``reg_addr``        in     8       reg_clk   register word address
``reg_wdata``       in     32      reg_clk   write data
``reg_ack``         out    1       reg_clk   access done, one cycle
``reg_rdata``       out    32      reg_clk   read data, valid with reg_ack
``pwr_req``         in     1       reg_clk   operation requested, switched rail stable
``pwr_ack``         out    1       reg_clk   engine in operation
``pwr_idle``        out    1       reg_clk   engine holds no work
``scan_en``         in     1       clk       scan shift enable
``scan_mode``       in     1       clk       test mode, held for the whole test
``scan_in``         in     10      by chain  scan chain inputs
``scan_out``        out    10      by chain  scan chain outputs
==================  =====  ======  ========  ==========================================

Every output idles at 0, except ``pwr_idle``, which is 1 while the engine holds
no work. ``seq_data`` and ``seq_last`` are 0 while ``seq_valid`` is low, and
``reg_rdata`` is 0 except with the ``reg_ack`` of a read. Every output of the
switched domain passes a clamp on the always-on rail, and the clamped value
equals the idle value.

Streams
-------

Both streams use the usual valid/ready rule. A beat is transferred at a rising
edge of ``clk`` where valid and ready are both high. A source that raises valid
must hold it and the beat unchanged until the transfer. ``cand_ready`` and
``seq_valid`` are driven from registers.

``cand_ready`` is high in a cycle only if ``cand_valid`` was high in the cycle
before and the engine can take a beat. A source that starts after an idle gap
therefore waits one cycle for ready. While ``cand_valid`` stays high the engine
takes one beat per cycle until both segment buffers hold closed segments or a
table beat is held.

Candidate record
~~~~~~~~~~~~~~~~

A beat with ``cand_table`` low is the record of one input byte.

==================  ==============================================
bits                field
==================  ==============================================
7:0                 literal byte
8+24k+6:8+24k       slot k length, 0 for an empty slot (k = 0..4)
8+24k+21:8+24k+7    slot k offset minus one (0..32767)
8+24k+23:8+24k+22   slot k repeat hint, 0 for none, 1 to 3 for repeat offset 1 to 3
==================  ==============================================

Slots ``LANES`` and above are not priced. A slot is also not priced when its
lane is disabled in ``CONFIG``, when its length is 0, or when its length after
truncation (below) is under 3. ``cand_last`` on a record ends the frame after
this byte.

Table beat
~~~~~~~~~~

A beat with ``cand_table`` high writes one entry of the price tables.
``cand_last`` is ignored on a table beat.

========  ================================================================
bits      field
========  ================================================================
1:0       table: 0 literal, 1 length code, 2 offset code, 3 repeat
2         done: the load is complete after this entry
15:8      index: literal byte 0..255, length code 0..18, offset code 0..15,
          repeat 1..3
31:16     price; literal prices use all 16 bits, code prices bits 27:16
========  ================================================================

An entry whose index is out of range (length code over 18, offset code over
15, repeat index 0 or over 3) is not written, but its done bit still counts.
From release 1.1 such an entry also sets ``ERROR.bad_index``. All other bits
are ignored.

The tables are unloaded after a core reset and when memory BIST starts. They
become loaded when a table beat with done set has been written. An entry keeps
its value until it is written again, except that a core reset sets the code
prices to 0, and a core reset or BIST leaves the literal prices undefined: the
first load after either must write every literal price that the following
records use. A record that arrives while the tables are unloaded is taken and
discarded, and sets ``ERROR.no_tables``. Nothing is emitted for it, and a
``cand_last`` on it is lost with it.

Segments
~~~~~~~~

Records are collected into segments of at most 512 positions. A segment is
closed by its 512th record, by a record with ``cand_last``, by a table beat
that arrives while the segment holds at least one record, and by a power-off
request (see Power handshake). Positions are numbered from 0 in each segment.
Only a segment closed by ``cand_last`` ends a frame.

From release 1.4 a segment closed by a table beat sets ``ERROR.table_cut``: a
load in mid-frame cuts the frame's parse at that point and prices the rest of
the frame with the new tables, which is a fault of the driver. A table beat
that follows a segment's 512th record, or a record with ``cand_last``, finds the
segment already closed and empty, cuts nothing and is not reported, even where
the frame goes on after it.

A table beat never enters a segment. Once taken, it is held and
``cand_ready`` stays low until every earlier segment has been priced (its
backward walk is finished), and the entry has been written. Beats of one load
that follow each other are written one per cycle after the first.

Pricing
~~~~~~~

For a segment of ``n`` records and a record at position ``i``, the length of
slot k is truncated to ``Lt = min(L, n - i)``. Prices are in units of 1/16
bit, and every extra bit costs 16.

Length code of ``Lt`` (3 to 127), with ``m = Lt - 3``:

==========  ========  ==========
m           code      extra bits
==========  ========  ==========
0..15       m         0
16..31      16        4
32..63      17        5
64..124     18        6
==========  ========  ==========

Offset code of ``d = offset minus one + 1`` (1 to 32768) is ``c = floor(log2 d)``
with ``c`` extra bits.

* literal price: ``LIT[byte]``
* match price, repeat hint 0: ``LEN[code(Lt)] + 16 * extra(Lt) + OFF[c] + 16 * c``
* match price, repeat hint h > 0: ``LEN[code(Lt)] + 16 * extra(Lt) + REP[h]``

The match price is at most 8,526, and fits in 14 bits. Literal prices reach
65,535, so a run of 257 or more expensive literals reaches the saturation
limit of the costs.

Costs are 24 bits. Every addition saturates at 2^24 - 1. The cost past the
segment end is ``cost[n] = 0``, and for ``i = n - 1`` down to 0:

* ``lit = sat(LIT[byte(i)] + cost[i+1])``
* ``match_k = sat(price_k(i) + cost[i + Lt_k])`` for each priced slot k
* ``cost[i]`` is the smallest of ``lit`` and every ``match_k``

Ties go to the literal, then to the lowest slot number. The choice at position
``i`` is the literal or the winning slot with its truncated length.

Sequence beats
~~~~~~~~~~~~~~

The engine follows the choices from position 0: a literal moves one position on,
a match moves ``Lt`` positions on, until position ``n``. Literals between matches
form runs. Every run is sent as literal beats of seven bytes, with the rest in a
last beat of one to six bytes, before the match that ends the run. Runs never
cross a segment end.

Literal beat:

=========  ==============================================
bits       field
=========  ==============================================
63         0
58:56      count, 1 to 7
8j+7:8j    literal j of the beat, j = 0..6, first literal in bits 7:0;
           unused bytes are 0
=========  ==============================================

Match beat:

=========  ==============================================
bits       field
=========  ==============================================
63         1
6:0        truncated length, 3 to 127
21:7       offset minus one, as in the record
23:22      repeat hint, as in the record
=========  ==============================================

All other bits are 0. ``seq_last`` is high on the last beat of a segment closed
by ``cand_last``, and low on every other beat. Segments are sent in the order
in which they were closed.

Throughput
~~~~~~~~~~

With the tables loaded, every priced slot valid and ``seq_ready`` high, the
engine takes 512-record segments at one segment per 540 ``clk`` cycles or
better. The sustained-workload test measures the interval between the last
beats of consecutive segments as ``segment_cycles``. A table load costs the
drain of the parser plus one cycle per entry. The test measures the cycles
from the first table beat offered after a segment to the last beat taken as
``table_load_cycles``.

Register port
-------------

An access starts at a rising edge of ``reg_clk`` where ``reg_req`` is high and
``reg_ack`` is low. The host holds ``reg_we``, ``reg_addr`` and ``reg_wdata``
from the cycle in which it raises ``reg_req`` until it sees ``reg_ack``.
``reg_ack`` is high for exactly one cycle, the cycle that follows the start
edge (for a ``CONFIG`` write that has to wait, see Registers), with
``reg_rdata`` valid for a read and 0 for a write. A read returns the register
as it was at the start edge. The engine ignores ``reg_req`` in the cycle in
which ``reg_ack`` is high, so the host may keep ``reg_req`` high for a
following access, presenting it in the cycle after ``reg_ack``. Accesses are
done in order, one at a time.

A read of an unlisted address returns 0. A write to an unlisted or read-only
address is acknowledged and has no effect. While ``reg_rst_n`` acts, no access
starts and ``reg_ack`` is low.

Registers
~~~~~~~~~

========  ===========  ======  ===========================================
address   name         access  fields
========  ===========  ======  ===========================================
0x00      ID           RO      31:16 0xB0E0, 15:8 LANES, 7:0 revision:
                               0x01, 0x02 from release 1.4
0x01      CONFIG       RW      LANES-1:0 lane_enable, reset all ones;
                               higher bits read 0
0x02      STATUS       RO      0 core_on, 1 idle, 2 tables_loaded,
                               3 bist_running, 4 config_pending
0x03      ERROR        RW1C    0 no_tables, 1 bist_refused,
                               2 bist_aborted, 3 frame_cut,
                               4 bad_index (from release 1.1),
                               5 table_cut (from release 1.4)
0x04      BIST_CTRL    WO      0 start (write 1); reads 0
0x05      BIST_RESULT  RO      3:0 code, 22+LANES:16 fail mask
========  ===========  ======  ===========================================

Only ``reg_rst_n`` resets the registers. ``rst_n`` alone leaves them as they
are, apart from the status that the core reports.

``STATUS.core_on`` is high while ``pwr_ack`` is high and the core is out of
reset. ``idle``, ``tables_loaded`` and ``bist_running`` are copies of the
core's state, which follow it within 16 ``reg_clk`` cycles. While ``core_on``
is low, ``idle`` reads 1 and the other two read 0.

``CONFIG`` is quasi-static. A write sets ``config_pending`` until the new value
has reached the core, within 12 ``reg_clk`` cycles. Every segment whose parse
starts after ``config_pending`` has fallen uses the new value, and a segment
whose parse starts before the write uses the old one. A segment whose parse
starts in between may use either. A ``CONFIG`` write that starts while
``config_pending`` is high waits: it is taken at the first edge at which
``config_pending`` is low, and acknowledged in the cycle after that edge.

``ERROR`` bits are sticky. Writing 1 to a bit clears it; where a new event and
the clearing write meet in one cycle, the bit stays set. Seen at the port, a
clearing write clears every event more than 16 ``reg_clk`` cycles before its
``reg_ack``. An event after that point may be cleared or may leave the bit set,
and an event after ``reg_ack`` sets the bit again.

``frame_cut`` is set when a power-off request closes a segment that holds
records without ``cand_last``. ``bad_index`` (from release 1.1) is set when the
engine takes a table beat whose index is out of range (see Table beat). It is
raised at the beat's transfer, not when the entry would be written, which can
wait for earlier segments. ``no_tables``, ``frame_cut`` and ``bad_index`` reach
``ERROR`` within 16 ``reg_clk`` cycles of the event (for ``no_tables`` and
``bad_index``, the transfer of the beat).

``table_cut`` (from release 1.4) is set when a table beat closes a segment that
holds records (see Segments). Its event is the close, one ``clk`` cycle after the
beat's transfer. Of table beats with no record between them, only the first
can close a segment, since the segment is empty after it. A segment that a
power-off request closes sets ``frame_cut`` and not ``table_cut``, also where a
table beat is taken at the edge of that close. It follows ``frame_cut`` and ``bad_index`` in every
rule of this section: sticky, cleared by writing 1, in ``ERROR`` within 16
``reg_clk`` cycles of the event, kept through a power-down, cleared by
``reg_rst_n`` and set by no core reset.

The revision in ``ID`` bits 7:0 tells releases apart: 0x01 up to release 1.3,
0x02 from release 1.4.

An event more than 16 ``reg_clk`` cycles before ``rst_n`` falls is in
``ERROR``. A later event may reach ``ERROR`` or be lost with the rest of the
core's work. Apart from ``bist_aborted`` (see Memory BIST), a core reset sets no
``ERROR`` bit. ``reg_rst_n`` clears ``ERROR`` and drops every event.

From release 1.1 a power-down loses no event. When ``pwr_ack`` falls,
``ERROR`` holds ``no_tables`` and ``bad_index`` for every beat taken before it,
and ``frame_cut`` if the drain closed a segment without ``cand_last``. From
release 1.4 it also holds ``table_cut`` for every segment closed by a table beat
before it. A
``BIST_CTRL.start`` written during a power-down ends as code 0xC with
``bist_refused``; or, where the core was already in reset when the start
reached it, as 0x3 with ``bist_aborted``; or, where ``STATUS.core_on`` is
already low (``rst_n`` holds the core in reset), it is refused at once with the
code unchanged and ``bist_refused`` set.

Memory BIST
~~~~~~~~~~~

Writing 1 to ``BIST_CTRL.start`` asks for a march test of every macro.

======  ==================================================
code    meaning of ``BIST_RESULT.code``
======  ==================================================
0x0     never run since ``reg_rst_n``
0x1     running, or the start is being decided
0xA     pass
0x5     fail; the fail mask names each failing macro
0x3     aborted by a core reset or power-off
0xC     refused
======  ==================================================

The register shell refuses a start at once while ``STATUS.core_on`` is low or
the code is 0x1. Otherwise it sets the code to 0x1, clears the fail mask, and
passes the start to the core. The core decides in its own clock domain, at a
``clk`` edge 4 to 6 cycles after the start edge of the write: ``cand_ready`` is
low from the edge before, and the core accepts the start only if it then holds
no record, segment, table beat or sequence beat, a beat taken at the edge
before included. A start that the core refuses sets the code to 0xC. A start
that the shell refuses at once leaves the code as it was. Both refusals set
``ERROR.bist_refused``. ``BIST_RESULT`` follows the core within 16 ``reg_clk``
cycles, as the ``STATUS`` copies do.

An accepted start clears the tables' loaded state, so the tables must be loaded
again before records. ``cand_ready`` stays low until BIST ends. The march runs
on all macros at once and ends within 4,000 ``clk`` cycles. A core reset or a
power-off during the test aborts it: the code becomes 0x3 and
``ERROR.bist_aborted`` is set. A result whose transfer to the shell overlapped
a core reset or isolation is discarded.

Fail mask bits, by macro: 0 and 1 segment buffer A (positions 0 to 255 and
256 to 511), 2 and 3 segment buffer B, 4 literal prices, 5 and 6 trace stores
A and B, 7 to 7+LANES-1 the cost window of lanes 0 to LANES-1. The mask
therefore fills bits 16 to 22+LANES of ``BIST_RESULT``.

Power handshake
---------------

``pwr_req`` is a level driven by the power controller. High means that the
switched rail is on and stable and that the engine should operate. Low asks the
engine to stop and allows the rail to be switched off once ``pwr_ack`` is low.

Power-up, from ``pwr_ack`` low:

1. The controller switches the rail on and waits until it is stable, then
   raises ``pwr_req``.
2. The engine holds the core reset for at least 32 ``clk`` cycles with the
   clamps on, releases it, and waits 8 more ``clk`` cycles.
3. ``pwr_ack`` rises, and the clamps are released at a ``clk`` edge within
   4 ``clk`` cycles after it. ``cand_ready`` and ``seq_valid`` stay low until
   then.

Power-down, from ``pwr_ack`` high:

1. The source is stopped first: it must offer no beat from the fall of
   ``pwr_req`` until ``pwr_ack`` has risen again. The controller then lowers
   ``pwr_req``.
2. ``cand_ready`` falls within 3 ``reg_clk`` cycles of the fall of ``pwr_req``
   and stays low. Beats taken before then are handled as usual, and the
   power-off closes the segment that they leave open, if it holds records
   (setting ``ERROR.frame_cut`` if it has no ``cand_last``). Every closed
   segment is parsed and its beats are sent. Memory BIST is aborted.
3. Once the core holds no record, segment, table beat or sequence beat, and
   (from release 1.1) every event has reached ``ERROR`` (see Registers), the
   clamps are set at a ``clk`` edge and the core reset is asserted.
4. ``pwr_ack`` falls. The controller may now switch the rail off.

While ``seq_ready`` stays low, step 3 waits. A rise of ``pwr_req`` during a
power-down does not stop it: the power-up starts once ``pwr_ack`` has fallen.
A fall of ``pwr_req`` during a power-up before ``pwr_ack`` has risen ends the
power-up with the clamps and the core reset kept on. An ``rst_n`` pulse during
a power-up restarts the 32-cycle reset count, and during a power-down the
drain completes after ``rst_n`` has ended. An ``rst_n`` that falls within 3
``reg_clk`` cycles before ``pwr_ack`` rises, or within 4 before it falls, may
let that change happen while it is low. After such a power-up the core counts
a new reset, and the clamps lift 43 ``clk`` cycles after ``rst_n`` rises.
While ``pwr_req`` is low with ``pwr_ack`` low, the clamps and the core reset
stay on whatever the resets do.

``pwr_idle`` is high while the core holds no record, segment, table beat or
sequence beat and no BIST runs, and while the core is off. It follows the core
within 16 ``reg_clk`` cycles, as the ``STATUS`` copies do.

``clk`` must run through every power-up and power-down, and through every
reset. It may start later than ``reg_clk``, and the handshake then waits.

Resets
------

Both resets are synchronized inside the engine, and both act at the clock edge.
``rst_n`` acts within 4 ``clk`` cycles and ``reg_rst_n`` within 3 ``reg_clk``
cycles of the pin's fall, and each ends within as many cycles of its rise. A
beat or access taken in between may be dropped.

``reg_rst_n`` low resets the whole engine: registers, power state (clamps on,
core in reset, ``pwr_ack`` low), and the core. It must stay low for at least 8
``reg_clk`` cycles and 32 ``clk`` cycles, with both clocks running. After its
release the engine powers up if ``pwr_req`` is high.

``rst_n`` low resets the core alone: every record, segment, table beat,
sequence beat and BIST run is dropped, the tables become unloaded, and
``cand_ready`` and ``seq_valid`` fall. The registers, ``pwr_ack`` and the clamps
are unchanged. It must stay low for at least 32 ``clk`` cycles, which covers
the synchronizer, the clock gates, the deepest pipeline and the return to idle
of every handshake between the core and the register shell. A reset withdraws
an offered sequence beat even while ``seq_ready`` is low.

No port takes a transfer while the logic behind it is in reset. A request
that is present in the first cycle after a reset ends is served as usual once
the port is ready.

Scan
----

``scan_mode`` high holds every clock gate open, selects the synchronized
resets from their inputs directly, and keeps the clamps open. ``scan_en`` high
shifts. In shift mode both clocks run at 100 MHz. Chains 0 to 7 are in the
switched domain on ``clk``, chain 8 is always-on on ``reg_clk`` and chain 9 is
always-on on ``clk``. No chain holds a synchronizer. Scan runs with the rail
on.
