Release 1.0 run
===============

Release 1.0 is commit 440ab6b. It was cloned into an empty folder, with ``build/`` linked to an empty
cache folder, and ``make release`` was run once. That target runs ``make signoff`` with ``RELEASE=1``, so
that each sign-off run is a release run (``signoff run --release``, in which nothing may be open), and
then ``make handoff`` for both revisions. Everything ran in one command, from 14:05 to 16:12, 127
minutes in all.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Result
   * - Flows of both revisions, side by side (bank at 4 threads, top at 8)
     - 14:05
     - 15:25
     - both to GDS
   * - Sign-off and own checks, base
     - 15:25
     - 16:09
     - PASS
   * - Sign-off and own checks, final
     - 15:25
     - 16:11
     - PASS
   * - ``make revisions-match``, and its bad input
     - 16:11
     - 16:11
     - PASS; the moved bank fails as it must
   * - ``make handoff REV=base``, ``REV=final``
     - 16:11
     - 16:12
     - views of both revisions written

The verdicts of the release runs::

    SIGNOFF PASS sau_bank-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS sau_bank-final: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS merrick_sau-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS merrick_sau-final: 31 passed; not applicable: antenna, rebuilt, faults

Each also passed its ``record`` check against runs/signoff.csv. The own checks (``checks``,
``layout-checks``, ``checks-bad``, ``layout-checks-bad``) passed for both revisions, each bad input
failing as it must.

The routed netlists and DEF files of both levels of both revisions are byte for byte those of the working
runs in runs/2026-12-20-final-signoff.rst, and the SPEF files differ only in their date line, so every
figure there stands for the release. The base revision was rebuilt from the current RTL tree, whose
synthesized netlist differs from the frozen one only in source line attributes, and came out identical to
the recorded base layout.

.. list-table::
   :header-rows: 1

   * - Release figure
     - Base
     - Final
   * - Setup, bank and top, SS (ps)
     - +9.4, +42.3
     - +3.1, +35.1
   * - Hold, bank and top, FF (ps)
     - +11.9, +3.6 (shift)
     - +12.3, +1.0 (shift)
   * - IR drop, bank and top
     - 0.54%, 1.05%
     - 0.54%, 0.95%
   * - Mutants, bank (all, control)
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Mutants, top (all, control)
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - Flat skew SS / FF, flat setup SS, idle power
     - 60.8 / 39.7 ps, +21.8 ps, 3.33%
     - 66.0 / 45.1 ps, +19.6 ps, 3.19%

The release's hand-off views were read back with ``scripts/handoff_readback.sh`` (runs/2026-12-20-handoff-readback.rst).
Both revisions gave the results of that record's fixed views, including its one remaining failure at every
corner: the Liberty carries ``VDD`` and ``VSS`` as plain inputs, without ``pg_pin`` groups::

    SS Liberty: 799 pins, 763 with a timing arc
    SS clk latency rise, fall: min 263.2, 268.2, max 350.5, 363.3 (latency ordered)
    READBACK final FAIL (3)

Not covered by the release run: the top's DRC deck sampled 36 of its 176 windows in each release run.
Four more draws on the final top (``--only drc --seed 2`` to ``5``, on the same layout) were clean too;
which windows each draw took is not reported, so their union is not known.
