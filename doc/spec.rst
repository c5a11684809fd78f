Merrick-SAU specification
=========================

Merrick-SAU is the scatter-add unit of one tile of the stream processor. It holds 1,024 running sums of
binary64 values and adds a stream of updates to them, each update being a 10-bit word index and a value.
The sums are kept in eight two-port SRAMs spread over four banks, and each bank adds one update per cycle
through a pipelined adder in a read-add-write loop. Two update lanes bring up to two updates per cycle. A
256-bit stream port loads initial sums and drains the results, and an AXI4-Lite slave holds the mode, the
counts and the error flags. The processor carries 16 units, one per tile.

What you can see at the ports and registers, including the outcome wherever requests meet on one word or
one resource, is given on the interface page of this specification. This page describes how the unit is
built, and the sizes, budgets and margins that it is built to.

Place in the tile
-----------------

The unit serves the processor described in "A 64-bit Stream Processor Architecture for Scientific
Applications". There each cluster is connected to the stream register file through its own pair of stream
buffers (section 4.4), and Merrick-SAU takes its two lanes from the pair that serves its tile's cluster.
A stream buffer holds 256 bytes in two halves that are filled and read in turn, and the stream register
file moves data in blocks of 16 words (section 4.4). A lane therefore delivers updates in bursts of 16,
and one block of sums moves through the stream port in four beats of four words. The
processor treats subnormal operands as IEEE 754 requires (section 4.1), and the unit does the same: a
subnormal operand or result is kept, never flushed to zero.

Levels and revisions
--------------------

The unit is built at two levels. The bank partition ``sau_bank`` is hardened once and placed four times
(``u_bank0`` to ``u_bank3``). The top level ``merrick_sau`` holds the lanes, the crossbar, the stream port,
the register file and the clock and reset logic, and places the four banks as macros. The hardened bank is
instantiated with no parameter override, and ``CB_ENTRIES`` in ``sau_pkg`` sets all four copies.

Two revisions are built from one RTL tree. The base revision adds binary64 values only. The final
revision can also treat a 64-bit word as two packed binary32 sums, chosen per lane by ``CTRL.FORMAT0`` and
``CTRL.FORMAT1``. It adds about 8% to the logic, nearly all of it inside the adders. The revision is
selected by the define ``SAU_REV_FINAL`` when the RTL is read, and ``ID`` reports it. Both revisions have
the same outline, pins and macro placement, and the bank's pins are the same in both.

Units
-----

.. table:: Units and their instances

   ========  ======================  ==================  =====================================================
   Level     Unit                    Instances           Function
   ========  ======================  ==================  =====================================================
   top       ``sau_lane_in``         ``u_lane0``,        Two-entry skid per lane with a registered ready. Each
                                     ``u_lane1``         entry carries its age relative to the other lane.
   top       ``sau_xbar``            ``u_xbar``          Bank decode, a credit counter per bank, the
                                                         age-ordered grant with a round-robin pointer per
                                                         bank, and the update broadcast to the banks.
   top       ``sau_stream_port``     ``u_stream_port``   Load skid and distribution, drain read sequencer and
                                                         drain FIFO.
   top       ``sau_regs``            ``u_regs``          AXI4-Lite slave, register file, counts and flags.
   top       ``sau_clock_reset``     ``u_clock_reset``   AXI clock gate, four bank gates, stream-port gate and
                                                         reset synchronizers.
   bank      ``sau_bank_front``                          Two shared landing slots, the combining buffer and
                                                         the issue select.
   bank      ``sau_hazard``                              In-flight address table, stall and forward decisions.
   bank      ``sau_fpadd``                               Binary64 adder in four stages, with ``sau_lzc`` for
                                                         normalization. The final revision adds two binary32
                                                         halves.
   bank      ``sau_bank_store``                          SRAM wrappers, and the load, drain, clear and
                                                         +0.0 fill sequencing.
   wrapper   ``sau_sram_128x64``                         One ``fakeregfile_128x64`` macro.
   wrapper   ``sau_clock_gate``                          One ``ICGx1_ASAP7_75t_R`` clock gate cell.
   wrapper   ``sau_reset_sync``                          Two-register reset synchronizer.
   ========  ======================  ==================  =====================================================

Word ``w`` lives in bank ``w[1:0]``. Inside the bank its 8-bit local word is ``w[9:2]``, whose bit 0
selects the SRAM (``w[2]``) and whose bits 7:1 give the row (``w[9:3]``).

Bank ports
~~~~~~~~~~

The bank's pins are identical in both revisions. The final revision reads the format inputs, and the base
revision leaves them unread.

.. table:: Ports of ``sau_bank``

   ===========  ====================================================  ==================================
   Group        Ports                                                 Registers at the boundary
   ===========  ====================================================  ==================================
   Clock        ``clk`` (the bank's gated clock), ``rst``             ``rst`` at the top and again in
                                                                      the bank
   Update       ``upd0_grant``, ``upd1_grant``, ``upd1_older``,       Landing slot in the bank only
                ``upd0_word[7:0]``, ``upd0_value[63:0]``,
                ``upd0_format``, and the same for lane 1
   Credit       ``credit_return`` (out)                               Both sides
   Load         ``load_valid``, ``load_word[7:0]``,                   Both sides
                ``load_data[63:0]``
   Drain        ``drain_valid``, ``drain_word[7:0]``,                 Both sides
                ``drain_clear``, ``drain_data_valid`` (out),
                ``drain_data[63:0]`` (out)
   Status       ``init_done``, ``busy``, ``err_invalid``,             Both sides
                ``err_overflow`` (all out)
   Scan         ``scan_en``, ``test_mode``, ``scan_in[1:0]``,         Chains stitched after synthesis
                ``scan_out[1:0]``
   ===========  ====================================================  ==================================

``busy`` is high while a landing slot, window entry, pipeline stage, load write or clear write is
pending. ``err_invalid`` and ``err_overflow`` are one-cycle pulses, one per event.

Update path
-----------

Pipeline
~~~~~~~~

An update moves through nine stages. Without contention it reaches the SRAM write nine cycles after it
sits in the lane's skid register, which is the port register.

.. table:: Update pipeline without contention

   =====  =======  =====  ======================================================================
   Cycle  Stage    Level  Work
   =====  =======  =====  ======================================================================
   1      P        top    The skid register holds the update. Credit and age checks, grant and
                          broadcast to the bank.
   2      X        bank   The landing slot holds the update. The issue select looks at the window
                          and both landing slots.
   3      I        bank   The issue register drives the SRAM read address. The forward select and
                          the format are computed and registered.
   4      R        bank   SRAM read data. The forward select picks the operand for the adder's
                          operand register.
   5-8    E1-E4    bank   Adder.
   9      W        bank   The adder's result register drives the SRAM write port. The write takes
                          place at the edge that ends W.
   =====  =======  =====  ======================================================================

The P stage has no register at the top after the grant. The update crosses into the bank and is caught
by the landing slot, and this keeps the latency at nine cycles (see `Timing budgets`_).

Read-add-write loop and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop runs from R to W, six cycles. A second update to a word that is still in the loop must take its
running sum from the first update's result, not from the SRAM. The forward select in R chooses between
the SRAM read data, the W register and a hold register that keeps W's sum for one more cycle. Its select is
computed in I by comparing the issuing word with the words in E4 and W, and registered, and R sees
a select that comes straight from a register.

A second update to the same word enters R no sooner than five cycles after the first. With the first
update in R in cycle ``t``, the second update's X cycle decides its source:

.. table:: Forwarding cases (first update in R in cycle ``t``)

   ========================  ======================  ==================================================
   Second update in X        First update is in      Second update's running sum
   ========================  ======================  ==================================================
   ``t-1`` to ``t+2``        I, R, E1 or E2          None. The issue is blocked and the update waits in
                                                     the window.
   ``t+3``                   E3                      From W, in R at ``t+5``.
   ``t+4``                   E4                      From the hold register, in R at ``t+6``. The SRAM
                                                     read and the first update's write meet on one edge,
                                                     and the read returns the old data.
   ``t+5`` or later          W or done               From the SRAM.
   ========================  ======================  ==================================================

An update whose word is blocked lets younger updates for other words pass. A word hit by every update is
added once every five cycles, which is the chain limit of 0.2 updates per cycle.

Combining window and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In front of each bank's loop sits a window of ``CB_ENTRIES`` entries, the combining buffer, and two landing
slots. Either landing slot takes either lane's update, and two updates granted in one cycle land in both
slots with their age. Slots move into the buffer oldest first. The issue select looks at the buffer and the
slots together and takes the oldest update that is free to issue, and an update can go from its slot to
I in its X cycle. Updates to one word issue in age order. Updates to different words may issue in any
order.

The window holds updates and feeds them to the adder one at a time. It never adds two waiting updates to
each other before they meet the running sum, because that would change the rounding.

The top grants against a credit counter per bank that starts at ``CB_ENTRIES + 2``. Because a slot stays
full only while the buffer is full, this count is exact, and a bank does not refuse a grant. Each grant
takes one credit. ``credit_return`` is a bank register that is high in the cycle after an issue (the
move into I). The counter adds it at the end of that cycle, and the grant sees it in the next. A bank
accepts up to two updates per cycle and issues one.

Grant rules
~~~~~~~~~~~

The crossbar decodes the bank of each lane's head from ``index[1:0]`` and grants in P by these rules:

- A head is granted only when its bank has a credit for it.
- A head is granted only if the other lane's skid holds no older update to the same word. Of two updates
  accepted in one cycle, the one on lane 0 is the older.
- When both heads want one bank and it has two credits, both are granted, and ``upd1_older`` tells the bank
  which one is older.
- When both heads want one bank for the same word and it has one credit, the older head is granted.
- Only when both heads want one bank for different words and it has one credit does the bank's round-robin
  pointer choose. The pointer then moves to the other lane.

Because the skids sit between the handshake and the grant, these rules keep the order of acceptance for
each word.

Summation order
~~~~~~~~~~~~~~~

Floating-point addition is not associative, and the unit fixes the order of addition:

- Updates to one word are added in the order in which the lanes accepted them.
- Two updates accepted in one cycle are added lane 0 first.
- Each sum is ``round(sum + value)`` in binary64, rounded to nearest even, with the special cases given
  on the interface page.

The order can be computed from the accepted handshakes alone, and the reference model and the testbench
compute it that way. Results match the reference model bit for bit.

Loads, drains and the fill
--------------------------

A load beat ``k`` carries the bank-local word ``k`` of all four banks. The stream port takes it through a
two-entry load skid and sends the four 64-bit slices to the banks, where they are registered at the bank
input and written through the SRAM write port at the next edge.

A drain sends one bank-local word to all four banks each cycle. ``drain_valid`` and ``drain_word`` are
registered at the bank input, that register drives the SRAM read port, and the data are registered at the
bank output. ``drain_data_valid`` follows ``drain_valid`` after ``DRAIN_LATENCY`` (three) cycles. With
``drain_clear`` the bank writes +0.0 to the word one cycle after the read edge. The sequencer issues a read
only while the drain FIFO has room for all reads in flight, which is five beats. With the sink
always ready, 256 beats then take 256 cycles.

After the core reset, each bank writes +0.0 to all 128 rows of both SRAMs at once (128 cycles) and then
raises ``init_done``. The lanes and the stream port stay closed until all four banks are done. Loads,
updates and drains never overlap, because the top opens a mode's port only when the banks are idle.

Mode changes
~~~~~~~~~~~~

A mode change closes the old mode's port at once and waits until no update or load is in flight (the lane
skids and the load skid empty, and ``busy`` low in all four banks) before it opens the new one. Leaving
DRAIN stops new row reads at once. The rows already read are still delivered, the last beat with
``sp_out_last``, and the new port opens only when the drain FIFO is empty and all clear writes are done. A
presented drain beat is not withdrawn. The full rules, including the AXI reset alone, are on the
interface page.

Memories
--------

Each bank holds two ``fakeregfile_128x64`` macros from the ASAP7 kit behind the ``sau_sram_128x64``
wrapper. The macro is a two-port register file of 128 rows by 64 bits, 8.36 by 33.6 um, with all signal
pins on one long edge on M4. Read and write use separate ports in each cycle. Read data are registered on
``rclk`` and appear 0.218 ns after the edge in the Liberty. A read and a write of one row on one edge
return the old data. This happens only in the forwarding case above, where the hold register supplies the
sum and the read data are not used.

The kit gives the macro a typical view only. Timing through the macros therefore carries a 10% derate and
is marked as an estimate in the reports. Simulation uses the project's own
behavioural model of the macro (``model/fakeregfile_128x64.v``), which has the LEF's pin names, the same
read timing, the old-data rule and bit-masked writes.

Throughput and latency
----------------------

A cycle model of exactly the grant, credit and window rules above gives these figures on uniformly random
indices with both lanes always valid:

.. table:: Planned throughput (cycle model)

   ==============================================  ====================
   Case                                            Updates per cycle
   ==============================================  ====================
   ``CB_ENTRIES`` = 2                              1.97
   ``CB_ENTRIES`` = 4                              2.00
   One acceptance per bank per cycle (rejected)    1.75
   One word hit by every update                    0.2
   ==============================================  ====================

The random-index figure stays above the required 1.8 across the allowed range of two to six entries. A
bank must accept two updates per cycle, because with one the figure falls below the requirement.

.. table:: Throughput and latency targets

   ==============================================  ================================  ============
   Figure                                          Bench figure                      Target
   ==============================================  ================================  ============
   Sustained, uniformly random indices             ``sustained_updates_per_cycle``   at least 1.8
   Peak, lanes on different banks, 1,000 cycles    ``peak_updates_per_cycle``        2.0
   Drain, first beat to last beat                  ``drain_cycles``                  256
   Port register to SRAM write, no contention      bank bench assertion              9 cycles
   ==============================================  ================================  ============

Size
----

The plan's estimates and the measured sizes at the first synthesis of each revision, with ``CB_ENTRIES``
at 6, are these:

.. table:: Size, planned and measured at synthesis

   ===============================================  ===================  ===================
   Part                                             Planned (cells)      Measured (cells)
   ===============================================  ===================  ===================
   ``sau_fpadd``, base                              6,500                3,867
   ``sau_fpadd``, final                                                  4,779
   ``sau_bank``, one copy, base                     10,500               9,933
   ``sau_bank``, one copy, final                                         10,845
   Top logic, base                                  6,000                5,222
   Top logic, final                                                      5,280
   All levels, base revision                        48,000               44,954
   All levels, final revision                       52,000               48,660
   ===============================================  ===================  ===================

``CB_ENTRIES`` moves the size more than any other choice. It was set after the first synthesis to the
value between two and six that brings the total nearest 48,000 cells. One entry costs about 513 cells in
each bank, against the 300 planned, and six entries still leave the unit about 3,000 cells under the
estimate. No logic is added to close the gap. With two entries the sustained rate is 1.90 updates per
cycle and the peak run reaches 1.996, short of 2.0, so the bottom of the accepted range does not meet
the peak figure.

The final revision adds 3,706 cells (8.2%), 3,648 of them in the four adders, close to the 8% that was
expected. Its standard-cell area grows by 432 um2 in the banks and 4 um2 at the top, against the 814 um2
that the 56% utilization limit leaves in the fixed outline. The base's top count includes the AXI and
reset corrections made after the first synthesis (44,865 cells then).

Clocks and resets
-----------------

.. table:: Clocks

   ===========  ==================================  ========  ======  ==================================
   Clock        Source                              Period    Mode    Registers
   ===========  ==================================  ========  ======  ==================================
   ``clk``      pin ``clk``                         1.25 ns   func    Core, banks, SRAMs, stream port
   ``axi_clk``  AXI clock gate, from ``clk``        2.5 ns    func    AXI slave and register file
   ``clk``      pin ``clk``                         10 ns     shift   All scan registers
   ===========  ==================================  ========  ======  ==================================

``axi_clk`` is made by the ``sau_clock_gate`` wrapper from ``clk``, with the registered ``axi_clk_en`` as its
enable. It rises on alternate rising edges of ``clk`` and is high for half a core cycle. In the SDC it is
a generated clock on edges 1, 2 and 5 of ``clk``. Paths between ``clk`` and ``axi_clk`` are
synchronous single-cycle paths timed at 1.25 ns, and need no synchronizer. Each AXI pin meets an
``axi_clk`` register and not a ``clk`` one, because a ``clk`` register would see the 1.2 ns input delay
against a 1.25 ns period. The tile delivers ``axi_clk_en`` so that all 16 units and the AXI interconnect
share one phase.

.. table:: Resets

   ===============  ==================  ============  ==================================================
   Pin              Synchronizer        Clock         Acts on
   ===============  ==================  ============  ==================================================
   ``rst_n``        ``sau_reset_sync``  ``clk``       Core registers, and the bank ``rst`` port through
                                                      one more register at the top and one in the bank.
                                                      ``CTRL``, through the bank reset, which lasts at
                                                      least four core cycles
   ``axi_rst_n``    ``sau_reset_sync``  ``axi_clk``   AXI slave and ``CTRL``
   ``axi_rst_n``    ``sau_reset_sync``  ``clk``       The core's copy, which holds the mode at
                                                      ACCUMULATE
   ===============  ==================  ============  ==================================================

Each synchronizer asserts and releases its output on its domain clock, and the registers of a domain
see their reset at one timed edge. All other registers have synchronous resets or none, because ASAP7
scan flops have no asynchronous reset. Datapath registers that need no reset get none. Clocks run during reset.

No port may accept a transfer while the logic behind it is in reset, and each ready output comes
straight from a register. Each ready register is therefore reset by its domain's synchronized reset, and
the logic behind the port takes a copy of that reset one register later. Ready is then low in each cycle
in which that logic is in reset, on assertion and on release. On the lanes and the stream port, a transfer
taken in the last cycle before ready falls is lost with the rest of the work in flight. An AXI write taken
before its ready falls still takes effect, because the registers behind the AXI slave take either reset
later than its ready does. The AXI slave accepts nothing while either domain's synchronized reset is
asserted. What each reset alone does at the ports is given on the interface page.

Clock gating
~~~~~~~~~~~~

Six gates sit at the root of the tree, each a ``sau_clock_gate``. All of them are open while ``test_mode``
is high.

.. table:: Root clock gates

   ====================  ============================================================================
   Gate                  Open while
   ====================  ============================================================================
   AXI                   The registered ``axi_clk_en`` is high (this gate makes ``axi_clk``).
   Bank 0 to bank 3      The top has work for the bank (an update in a skid or granted, a load or
                         drain beat, a drain read outstanding), the bank reports ``busy``, or the core
                         reset or the +0.0 fill is under way, and for two cycles after all of these end.
   Stream port           The mode is LOAD or DRAIN, the drain FIFO holds a beat, or a clear write is
                         pending.
   ====================  ============================================================================

A bank gate stays open for two cycles after the bank goes idle so that the bank's register outputs
(``credit_return``, ``drain_data_valid`` and the error pulses) have returned low before its clock stops.
A pulse frozen high would otherwise be counted again in each cycle. The lane skids and the other top
registers are gated by their own enables.

Power
-----

Standard-cell power with the clocks running and no traffic must stay at or below 15% of the full-load
standard-cell power on the sustained workload. The limit comes from the tile's budget between kernels,
when the unit sits clocked and unused.

On the sustained workload each bank adds about 0.5 updates per cycle, and data switching then draws no
more than the clock tree and the register clock pins. To stay at 15% of full load, at most about 30% of
the clock power may keep running at idle. Register enables leave the tree itself running, and the lane
skids, load skid and drain FIFO alone hold about 30% of all sinks. Whole banks are therefore stopped at
the root, SRAM clocks included, and the load skid and drain FIFO are stopped outside LOAD and DRAIN. At
idle only the ungated trunk to the top registers, the AXI domain and the gates themselves are clocked.
Leakage is held down with LVT and RVT cells, and SLVT cells stay under 32% of all cells.

The idle-power script measures the ratio on the routed netlist with the activity of the workload run.

Floorplan
---------

The outline is a rectangle taller than wide, with aspect at most 1.5. Its core is derived from the first
synthesis as the standard-cell area of both levels plus 2,247 um2 of SRAM (eight macros of 8.36 by
33.6 um), divided by the target utilization of 0.51. Utilization counts standard cells, fill and decap
aside, and the SRAMs of both levels, over the top's core area.

.. table:: First outline estimate

   ===============================================  ===========================
   Quantity                                         Estimate
   ===============================================  ===========================
   Core                                             110 by 155 um (17,050 um2)
   Aspect                                           1.41
   Cell and SRAM area at 51%                        8,696 um2
   Left for standard cells                          6,448 um2
   Area per cell at 48,000 cells                    0.134 um2
   Final revision, 52,000 cells at 0.134 um2        54% utilization
   Bank                                             80 by 38 um, four stacked
   West column for the top logic                    30 by 155 um
   ===============================================  ===========================

The final revision fits the same outline below its 56% limit. After placement a bank holds its cells
and macros at 66.2% density in the base revision and 70.7% in the final one, while the west column is
sparse and takes the fan-out wiring from the west edge to the banks.

Placement
~~~~~~~~~

The four banks are stacked from north (bank 0) to south (bank 3) on the east side. The west column holds
the top logic, with the lane skids and crossbar at mid-height and each bank's slice of the stream port
level with its bank.

The west edge, the long one, faces the stream register file and carries the 152 lane pins and 517
stream-port pins. Each bank's 64-bit slices of ``sp_in_data`` and ``sp_out_data`` have their pins at that
bank's height, so load and drain data run straight east. The lane pins sit at mid-height between bank 1
and bank 2, where the update broadcast spine starts. The north edge, above the west column, carries AXI,
the clock, the resets, ``axi_clk_en`` and scan, 128 pins in all.

Inside a bank, data flows west to east. The front end (landing slots, window and hazard table) lies at the
west edge next to the bank pins. SRAM 0 is placed mirrored, with its pins facing east, beside the front
end, and SRAM 1 is placed unmirrored, with its pins facing west, at the east edge. Both pin faces then look
into the loop region between them, where R, E1 to E4 and W sit, and the SRAM read data reach the forward
select over a short distance. The macros obstruct M1 to M4, so front-end wires reach the loop region over
SRAM 0 on M6, the only horizontal signal layer above them.

Power grid
----------

Signals use M1 to M7 at both levels. M8 and M9 carry the top's power mesh, with 1.6 um straps of
alternating rails at a 2.7 um step, the closest that the spacing rules allow. The mesh is fed at 16 um bumps
on a 25 um grid of alternating rails, so each rail's bumps are 50 um apart. A bank brings its supply pins
up to M7, where the top's M8 straps reach them.

Static IR drop must stay within 2% per rail, with each SRAM taken at 2 mW (16 mW in all). Because the
drops of the two levels add, the budget is split into 0.8% inside a bank and 1.2% at the top.

Scan
----

Full scan uses eight chains at the ports (``scan_in[7:0]``, ``scan_out[7:0]``). Each bank has two chains,
and port chain ``c`` runs through a segment of top registers and then through chain ``c % 2`` of bank
``c / 2``. Scan flops are swapped in after synthesis, and the chains are stitched in placement order. The
synchronizer registers are not on the chains. Shift runs ``clk`` at 10 ns with ``scan_en`` and
``test_mode`` high, and the clock gates are then open.

Timing budgets
--------------

Timing holds at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and hold also at the fast corner (FF).
Setup uncertainty is 40 ps for ``clk`` and 80 ps for ``axi_clk``, and hold uncertainty is 10 ps. Clock
skew over all sinks of ``clk`` and ``axi_clk`` at both levels, measured flat, is held within 80 ps, about
30 ps inside a bank and 50 ps between the banks and the top.

.. table:: Port budgets (func mode)

   ===========================  ============  ================  ==================  ================
   Ports                        Clock         Input delay       Output delay        Left inside
   ===========================  ============  ================  ==================  ================
   ``upd0_*``, ``upd1_*``       ``clk``       500 ps            500 ps              710 ps
   ``sp_*``                     ``clk``       560 ps            560 ps              650 ps
   ``s_axi_*``                  ``axi_clk``   1.2 ns            1.2 ns              1.22 ns
   Other ``clk`` pins           ``clk``       500 ps            500 ps              710 ps
   ===========================  ============  ================  ==================  ================

In shift mode all pins have 2.0 ns of input and output delay against the 10 ns clock.

Partition boundary
~~~~~~~~~~~~~~~~~~

All bank ports but the update port are registered on both sides of the boundary, and each side has about
half a cycle (600 ps of the 1.21 ns left after uncertainty). The update port is the one exception. Its only
register is the landing slot, and the P path runs from the skid register through the credit and age
checks, the grant and the broadcast spine into the landing slot in one cycle. The bank's constraints give
the update inputs most of the cycle as input delay, and the landing slots are placed at the bank's west
edge. A register after the grant at the top would put the SRAM write in cycle 10 and lower the two-entry
throughput to 1.89. The P path is reported in the placed and the flat timing runs.

SRAM read stage
~~~~~~~~~~~~~~~

The R stage shares its cycle between the SRAM and the forward select:

.. table:: R stage budget at the slow corner

   =====================================================  ===========
   Item                                                   Time
   =====================================================  ===========
   Clock period                                           1,250 ps
   Setup uncertainty                                      -40 ps
   SRAM clock to data, 218 ps with the 10% derate         -240 ps
   Left for the forward select and operand register       about 970 ps
   =====================================================  ===========

The select is a register output and the SRAM pins face the loop region. The path is then a three-way
multiplexer and a short wire ahead of the adder's operand register. Figures that rest on the SRAM's
typical view are estimates.

Final revision
--------------

In the final revision ``CTRL.FORMAT0`` and ``CTRL.FORMAT1`` select packed dual binary32 for the updates of
lane 0 and lane 1. In the base revision both bits read as zero and writes to them are ignored. An update
takes its lane's format bit at the port handshake and carries it through the skid, the grant, the landing
slot and the window. Each lane has its own format input at the bank, so two lanes with different formats can
enter one bank in the same cycle. The bit is registered at I with the word, so the R stage gains no
multiplexer level and the format takes effect in E1.

The arithmetic of a packed update is given in the interface page (Arithmetic). Each half is added with
binary32 rounding to nearest even, subnormals kept, the zero signs of binary64, overflow to infinity and the
canonical NaN 0x7FC00000, and the two halves' flags are ORed into one INVALID and one OVERFLOW pulse. The
memory keeps no format, so every addition reads the 64-bit word in the format of its own update, in the
summation order of the base revision. The forwarding, ordering and timing of the loop are the same in both
formats, since a forwarded sum is 64 bits whatever its format.

The bank's format inputs exist in both revisions. The bank and top pins are then identical, and the
base bank lists them as unread inputs. The packed format's rounding rules are subject to approval by the
customer, and both revisions ship.

Packed adder
~~~~~~~~~~~~

The packed path shares the binary64 datapath of ``sau_fpadd`` rather than adding two binary32 adders, which
would add about 45% to each adder and break the 56% utilization limit. The 56-bit aligned significand
field (53 bits and the guard, round and sticky bits) holds the high half's 24-bit significand and its
three rounding bits in bits 55:29 and the low half's in bits 26:0. Bits 28:27 separate the halves. The high
half keeps the binary64 carry position and so reuses the exponent logic and the floor of the leading-zero
count of binary64, with its 8-bit exponent widened. Its zero, infinity and NaN tests read the format's own
fields (exponent 0 or 255 and the 23-bit fraction), and its overflow test compares the widened exponent
with 255 before and after rounding. The low half has exponent logic, special-value tests, a 32-bit
leading-zero count and a floor of its own. A half that cancels exactly is zero after normalization,
because the left shifter moves no bit upward across the halves' boundary, so its hidden bit is clear and
its exponent field is 0.

.. table:: Packed path by stage (final revision)

   =====  =================================================================================================
   Stage  Work added for the packed format
   =====  =================================================================================================
   E1     The format bit selects the exponent and significand fields of each operand (binary64, or the
          high binary32 half into the binary64 fields and the low half into its own). The magnitude
          compare is split at bit 31, so each half gets its own swap. The low half's alignment distance
          and special-value flags are computed beside the binary64 ones.
   E2     The right shifter takes the high half's amount above bit 28 and the low half's below it, and in
          packed mode no bit crosses from the high half into the low one. Sticky is collected for each
          half from thresholds that depend on the format.
   E3     The adder is one 58-bit adder. In packed mode bit 28 of both operands carries the high half's
          subtract bit, so the low half's carry out stops there and the high half gets its own carry in.
          The binary64 count sees ones below the high half, and the low half has its own count.
   E4     The left shifter takes each half's count in its own bits, with no bit crossing upward. Each half
          rounds at its own guard bit, and the exponent and fraction of each half are incremented
          together, so a carry out of the fraction raises the exponent and a carry into 255 gives
          infinity. The result multiplexer picks the binary64 word or the two packed halves.
   =====  =================================================================================================

The selects that split the datapath come from the registered format bit of each stage, so they are early
signals. The half-splitting adds one multiplexer level in E1 ahead of the compare and in E4 ahead of the
result register, and a mask gate in each shifter level. The low half's own logic works in parallel with the
binary64 path.

Verification
------------

The reference model takes the accepted handshakes of both lanes and the stream port, applies the summation
order and IEEE 754 binary64 (or binary32) addition, and gives the expected value of each word and of each
drained beat. The self-checking top-level testbench is written from this specification and the interface
page, independently of the RTL, and compares the drained beats with the reference model bit for bit.

.. table:: Testbench runs

   ==================  ========================================================================
   Run                 Checks
   ==================  ========================================================================
   ``test=workload``   Sustained random traffic on both lanes, an idle stretch and a full drain.
                       It prints the sustained figure and gives the activity for power. In the
                       final revision lane 1 starts packed, and both format bits change once
                       while the lanes run.
   ``test=peak``       Lanes on disjoint banks for 1,000 cycles, and the peak figure.
   ``test=drain``      Load, a full drain with the sink always ready (the drain figure), and
                       drains with random backpressure, with and without clear.
   ``test=order``      Same-word traffic on both lanes while one lane waits behind a bank without
                       credit, an update for an idle bank queued behind a head that waits for
                       credit (every lane, bank and skid entry), and same-cycle pairs to one word.
   ``test=hotword``    One word hit from one lane and from both lanes, and the chain limit.
   ``test=modes``      Mode changes with traffic in flight, drains left by a mode write and by the
                       AXI reset alone with a stalled sink, a LOAD left early, and a DRAIN or LOAD
                       written away and back before the change completes.
   ``test=resets``     Each reset alone in mid-traffic, an access in the first cycle after each
                       reset ends, the AXI phase starting late, and the +0.0 fill of every word.
                       The core reset alone from LOAD and from DRAIN, and requests at every port in
                       the cycles around each reset's assertion, at both AXI phases.
   ``test=fp``         Binary64 special values and targeted additions through the unit, and an
                       overflow, an infinity minus infinity and a NaN operand on a word of each
                       bank, each case alone with ERROR read and cleared after it.
   ``test=axi``        Every register, unmapped offsets, partial strobes, W1C races and a read and
                       a write in the same cycle.
   ``test=random``     Long mixed random traffic in every mode, two seeds. In the final revision
                       the format bits also change, between phases and with the lanes running.
   ``test=formats``    Each lane valid in every cycle while its format bit is written to 1 and
                       back to 0, one word per update, with the format of each update read from
                       its drained sum and printed by edge offset from the write's acceptance.
                       ``CTRL.FORMAT0`` flipped while a lane 0 backlog waits on one word, with
                       the number of updates still waiting. Same-word pairs of the two formats
                       in one cycle, a packed and a binary64 update on one word 0 to 9 cycles
                       apart in both orders, and NaN, infinity, overflow and subnormal results
                       in one half beside a finite sum in the other, with their flags. On a
                       word of each bank, an overflow and an infinity minus infinity in each
                       half alone and NaN operands that raise no flag, each case alone with
                       ERROR read and cleared after it. Three loaded rounds of one packed
                       addition per word, a round in which both halves of every word cancel to
                       one, two or a few ulps, half an ulp or exactly zero, and random traffic
                       while the format bits change. The base revision runs it all in binary64.
   ==================  ========================================================================

In the ECO 1 top-level bench, ``test=axi`` ends with the reserved-mode cases below, in both revisions, so the
bench keeps the twelve runs of release 1.0 (``+test=reserved`` runs the cases alone). They check the rules
of the interface page (Writes to CTRL, Registers and Clocks and resets):

- A ``CTRL`` write with MODE = 3 under each of the 16 values of ``s_axi_wstrb``, from ``CTRL`` values with
  CLEAR_ON_DRAIN, FORMAT0 and FORMAT1 set and clear, with ``CTRL`` and ``ERROR`` read back after each.
- Each lane valid in every cycle across a reserved-mode write that carries the other value of its format
  bit, with the format of each update read from its drained sum.
- A reserved-mode write with the other CLEAR_ON_DRAIN value while BUSY is high after a write of DRAIN with
  and without clear, accepted at the AXI edge just before, at (where BUSY falls on an AXI edge) and just
  after the edge at which BUSY falls. The same with a write of DRAIN that carries the other value, which
  the pass must see only up to that edge.
- A W1C of BAD_MODE at the next write slot, and reads of ``ERROR`` accepted at the reserved-mode write's
  edge and at each of the three AXI edges after it.
- A reserved-mode write presented so that it meets each of edges 1 to 5 of each reset alone, with the B
  response, ``CTRL`` and ``ERROR`` checked after the release. In the final revision lane 0 runs with
  FORMAT0 set through the AXI reset, and the drained sums give the edge at which FORMAT0 returns to 0.
- A write of 0x3 with ``s_axi_wstrb[0]`` set to every offset from 0x000 to 0x020 other than ``CTRL``, none
  of which sets BAD_MODE (the write to ``ERROR`` clears INVALID and OVERFLOW only), and reads of offsets
  0x01D to 0x020, of which only 0x020 gets SLVERR and sets BAD_ADDRESS.
- A read of ``ID``.

The bank's unit bench (``tb/unit/sau_bank_tb.sv``) asserts the nine-cycle latency without contention,
that no landing slot is written while full, and that every update reaches I with the format bit of its own
lane at acceptance. The adder's unit bench (``tb/unit/sau_fpadd_tb.sv``) runs the directed binary32 cases
of ``tests/cases/fpadd_binary32.txt`` in both operand orders, and random binary64 and packed vectors,
with the format changing from cycle to cycle, against its own model of both formats. In ``test=formats`` lane 0 sends a binary64 stream to one word and ``CTRL.FORMAT0`` is
set while its updates still wait, and each waiting update must be added in the format with which it was
accepted. The run counts the waiting updates from the acceptance cycles and the five-cycle chain limit.
Two Murphi models check the protocol at the smallest size at which requests collide.
``model/murphi/sau_messages.m`` models grants, credits and landing slots as messages and checks order,
credit count and deadlock, with any unexpected message an error.
``model/murphi/sau_pipeline.m`` steps the bank pipeline cycle by cycle with its window, hazard table and the
forwarding above, and checks that each update adds to the latest sum. ``make model`` runs them outside CI.
Their results, what each leaves out and the rules that writing them fixed are given below.

The project's own scripts cover what the sign-off command does not measure: utilization, flat skew, the
idle power ratio, the SLVT share, flat timing across both levels, a scan shift through each chain, and a
four-state reset simulation in which no control output is unknown after reset.

.. include:: ../model/murphi/models.rst

ECO 1
-----

ECO 1 is a late change to ``sau_regs`` in both revisions. Its rule and the revision values are given on
the interface page (Writes to CTRL, and the revision field under Registers). The reserved-mode decode, a
``CTRL`` write with ``s_axi_wstrb[0]`` set and ``s_axi_wdata[1:0]`` at 3, already fed the ``BAD_MODE``
request and now also gates the write enable of ``CTRL``, so a reserved-mode write leaves every field. The
revision field of ``ID`` comes from a constant of its own, with the ECO level in its high nibble. Ports,
pins, timing budgets and the bank partition are unchanged.

The RTL and testbench changes are kept as patches in ``eco/``, and make applies them to a copy of the tree
under ``build/``. ``rtl/`` and the release 1.0 testbench stay frozen, so make still rebuilds the release 1.0
databases. The reference model decodes ``CTRL`` writes by the rule of release 1.0 or of ECO 1 (its ``--eco``
option), and its self-test runs one hand-computed log at both levels.

The ECO is a scripted stage on the routed release 1.0 top of each revision. It adds only the changed logic,
moves no release 1.0 cell, and repairs hold in both modes (func and shift). The release 1.0 banks are used
unchanged. Each ECO'd top has a sign-off configuration of its own, ``signoff/merrick_sau.toml`` run with
``rev=base_eco1`` or ``rev=final_eco1``.

Drain reset fix
~~~~~~~~~~~~~~~

A bank takes the core reset two core cycles after the top's logic. ``bank_rst`` is one register behind
``rst`` and stretched past the bank clock gates' latency, and each bank registers it once more. Until a
bank's own reset has cleared them, its outputs still carry drain rows, credit returns, busy, ``init_done``
and error pulses from before the reset. Every top register that takes a bank output is therefore cleared
while ``rst`` or ``bank_rst`` is asserted: the drain FIFO's count and write select, its entry writes and
``sp_out_valid`` in the stream port, the registered credit returns in the crossbar, and the registered bank
status in the register file. A core reset of any legal length then presents no drain beat from edge 5 on,
and the next pass starts from an empty FIFO.

The fix is a second pair of patches in ``eco/``, applied after ECO 1's, so the parts built from the ECO 1
RTL carry it: the 800 MHz ECO 1 parts and the 900 MHz grade. The metal ECO part cannot take it (see
`Spare cells and metal-only changes`_). ``test=resets`` of the
ECO 1 bench adds core resets of exactly two and three cycles during a DRAIN pass, with the sink ready and
with it stalled. It checks that no beat is taken from edge 5 of the reset until a new pass starts, that the
next mode change completes, and that a new LOAD, ACCUMULATE and DRAIN return the loaded words.

900 MHz grade
-------------

The 900 MHz grade is a second implementation of both revisions, with ``clk`` at 1,111 ps (900 MHz) and
``axi_clk`` at 2,222 ps (450 MHz). ``axi_clk`` is still ``clk`` divided by two at the same AXI clock gate and
phase, and scan shift stays at 10 ns. Uncertainty, OCV and corners are those of `Timing budgets`_. The grade
is built from the ECO 1 RTL, and no register is added and no RTL is changed for speed.

.. table:: Sources of the 900 MHz grade

   ==================  ==============================================================================
   Taken from          Items
   ==================  ==============================================================================
   ECO 1 parts         RTL, function, every cycle count (six-cycle loop, nine cycles from the port
                       register to the SRAM write), ID values, register map, testbench
   800 MHz parts       Outline, pins, pin order, bank places, SRAM places, floorplan and grid scripts
   The grade itself    Synthesis, placement, scan stitching, clock trees, routing, fill, extraction,
                       GDS, and the power grid below M8 (built by the same scripts)
   ==================  ==============================================================================

``GRADE=900`` on any flow target builds the grade in ``build/REV_900/``, and ``make grade-flow``,
``signoff-grade`` and ``handoff-grade`` take ``REV=base`` or ``REV=final``. The sign-off configurations are
``sau_bank_900-base``, ``sau_bank_900-final``, ``merrick_sau_900-base`` and ``merrick_sau_900-final``
(``signoff/sau_bank_900.toml`` and ``signoff/merrick_sau_900.toml`` run with ``rev``). Each compares its
level's ports, pins, pin order and outline with the 800 MHz base revision.

Port budgets
~~~~~~~~~~~~

The stream buffers, the stream register file and the AXI interconnect of the faster tile run on the same
faster clocks, so their part of each cycle shrinks with the period. Every port therefore keeps the 800 MHz
part's share of its clock's period, and the functional constraints compute each delay from the period
(``CLOCK_PERIOD_PS``, 1250 when unset). At the 800 MHz delay of 560 ps the drain handshake would be about
100 ps short.

.. table:: Port budgets of the 900 MHz grade (func mode, inputs and outputs alike)

   ===============================  ===========  ======  ============  ============
   Ports                            Clock        Share   Delay         Left inside
   ===============================  ===========  ======  ============  ============
   ``upd0_*``, ``upd1_*``           ``clk``      40%     444.4 ps      626.6 ps
   ``sp_*``                         ``clk``      44.8%   497.7 ps      573.3 ps
   ``s_axi_*``                      ``axi_clk``  48%     1,066.6 ps    1,075.4 ps
   Other ``clk`` pins and resets    ``clk``      40%     444.4 ps      626.6 ps
   Bank update inputs               ``clk``      68%     755.5 ps      315.5 ps
   Other bank ports                 ``clk``      48%     533.3 ps      537.7 ps
   ===============================  ===========  ======  ============  ============

The resets are also bounded to one core period (1,111 ps) from the pin, with no hold check.

The bank keeps 1,111 - 755.5 - 40 = 315.5 ps for the landing-slot select, against 360 ps at 800 MHz. The
update path as routed in the 800 MHz final revision (flat +19.6 ps) is 119 ps too long at 1,111 ps, and the
share splits that loss between the levels. The top's part must shrink by about 80 ps, from about 835 ps in
the routed 800 MHz top, and the bank's by about 40 ps. The 850 ps budget would leave the bank 221 ps, and a
placed top reads far less than the routed top needs (584 against about 835 ps at 800 MHz), so the budget
is taken from neither. Flat timing of both levels at placement and after routing checks the split.

Thresholds and limits
~~~~~~~~~~~~~~~~~~~~~

Synthesis maps to LVT and RVT only, LVT first, at the grade's period, so flops and clock buffers are LVT.
SLVT cells are loaded later but kept out of every repair except setup repair, which first swaps thresholds
(each cell keeps its footprint) and only then sizes and buffers. Hold buffers, slew repair and the clock
trees use no SLVT. SLVT must stay at or below 32% of all cells, counted flat over the four banks and the
top. Skew, idle power and utilization limits are those of the 800 MHz parts.

The static drop grows with the clock and with SLVT leakage. The 800 MHz parts came to at most 0.54% in a
bank against 0.8%, and 1.05% at the top against 1.2%. The bank has the more room, so the grade shares the
2% per rail as 0.7% in a bank and 1.3% at the top.

Critical paths
~~~~~~~~~~~~~~

Every path loses 139 ps and must win it back without a register. A path of either level in either revision
is critical when its slack at 800 MHz is under +160 ps, which covers the 139 ps and the 10 to 20 ps that a
path moves between global route and sign-off. SLVT and sizing go to these cones. The list holds at least:

.. table:: Critical paths of the 900 MHz grade

   ================  ======================================================  ===============================
   Path              Span                                                    Slack at 800 MHz
   ================  ======================================================  ===============================
   Update            Top skid register through the grant and the broadcast   +19.6 ps flat, final revision
                     spine to a bank's landing slot
   Drain handshake   ``sp_out_ready`` to the ``sp_out_valid`` register       +42.3 ps, base top (its worst)
   Adder             Stage with least slack, at global route                 +130.8 ps (base E3),
                                                                             +147.8 ps (final E4)
   ================  ======================================================  ===============================

The drain handshake takes about 608 ps inside the 800 MHz base unit, 44 ps of it in the port driver, which
does not get faster. At 44.8% the unit has 573 ps, so the rest of the path must lose about 35 ps.

Hold is repaired at FF in both modes in the grade's own flow, to 15 ps in the bank and 10 ps at the top.
The top repairs shift hold again on the shift constraints, because in shift the AXI inputs are referred to
the mean arrival of ``clk``. It does so before routing on estimated wires and once more on the routed top's
extracted parasitics (stage 5_4_shift), since the AXI inputs lost up to 8 ps of hold once routed. SLVT
makes hold at FF worse, and the bank's hold buffers land in its loop region, already at about 75% density,
so check their count and the region's density after the bank's clock tree stage.

Spare cells and metal-only changes
----------------------------------

The released 800 MHz parts have no spare cells, so a fix after their base layers are made needs new base
layers. The packed format's rounding rules are the likeliest such fix, and they sit in the bank's adders.
The spare base of each revision is the 1.0 RTL implemented again with clusters of spare cells at both
levels, on the 800 MHz floorplan. ECO 1 is then made on its routed top in metal only, with spare cells
and wiring. That metal ECO part has the function, ID values and cycle counts of ECO 1 without the drain
reset fix (see `Drain reset fix`_), and it does not ship. The fix mapped onto the spare kinds takes 167
gates at the top, among them 64 ``NOR2x1`` against the 30 that the five top clusters hold, so it cannot
be made in metal on the spare base. The spare base and the metal ECO stages are kept as they last ran
whole, with ECO 1 alone, and are outside the release and CI.

.. table:: Parts built from the spare base

   ==========================  =========================================  ==============================
   Part                        Built from                                 Sign-off configuration
   ==========================  =========================================  ==============================
   Spare base, bank            1.0 RTL, spares, 800 MHz floorplan          ``sau_bank-REV_spare``
   Spare base, top             1.0 RTL, spares, spare banks                ``merrick_sau-REV_spare``
   Metal ECO part              Routed spare base top, ECO 1 in metal       ``merrick_sau-REV_spare_eco1``
   ==========================  =========================================  ==============================

``SPARE=1`` on any flow target builds the spare base in ``build/REV_spare/``, and ``make spare-flow``,
``signoff-spare``, ``spare-eco-flow`` and ``handoff-spare-eco`` take ``REV=base`` or ``REV=final``. The
metal ECO part builds in ``build/REV_spare_eco1/``. The spare base keeps the 800 MHz base top's ports,
pins, pin order and outline, and the bank and SRAM places. Its placement, scan chains, clock trees and
routing are its own.

Spare plan
~~~~~~~~~~

Spares are placed after global placement on a fixed grid of clusters over each level's standard-cell
area. The grid comes from the floorplan alone and not from where ECO 1 is known to land, so the metal ECO
tests the plan rather than shaping it. A top cluster holds the cells below, and a bank cluster about a
third of them.

.. table:: Contents of one spare cluster

   =========================  ======  =====  ====================================================
   Kind                       Top     Bank   Use
   =========================  ======  =====  ====================================================
   ``INVx1``                  5       2      Logic
   ``BUFx2``                  2       1      Logic, hold buffer
   ``NAND2x1``, ``NOR2x1``    6, 6    2, 2   Logic
   ``AOI21x1``, ``OAI21x1``   4, 3    1, 1   Logic
   ``AOI22x1``, ``OAI22x1``   2, 1    0, 0   Logic
   ``XOR2xp5``, ``XNOR2xp5``  1, 1    1, 1   Logic, arithmetic fixes
   ``HB1xp67``                2       1      Delay cell for hold
   ``SDFHx1``                 2       1      Scan flop of the design's own kind
   ``TIELOx1``, ``TIEHIx1``   1, 1    1, 1   The cluster's own ties
   Cells                      37      15
   =========================  ======  =====  ====================================================

All spares are LVT, the design's flop flavor and the fastest that the idle power limit allows. Each spare
gate input is tied to its cluster's ``TIELOx1``, each gate output is left open, and the gates, ties and tie
nets are ``dont_touch``. Spare flops are connected when they are placed: at the top one per cluster on the
ungated core clock and one on ``axi_clk``, in a bank one per cluster on the bank's clock. Their scan
enable joins ``scan_en`` and their D is tied low. The scan stitch then puts them into the chains like
every other scan flop, so the scan checks cover them and a metal change connects D alone. The flops are
not ``dont_touch``, because the clock tree builder must reach them.

.. table:: Spare clusters

   =======  ======================================  =========  ========================  ==========
   Level    Region                                  Clusters   Pitch                     Cells
   =======  ======================================  =========  ========================  ==========
   Top      West column, 23 by 155 um               5          31 um north to south      185
   Bank     Front strip west of SRAM 0              2          18 um north to south      30
   Bank     Loop region between the SRAMs           4          19 by 18 um               60
   =======  ======================================  =========  ========================  ==========

A spare is useful only if it can be wired to the gate it replaces. Reach is therefore measured as an M1 to
M4 route length with the SRAMs (and at the top the banks) as walls, and every register of a level must lie
within 25 um of a cluster by such a route. SRAM 0 blocks M1 to M4 over 8.4 by 33.6 um, so the front strip
and the loop region each have clusters of their own. The loop region, where a rounding fix lands, has the
finer pitch.

Size. ECO 1 added 17 (base) and 22 (final) logic cells and no flop. Mapped onto the spare kinds, its
cones take 22 and 29 gates, at most 6 of one kind in the base and 7 NOR2 in the final. A top cluster holds
31 logic gates, so it takes a cone of ECO 1's size alone, apart from one or two gates of the most used
kind, which come from the next cluster. A fix of the packed rounding rules changes the round-up decision
of each binary32 half in E4, a few gates a half, so a bank cluster holds 12 logic gates. The spares come
to 185 cells at the top (3.5% of its cells) and 90 in each bank (0.9%).

Utilization is counted with the spares, which add 545 cells and 55.71 um2 over the top and four banks. The
base comes to 51.43% (limit under 51.5%) and the final revision to 54.06% (limit 56%).

Setup budget of a metal fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare cannot be sized, swapped or moved, so each level of logic taken from a spare costs about 60 ps at
SS (a NAND2 driving 25 um of M2 and M3), against about 20 ps for a gate placed in its cone. A cone can take
as many spare levels as its slack holds 60 ps. A cone with less than 60 ps needs new base layers. The table
gives the slack of each critical path on the spare base at sign-off.

.. table:: Spare levels that a metal fix can add, from the spare base at SS

   ==============================================  ============  ============  =============
   Path                                            Base          Final         Spare levels
   ==============================================  ============  ============  =============
   Bank update port (the bank's worst path)        +14.6 ps      +1.8 ps       0, 0
   Top's worst path                                +24.1 ps      +20.9 ps      0, 0
   Drain handshake, ``sp_out_ready`` to            +20.2 ps      +44.9 ps      0, 0
   ``sp_out_valid``
   Update path, flat, skid register to landing     +160.9 ps     +165.1 ps     2, 2
   slot
   Adder E3                                        +127.7 ps     +178.1 ps     2, 2
   Adder E4, where a rounding fix lands            +177.5 ps     +161.2 ps     2, 2
   ECO 1's cones: ``CTRL`` write to                +781.9 ps     +760.2 ps     13, 12
   ``clear_on_drain``
   ECO 1's cones: ``ID`` read data, bit 12         +657.2 ps     +607.8 ps     10, 10
   ==============================================  ============  ============  =============

The bank's worst path and the top's worst path come from the sign-off of ``sau_bank-REV_spare`` and
``merrick_sau-REV_spare``, the flat update path from ``make flat-timing``, the adder stages from ``make
stage-slack`` on the routed banks, and the other paths from ``make spare-budget`` on the routed tops. A
fix of the packed rounding rules in E4 can therefore take two levels of spare logic in the final revision,
while a fix on the bank's update port, on the top's worst paths or on the drain handshake needs new base
layers.

Metal-only change
~~~~~~~~~~~~~~~~~

A metal ECO is a set of scripted stages on the routed spare base top:

1. The changed cones are found register input by register input, as ECO 1 finds them, from the proof
   between the spare base's synthesis and the new RTL's. The spares are left out of the comparison by
   name.
2. The new logic is mapped onto the spare kinds only and each gate is bound to the nearest free spare of
   its kind. The gates that the change replaces are disconnected, their inputs tied to the nearest
   cluster's tie net, and they stay in place as spares.
3. Hold is repaired at FF in both modes with spare delay cells and buffers only. The spare base repairs
   hold in both modes to about +10 ps in its own flow, so only the changed paths should need it.
4. The changed nets are routed on M1 to M4 while every other wire is held, so that M5 to M9 and the vias
   to them stay as they are.

No cell is added, removed, moved, resized or swapped in threshold, fill included. The sign-off
configuration of the metal ECO holds its layout to the routed spare base top (``base_layers``, ports,
pins, pin order and outline) and lists the held masks as frozen layers. Setup, hold in both modes, skew,
drop and DRC then sign off as for ECO 1, and equivalence is proved against ECO 1's synthesis. ECO 1 adds
no flop, so the metal ECO does not use a spare flop, and that path remains untested.

The spare base itself is only the metal ECO's starting point, and the ECO 1 part made on the 1.0 top is
its functional reference.

Out of scope
------------

- Operations other than addition, and any merging or reordering of updates to one word.
- Exception flags other than INVALID and OVERFLOW, and traps.
- AXI4 bursts, ``prot``, and more than one outstanding read and one outstanding write.
- At-speed capture timing and memory self-test. Sign-off modes are ``func`` and ``shift`` only.
- Power domains and retention. The unit runs on one supply.
