Final revision to GDS and sign-off of both revisions
====================================================

The final revision was taken to GDS at both levels with the committed stages, in the base revision's
outline, pins, bank places and SRAM places: ``make bank-final bank-views REV=final`` at 4 threads and
``make top-final REV=final`` at 8 threads. The same scripts build both revisions; only ``SAU_REV_FINAL`` at
synthesis differs. ``signoff run`` was then run in full at both levels of both revisions with
``--record``, the banks first, on the final revision's new databases and on the base revision's recorded
ones. The top bench at that point held the final revision's runs (``test=formats`` and mixed formats in
``test=workload`` and ``test=random``).

Verdicts::

    SIGNOFF PASS sau_bank-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS sau_bank-final: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS merrick_sau-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS merrick_sau-final: 30 passed; not applicable: antenna, rebuilt, faults, record

A first pair of top runs, started beside the bank runs, failed only ``levels`` ("no run of its own has
judged this GDS"), because the banks' reports were not yet written, and reported 1.6 mW of power without
the banks. The top runs were repeated after the bank runs and passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - Bank setup, SS (ps)
     - +9.4
     - +3.1
   * - Bank hold, FF (ps)
     - +11.9
     - +12.3
   * - Bank static IR drop
     - 0.54%
     - 0.54%
   * - Top setup, SS (ps)
     - +42.3
     - +35.1
   * - Top hold, FF, func / shift (ps)
     - +9.2 / +3.6
     - +9.6 / +1.0
   * - Top static IR drop, VDD / VSS
     - 0.85% / 1.05%
     - 0.90% / 0.95%
   * - Port-register skew at the top (ps)
     - 14.6
     - 21.1
   * - Power on ``test=workload``, TT (mW)
     - 52.7
     - 53.3
   * - Router and DRC violations, both levels
     - 0 and 0
     - 0 and 0
   * - Mutants caught, top (all, control)
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - Mutants caught, bank (all, control)
     - 30 of 30, 19 of 20
     - 30 of 30, 18 of 20
   * - Top hold ECO
     - 37 cells
     - 54 cells, 0 router violations after it

The bank mutation figures are those of the recorded runs. A later bench change (overflow and INVALID on a
word of every bank) brought the final bank's control draw to 19 of 20 in a ``--only mutants`` run.

The project's own checks on the final revision's databases (``make layout-checks checks REV=final``)
passed: eight chains of 1,095 or 1,096 flops shift clean, flat skew 66.0 ps at SS and 45.1 ps at FF over
8,783 sinks, flat timing +19.6 ps setup at SS and +9.6 ps hold at FF in both modes, idle power 3.19% of
full load, utilization 53.72% at synthesis against at most 56%, and no SLVT cell. ``make revisions-match``
compared the two revisions' routed databases: the same die and core at both levels, the four banks at the
same places in R0, and both SRAMs at the same places and orientations (MY and R0). On a copy of the final
top with bank 1 moved one site east it failed as it must::

    FAIL  merrick_sau u_bank1: 24.084 78.768 R0 FIRM and 24.138 78.768 R0 FIRM

The final revision's ``[frozen]`` tables, against the base revision's routed databases, kept ports, pin
shapes, pin order and outline at both levels (``frozen 4 of 4 items passed``).

Surviving mutants
-----------------

Every survivor of the recorded runs was read against the specification. Two of them led to new tests
before the recorded runs (a deep packed cancellation in every bank, and an update for an idle bank queued
behind a head that waits for credit), and one after them (overflow and INVALID in each half on a word of
every bank, which catches ``low_overflow`` stuck at 0 in the final bank). The rest change nothing that the
ports or registers show:

.. list-table::
   :header-rows: 1

   * - Mutant (both revisions unless noted)
     - Why no port or register shows it
   * - ``sau_xbar.sv:160``, ``work[b]`` stuck at 1
     - It only holds a bank's clock gate open, so it costs power and nothing else.
   * - ``sau_bank_store.sv:77``, bit 1 of ``fill_row``'s next value inverted in bank 1
     - The +0.0 fill then visits rows 2, 1, 0, 3 in each group of four, still writes all 128 rows and
       ends on the same cycle. A mutant of the reset value alone is caught by ``test=resets``.
   * - ``sau_clock_gate.sv:10``, test enable inverted at bank 2's gate
     - Bank 2's clock runs freely, which is the ungated behaviour that the gating must match.
   * - ``sau_lane_in.sv:156``, ``u_lane1.empty`` stuck at 1
     - The entry it hides is always granted in that cycle, because the credit count is still full, so
       the quiet count that a mode change waits for cannot change.
   * - ``sau_stream_port.sv:219``, ``drain_stopped`` stuck at 0 in ``bank_activity`` (control)
     - It keeps the bank clocks on longer in DRAIN: power only.
   * - ``sau_xbar.sv:162``, ``credits[b] != FULL`` stuck at 0 (control)
     - Redundant with the skid, hold counter and bank busy terms of the same enable: power only.
   * - ``sau_hazard.sv:88``, ``held_valid`` stuck at 0 in ``busy`` (bank, control)
     - The hold register only feeds the forward select, and its sum is already written, so ``busy``
       falling one cycle earlier can only end a mode change one cycle earlier, a cycle that the
       specification leaves free.

Thin margins and their causes
-----------------------------

Bank setup (+9.4 ps base, +3.1 ps final) is on the same path in both revisions: ``upd0_grant`` to
``u_front/candidate_value``. The partition gives the update port 850 ps of input delay, because the top's
skid register, grant and broadcast spine share the cycle with it and the landing slot is its only register.
That leaves the bank about 330 ps after uncertainty and setup for the input buffer, the grant decode, a
buffer tree of fanout 24 or more to both landing slots' 65 data bits, and the slot's select. The adder,
where the final revision adds its cells, has more than 140 ps at every stage. The margin moves with
placement, since the path is a fan-out tree. Flat timing over both levels, which takes the top's real P
stage in place of the 850 ps budget, gives +19.6 ps for the final revision and +21.8 ps for the base.

Top hold in shift mode (+3.6 ps base, +1.0 ps final) is on ``s_axi_wdata`` to an ``u_regs`` request flop.
The shift SDC refers every input to the mean arrival of ``clk`` over all sinks, while the func SDC refers
the AXI inputs to the mean arrival of ``axi_clk``, whose registers sit behind the AXI gate and arrive later.
The hold ECO (5_5_eco) repairs hold against the func SDC only, so the tighter shift relation of these
inputs is not repaired with margin. A hold repair in the ECO against the shift SDC as well would add
buffers on about 40 AXI inputs. It was not run here: both revisions pass, and the change would need a new
routed database of both tops.

Not checked
-----------

The top's DRC deck ran on 36 of the die's 176 windows in each run (its own sampling), at both revisions.
Power and IR drop take each SRAM at what its Liberty and the 2 mW setting state, and timing through the
SRAMs rests on their typical-only view, so those figures are estimates.
