Spare base
==========

The spare base of both revisions is the 1.0 RTL implemented again at 800 MHz on the 800 MHz floorplan,
with clusters of spare cells put in at both levels after global placement (``make spare-flow REV=base``
and ``REV=final``, ``flow/spares.tcl``, builds in ``build/REV_spare/``). Its sign-off runs and own checks
are ``make signoff-spare-runs RECORD=1``. The runs below were made at commits 6b2c34f and 8640bae on
2026-12-21, with the bank at 4 threads and the top at 8.

Spare plan as built
-------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Area (um2)
     - Worst reach (M1 to M4, macros as walls)
   * - Top
     - col0 to col4, 31 um apart down the west column
     - 185 (37 a cluster)
     - 19.32
     - 23.22 um (base), 23.49 um (final), stream port load registers
   * - Bank
     - front0, front1 in the front strip; loop0 to loop3 in the loop region
     - 90 (15 a cluster)
     - 9.10
     - 18.90 um (base), 18.36 um (final), ``u_store/load_pending_word[5]``

All 350 spare gate inputs of the top are on their cluster's TIELO net and every gate output is open. Each
top cluster's ``sdfh_0`` traces to the ``clk`` pin through the trunk, ungated, and each ``sdfh_1`` to the
AXI clock gate. Every spare flop of both levels is in a scan chain (``make spares``). With cluster loop2
taken out of the bank, the check fails as required: ``FAIL  cluster loop2: missing`` and a worst reach of
31.32 um with 17 registers over the limit.

First attempt: clock slew at TT
-------------------------------

The first routed tops failed sign-off on two items:

::

    fail slew/func/TT: 80.051 ps (at most 60), spare_col0_sdfh_1/CLK; 2 of 2195 pins over
    fail slew/func/SS: 1 pins over; worst place613/Y 0.3221 ns (at most 0.32)

The tree builder hung the four southern ``axi_clk`` spare flops (y = 17 to 110 um) on one leaf buffer at
y = 116 um, beside the AXI registers, so that leaf ran 100 um down the column. ``place613`` is the update
spine's buffer that drives all four banks, the net whose slew the grade already repairs with a 40% margin.
The final top failed the clock item alone (66.4 ps). Both fixes are the grade's: leaves are split at
40 um (``TOP_LEAF_REACH``, three leaves split) and the spine keeps a 40% slew margin
(``TOP_SLEW_MARGIN``). The tops were rebuilt from the clock tree stage.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base bank
     - Base top
     - Final bank
     - Final top
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup at SS (ps)
     - +14.6
     - +24.1
     - +1.8
     - +20.9
   * - Hold at FF, func / shift (ps)
     - +9.3 / +9.3
     - +9.6 / +8.5
     - +13.1 / +13.1
     - +9.6 / +9.6
   * - Static drop
     - 0.54%
     - 1.12%
     - 0.54%
     - 0.95%
   * - Workload power, TT
     - 12.77 mW
     - 52.76 mW
     - 12.93 mW
     - 53.45 mW

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Final
   * - Utilization with the spares (545 cells, 55.71 um2)
     - 51.43% (under 51.5%)
     - 54.06% (at most 56%)
   * - Flat timing, func SS setup / FF hold, shift FF hold (ps)
     - +24.1 / +9.6, +8.5
     - +20.9 / +9.6, +9.6
   * - Flat update path at SS (ps)
     - +160.9
     - +165.1
   * - Flat skew SS / FF (ps)
     - 63.7 / 44.0
     - 62.7 / 37.0
   * - Idle power / full load
     - 3.52%
     - 3.45%
   * - Scan shift
     - 8 chains, 8,581 flops, spare flops included
     - 8 chains, 8,795 flops, spare flops included
   * - SLVT share
     - 0%
     - 0%

Every own check's bad input failed as required in both revisions.

The 1.0 parts
-------------

The placement scripts of both levels now source ``flow/spares.tcl`` when ``SAU_SPARES`` is 1. Run again
on the 1.0 base revision's ``3_1_scan_swap.odb`` databases, the changed placement stage wrote
``3_2_place.odb`` databases equal to the 1.0 ones byte for byte at both levels (cmp), so the 1.0 flow is
unchanged. A release run has not yet compared the other 1.0, ECO 1 and grade databases.

Repeat
------

A change to a comment of ``flow/spares.tcl`` reran the final spare bank from its placement stage. Its
``6_final.def`` came out equal to the first run's byte for byte (cmp).
