Release 1.2
===========

Release 1.2 is commit cad482e. It is release 1.1 with the 900 MHz grade of both revisions of the ECO 1 RTL,
built by the same scripts with ``GRADE=900`` in the 800 MHz outline, pins, pin order, bank places and SRAM
places (runs/2026-12-21-grade-900.rst, attempt 2). From a clean clone of that commit at the release path,
with an empty build folder, ``make release`` ran from 10:07:34 to 13:45:33 on 2026-12-21 (217 minutes
59 seconds) and exited with status 0.

Parts and their times
---------------------

The bank stages ran at 4 threads and the top stages at 8, in rounds of four jobs side by side. Working runs
of the grade's stage 5_4_shift (attempt 3) shared the machine from 10:35 to 13:45, with a load average of up
to 29 on 15 cores, so the times below are longer than the release would take on a quiet machine.

.. list-table::
   :header-rows: 1

   * - Round
     - Job
     - Start
     - End
     - Minutes
   * - 1
     - 1.0 flow, base / final (``signoff-flow``)
     - 10:07:34
     - 11:32:49 / 11:32:49
     - 85 / 85
   * - 1
     - 900 MHz grade flow, base / final (``grade-flow``)
     - 10:07:34
     - 11:33:10 / 11:39:28
     - 86 / 92
   * - 2
     - ECO 1, base / final (``eco-flow``)
     - 11:39:28
     - 12:17:44 / 12:33:43
     - 38 / 54
   * - 2
     - ``signoff --release`` of both 1.0 levels and the own checks, base / final
     - 11:39:28
     - 12:37:36 / 12:40:04
     - 58 / 61
   * - 3
     - ``signoff --release`` of the ECO 1 tops and the own checks, base / final
     - 12:40:04
     - 13:27:29 / 13:30:15
     - 47 / 50
   * - 3
     - ``signoff --release`` of both grade levels and the own checks, base / final
     - 12:40:04
     - 13:39:13 / 13:40:47
     - 59 / 61
   * - 4
     - ``revisions-match``, its bad input, ``revisions-match-eco``
     - 13:40:47
     - 13:41:01
     - 0.2
   * - 5
     - ``handoff-eco``, base / final
     - 13:41:01
     - 13:43:04 / 13:43:11
     - 2 / 2
   * - 6
     - ``handoff-grade``, base / final
     - 13:43:11
     - 13:45:33 / 13:45:33
     - 2.4 / 2.4

The final ECO's routing stopped once with DRT-1231, as in the rebuild of runs/2026-12-21-rebuild-1.0-eco1.rst,
and the stage's fresh second try routed clean::

    [eco-flow final] [ERROR DRT-1231] Pin u_regs.upd1_count\[9\]$_SDFF_PP0_/SI does not have access point
    [eco-flow final] eco: eco1_route again, try 2
    [eco-flow final] eco: 43 cells added, 0 resized, 106 nets to route
    [eco-flow final] eco: 0 router violations, 0 unrouted nets, 0 antenna violations

Verdicts
--------

The verdicts, as the tool printed them::

    SIGNOFF PASS sau_bank-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS sau_bank-final: 28 passed; not applicable: lock, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS merrick_sau-base: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS merrick_sau-final: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS merrick_sau-base_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS merrick_sau-final_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS sau_bank_900-base: 28 passed; not applicable: lock, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS sau_bank_900-final: 28 passed; not applicable: lock, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS merrick_sau_900-base: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS merrick_sau_900-final: 30 passed; not applicable: lock, antenna, rebuilt, faults

Every report has ``"release": true``. The own checks passed on the 1.0, ECO 1 and grade databases of both
revisions (72 items each, then scan shift through all eight chains, four-state reset, flat skew, flat
timing in both modes at both corners and idle power), and each of their bad inputs failed as required.
The revision matches and the hand-off read-back::

    revisions-match: REVISIONS PASS (1.0 base and final), REVISIONS PASS (base_900 and the 1.0 base),
                     REVISIONS PASS (final_900 and the 1.0 base)
    revisions-match-bad: REVISIONS FAIL, as required (FAIL  merrick_sau u_bank1: 24.084 78.768 R0 FIRM and 24.138 78.768 R0 FIRM)
    revisions-match-eco: REVISIONS PASS
    READBACK base_eco1 PASS
    READBACK final_eco1 PASS
    READBACK base_900 PASS
    READBACK final_900 PASS

Repeats
-------

Files of this run were compared byte for byte (``cmp``) with earlier builds:

.. list-table::
   :header-rows: 1

   * - Files
     - Compared with
     - Result
   * - 1.0 DEF and netlist, both levels, both revisions (8 files)
     - release 1.1 run
     - equal
   * - ECO 1 top DEF and netlist, both revisions
     - the clean rebuild of runs/2026-12-21-rebuild-1.0-eco1.rst
     - equal, so two runs of the current ECO stage give the same result
   * - ECO 1 top DEF and netlist, both revisions
     - release 1.1 run
     - differ: the base by the gate sweep of commit f6a8321, which sweeps in the order of net names; the
       final by that and the fresh second routing try after DRT-1231
   * - Grade bank DEF, both revisions; grade hand-off database and netlist, both revisions
     - working runs of attempt 2
     - equal, so the grade repeats exactly at the same thread counts

Figures of the grade's release runs
-----------------------------------

The grade's figures equal those of the attempt 2 working runs, since the databases are the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 900 MHz
     - Final 900 MHz
   * - Setup at SS, bank / top (sign-off)
     - +28.4 / +51.4 ps
     - +2.4 / +0.8 ps
   * - Hold at FF, bank; top func / shift (sign-off)
     - +7.4; +6.9 / +2.4 ps
     - +12.6; +9.2 / +7.3 ps
   * - Flat setup at SS / hold at FF, both modes
     - +34.6 / +2.4 ps
     - +0.8 / +7.3 ps
   * - Flat update path at SS, into the landing slots
     - +129.9 ps
     - +102.2 ps
   * - Flat clock spread SS / FF, limit 80 ps
     - 59.4 / 41.4 ps
     - 63.6 / 45.0 ps
   * - Static drop, bank (limit 0.7%); top VDD / VSS (limit 1.3%)
     - 0.58%; 0.93% / 0.90%
     - 0.58%; 0.98% / 0.94%
   * - Workload power, TT; bank alone
     - 57.2 mW; 13.84 mW
     - 57.87 mW; 14.01 mW
   * - Idle standard-cell power / full load, limit 15%
     - 3.69%
     - 3.52%
   * - SLVT cells, counted flat, limit 32%
     - 1,486 of 51,618 (2.88%)
     - 1,379 of 55,701 (2.48%)
   * - Utilization at synthesis
     - 51.10%
     - 53.72%

Not in this release
-------------------

- Stage 5_4_shift (commit 8505c91), which repairs shift hold again on the routed grade top, came after this
  run. Its working runs raise the grade tops' hold at FF to +9.6 ps (base) and +8.6 ps (final) in both
  modes (runs/2026-12-21-grade-900.rst, attempt 3). Release 1.2 keeps +2.4 ps (base) and +7.3 ps (final)
  in shift, which pass the limit but are under the margin of about 10 ps that ECO 1 reached.
- The top's DRC ran on the 36 of 176 windows that the deck samples in each run.
