Release 1.1
===========

Release 1.1 is commit 027db19. It is release 1.0 with ECO 1 on the routed top of each revision
(runs/2026-12-20-eco1.rst). From a clean clone of that commit with an empty build folder, ``make release``
ran from 23:10 on 2026-12-20 to 02:11 on 2026-12-21 (180 minutes 41 seconds) and exited with status 0:

1. the 1.0 flows of both revisions, side by side (75 minutes);
2. ECO 1 of both revisions, side by side (base 25 minutes, final 28 minutes);
3. ``signoff --release`` at both levels of both 1.0 revisions, with the project's own checks and their bad
   inputs (42 minutes);
4. ``signoff --release`` on both ECO 1 tops, with the own checks on the ECO databases and their bad
   inputs (34 minutes);
5. ``make revisions-match`` and its bad input for the 1.0 tops, and ``revisions-match-eco`` for the ECO 1
   tops;
6. ``make handoff-eco`` for both revisions.

The verdicts, as the tool printed them::

    SIGNOFF PASS sau_bank-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS sau_bank-final: 28 passed; not applicable: lock, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS merrick_sau-base: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS merrick_sau-final: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS merrick_sau-base_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS merrick_sau-final_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
    revisions-match: REVISIONS PASS (bad input: REVISIONS FAIL, as required)
    revisions-match-eco: REVISIONS PASS

The 1.0 databases of both levels and both revisions were rebuilt byte for byte: their DEF files and
netlists equal those of the release 1.0 run. The final revision's ECO 1 DEF and netlist equal those of the
working run. The base revision's differ from its working run in the numbering of a few hold buffer nets
and in routing, because the logic stage swept the replaced gates in the order of object addresses; every
sign-off figure of the base ECO equals the working run's (frozen: 44 cells added, 6 removed, 0 resized,
0 moved, 150 nets rerouted). Commit f6a8321, after the release, makes the sweep follow net names; two runs
of the changed logic stage gave the same report, and the full ECO was not rebuilt with it.

Figures of the ECO 1 release runs
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base ECO 1
     - Final ECO 1
   * - Setup, func, SS / FF
     - +42.2 / +347.9 ps
     - +35.0 / +354.1 ps
   * - Hold, func, SS / FF
     - +32.2 / +9.9 ps
     - +30.2 / +9.9 ps
   * - Hold, shift, SS / FF
     - +28.5 / +9.9 ps
     - +30.5 / +9.9 ps
   * - Cells added, removed, resized, moved; nets rerouted
     - 44, 6, 0, 0; 150
     - 43, 11, 0, 0; 179
   * - Static IR drop, VDD / VSS (top share 1.2%)
     - 0.85% / 1.05%
     - 0.92% / 0.95%
   * - Power on the workload, TT
     - 52.72 mW
     - 53.32 mW
   * - Mutants, all / control; coverage
     - 26 of 30 / 18 of 20; 100%
     - 26 of 30 / 18 of 20; 100%
   * - Flat setup SS / hold FF, both modes
     - +21.9 / +9.9 ps
     - +19.3 / +9.9 ps
   * - Flat skew, SS / FF
     - 60.8 / 39.7 ps
     - 65.8 / 44.6 ps
   * - Idle power / full load
     - 3.33%
     - 3.19%
   * - Utilization at synthesis; SLVT
     - 51.10%; 0%
     - 53.72%; 0%
   * - DRC, LVS
     - 0 (36 of 176 windows), pass
     - 0 (36 of 176 windows), pass

The hand-off views of both ECO'd revisions were read back from the release build with
``scripts/handoff_readback.sh base_eco1`` and ``final_eco1``: ``READBACK base_eco1 PASS`` and ``READBACK
final_eco1 PASS``, with the supplies as ``pg_pin`` groups at every corner.

Not run or not checked: the DRC deck's other 140 windows of each top, a rebuild from commit f6a8321, and
the read-back is a project script run by hand, outside ``make release``.
