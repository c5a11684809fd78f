Merrick-SAU design review
=========================

The plan was reviewed before any design work by reviewers who had no part in it and who were given only
the requirements and the plan. They worked concrete cases through it step by step, recomputed its area,
pin, timing and power budgets, and reported only faults that they could show with a failing case. Each
fault below was fixed in the plan, and the specification carries the fix. Later changes to the
architecture are reviewed the same way and added here.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 28 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1, the lane skids reorder updates to one word
     - Lane 0 accepts y (word 5) behind a head whose bank has no credit. A cycle later lane 1 accepts z
       (word 5), which is granted at once and added before y. With a sum of 1.0, y = 2^53 and z = -2^53,
       the word drains as 1.0 instead of 0.0. In a second case both lanes accept word 5 in one cycle,
       the bank has one free place and the pointer favours lane 1, so lane 1 is added first.
     - high
     - A head is granted only if the other lane's skid holds no older update to the same word, lane 0
       counting as older within a cycle. Two updates granted together take their age into the landing
       slots.
     - ``test=order``, ``model/murphi/sau_messages.m``
   * - DR-2, per-lane landing slots with pooled credits overwrite an update
     - With ``CB_ENTRIES`` = 4 (six credits) lane 0 sends u0 to u7, all to word 0. The buffer fills,
       u6 waits in slot 0, a returned credit grants u7, and u7 is written over u6. Two lanes with the
       pointer on the lane whose slot is full do the same.
     - high
     - Either landing slot takes either lane's update, and slots move into the buffer oldest first. A
       slot is then full only while the buffer is full, so ``CB_ENTRIES + 2`` credits are exact. Counting
       only ``CB_ENTRIES`` credits was rejected because it lowers the two-entry figure to 1.47.
     - ``test=hotword`` with one lane and with both, the landing-slot assertion in
       ``tb/unit/sau_bank_tb.sv``, ``model/murphi/sau_pipeline.m``
   * - DR-3, leaving DRAIN with beats read ahead loses sums
     - With ``CLEAR_ON_DRAIN`` set, the sink stalls at beat 100 after beats 100 to 105 were read and
       cleared. A write of ACCUMULATE, or the AXI reset alone, closes the port and words 404 to 423 are
       lost. Otherwise a stale beat leads the next drain and ``sp_out_last`` falls on its 257th beat.
     - high
     - Leaving DRAIN stops new row reads at once. Every row already read is delivered, the last with
       ``sp_out_last``, and the new port opens when the drain FIFO is empty and every clear write is done.
     - ``test=modes`` (mode write during a stalled drain), ``test=resets`` (AXI reset alone during a
       stalled drain)
   * - DR-4, a late AXI phase leaves the control register unknown
     - Both resets are low and the tile holds ``axi_clk_en`` low. After ``rst_n`` is released and the
       fill is done, the core opens the port of the unknown power-up mode. When the phase starts, the AXI
       reset cuts that transfer short.
     - medium
     - ``axi_clk_en`` must toggle for at least two AXI cycles while ``axi_rst_n`` is low. The core treats
       the mode as ACCUMULATE while its own synchronized copy of ``axi_rst_n`` is asserted.
     - Four-state reset simulation with the phase starting after the core reset ends, ``test=resets``
   * - DR-5, asynchronous reset assertion reaches the ready registers untimed
     - ``rst_n`` falls 50 ps before an edge. The skid pointers take the reset at that edge and the ready
       register, later on the tree, does not, so a handshake is accepted while the logic behind it is
       in reset. On the AXI side a metastable ``awready`` can hang the master.
     - medium
     - Each reset synchronizer asserts and releases on its domain clock through two registers, and the
       clocks run during reset.
     - ``test=resets``, each reset alone in mid-traffic with an access in the first cycle after it ends
   * - DR-6, registering both sides of the update port breaks the nine-cycle path
     - A top register after the grant puts the landing slot in cycle 3 and the SRAM write in cycle 10.
       The credit loop grows by a cycle and the two-entry figure falls from 1.97 to 1.89.
     - medium
     - The update port's only register is the landing slot. The P path from the skid register through
       the grant and the spine has the whole cycle and is stated as the one exception.
     - Nine-cycle assertion in ``tb/unit/sau_bank_tb.sv``, the P path in the placed and flat timing runs
   * - DR-7, the planned outline gives about 40% utilization
     - 0.51 of 125 by 175 um, less 2,247 um2 of SRAM, leaves 0.186 um2 per cell. The listed units need
       0.13 to 0.15 um2 per cell, so utilization would be 38% to 43%, not 51%.
     - medium
     - The core is derived from the first synthesis as the cell area of both levels plus the SRAM area,
       over 0.51, first estimated at 110 by 155 um. Pins are placed after that.
     - Utilization script on the first placed design, and the outline in the limits at RTL freeze
   * - DR-8, ungated stream-port storage breaks the idle power limit
     - The lane skids, load skid and drain FIFO (about 2,100 sinks, 30% of all) stay on the ungated
       trunk. Idle power at 15% of full load then needs data switching above all clock power, which
       0.5 updates per bank per cycle does not give.
     - medium
     - A stream-port gate at the root opens only in LOAD and DRAIN. The lane skids and the other top
       registers are gated by their enables.
     - Idle-power script on the first routed netlist with the activity of ``test=workload``
   * - SC-1, wrong layer over SRAM 0
     - The plan sent front-end wires over SRAM 0 on a layer other than M6. The macro obstructs M1 to M4,
       and of the signal layers above it only M6 runs west to east (M5 and M7 are vertical).
     - low
     - The plan names M6.
     - The bank's placed and routed runs
   * - SC-2, AXI pins on core registers
     - An AXI input caught by a ``clk`` register sees 1.25 ns less 1.2 ns of input delay and 80 ps of
       uncertainty, a slack of -0.03 ns.
     - low
     - Every AXI pin meets an ``axi_clk`` register.
     - Placed and flat timing runs
   * - SC-3, drain FIFO too small for the round trip
     - A drain FIFO with room for fewer than the about six beats in flight leaves gaps when the sink is
       always ready, and a drain takes more than 256 cycles.
     - low
     - The drain FIFO has room for every read in flight.
     - ``test=workload`` (the ``drain_cycles`` figure)

Second review
-------------

A second review read the plan and the requirements again, after the first synthesis. Each of its cases
held for the plan as written. The table gives what the design does now and the test that shows it.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 28 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1, the AXI edge that ``axi_clk_en`` marks is not stated
     - ``axi_clk_en`` is high between core edges n and n+1. An interconnect that takes it as an enable
       for edge n+1 runs in antiphase with the unit, whose gate passes edge n+2 after the enable register.
       Its outputs then settle 50 ps before the unit captures them, less than the 80 ps uncertainty.
     - medium
     - The interface page states that ``axi_clk`` rises at edge n+2 and that the master and interconnect
       use that edge, to which the 1.2 ns budgets refer. The design already gated edge n+2.
     - The testbench derives its own AXI edges from ``axi_clk_en`` by this rule and fails when an AXI
       output moves at another edge (every run)
   * - R2-2, a core reset alone restarts a finished drain
     - After a full drain ``CTRL`` still holds DRAIN, and the core alone is reset. After the fill the
       core starts a new pass with no transfer programmed at the sink. A later write of ACCUMULATE then
       waits for a drain FIFO that never empties, and the lanes stay closed.
     - high
     - A core reset alone also returns ``CTRL`` to its reset value, through the stretched bank reset,
       so no LOAD or DRAIN pass restarts after the fill. The AXI port stays closed until that reset has
       ended, because the first version lost a ``CTRL`` write accepted between the two.
     - ``test=resets`` (core reset alone from LOAD and from DRAIN)
   * - R2-3, ports accept transfers in the first cycles of a reset
     - With the ready registers and the logic behind them reset at the same edge, a lane handshake at
       that edge is taken while the skid discards it. An AXI write accepted at the next AXI edge after
       the core entered reset is lost, although the master gets OKAY.
     - high
     - Already in the design: ready registers and the AXI slave see the synchronizer's output, and the
       logic behind them a copy two registers later, so no port takes a transfer from edge 5 of a reset
       on, and an AXI write accepted before that takes effect first.
     - ``test=resets`` (requests at every port around each reset's assertion, at both AXI phases)
   * - R2-4, the point where an update takes its format bit is undefined
     - Lane 0 sends a binary64 stream to one word, and up to eight updates wait in the skid and window
       when software sets lane 0 to binary32. Taken at the grant or at I, the bit adds most of them in
       the wrong format. Two lanes of different formats can also enter one bank in one cycle.
     - medium
     - Already in the design: the bit is taken at the handshake and carried with the update, and the
       bank has one format input per lane. The final revision's adder, which reads it, is not built yet.
     - Format check in ``tb/unit/sau_bank_tb.sv``; the top-level run of the final revision is in the
       test plan of the specification
   * - R2-5, a mode written away and back during a change is undefined
     - DRAIN with clear is stalled with rows 0 to 5 read, and software writes ACCUMULATE and then DRAIN.
       The unit may resume at row 6 (256 beats) or end the pass and start again (6 + 256 beats, with
       zeros for rows 0 to 5).
     - medium
     - The interface page states that each write that changes the mode ends the running operation, and
       that the mode in ``CTRL`` when it has finished starts from beat 0. The design already did this.
     - ``test=modes`` (DRAIN and LOAD written away and back before the change completes)

Final revision
--------------

The final revision's sections of the specification, with the packed adder's planned stages, were reviewed
in the same way by a reviewer who had no part in them and who was given only the requirements and those
sections. The cases worked were the format change while updates wait, a packed sum forwarded into a
binary64 update of the same word and the reverse, a NaN or infinity in one half only, the E1 to E4 stages
at the slow corner with the half-splitting selects, and the bank's and the top's area with the added
cells. The first three showed no fault: a waiting update keeps the format of its handshake, a forwarded
sum is 64 bits whatever its format (0x3F8000003F800000 plus binary64 1.0 gives 0x3FF02000007F0000), and
bit 28 of both adder operands stops the low half's carry whatever bit 27 holds.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 28 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1, the high half's special values are not planned
     - Only the low half had its own infinity and NaN tests. Read through the binary64 test, a high half
       of +inf plus -MAX32 gives 0x73800000 instead of 0x7F800000, and a binary32 NaN 0x7FF00000 in the
       high half sets the binary64 NaN over the whole word and clears the low half.
     - high
     - The high half's tests read the format's own fields through the format select, and the result
       multiplexer overrides each half separately. The specification states both.
     - ``tests/cases/fpadd_binary32.txt`` in the adder's unit bench, ``test=formats``
   * - R3-2, a zero high half and its overflow at exponent 255 are not planned
     - With ones below the high half in the count, (1.0f, 1.0f) + (-1.0f, 1.0f) could pack 0x32000000 in
       the high half. MAX32 + MAX32 could pack 0x7FFFFFFF, a NaN, without OVERFLOW.
     - high
     - The left shifter moves no bit upward across the boundary, so a cancelled half has a clear hidden
       bit and a zero exponent field. The high half's overflow compares the widened exponent with 255
       before and after rounding.
     - ``tests/cases/fpadd_binary32.txt``, random packed vectors in the adder's unit bench
   * - R3-3, mask gates in series on the shifters' data path
     - A mask gate in each of six shifter levels adds about 200 ps to E2 and 240 ps to E4 at the slow
       corner, against stage slacks that the plan does not give.
     - high
     - Measured rather than assumed: the final bank's stages are timed at placement, global route and
       sign-off, and the masks are folded into the shifter selects where a stage misses.
     - Final bank placement and sign-off run records
   * - R3-4, the bank density figures are below the measured base
     - The plan gave 65% (69% final), and the routed base bank is already at 70.5%. The final bank comes
       to 74 to 78% in an outline that cannot shrink the top's.
     - medium
     - The floorplan section gives the measured densities, and the final bank is placed and globally
       routed in the base's outline before the outline is fixed for both revisions.
     - Final bank placement run record
   * - R3-5, the final utilization rests on the first outline estimate
     - 52,000 cells at the measured 0.1386 um2 a cell on the real core of 16,587 um2 gives 57.0%, over
       the 56% limit. The limit leaves 814 um2 of added cell area in all.
     - low
     - The size table gives the measured sizes of both revisions against the budget.
     - ``make utilization REV=final``
   * - R3-6, the edge at which a format write takes effect is not stated
     - A binary64 update of 1.0 accepted in the cycle of a ``CTRL.FORMAT0`` write to a word holding 1.0
       gives 0x4000000000000000 or 0x4070000000000000, depending on the reading.
     - medium
     - The interface page states that an update accepted at the edge that accepts the write takes the
       old value, and later ones the new value, and that either reset clears both bits.
     - ``test=formats``
   * - R3-7, the overflow rule contradicts rounding to nearest
     - MAX64 + 2^969 rounds to MAX64 with no flag, but the table's wording gives infinity.
     - medium
     - The rule is worded on the sum rounded with an unbounded exponent.
     - ``tests/cases/fpadd_binary32.txt`` (largest finite plus less than half an ulp), ``test=fp``
   * - R3-8, the flag for a NaN operand is stated for packed updates only
     - A word loaded with a signalling binary64 NaN and updated with 1.0 may or may not set INVALID.
     - low
     - Both tables state that a quiet or signalling NaN operand gives the canonical NaN and no flag.
     - ``test=fp``, ``tests/cases/fpadd_binary32.txt``
   * - R3-9, the interface quotes throughput for four buffer entries
     - The design is built with six entries.
     - low
     - The figure is quoted for six entries.
     - ``test=workload``

ECO 1 review
------------

ECO 1 was reviewed by a reviewer who had no part in the change and who was given only the change and two
documents, the interface page and the specification. The reviewer worked cases through both documents
edge by edge and reported each place where they disagree or give no rule. Each fix states the rule that
the RTL of release 1.0 or of ECO 1 follows. Where the wording that the reviewer proposed differs from the
RTL (E1-1, E1-2, E1-5 and E1-6), the documents give what the RTL does.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 28 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1-1, a reserved-mode write during the AXI reset
     - A write of MODE = 3 is accepted at an early AXI edge of the AXI reset alone. The interface page had
       it set BAD_MODE, which the AXI reset keeps, while the specification had a transfer taken before
       ready falls lost, which leaves the flag at 0. Its B response was not given either.
     - medium
     - The interface page states that the AXI reset alone accepts a write or read at AXI edges 1 to 3,
       that a write takes effect at its edge and its BAD_MODE is kept while ``CTRL`` returns to its reset
       value at AXI edge 4, and that ``s_axi_bvalid`` and ``s_axi_rvalid`` fall at AXI edge 4. The
       specification limits the lost transfer to the lanes and the stream port. The proposed edges 1 to 4
       are 1 to 3 in the RTL.
     - ``test=axi`` in both revisions (a reserved-mode write at each of edges 1 to 5 of each reset)
   * - E1-2, the first read that sees BAD_MODE
     - A reserved-mode write is accepted at AXI edge e, and ``ERROR`` is read at e or at the next AXI edge.
       No flag had a set latency, so either read could return the flag set.
     - low
     - The interface page states that BAD_MODE, BAD_ADDRESS and a W1C change ``ERROR`` at the next AXI
       edge after the one that accepts the access, and that a read accepted at either edge returns the old
       value. The proposed rule set the flag at the write's own edge, which the RTL does not do, because
       the request reaches the core's flag register one AXI cycle later.
     - ``test=axi`` (reads of ``ERROR`` at the write's edge and the three AXI edges after it, and a
       W1C at the next write slot)
   * - E1-3, the reserved-mode write was not limited to ``CTRL``
     - A W1C of 0x00000003 to ``ERROR`` with strobe 0001 matches the definition as written and would set
       BAD_MODE.
     - low
     - The definition names ``CTRL`` (offsets 0x004 to 0x007), and a write to any other offset is not a
       reserved-mode write. The RTL decodes it for ``CTRL`` only.
     - ``test=axi`` (a write of 0x3 to every other offset up to 0x020)
   * - E1-4, ECO 1 has no check at the ports
     - No run writes MODE = 3 and reads ``CTRL`` back, checks the formats of updates around the write or
       the CLEAR_ON_DRAIN of a pending DRAIN, races BAD_MODE against a W1C, or reads ``ID``. The reference
       model's self-test has one hand-computed log.
     - medium
     - The specification lists the reserved-mode cases that the ECO 1 bench runs at the end of
       ``test=axi`` in both revisions.
     - ``test=axi`` of the ECO 1 bench, base and final (runs/2026-12-20-eco1.rst)
   * - E1-5, the edge at which a release 1.0 part takes CLEAR_ON_DRAIN
     - While BUSY is high after a write of DRAIN without clear, a release 1.0 part accepts a reserved-mode
       write with CLEAR_ON_DRAIN set at the edge at which BUSY falls. "Sampled when DRAIN is entered" gave
       no edge, so whether the pass clears was open.
     - low
     - The interface page states that DRAIN is entered at the core edge at which BUSY falls, that
       ``sp_out_valid`` first rises six core cycles later, and that a ``CTRL`` write accepted at that edge
       or earlier is seen by the pass. The proposed rule excluded the write at that edge, but the RTL takes
       the value one core edge later, so the pass in the failing case clears.
     - ``test=axi`` checks the same edge on ECO 1 parts (a DRAIN write with the other CLEAR_ON_DRAIN
       value around the edge). None for the release 1.0 write itself, because the release 1.0 testbench is
       frozen and the reference model takes CLEAR_ON_DRAIN from the write that enters DRAIN.
   * - E1-6, the edge at which the AXI reset clears the format bits (release 1.0)
     - Final revision, ACCUMULATE with FORMAT0 set and lane 0 valid in every cycle, then ``axi_rst_n``
       low. Both bits are 0 after the reset, but no edge told which update is the first binary64 one.
     - low
     - The interface page applies the format edge rule at AXI edge 4, where the AXI reset returns
       ``CTRL`` to its reset value. An update accepted at that core edge or earlier takes the old format,
       and a later one takes 0. The proposed edge 5 is edge 4 in the RTL.
     - ``test=axi``, final revision (lane 0 with FORMAT0 set through the AXI reset)
   * - E1-7, the unmapped range (release 1.0)
     - The interface page had offsets 0x01D to 0x01F reach ``DRAIN_COUNT``, and an access above 0x01C get
       SLVERR and set BAD_ADDRESS.
     - low
     - Both rules now say above 0x01F, which is what the RTL decodes (address bits 11:5 zero).
     - ``test=axi`` (reads of offsets 0x01D to 0x020)

The other cases worked showed no fault. They were a MODE = 3 write without byte lane 0, which writes byte
lane 1 as usual and sets no flag, a reserved-mode write with CLEAR_ON_DRAIN and both format bits under
either value of ``s_axi_wstrb[1]``, an update accepted at the edge of a reserved-mode write at both ECO
levels, a good write after a reserved-mode write, either reset between the two and a reserved-mode write
in the first cycle after either release, a reserved-mode write while a mode change is pending or before a
DRAIN pass with clear starts, a W1C of BAD_MODE before and after a reserved-mode write, and the four ``ID``
values (0x53410106, 0x53410206, 0x53411106 and 0x53411206 with six buffer entries).

900 MHz grade review
--------------------

The plan's section on the 900 MHz grade was reviewed twice by reviewers who had no part in it. The first
review had the requirements, the whole plan with the grade's section, the grade's limits and the 800 MHz
parts' measured figures, and reported G-1 to G-4. The second had only the requirements, this
specification as it stood before the grade and the grade's section, and hunted faults against the budgets
and at mode changes (R9-1 to R9-5). The figures under "Covered by" are from the runs named there.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 28 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1, the drain handshake at the 800 MHz port delay
     - The base top's worst path at 800 MHz, ``sp_out_ready`` to the ``sp_out_valid`` register, uses
       about 608 ps inside the unit. With 560 ps of input delay kept at 1,111 ps the unit has 511 ps, and
       threshold swaps recover at most about 91 ps.
     - high
     - Every port keeps the 800 MHz part's share of its clock's period (stream port 44.8%, 497.7 ps),
       computed in the constraints from the period. The unit then has 573 ps. The path's cone takes
       threshold swaps and sizing in setup repair.
     - Placed timing of the grade tops at SS: the drain handshake is the top's worst path, +62.8 ps (base) and +47.4 ps (final), within 6% of the period before the clock tree; sign-off of ``merrick_sau_900-base`` and ``-final`` (runs/2026-12-21-grade-900.rst)
   * - G-2, a partition budget read from the placed top
     - The placed 800 MHz top reached the bank pins at 584 ps where the routed top needed about 835 ps. A
       budget near 584 ps would show the grade's bank +130 ps and put the whole loss on the top.
     - high
     - The bank's update port takes 68% of the period (755.5 ps), the 800 MHz share, which splits the
       119 ps between the levels. Flat timing checks the split at placement of both levels and after
       routing.
     - ``make flat-timing-placed`` and ``make flat-timing`` on the grade: update path +139.7 and +113.6 ps at placement, +129.9 and +102.2 ps after routing; the banks' own sign-off slack +28.4 and +2.4 ps (runs/2026-12-21-grade-900.rst)
   * - G-3, the adder stages with least slack
     - At global route at 800 MHz, base E3 had +130.8 ps and final E4 +147.8 ps, which read -8.2 and
       +8.8 ps at 1,111 ps.
     - medium
     - Every path under +160 ps at 800 MHz is on the critical list, and setup repair swaps thresholds on
       the paths that miss.
     - ``make stage-slack`` at placement and on the routed banks: least adder stage base E3 +40.2 then +35.8 ps, final E3 +79.2 then +55.9 ps (runs/2026-12-21-grade-900.rst)
   * - G-4, the base held to 56%
     - A base mapped for delay 2% larger reads 51.8%, which "at most 56% in either revision" passes.
     - low
     - Utilization is held as for the 800 MHz parts: base under 51.5%, final at most 56%. Speed comes
       from threshold swaps first, which keep each footprint.
     - ``make utilization`` on the grade: 51.10% (base) and 53.72% (final) at synthesis, whose netlists equal the 800 MHz ones
   * - R9-1, the split checked at placement
     - The placed top was 251 ps optimistic on the update path at 800 MHz, twice the 119 ps to recover.
       A grade top that places at 584 ps and routes at 835 ps passes both placement checks and misses by
       121 ps after routing.
     - high
     - Placement is not taken as the proof. The update path is reported flat at placement, after the
       clock trees (the top's stages) and on the routed layouts of both levels, and sign-off of both
       levels and the flat check after routing decide.
     - Flat update path +139.7 and +113.6 ps at placement against +129.9 and +102.2 ps after routing (runs/2026-12-21-grade-900.rst); sign-off of both levels
   * - R9-2, base utilization room
     - From 51.0% the base has 47 to 85 um2 before 51.5%. Buffer trees on the landing slots, hold cells
       and upsizing may use it up.
     - medium
     - Synthesis at 1,111 ps keeps the 800 MHz netlist, and speed comes from threshold swaps, which keep
       each footprint. Utilization counts the synthesized cells against the 800 MHz core.
     - ``make utilization``: 51.10% at synthesis; 1,486 SLVT cells in the base counted flat, each in its LVT cell's footprint
   * - R9-3, idle power with SLVT leakage
     - At the derivation's own point, idle clock power is 30% of full-load clock power; SLVT leakage of 2%
       of full load would give 16.7%.
     - medium
     - SLVT stays on the cones that miss, so its leakage is small. The idle check is run on each routed
       grade netlist with the workload.
     - ``make idle-power`` on the routed grade netlists: 3.69% (base) and 3.52% (final) of full load, with SLVT at 2.88% and 2.48% of all cells
   * - R9-4, the reference of the update budget at the two levels
     - If the bank refers its 755.5 ps to its pin and the top to the bank's mean arrival, the bank's
       insertion delay counts on both sides; a landing slot clocked early loses more.
     - low
     - Both levels refer every port budget to the mean clock arrival of their own registers, as sign-off
       does (the constraints take it from the sign-off helper). The flat check times the path into every
       landing slot with the real clock arrivals of both levels.
     - ``make flat-timing`` after routing, update path into every landing slot: +129.9 and +102.2 ps
   * - R9-5, the threshold of the critical list for ``axi_clk`` paths
     - Paths within ``axi_clk`` lose 278 ps and AXI port paths 145 ps, not 139 ps, so a +160 ps threshold
       can miss them.
     - low
     - The grade's sign-off and flat timing report every path group, ``axi_clk`` included, and setup
       repair works on whatever misses.
     - Sign-off of the grade tops reports ``axi_clk`` with the other groups; the grade tops' ``axi_clk`` paths had +534.8 and +521.0 ps at placement

Spare cells and metal-only ECO review
-------------------------------------

The plan's section on spare cells and the metal-only ECO was reviewed by a reviewer who had no part in it,
with the requirements, the whole plan, the ECO 1 record and the sign-off command's notes on frozen layers.
The reviewer hunted faults against the budgets and limits and reported S-1 to S-5. The figures under
"Covered by" are from the runs named there.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 28 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1, spare flops at the top on a clock that a fix cannot use
     - About 1,844 of the top's 2,185 clock pins (84%) sit behind their own clock gates (drain FIFO
       entries, load register, lane slots), spread over the column. A spare flop that takes the clock of
       its region joins a leaf that ticks only when that entry is written, and moving its clock pin later
       is new clock routing on M4 to M7, in the masks to be held. ECO 1's registers are on ``axi_clk``.
     - high
     - Spare flops are connected when they are placed: at the top one per cluster on the ungated core
       clock and one on ``axi_clk``, in a bank one per cluster on the bank's clock.
     - ``make spares`` on the routed spare base tops: each cluster's ``sdfh_0`` traces to the ``clk`` pin through the trunk, ungated, and each ``sdfh_1`` to the AXI clock gate. Flat skew 63.7 and 62.7 ps at SS, idle power 3.52% and 3.45% of full load (base and final, runs/2026-12-21-spare-base.rst)
   * - S-2, spare flops fail the scan checks in either order
     - With every spare input tied, a spare flop made after stitching is missing from the chains, which
       the floorplan and scan check requires to cover every scan flop. One made before stitching puts a
       flop with its scan enable tied low into a chain, and scan shift breaks.
     - medium
     - Spare flops are stitched like every other flop, with scan enable, scan in and scan out on the
       chain and only D tied. A metal ECO connects D alone.
     - ``make scan-shift`` through all eight chains of the spare base, 8,581 (base) and 8,795 (final) flops with the spare flops; the floorplan and scan check, every scan flop on one chain; the same checks on the metal ECO tops (runs/2026-12-21-metal-eco.rst)
   * - S-3, a 25 um reach does not hold as a straight distance
     - The top column is about 23 by 155 um, and 2% of its cells in four clusters gives two or three gates
       of each kind a cluster, so ECO 1's 17 or 22 cells need a second cluster about 40 um away. In a bank,
       SRAM 0 blocks M1 to M4 over 8.4 by 33.6 um, so a cluster 24.7 um from a register east of it
       reaches it only round the SRAM's end, about 59 um of M2 to M4.
     - medium
     - Reach is the M1 to M4 route length with the SRAMs as walls. The bank's front strip and loop region
       have clusters of their own, the loop region at the finer pitch, and top clusters hold about 30
       cells each.
     - ``make spares``: worst reach 23.22 and 23.49 um at the top and 18.90 and 18.36 um in the bank (base and final); with cluster loop2 taken out, 31.32 um and ``FAIL  cluster loop2: missing`` (runs/2026-12-21-spare-base.rst)
   * - S-4, no setup budget for a level of spare logic
     - A spare NAND2 at SS driving 25 um of M2 and M3 takes about 60 ps, against about 20 ps for a placed
       gate, and 115 ps at 59 um. One spare level fails the bank's update port (+3.1 ps final), the top's
       flat update path (+19.3 ps) and the final top's drain handshake (+35.1 ps). The final bank's E4
       (about +130 ps at sign-off) takes two levels.
     - medium
     - The plan states a budget of about 60 ps for each spare level, and the specification gives for each
       critical path how many levels a metal fix can add. Cones with less slack need new base layers.
     - The table of spare levels in the specification (Spare cells and metal-only changes), from the spare base's sign-off: the final bank's update port +1.8 ps and E4 +161.2 ps (two levels)
   * - S-5, ECO 1 adds no flop, so the rehearsal proves less than the plan claimed
     - The ECO 1 patch changes only combinational terms (``bad_mode_request`` exists in 1.0), and the ECO
       stage's logic difference stops when the register, clock gate and tie counts differ, which the
       spare base's extra flops and ties make them.
     - low
     - The flop is dropped from the sizing basis, the spare flop path is listed as not exercised by the
       rehearsal, and the logic difference leaves the spares out by name.
     - The metal ECO record lists the spares used by kind, 24 (base) and 32 (final), and no spare flop; the logic stage leaves every ``spare_*`` cell out of its counts (runs/2026-12-21-metal-eco.rst)
