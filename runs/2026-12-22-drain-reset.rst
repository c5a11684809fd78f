Drain reset fix
===============

A core reset of two or three core cycles during a DRAIN pass let the parts of releases 1.0 to 1.2 present
stale drain beats after edge 5. With two edges low, the next mode change then never completed (``STATUS``
read 0x30 for good). With three edges low, eight stale beats left and every later pass returned other FIFO
entries. Four or more edges low were correct.

Cause and fix
-------------

The top's logic takes the core reset as ``rst``, two registers after the synchronizer. The banks take
``bank_rst``, one register later and stretched past the bank clock gates' latency, and each bank registers
it once more, so a bank's drain read pipeline is cleared two edges after the stream port's bookkeeping.
With ``rst_n`` low at edges 1 and 2, ``rst`` is high only in the cycles after edges 4 and 5, while rows read
at edges 2 and 3 still come back in the cycles before edges 6 and 7. ``returned = &drain_data_valid``
counted such a row just as ``fifo_count`` was cleared, ``sp_out_valid`` (gated by ``rst_next`` only) rose
from it, and ``reserved`` then counted the delivery below zero and wrapped, so the unit never became quiet.

The fix (``eco/drain-reset-rtl.patch``, applied after ECO 1's patches) clears every top register that takes
a bank output while ``rst`` or ``bank_rst`` is asserted:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - How
   * - ``sau_stream_port``
     - ``fifo_count``, ``fifo_write_select``, the five entry gates' enables, ``sp_out_valid``,
       ``sp_out_last``
     - reset by ``rst | bank_rst``; enable and ``sp_out_valid_next`` gated by it
   * - ``sau_xbar``
     - registered credit returns (``returned``)
     - reset by ``rst | bank_rst``
   * - ``sau_regs``
     - ``bank_init_seen``, ``bank_busy_seen``, ``bank_invalid_seen``, ``bank_overflow_seen``
     - masked by ``~(rst | bank_rst)``

The credit counters were already held full until ``init_complete``, ``init_done`` was already trusted only
seven cycles after ``bank_rst`` and the error flags were already gated by ``init_complete``, so those three
did not misbehave. Their first registers are cleared now all the same. The bank status is masked rather
than reset, because a synchronous reset renames the registers in synthesis (``$_DFF_P_`` to
``$_SDFF_PP0_``), and the first ECO run stopped on it::

    ERROR: Can't match gate port `cut_u_regs_bank_overflow_seen__3____SDFF_PP0__QN_gate' to a gold port.

The banks are unchanged.

Bench
-----

``test=resets`` of the ECO 1 bench (``eco/drain-reset-tb.patch``) adds four cases at its end: core resets
of exactly two and exactly three edges during a DRAIN pass, each with the sink ready and with the sink
stalled (not ready before the reset, ready at edges 3 and 4, where the port may still deliver, and not
ready again from edge 5 to a random edge between 7 and 19). Each checks that ``sp_out_valid`` stays low from
edge 5 until the next DRAIN pass, that the next mode change (to LOAD) completes, and that a full LOAD of
0x2000 + w, ACCUMULATE and DRAIN return exactly the loaded words. The bench's reset bookkeeping now numbers
edges from the first low sample whatever the pin does later, so that a reset shorter than five edges is
judged by the rules of the interface page.

On the ECO 1 RTL (seed 7, both revisions print the same lines; the bench stops at 40 errors)::

    2-edge core reset, sink stalled: rst_n low at edges 1 to 2 after 92 beats, ...
    ERROR cycle 19049: port still open at edge 8 after rst_n fell (upd ready 00, sp_in_ready 0, sp_out_valid 1)
    ERROR cycle 19610: 2-edge core reset, sink stalled: mode change to LOAD not done 408 cycles after the write (STATUS 00000030, sp_in_ready 0)
    ERROR cycle 20155: sp_out beat 68 withdrawn under backpressure
    ERROR cycle 21892: 2-edge core reset, sink ready: sp_out_valid high at 1 edges from edge 5 to the next DRAIN pass, the first at edge 7, 1 beats taken
    ERROR limit of 40 reached, stopping
    BENCH FAIL

With the error limit lifted in a copy outside the tree, the three-edge case with the sink ready showed
stray beats at edges 8 to 15, ``drain mismatch word 0 (beat 0): got 000000000000114c expected
0000000000002000``, all 1,024 words wrong and ``DRAIN_COUNT`` at 264. On the ECO 1 RTL, ``test=resets``
failed for seeds 1 to 60 in both revisions.

With the fix::

    2-edge core reset, sink stalled: ...
      sp_out_valid low from edge 5 to the next DRAIN pass (458 cycles), 1,024 words read back as loaded
    ...
    run resets: 23993 cycles, 0 updates, 256 load beats, 512 drain beats checked, 0 drain mismatches
    BENCH PASS

``test=resets`` passed for seeds 1 to 60 in both revisions, over about 900 stall windows (base only), and
``resets``, ``modes`` and ``drain`` passed at ``SAU_CB_ENTRIES=2``. All twelve runs of the bench passed in
both revisions, and so did sign-off's bench, mutant (26 of 30, 18 of 20 control, the survivors of
runs/2026-12-20-final-signoff.rst) and coverage checks and the four-state simulation of the ECO 1 design
(``make eco-bench eco-mutants eco-four-state``). ``test=resets`` grew from 19,121 to 23,993 cycles.

Not checked: which AXI transfers a two- or three-edge core reset may accept between edge 5 and its end (the
interface page gives no such window, and the new cases send no AXI traffic then). The stalled case catches
the fault only with the sink ready at edge 3; a sink stalled straight across the reset hid it on the ECO 1
RTL. Once more than 12 drain mismatches have printed, the bench counts the rest without printing them, which
can push the count to the 40-error stop and hide later ERROR lines.

Layout of the parts
-------------------

Every part built from the ECO 1 RTL was laid out again with the fix on 2026-12-22, in working runs at
commit 110fd81 (bank stages at 4 threads, top stages at 8, ECO stages at 6), from an empty build folder:
the 1.0 flows of both revisions, ECO 1 with the fix on each routed 1.0 top (``make eco-flow``), and the
900 MHz grade from synthesis (``make grade-flow``). The grade's banks are unchanged by the fix and gave the
figures of release 1.2 again.

The ECO's logic stage found 37 (base) and 39 (final) changed register and clock gate inputs: ECO 1's
(``clear_on_drain``, ``s_axi_rdata[12]``, and in the final revision the format bits), the drain FIFO's
count and write select, the five entry gates' enables, ``sp_out_valid``, ``sp_out_last``, the four credit
returns and the sixteen bank status registers. Named wires inside the stream port that differ
(``u_entry_gate.enable``, ``sp_out_valid_next``) stopped the first run of the stage, which accepted only
register and bank inputs; the stage now lists such wires and rebuilds the inputs that they feed. The
patched synthesis restructures the drain FIFO's next-state logic, so the stage rebuilds those cones whole:

.. list-table::
   :header-rows: 1

   * - Revision
     - New logic cells
     - 1.0 gates removed
     - Hold buffers
     - Cells added (sign-off)
     - Nets rerouted (sign-off)
   * - base
     - 113
     - 50
     - 28
     - 141
     - 376
   * - final
     - 112
     - 64
     - 21
     - 133
     - 422

The final ECO's routing stopped once with DRT-1231 and routed clean in its second try, as in every earlier
rebuild. Both ECO tops routed with 0 violations, 0 unrouted nets and 0 antenna violations. The size goals
and the removed gates under ``except`` in ``signoff/merrick_sau.REV_eco1.toml`` are those of this stage,
as sign-off's frozen check measured them.

Sign-off
--------

Each changed configuration was run with ``--record``, followed by the own checks and their bad inputs
(``make signoff-eco-runs``, ``signoff-grade-runs``):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup SS (before)
     - Hold FF func / shift (before)
     - Drop, worst rail
   * - ``merrick_sau-base_eco1``
     - SIGNOFF PASS
     - +3.9 ps (+42.1)
     - +10.0 / +9.8 ps (+9.9 / +9.9)
     - 1.05%
   * - ``merrick_sau-final_eco1``
     - SIGNOFF PASS
     - +34.6 ps (+35.0)
     - +10.0 / +10.0 ps (+9.9 / +9.9)
     - 0.95%
   * - ``sau_bank_900-base``
     - SIGNOFF PASS
     - +28.4 ps (+28.4)
     - +7.4 ps
     - 0.58%
   * - ``sau_bank_900-final``
     - SIGNOFF PASS
     - +2.4 ps (+2.4)
     - +12.6 ps
     - 0.58%
   * - ``merrick_sau_900-base``
     - SIGNOFF PASS
     - +33.4 ps (+51.4, flat +34.6)
     - +9.3 / +9.3 ps (+9.6 / +9.6 in attempt 3)
     - 1.24% (limit 1.3%)
   * - ``merrick_sau_900-final``
     - SIGNOFF PASS
     - +5.4 ps (+0.8)
     - +9.3 / +9.6 ps (+8.6 / +8.6 in attempt 3)
     - 1.00%

The "before" figures are release 1.2's, or the grade's attempt 3 where marked. The 1.0 banks under the
ECO 1 parts gave SIGNOFF PASS at ``sau_bank-base`` (+9.4 ps) and ``sau_bank-final`` (+3.1 ps) as before.
Every own check passed on all four parts: four-state reset, utilization, SLVT share, floorplan and scan,
scan shift through every chain, flat skew, flat timing and idle power, each also failing on its bad input.
The flat setup equals the top's figure in each part. The hand-off views of the four parts were written and
read back (READBACK base_eco1, final_eco1, base_900 and final_900 PASS), and ``make revisions-match``, its
bad input and ``revisions-match-eco`` passed.

The base ECO top's worst path is the drain handshake::

    Startpoint: sp_out_ready (input port clocked by clk)
    Endpoint: u_stream_port.sp_out_valid$_DFF_P_
      0.9305 ^ input external delay
      1.0953 v _6386_/Y (NAND2x1_ASAP7_75t_R)
      1.1750 v eco1_cell85/Y (AND4x1_ASAP7_75t_R)
      1.2506 v eco1_cell84/Y (OR4x1_ASAP7_75t_L)
      ...
      1.5027 ^ eco1_cell100/Y (OA21x2_ASAP7_75t_R)
      0.0039   slack (MET)

Its eight new gates are the patched synthesis's next-state logic of ``sp_out_valid``, at the sizes that
synthesis gave them, and the ECO stages repair hold only, so the path lost 38 ps against ECO 1.

The first sign-off of ``merrick_sau-final_eco1`` and of ``sau_bank_900-final`` failed in ``drc`` with
``klayout exited with 1: ERROR: SignalException: SIGTERM``: their KLayout runs were stopped together with
an unrelated KLayout process of the spare base's flow. Both were run again whole and passed, and the grade's
top was signed off after its bank's second run.

Metal ECO part
--------------

``make spare-eco-flow REV=base`` with the fix among the patches stopped in its logic stage::

    eco: 37 inputs of registers and banks changed
    eco: new logic of 113 gates on 89 inputs
    eco: 167 mapped gates
    Error: spare_logic.tcl, 443 no free spare NOR2x1_ASAP7_75t_L is left

The mapped change needs 64 ``NOR2x1``, 49 ``INVx1`` and 25 ``NAND2x1`` among its 167 gates, against 30,
25 and 30 in the top's five clusters, and it lands on the drain handshake, which has no setup left for
spare logic (the specification's table of spare levels). The metal ECO part therefore cannot carry the fix,
and it is taken out of the release and of CI. The final revision's spare base was stopped in its last
stage, and its metal ECO was not run.

CI
--

A clean clone of commit 110fd81 ran ``.ci/run`` with an empty HOME in 19 minutes 38 seconds, beside the
sign-off runs, and passed for both revisions (``ci passed for: base final``).
A second clean clone, of commit a71fc80 (records and documents added), passed in 10 minutes 15 seconds on
a quiet machine.
