Merrick-SAU interface
=====================

Merrick-SAU keeps 1,024 running sums of binary64 values and adds updates to them in a fixed order. You
send updates on two lanes, load and drain the sums over a 256-bit stream port, and set the mode and read
counts and errors over AXI4-Lite. This page gives everything that can be seen at the ports and registers,
so that you can drive the unit and check it from the outside. It describes the parts of ECO 1, and `ECO 1`_
gives what a release 1.0 part does differently. `900 MHz grade`_ gives the clocks and port timing of the
faster grade.

Ports
-----

Every port but the resets is synchronous to ``clk``. The AXI4-Lite ports are timed against ``axi_clk``,
the divided clock described under `Clocks and resets`_.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 800 MHz (1.25 ns), or 900 MHz (1.111 ns) in the 900 MHz grade. Scan shift clock at 100 MHz
       in test.
   * - ``rst_n``
     - in
     - 1
     - Core reset, asserted low, asynchronous to ``clk``.
   * - ``axi_rst_n``
     - in
     - 1
     - AXI reset, asserted low, asynchronous to ``clk``.
   * - ``axi_clk_en``
     - in
     - 1
     - AXI clock phase from the tile clock controller, high in every other core cycle.
   * - ``upd0_valid``, ``upd0_ready``
     - in, out
     - 1, 1
     - Lane 0 handshake.
   * - ``upd0_index``
     - in
     - 10
     - Lane 0 word index.
   * - ``upd0_value``
     - in
     - 64
     - Lane 0 addend, binary64.
   * - ``upd1_valid``, ``upd1_ready``, ``upd1_index``, ``upd1_value``
     - in, out, in, in
     - 1, 1, 10, 64
     - Lane 1, the same as lane 0.
   * - ``sp_in_valid``, ``sp_in_ready``
     - in, out
     - 1, 1
     - Load stream handshake.
   * - ``sp_in_data``
     - in
     - 256
     - Load beat: four words.
   * - ``sp_out_valid``, ``sp_out_ready``
     - out, in
     - 1, 1
     - Drain stream handshake.
   * - ``sp_out_data``
     - out
     - 256
     - Drain beat: four words.
   * - ``sp_out_last``
     - out
     - 1
     - Marks the last beat of a drain pass.
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - AXI4-Lite write address.
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - AXI4-Lite write data.
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - AXI4-Lite write response.
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 12
     - AXI4-Lite read address.
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - AXI4-Lite read data.
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - Scan shift enable and test mode. Hold both low in normal operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - Scan chains.

A transfer takes place at a rising edge of ``clk`` at which valid and ready are both high. A source must
not make valid depend on ready, and must hold its data stable while valid is high and ready is low. The
unit follows the same rule on ``sp_out``: a drain beat that is presented is never withdrawn, except by the
core reset. Every ready output comes straight from a register.

Word layout
-----------

Word ``w`` (0 to 1,023) is stored in bank ``w[1:0]``. Load and drain beat ``k`` (0 to 255) carries words
``4k`` to ``4k+3``, with word ``4k+b`` in bits ``64b+63:64b`` of the beat.

Clocks and resets
-----------------

``axi_clk`` runs at half the core rate. It is made inside the unit by gating ``clk`` with ``axi_clk_en``
after one register, so a rising edge of ``axi_clk`` falls on the rising edge of ``clk`` that follows the edge
at which ``axi_clk_en`` was sampled high. With ``axi_clk_en`` high between core edges n and n+1, ``axi_clk``
rises at edge n+2, not at edge n+1. The AXI master and interconnect must be clocked by edge n+2 as well,
because the port budgets of 1.2 ns are referred to it. The tile delivers the phase so that every unit and
the AXI interconnect agree. Drive the AXI inputs from ``axi_clk``
edges and sample the outputs at them. Every AXI output changes only at an ``axi_clk`` edge.

``axi_clk_en`` must toggle for at least two AXI cycles while ``axi_rst_n`` is low, so that the AXI reset
takes effect. Both clocks keep running during either reset. Each reset is taken through a two-register
synchronizer on its own clock and then one distribution register. Count the edges of the domain's clock
(``clk`` for the core, ``axi_clk`` for AXI) from the first edge that samples the pin low as edge 1. The ports
of that domain may still take a transfer at edges 1 to 4, and take none from edge 5 on, when the logic behind
them is in reset. Valid outputs of the domain are low from edge 5 on as well.

The core reset alone does the following:

- every core port stops at once (``upd0_ready``, ``upd1_ready`` and ``sp_in_ready`` low, ``sp_out_valid`` low),
  and no AXI transfer is accepted;
- updates, loads and drain beats in flight are lost, and the counts and error flags return to zero;
- ``CTRL`` returns to its reset value, so the mode is ACCUMULATE, ``CLEAR_ON_DRAIN`` is clear and, in the
  final revision, both format bits are clear. A LOAD or DRAIN pass that was running or finished is not
  started again;
- after the reset ends, every word is written with +0.0 (128 cycles), ``STATUS.INIT_DONE`` is then set, and
  the lanes open.

The AXI reset alone does the following:

- the AXI port accepts no transfer, and ``s_axi_bvalid`` and ``s_axi_rvalid`` are low;
- ``CTRL`` returns to its reset value at AXI edge 4, which is a mode change to ACCUMULATE (see
  `Mode changes`_);
- while the core's own synchronized copy of ``axi_rst_n`` is asserted, the core treats the mode as
  ACCUMULATE, so a ``CTRL`` value that has not yet seen an AXI edge is never acted on;
- counts and error flags are kept, because they belong to the core.

The ready outputs are cleared before the logic behind them takes the reset, so no port accepts a transfer
while the logic behind it is in reset. An AXI write or read accepted at edges 1 to 4 of a core reset takes
effect before the core reset does, so a flag that it sets reads 0 after the reset.

Under the AXI reset alone, a write or read can be accepted at AXI edges 1 to 3 and at none from edge 4 on,
and a write takes effect at the edge at which it is accepted. A reserved-mode write accepted there sets
``ERROR.BAD_MODE`` as usual and the AXI reset keeps the flag, while ``CTRL`` reads 0 after the release.
``s_axi_bvalid`` and ``s_axi_rvalid`` fall at AXI edge 4 whether or not the response has been taken, so you
see the response of such a transfer only if ``s_axi_bready`` or ``s_axi_rready`` is high at an AXI edge up
to and including edge 4.

A request presented in the first cycle after a reset ends is accepted as soon as its port opens. Count the
edges from the first that samples the pin high as edge 1. After the core reset, ``STATUS.INIT_DONE`` is set
at core edge 139, the lanes take their first update at edge 141, and the AXI port takes a request at core
edge 11 or 12, whichever is an AXI edge. After the AXI reset alone, the AXI port takes a request at AXI
edge 5.

Modes
-----

``CTRL.MODE`` selects one of three modes. Only the port of the current mode is open.

.. list-table::
   :header-rows: 1

   * - Mode
     - Value
     - Open port
     - Operation
   * - ACCUMULATE
     - 0
     - Lanes
     - Every accepted update is added to its word.
   * - LOAD
     - 1
     - ``sp_in``
     - 256 beats are accepted. Beat ``k`` overwrites words ``4k`` to ``4k+3``. ``sp_in_ready`` then stays
       low and ``STATUS.LOAD_DONE`` is set.
   * - DRAIN
     - 2
     - ``sp_out``
     - Beats 0 to 255 are sent in order, beat 255 with ``sp_out_last``, and ``STATUS.DRAIN_DONE`` is then set.
       With ``CTRL.CLEAR_ON_DRAIN`` set, every delivered word is written with +0.0 after it is read.

A LOAD or DRAIN pass starts at beat 0 each time the mode is entered. Entering LOAD clears
``STATUS.LOAD_DONE``, and entering DRAIN clears ``STATUS.DRAIN_DONE``. Writing the mode that is already set
changes nothing, so you start a second pass by leaving the mode and entering it again. With the sink always
ready, a full drain takes 256 cycles from the first beat to the last.

DRAIN is entered at the core edge at which ``STATUS.BUSY`` falls, and ``sp_out_valid`` first rises six core
cycles later. The pass takes ``CTRL.CLEAR_ON_DRAIN`` as it stands after that edge: a ``CTRL`` write accepted
at that edge or earlier is seen by the pass, and one accepted at any later edge is not. The value holds for
the whole pass, even if the pass is cut short.

Mode changes
~~~~~~~~~~~~

A mode change closes the old mode's port at once: its ready (or, for DRAIN, the start of new row reads)
stops no later than the first core cycle after the AXI write response (the B handshake). Everything that was accepted is
still carried out: every accepted update is added, and every accepted load beat is written. The new mode's
port opens only when no update or load is in flight. ``STATUS.BUSY`` is high from the write until then.

Leaving DRAIN stops new row reads at once, but every row already read is still delivered, and the last
beat delivered carries ``sp_out_last``. With ``CLEAR_ON_DRAIN`` set, exactly the delivered words are
cleared, and the words of beats that were not delivered keep their sums. The new mode's port opens only
when every read row has been delivered and every clear write is done. A drain interrupted this way sets
``DRAIN_DONE`` only if it had already read row 255, so that all 256 beats are delivered. The AXI reset alone
leaves DRAIN in the same way.

A LOAD pass that is left early has written exactly the beats that were accepted.

Every write that changes ``CTRL.MODE`` ends the current operation, even if a later write sets the old mode
again before the change is complete. The mode that ``CTRL`` holds when the old operation has finished is
then entered, and a LOAD or DRAIN pass starts at beat 0. For example, in DRAIN with rows 0 to 5 read and
the sink stalled, a write of ACCUMULATE followed by a write of DRAIN gives a first pass that ends with
``sp_out_last`` on the beat of row 5, followed by a full pass of 256 beats from beat 0.

A write accepted at the edge at which the old operation finishes comes after it. The mode that ``CTRL``
held before the write is entered and shown in ``PORT_MODE``, and its ``LOAD_DONE`` or ``DRAIN_DONE`` is
cleared, but no port opens. The written mode then follows as a new change.

Updates
-------

Each accepted update adds its value to its word: ``sum = round(sum + value)`` in binary64, or in the final
revision as two binary32 sums when its lane's format bit was set at acceptance (see `Arithmetic`_).
The order of addition is fixed, so results can be checked bit for bit:

- Updates to one word are added in the order in which the lanes accepted them.
- Two updates accepted in the same cycle are added lane 0 first.
- Updates to different words are independent, and their order is free.

The outcomes where requests meet are these:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Both lanes, one word, one cycle
     - Both are accepted (if both lanes are ready) and added lane 0 first.
   * - Both lanes, one bank, different words
     - Both are accepted. A bank takes up to two updates a cycle while it has room, and adds one a cycle.
   * - One lane blocked behind a full bank while the other lane sends the same word
     - The later update on the other lane waits until the earlier one has gone to the bank, so the
       order of acceptance holds.
   * - A word hit again while its previous sum is still in the adder
     - The update waits until the previous sum is ready and then takes it directly from the adder's
       output. The result is the same as if each sum were written and read back.
   * - A hot word (every update to one word)
     - Correct, at one update every five cycles. The lanes deassert ready when the bank's buffer is full.
   * - Uniformly random words, both lanes always valid
     - At least 1.8 updates per cycle sustained (about 2.0 with the six buffer entries of this design).
   * - Lanes on different banks
     - Two updates per cycle (peak).
   * - Both lanes on one bank that has one free place, different words
     - The lanes take turns (round robin per bank), so each lane gets about half of that bank's
       updates and neither waits for long.

A lane accepts at most one update per cycle. Its ready is low in a cycle that starts with both entries of
its two-entry buffer held.

Loads and drains
----------------

In LOAD, ``sp_in_ready`` is high in every cycle while the pass has beats left, so a source that is always
valid loads 256 beats in 256 cycles. In DRAIN, ``sp_out_valid`` rises within a few cycles of the port
opening, and the unit sends one beat per cycle while ``sp_out_ready`` is high. When the sink stalls, the
unit stops reading rows once five rows are read and not yet delivered, and resumes when one is delivered,
so at most five beats follow a stall or the stop of row reads at a mode change. Backpressure never loses,
repeats or reorders a beat.

Registers
---------

Addresses are byte offsets in a 4 KB window. Bits 1:0 of the address are ignored, so offsets 0x01D to 0x01F reach
DRAIN_COUNT.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - see fields
     - [31:16] 0x5341, [15:8] revision field, [7:0] buffer entries per bank
   * - 0x004
     - CTRL
     - RW
     - 0
     - [1:0] MODE (0 ACCUMULATE, 1 LOAD, 2 DRAIN, 3 reserved), [4] CLEAR_ON_DRAIN, [8] FORMAT0, [9] FORMAT1
   * - 0x008
     - STATUS
     - RO
     - 0
     - [1:0] PORT_MODE (the mode whose port was opened last; it keeps the old mode while BUSY is high), [4] BUSY
       (a mode change is pending; updates in flight in ACCUMULATE do not set it), [5] INIT_DONE, [6] LOAD_DONE,
       [7] DRAIN_DONE
   * - 0x00C
     - ERROR
     - W1C
     - 0
     - [0] INVALID, [1] OVERFLOW, [2] BAD_MODE, [3] BAD_ADDRESS
   * - 0x010
     - UPD0_COUNT
     - RO
     - 0
     - Updates accepted on lane 0
   * - 0x014
     - UPD1_COUNT
     - RO
     - 0
     - Updates accepted on lane 1
   * - 0x018
     - LOAD_COUNT
     - RO
     - 0
     - Load beats accepted
   * - 0x01C
     - DRAIN_COUNT
     - RO
     - 0
     - Drain beats delivered

Unused bits read as zero. FORMAT0 and FORMAT1 select packed dual binary32 for updates on lane 0 and lane 1
in the final revision. In the base revision they read as zero and writes to them are ignored. The counts
wrap at 2^32 and are cleared only by the core reset. A count includes a transfer from the second core cycle
after it on.

The revision field ``ID[15:8]`` holds the ECO level in its high nibble and the revision in its low nibble:

.. list-table::
   :header-rows: 1

   * - ``ID[15:8]``
     - Revision
     - Release
   * - 0x01
     - base
     - 1.0
   * - 0x02
     - final
     - 1.0
   * - 0x11
     - base
     - ECO 1
   * - 0x12
     - final
     - ECO 1

The error flags are set by these events:

.. list-table::
   :header-rows: 1

   * - Flag
     - Set when
   * - INVALID
     - an addition gives NaN from two operands that are not NaN (infinity minus infinity)
   * - OVERFLOW
     - an addition gives infinity from two finite operands
   * - BAD_MODE
     - a reserved-mode write (see `Writes to CTRL`_)
   * - BAD_ADDRESS
     - an access to an offset above 0x01F

INVALID and OVERFLOW from an update are set before ``STATUS.BUSY`` falls for a mode change written after the
update was accepted.

Writing 1 to a flag clears it. If the event that sets a flag happens in the same core cycle as the write
that clears it, the flag stays set.

BAD_MODE and BAD_ADDRESS are set, and a W1C clears its flags, at the next AXI edge after the one at which
the access is accepted. A read of ``ERROR`` accepted at either of these two edges returns the old value,
and a read accepted at any later AXI edge returns the new one.

Writes to CTRL
~~~~~~~~~~~~~~

Byte lane 0 of a ``CTRL`` write carries MODE and CLEAR_ON_DRAIN, and byte lane 1 carries FORMAT0 and
FORMAT1, which only the final revision writes.

A write to ``CTRL`` (offsets 0x004 to 0x007) whose byte lane 0 holds MODE = 3 (``s_axi_wstrb[0]`` = 1
and ``s_axi_wdata[1:0]`` = 3) is a reserved-mode write. It changes no field of ``CTRL``, so MODE,
CLEAR_ON_DRAIN, FORMAT0 and FORMAT1 keep their values whatever the rest of the write holds, and it sets
``ERROR.BAD_MODE``. A write with ``s_axi_wstrb[0]`` = 0 is not a reserved-mode write, whatever
``s_axi_wdata[1:0]`` holds, and its byte lane 1 is written as usual. No write to another offset is a
reserved-mode write, so a W1C of 0x3 to ``ERROR`` clears INVALID and OVERFLOW and nothing else.

A reserved-mode write is decoded at the AXI edge at which it is accepted, the edge at which any other
``CTRL`` write takes effect, and ``CTRL`` keeps every field at that edge. Every update therefore keeps its
lane's format, and a DRAIN pass that has not started yet takes the ``CLEAR_ON_DRAIN`` value that ``CTRL``
held before the write. ``BAD_MODE`` is set with the timing given under `Registers`_, and a W1C of
``BAD_MODE`` accepted after the reserved-mode write clears it. The write leaves nothing behind but the
flag, so the next ``CTRL`` write is taken as usual, however soon it follows. Both resets treat a
reserved-mode write like any other write (see `Clocks and resets`_).

AXI4-Lite rules
~~~~~~~~~~~~~~~

- The unit accepts the write address and write data together, in one cycle (``s_axi_awready`` and
  ``s_axi_wready`` are equal), and holds one write and one read outstanding at most.
- Only the byte lanes whose ``s_axi_wstrb`` bit is 1 are written, for W1C too.
- Writes to read-only registers are ignored with an OKAY response.
- An access to an offset above 0x01F gets SLVERR (``2'b10``), reads return 0, and writes change nothing
  but ERROR.BAD_ADDRESS.
- A read and a write in the same cycle are independent. A read of a register that is written in the same
  cycle returns the old value.
- ``s_axi_bresp`` and ``s_axi_rresp`` are OKAY (``2'b00``) otherwise.
- A request is accepted at the second AXI edge at which it is presented, once the previous response of its
  kind has been taken, and its response is presented from that edge on.

Arithmetic
----------

Each addition is the IEEE 754 binary64 addition of the running sum and the update value, rounded to nearest
even. The rules that you will meet are these:

.. list-table::
   :header-rows: 1

   * - Operands
     - Result
   * - Subnormal operands or results
     - Kept exactly, never flushed to zero.
   * - x + (-x), x finite
     - +0.0
   * - (+0.0) + (-0.0)
     - +0.0
   * - (-0.0) + (-0.0)
     - -0.0
   * - Finite operands whose sum, rounded with an unbounded exponent, is beyond the largest finite value
     - Infinity of that sign, OVERFLOW set
   * - (+inf) + (-inf)
     - NaN, INVALID set
   * - Any NaN operand, quiet or signalling
     - NaN, no flag
   * - Every NaN result
     - The canonical quiet NaN 0x7FF8000000000000

After the core reset every word holds +0.0.

Packed binary32 (final revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the final revision an update accepted on lane ``n`` while ``CTRL.FORMATn`` is 1 is a packed update. Its
64 bits are two binary32 values, the high half in bits 63:32 and the low half in bits 31:0, and each half is
added to the same half of the word's sum. The format is taken at the handshake, so a later write to
``CTRL.FORMATn`` does not change an update that was already accepted. An update accepted at the core edge
at which the AXI write to ``CTRL`` is accepted still takes the old value, and an update accepted at any
later edge takes the new one. Both bits are 0 after either reset, because either reset returns ``CTRL``
to its reset value. In ACCUMULATE the lanes stay open under the AXI reset alone, and the same edge rule
applies at the AXI edge at which that reset returns ``CTRL`` to its reset value: an update accepted at
that edge or earlier takes the old value, and one accepted at any later edge takes 0. Each half follows
the table above with binary32 in place of binary64:

.. list-table::
   :header-rows: 1

   * - Operands of one half
     - Result of that half
   * - Rounding
     - To nearest, ties to even, at binary32 precision (24 bits)
   * - Subnormal operands or results
     - Kept exactly, never flushed to zero
   * - x + (-x), x finite, and (+0.0) + (-0.0)
     - +0.0 (0x00000000)
   * - (-0.0) + (-0.0)
     - -0.0 (0x80000000)
   * - Finite operands whose sum, rounded with an unbounded exponent, is beyond the largest finite
       binary32 value
     - Infinity of that sign, OVERFLOW set
   * - (+inf) + (-inf)
     - 0x7FC00000, INVALID set
   * - Any NaN operand, quiet or signalling
     - 0x7FC00000, no flag
   * - Every NaN result
     - The canonical quiet NaN 0x7FC00000

The two halves are independent. No carry, rounding, sign or special value crosses from one half into the
other, so a NaN or an infinity in one half leaves the sum of the other half exact to binary32 rounding. An
update that sets a flag in either half, or in both, sets ``ERROR.INVALID`` or ``ERROR.OVERFLOW`` once.

The memory does not record a word's format. Each addition reads the word's 64 bits in the format of its own
update, in the summation order above. A binary64 update to a word that holds packed sums therefore adds its
value to the 64-bit pattern read as one binary64 number, and a packed update to a word that holds a binary64
sum adds to its two halves. Loads write, and drains return, the 64 bits as they are, whatever the formats
of the updates. In the base revision every update is binary64.

Scan
----

With ``test_mode`` and ``scan_en`` high and ``clk`` at up to 100 MHz, the eight chains shift from
``scan_in[c]`` to ``scan_out[c]``. Every clock gate is open in test mode. The reset synchronizers are not on
the chains. Hold ``test_mode`` and ``scan_en`` low in normal operation.

ECO 1
-----

ECO 1 changes the register file of both revisions. A write with the reserved mode no longer changes
``CTRL`` (see `Writes to CTRL`_), because in release 1.0 one such write could flip a lane's format under
running traffic while the mode stayed. The revision field of ``ID`` now carries the ECO level as well.
Ports, pins and timing are those of release 1.0.

A release 1.0 part keeps MODE on a reserved-mode write and sets ``BAD_MODE``, but writes CLEAR_ON_DRAIN
and, in the final revision, FORMAT0 and FORMAT1 from the same write, under the usual strobe and edge rules.
Its revision field reads the release 1.0 values of the table under `Registers`_.

Software tells the parts apart by the ECO level in ``ID[15:12]``. Apart from ``ID``, the parts differ only
for software that writes MODE = 3.

900 MHz grade
-------------

The 900 MHz grade is an ECO 1 part of either revision built to run faster. Its register map, its ``ID``
values (0x11 base, 0x12 final) and every cycle count are those of ECO 1, and everything on this page holds
for it except the clock rates and the port timing below. ``axi_clk`` is still ``clk`` divided by two on the
phase of ``axi_clk_en``, and the AXI budgets still refer to edge n+2 (see `Clocks and resets`_). Each port
keeps the share of its clock's period that it has in the 800 MHz part.

.. list-table::
   :header-rows: 1

   * - Item
     - Clock
     - 800 MHz part
     - 900 MHz grade
   * - Core clock period
     - ``clk``
     - 1,250 ps
     - 1,111 ps
   * - AXI clock period
     - ``axi_clk``
     - 2,500 ps
     - 2,222 ps
   * - Scan shift clock period
     - ``clk``
     - 10 ns
     - 10 ns
   * - Input and output delay of ``upd0_*``, ``upd1_*`` (40%)
     - ``clk``
     - 500 ps
     - 444.4 ps
   * - Input and output delay of ``sp_*`` (44.8%)
     - ``clk``
     - 560 ps
     - 497.7 ps
   * - Input and output delay of ``s_axi_*`` (48%)
     - ``axi_clk``
     - 1,200 ps
     - 1,066.6 ps
   * - Input delay of ``axi_clk_en``, ``rst_n``, ``axi_rst_n`` and ``scan_in``, output delay of ``scan_out``
       (40%)
     - ``clk``
     - 500 ps
     - 444.4 ps
   * - Maximum delay from ``rst_n`` and ``axi_rst_n`` to their synchronizers, clock latency not counted
     -
     - 1,250 ps
     - 1,111 ps
   * - Input and output delay of every pin in shift
     - ``clk``
     - 2.0 ns
     - 2.0 ns

The delays are your side of each path, counted from the mean clock arrival inside the unit. The resets
have no hold check, because they enter only two-register synchronizers.
