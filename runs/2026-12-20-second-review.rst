Second review cases in the testbench
====================================

The five cases of the second review (doc/design_review.rst, R2-1 to R2-5) were written into the top
testbench and the bank's unit bench from the interface page, by an engineer who did not write the RTL,
and run on the design as it stood. Runs: ``tb/run_bench.sh`` (eleven runs) and ``tb/unit/run_bank.sh``
at ``CB_ENTRIES`` 6 and 2, then ``make bench`` and ``make mutants``.

The first version of the change returned ``CTRL`` to its reset value on the stretched bank reset, so that a
core reset alone no longer restarts a LOAD or DRAIN pass (R2-2). The new reset sweep of ``test=resets``
found that this lost writes::

    LOG RESET 8360 core
    LOG MODE 8406 2 0
    ERROR cycle 8416: CTRL reads 00000000 after a write of DRAIN accepted 5 cycles after the core reset ended
    ERROR cycle 6594: core reset 0 core edges after an AXI write, writes to CTRL: CTRL reads 00000000,
      expected 00000010 from the write taken 6 cycles after the reset ended

The AXI port reopened two cycles after the release, when ``rst_pending`` fell, but the bank reset, which
resets ``CTRL``, lasts four cycles longer. A write accepted in between got OKAY and was then overwritten.
The AXI port now also stays closed while ``rst`` or the bank reset is asserted. ``test=resets`` then
passes with its 22 errors gone.

.. list-table::
   :header-rows: 1

   * - Case
     - Before the fix
     - After
   * - ``test=resets`` (core reset alone from LOAD and DRAIN, 16 core and 8 AXI reset trials)
     - FAIL, 22 errors
     - PASS
   * - ``test=modes`` (DRAIN and LOAD written away and back)
     - PASS (first pass ended on beat 13, then 256 beats with 56 words at +0.0)
     - PASS
   * - Bank unit bench, format bit at I (19,666 updates, 32 same-cycle pairs of different formats, 95
       waiting updates on a hot word)
     - PASS
     - PASS
   * - Every run, AXI edge check
     - PASS (803 AXI output changes in ``test=axi``, all at the bench's own edges n+2)
     - PASS

Each new check was seen to fail once on a bad input. With the bench's own AXI edge moved to edge n+1
every run failed (``an AXI output changed at a core edge that is not an AXI edge``). With lane 1's
expected format bit inverted, the bank bench failed at once.

After the fix, ``make mutants`` gave 26 of 30 and 17 of 20 at the top and 30 of 30 and 18 of 20 in the
bank. Two survivors made a lone update from lane 1 wait one cycle longer in the bank (slot 1 could not issue
from its landing slot). ``test=modes`` now sends one update on each lane to each bank together with a write
of LOAD and requires the same delay from acceptance to ``sp_in_ready`` in all eight cases, since every update
without contention takes nine cycles to its SRAM write::

    ERROR cycle 711: LOAD opened 18 cycles after one update on lane 1 to bank 0, but 17 cycles after one on lane 0 to bank 0

With it the top catches 26 of 30 and 18 of 20, and the bank 30 of 30 and 19 of 20. Lines and branches are
covered at 100% at both levels.

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes at the ports
   * - ``sau_xbar.sv`` bank clock enable stuck at 1, ``sau_stream_port.sv`` bank activity in DRAIN,
       ``sau_clock_gate.sv`` test enable inverted at bank gate 2
     - clock power only: an idle bank is clocked, and its state does not change
   * - ``sau_xbar.sv`` credit term of the bank clock enable stuck at 0
     - nothing: the lane request and the bank's busy flag cover it (traced over three runs, no difference)
   * - ``sau_bank_store.sv`` bit 1 of the fill row's next value inverted
     - nothing: the fill visits all 128 rows in another order and ends on the same cycle
   * - ``sau_lane_in.sv`` lane 1 empty flag stuck at 1
     - nothing: an update left in lane 1's skid is granted at once and breaks the quiet cycles that a mode
       change waits for (traced over three runs, no difference)
   * - ``sau_hazard.sv`` held register left out of the bank's busy flag (bank level)
     - a new mode's port opens one cycle earlier, after the update is written; the specification does not
       fix that delay, so the bench does not pin it

Not checked: the bench resets its AXI master with ``axi_rst_n``, so that only accesses accepted before edge
1 of an AXI reset are checked for a response. In the restored LOAD case, the two writes are accepted four
cycles apart, and it was not shown that the first change was still pending when the second arrived. The
final revision's run with a format change while updates wait needs the binary32 adder, which is not built.
