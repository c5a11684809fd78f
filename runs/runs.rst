Runs
====

One line per run that decided something. Timing is at SS 0.63 V 100 C with 5% OCV and uncertainty;
hold is at FF once a clock tree exists. Records are the ``.rst`` files beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Top trial, stock adder map, CB_ENTRIES 4
     - merrick_sau
     - placement
     - -540
     - -19,400
     - not run
     - not run
     - not run
     - 940 cells
     - 2026-12-19-first-synthesis.rst
   * - Trial, CB_ENTRIES 4
     - sau_bank
     - global route
     - +27.8
     - 0
     - -11.3 (pre-CTS)
     - 0
     - not run
     - 1,166.8 cells
     - 2026-12-19-placement.rst
   * - Trial, CB_ENTRIES 4
     - merrick_sau
     - global route
     - +140.6
     - 0
     - not run
     - 0
     - not run
     - 940.2 cells
     - 2026-12-19-placement.rst
   * - CB_ENTRIES 6, fixed outline
     - sau_bank
     - global route
     - +6.0
     - 0
     - -11.3 (pre-CTS)
     - 0
     - not run
     - 1,414.8 cells, 2,983.9 core
     - 2026-12-19-placement.rst
   * - CB_ENTRIES 6, fixed outline
     - merrick_sau
     - global route
     - +114.6
     - 0
     - not run
     - 0
     - not run
     - 1,199.3 cells, 16,587.2 core
     - 2026-12-19-placement.rst
   * - Back end, first complete run
     - sau_bank
     - GDS, full sign-off
     - +9.4
     - 0
     - +11.9 (FF)
     - 0
     - 0 (router 0)
     - 1,523.0 cells, 2,983.9 core
     - 2026-12-19-bank-signoff.rst
   * - Back end, recorded run (SIGNOFF PASS)
     - sau_bank
     - GDS, full sign-off
     - +9.4
     - 0
     - +11.9 (FF)
     - 0
     - 0 (router 0)
     - 1,523.0 cells, 2,983.9 core
     - 2026-12-19-bank-signoff.rst
   * - Bank rebuilt for the top (SIGNOFF PASS, figures as recorded)
     - sau_bank
     - GDS, full sign-off
     - +9.4
     - 0
     - +11.9 (FF)
     - 0
     - 0 (router 0)
     - 1,523.0 cells, 2,983.9 core
     - 2026-12-20-top-signoff.rst
   * - Top back end, first complete run
     - merrick_sau
     - GDS, full sign-off
     - +43.6
     - 0
     - -2.4 (FF)
     - 0
     - 0 (router 0)
     - 1,334.2 cells, 16,587.2 core
     - 2026-12-20-top-signoff.rst
   * - Top after the hold ECO, recorded run (SIGNOFF PASS)
     - merrick_sau
     - GDS, full sign-off
     - +42.3
     - 0
     - +3.6 (FF, shift)
     - 0
     - 0 (router 0)
     - 1,336.9 cells, 16,587.2 core
     - 2026-12-20-top-signoff.rst
   * - Final revision, bank trial in the base's outline
     - sau_bank
     - global route
     - +7.8
     - 0
     - +12.3 (FF)
     - 0
     - not run
     - 1,548.3 cells, 2,983.9 core
     - 2026-12-20-final-bank-placement.rst
   * - Final revision, bank, recorded run (SIGNOFF PASS)
     - sau_bank
     - GDS, full sign-off
     - +3.1
     - 0
     - +12.3 (FF)
     - 0
     - 0 (router 0)
     - 1,658.8 cells, 2,983.9 core
     - 2026-12-20-final-signoff.rst
   * - Final revision, top after the hold ECO, recorded run (SIGNOFF PASS)
     - merrick_sau
     - GDS, full sign-off
     - +35.1
     - 0
     - +1.0 (FF, shift)
     - 0
     - 0 (router 0)
     - 1,338.6 cells, 16,587.2 core
     - 2026-12-20-final-signoff.rst
   * - Release 1.0, both revisions from a clean checkout (four SIGNOFF PASS, release runs)
     - both
     - GDS, full sign-off, hand-off
     - as the recorded runs
     - 0
     - as the recorded runs
     - 0
     - 0 (router 0)
     - as the recorded runs
     - 2026-12-20-release.rst
   * - ECO 1 of the base top, working run (all but frozen, bench count and levels passed)
     - merrick_sau
     - GDS, full sign-off
     - +42.2
     - 0
     - +9.9 (FF, func and shift)
     - 0 (incremental)
     - 0 (router 0)
     - 44 cells added, 6 removed
     - 2026-12-20-eco1.rst
   * - ECO 1 of the final top, working run (all but frozen, bench count and levels passed)
     - merrick_sau
     - GDS, full sign-off
     - +35.0
     - 0
     - +9.9 (FF, func and shift)
     - 0 (incremental)
     - 0 (router 0)
     - 43 cells added, 11 removed
     - 2026-12-20-eco1.rst
   * - Release 1.1, 1.0 and ECO 1 of both revisions from a clean checkout (six SIGNOFF PASS, release runs)
     - both
     - GDS, full sign-off, ECO, hand-off
     - +42.2 base, +35.0 final (ECO tops)
     - 0
     - +9.9 (FF, func and shift, ECO tops)
     - 0
     - 0 (router 0)
     - 1.0 rebuilt byte for byte; ECO +44 and +43 cells
     - 2026-12-21-release-1.1.rst
   * - Flat timing with sign-off's port references, 1.0 and ECO 1 tops of both revisions
     - both, flat
     - check on routed databases
     - +42.3 base, +35.1 final (1.0)
     - 0
     - +3.6 base, +1.0 final (1.0 shift); +9.9 (ECO 1)
     - not run
     - not run
     - no change
     - 2026-12-21-flat-timing.rst
   * - 900 MHz grade, attempt 1, both revisions (banks SIGNOFF PASS; tops SIGNOFF FAIL on clock-pin slew at TT, base also on one net's slew)
     - both
     - GDS, full sign-off
     - bank +28.4 and +2.4; top +48.2 and +31.7
     - 0
     - bank +7.4 and +12.6; top +7.7 and +5.4
     - 0
     - 0 (router 0)
     - 51.10% and 53.72% at synthesis
     - 2026-12-21-grade-900.rst
   * - 900 MHz grade, attempt 2 (top clock tree clusters and leaf splits, slew margin), both revisions (four SIGNOFF PASS, working runs)
     - both
     - GDS, full sign-off, hand-off
     - top +51.4 base, +0.8 final; flat +34.6 and +0.8
     - 0
     - top +2.4 base, +7.3 final (shift)
     - 0
     - 0 (router 0)
     - 51.10% and 53.72% at synthesis; SLVT 2.88% and 2.48%
     - 2026-12-21-grade-900.rst
   * - Rebuild of the 1.0 flows and ECO 1 after the grade's settings, clean clone at the release path
     - both
     - GDS (1.0), ECO 1 of both, sign-off of the banks and ECO tops (SIGNOFF PASS, not release runs)
     - as release 1.1 (byte for byte)
     - 0
     - as release 1.1
     - 0
     - 0 (router 0)
     - 1.0 DEFs and netlists equal release 1.1's
     - 2026-12-21-rebuild-1.0-eco1.rst
   * - 900 MHz grade attempt 3: shift hold repaired again on the routed top (stage 5_4_shift)
     - merrick_sau
     - GDS, SIGNOFF PASS at both grade tops (working runs), own checks pass
     - +51.1 base, +1.6 final
     - 0
     - +9.6 base, +8.6 final (func and shift)
     - 0
     - 0 (router 0)
     - banks unchanged; 62 and 52 shift hold buffers added
     - 2026-12-21-grade-900.rst
   * - Release 1.2, commit cad482e, clean ``make release`` (218 minutes)
     - both, ten configurations
     - GDS, ECO 1, grade; SIGNOFF PASS at all ten as release runs; own checks, revision matches and read-back pass
     - 1.0 and ECO as release 1.1; grade +28.4 / +51.4 base, +2.4 / +0.8 final (bank / top)
     - 0
     - grade top +6.9 / +2.4 base, +9.2 / +7.3 final (func / shift)
     - 0
     - 0 (router 0)
     - 1.0 DEFs and netlists equal release 1.1's; grade equals attempt 2
     - 2026-12-21-release-1.2.rst
   * - Spare base, first routed tops
     - merrick_sau
     - GDS; sign-off fails clock slew at TT (80.1 and 66.4 ps at an ``axi_clk`` spare flop) and, in the base, one spine buffer's slew (0.3221 ns)
     - not judged
     - 0
     - not judged
     - 0
     - 0 (router 0)
     - 185 top spares, 90 a bank
     - 2026-12-21-spare-base.rst
   * - Spare base, leaves split at 40 um and the spine's 40% slew margin
     - both
     - GDS, SIGNOFF PASS at ``sau_bank`` and ``merrick_sau`` of both spare bases (working runs), own checks and spare check pass
     - bank +14.6 / top +24.1 base, bank +1.8 / top +20.9 final
     - 0
     - top +9.6 / +8.5 base, +9.6 / +9.6 final (func / shift)
     - 0
     - 0 (router 0)
     - utilization with spares 51.43% base, 54.06% final
     - 2026-12-21-spare-base.rst
   * - Metal ECO 1 on the spare base tops
     - merrick_sau
     - GDS, SIGNOFF PASS at both metal ECO tops (working runs), own checks and spare check pass
     - +24.2 base, +20.8 final
     - 0
     - +9.6 base, +9.6 final (func and shift)
     - 0
     - 0 (router 0)
     - 24 and 32 spares used; no cell added, removed, moved or resized; masks V1 to M4 only
     - 2026-12-21-metal-eco.rst
   * - ECO 1 again with the drain reset fix on the routed 1.0 tops
     - merrick_sau
     - GDS, SIGNOFF PASS at both ECO 1 tops (working runs), own checks pass
     - +3.9 base, +34.6 final
     - 0
     - +10.0 / +9.8 base, +10.0 / +10.0 final (func / shift)
     - 0
     - 0 (router 0)
     - 141 and 133 cells added, 50 and 64 removed, none moved
     - 2026-12-22-drain-reset.rst
   * - 900 MHz grade again with the drain reset fix
     - both
     - GDS, SIGNOFF PASS at both levels of both revisions (working runs), own checks pass
     - bank +28.4 / top +33.4 base, bank +2.4 / top +5.4 final
     - 0
     - top +9.3 / +9.3 base, +9.3 / +9.6 final (func / shift)
     - 0
     - 0 (router 0)
     - utilization 51.12% base, 53.74% final; SLVT 2.88% and 2.48%
     - 2026-12-22-drain-reset.rst
   * - Metal ECO with the drain reset fix on the base spare base
     - merrick_sau
     - logic stage: no free spare NOR2x1 (167 mapped gates)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 64 NOR2x1 needed, 30 in the top's clusters
     - 2026-12-22-drain-reset.rst
