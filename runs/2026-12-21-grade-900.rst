900 MHz grade
=============

The 900 MHz grade implements both revisions of the ECO 1 RTL with ``clk`` at 1,111 ps and ``axi_clk`` at
2,222 ps, in the outline, pins, pin order, bank places and SRAM places of the 800 MHz parts. It is built by
the 800 MHz scripts with ``GRADE=900`` (``make grade-flow REV=base|final``) into ``build/REV_900``. These are
working runs on this machine, at 4 threads for the banks and 8 for the tops, as in the 800 MHz flow.

Settings
--------

- The functional constraints of both levels take the period from ``CLOCK_PERIOD_PS`` and compute every port
  delay as its 800 MHz share: 40% on the lanes and other core pins (444.4 ps), 44.8% on the stream port
  (497.7 ps), 48% of ``axi_clk`` on the AXI port (1,066.6 ps); in the bank 68% on the update port
  (755.5 ps) and 48% elsewhere (533.3 ps). The reset bound is one core period (1,111 ps).
- Synthesis maps to LVT and RVT at 1,111 ps. The SLVT views are loaded in the later stages and kept out of
  every repair but setup repair, which swaps thresholds first (``repair_timing -sequence vt_swap``) and then
  sizes and buffers.
- The top repairs shift hold on the shift constraints before routing (stage 4_3_shift).
- From attempt 2 on, the top's clock trees keep leaf clusters within 20 um and split leaves whose flops lie
  over 40 um from their buffer, and global route repairs slew with a 40% margin.

Synthesis
---------

At 1,111 ps ABC maps both levels to the same netlist as at 1,250 ps: the grade's bank netlists equal the
800 MHz ones but for their source attributes, and the tops equal the ECO 1 tops' synthesis. Cells at
synthesis: bank 9,931 (base) and 10,843 (final), top 5,287 and 5,310, so 45,011 and 48,682 over all
levels, and utilization at synthesis 51.10% and 53.72% (``make utilization``), as for the 800 MHz parts.
Speed therefore comes from placement, threshold swaps and sizing alone.

Placement
---------

Timing at placement is at SS with scan flops, clock gates, OCV and uncertainty and ideal clocks:

.. list-table::
   :header-rows: 1

   * - Figure (attempt 1 and 2 share placement)
     - Base
     - Final
   * - Bank, worst setup (placement estimate)
     - +22.1 ps
     - +21.7 ps
   * - Bank stage slack R, E1, E2, E3, E4 (``make stage-slack``)
     - +656.9, +193.2, +330.6, +40.2, +137.1 ps
     - +674.7, +171.6, +236.0, +79.2, +125.1 ps
   * - Top, worst setup: the drain handshake, ``sp_out_ready`` to ``u_stream_port.sp_out_valid``
     - +62.8 ps (5.7% of the period)
     - +47.4 ps (4.3%)
   * - Top, update path from ``u_lane0.read_pointer`` to the bank's ``upd0_grant`` pin
     - +205.8 ps
     - +161.6 ps
   * - Top, ``axi_clk``
     - +534.8 ps
     - +521.0 ps
   * - Flat at placement, both levels (``make flat-timing-placed``), worst setup
     - +40.2 ps (bank E3)
     - +47.4 ps (top drain handshake)
   * - Flat at placement, update path into the landing slots
     - +139.7 ps
     - +113.6 ps
   * - SLVT cells after placement, counted flat
     - 88 of 43,870 (0.20%)
     - 332 of 47,713 (0.70%)
   * - Utilization of the placed cells, for the record
     - 54.46%
     - 57.67%

Global routing had no overflow at either level in either revision (bank 26.98% and 29.01% of the routing
resources used, top 19.99% final). The placed picture (``layout-grade-final-placed.png``) shows the top's
logic along the west column and the banks' cells between their SRAMs, as at 800 MHz.

Attempt 1
---------

The first run stopped at the bank's fill stage::

    [ERROR DPL-0050] No fillers found for SLVTN.

SLVT cells have their own implant layer and need SLVT fillers. The fill stages now take the fillers of every
loaded flavor (``flow/fillers.tcl``). The run then completed at both levels.

Both banks signed off (working runs with ``--record``)::

    SIGNOFF PASS sau_bank_900-base: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS sau_bank_900-final: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

Bank setup +28.4 ps (base) and +2.4 ps (final), hold +7.4 and +12.6 ps, drop 0.58% against 0.7%. Stage slack
on the routed banks: base E3 +35.8 ps and final E3 +55.9 ps are the adder's least.

Both tops failed sign-off on clock slew::

    FAIL  clocks       11 of 13 items passed
            fail slew/func/TT: 64.22 ps (at most 60), u_stream_port.g_entry[4].data[63]$_DFF_P_/CLK; 1 of 2185 pins over
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst place645/Y 0.3204 ns (at most 0.32)
    SIGNOFF FAIL merrick_sau_900-base (not signed off): 28 passed; failed: clocks, electrical

    FAIL  clocks       11 of 13 items passed
            fail slew/func/TT: 101.44 ps (at most 60), u_stream_port.load_data[200]$_DFF_P_/CLK; 25 of 2191 pins over
    SIGNOFF FAIL merrick_sau_900-final (not signed off): 29 passed; failed: clocks

Diagnosis. The grade's timing-driven placement puts the load skid's flops at their ``sp_in_data`` pins and
each FIFO entry's flops beside the bank slice that they feed, so each of these gated nets spans the column's
height. The tree builder's default clusters then left leaves whose flops spread over 90 to 138 um: the leaf
of ``g_entry[4]`` spanned 99 um in the base top, and a leaf of ``load_clock`` in the final top held flops at
7, 53, 91 and 145 um. The slew at its far flops is the failure. ``place645`` drives a lane value bit of the
broadcast spine, whose routed slew came out more than 25% over the global route estimate.

Tried on the placed and stitched top alone (clock tree stage only; placement estimate of the clock-pin slew
at TT):

.. list-table::
   :header-rows: 1

   * - Tree setting
     - Base: widest leaf, worst slew
     - Final: widest leaf, worst slew
     - Note
   * - Default clusters (attempt 1)
     - 99 um, 58.5 ps
     - 137 um, 93.5 ps
     - sign-off read 64.2 and 101.4 ps
   * - Clusters within 20 um
     - 78 um, 38.4 ps
     - 138 um, 87.7 ps
     -
   * - Clusters within 20 um and of at most 10 flops
     - not run
     - 134 um, 53.0 ps
     -
   * - Clusters within 20 um, ``repair_clock_nets -max_wire_length 40``
     - not run
     - 53 um, 43.0 ps
     - all-register spread 87.5 ps at SS, over the 80 ps limit
   * - Clusters within 20 um, leaves split beyond 40 um (attempt 2)
     - 64 um, 34.8 ps
     - 54 um, 39.8 ps
     - 3 and 7 leaves split; spread 46.9 and 46.2 ps

Attempt 2 keeps the clusters within 20 um and splits each leaf whose flops lie over 40 um from its buffer:
the far flops move to a second buffer of the leaf's kind at their centre, fed from the same net
(``TOP_CLUSTER_DIAMETER``, ``TOP_LEAF_REACH``). Global route repairs slew with a 40% margin
(``TOP_SLEW_MARGIN``). Only the tops were run again, from synthesis (which gave the same netlist).

Attempt 2
---------

Both tops routed with no router violation and no overflow, and all four grade configurations signed off
(working runs; the tops with ``--record``, which wrote their rows in ``runs/signoff.csv``)::

    SIGNOFF PASS sau_bank_900-base: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS sau_bank_900-final: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS merrick_sau_900-base: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS merrick_sau_900-final: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, attempt 1
     - Base, attempt 2
     - Final, attempt 1
     - Final, attempt 2
   * - Top setup at SS (sign-off)
     - +48.2 ps
     - +51.4 ps
     - +31.7 ps
     - +0.8 ps
   * - Top hold at FF, func / shift (sign-off)
     - +7.8 / +7.7 ps
     - +6.9 / +2.4 ps
     - +5.4 / +6.8 ps
     - +9.2 / +7.3 ps
   * - Clock-pin slew at TT, limit 60 ps
     - 64.2 ps (fail)
     - pass
     - 101.4 ps (fail)
     - pass
   * - Static drop at the top, limit 1.3%
     - 1.14%
     - 0.93%
     - 1.03%
     - 0.98%
   * - Workload power (TT)
     - 57.18 mW
     - 57.20 mW
     - 57.86 mW
     - 57.87 mW
   * - Flat setup at SS / hold at FF, both modes (``make flat-timing``)
     - +34.6 / +7.7 ps
     - +34.6 / +2.4 ps
     - +31.7 / +5.4 ps
     - +0.8 / +7.3 ps
   * - Flat update path at SS, into the landing slots
     - +131.8 ps
     - +129.9 ps
     - +68.9 ps
     - +102.2 ps
   * - Flat clock spread SS / FF, limit 80 ps (``make skew``)
     - 56.1 / 39.9 ps
     - 59.4 / 41.4 ps
     - 70.1 / 43.4 ps
     - 63.6 / 45.0 ps
   * - Idle standard-cell power / full load, limit 15%
     - 3.76%
     - 3.69%
     - 3.59%
     - 3.52%
   * - SLVT cells, counted flat, limit 32%
     - 1,487 (2.88%)
     - 1,486 (2.88%)
     - 1,381 (2.48%)
     - 1,379 (2.48%)

The own checks passed on the attempt 2 databases of both revisions, with their bad inputs failing as
required (``make signoff-grade-runs`` minus the two sign-off runs: 72 items, scan shift through all eight
chains, four-state reset, utilization, SLVT share, floorplan and scan, flat skew, flat timing, idle power).
``make revisions-match`` compares each grade top and bank with the 800 MHz base: outline, core, bank places
and SRAM places equal (12 items each, on the attempt 2 databases). The
hand-off views of both grade revisions were written by ``make handoff-grade`` and read back with PASS
(``READBACK base_900 PASS``, ``READBACK final_900 PASS``). Report excerpts of the worst paths are in
``2026-12-21-grade-900-paths.rst``.

Attempt 3: shift hold on the routed top
---------------------------------------

In attempt 2, shift hold on the AXI inputs lost up to 8 ps between the shift stage before routing, which
works on estimated wires, and the extracted layout. Stage 5_4_shift (grade only, ``TOP_ECO_FROM``) repairs
shift hold again on the routed top with its own extracted parasitics and the shift constraints, with
``test_mode`` left free, as ECO 1 does. It inserts the buffers and legalizes them alone, and stage 5_5_eco
then repairs func hold and routes every signal net again. The banks are unchanged. These are working runs
made after the release 1.2 run had started, so that run does not contain the stage (stage reports
``5_4_shift.rpt`` and ``5_5_eco.rpt``)::

    base   before shift hold repair: fast setup wns 7668.4 tns 0.0 hold wns -2.7 tns -2.7
           after shift hold repair: fast setup wns 7668.4 tns 0.0 hold wns 10.0 tns 0.0
           new cells 62
    final  before shift hold repair: fast setup wns 7652.0 tns 0.0 hold wns 5.0 tns 0.0
           after shift hold repair: fast setup wns 7652.0 tns 0.0 hold wns 10.0 tns 0.0
           new cells 52

Both tops routed with no router violation and signed off::

    SIGNOFF PASS merrick_sau_900-base: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS merrick_sau_900-final: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Base, attempt 2
     - Base, attempt 3
     - Final, attempt 2
     - Final, attempt 3
   * - Top setup at SS
     - +51.4 ps
     - +51.1 ps
     - +0.8 ps
     - +1.6 ps
   * - Top hold at FF, func / shift
     - +6.9 / +2.4 ps
     - +9.6 / +9.6 ps
     - +9.2 / +7.3 ps
     - +8.6 / +8.6 ps
   * - Static drop at the top, VDD / VSS, limit 1.3%
     - 0.93% / 0.90%
     - 0.92% / 0.89%
     - 0.98% / 0.94%
     - 0.98% / 0.94%
   * - Workload power (TT)
     - 57.20 mW
     - 57.2 mW
     - 57.87 mW
     - 57.87 mW
   * - Flat setup at SS / hold at FF, both modes (``make flat-timing``)
     - +34.6 / +2.4 ps
     - +34.6 / +9.6 ps
     - +0.8 / +7.3 ps
     - +1.6 / +8.6 ps
   * - Flat clock spread SS / FF (``make skew``)
     - 59.4 / 41.4 ps
     - 59.6 / 41.4 ps
     - 63.6 / 45.0 ps
     - 63.5 / 45.0 ps
   * - Idle standard-cell power / full load
     - 3.69%
     - 3.69%
     - 3.52%
     - 3.52%
   * - Flat update path at SS, into the landing slots
     - +129.9 ps
     - +134.5 ps
     - +102.2 ps
     - +104.4 ps
   * - SLVT cells, counted flat
     - 1,486 (2.88%)
     - 1,486 of 51,639 (2.88%)
     - 1,379 (2.48%)
     - 1,379 of 55,704 (2.48%)

The own checks passed on both attempt 3 databases, their bad inputs failing as required. The 800 MHz
parts do not take the stage: stage 5_5_eco with its changed start, run on the 1.0 base top's 5_4_rcx
database, wrote a database byte for byte equal to release 1.1's (sha256 a1755130...).

Thin margins and what was not done
----------------------------------

- The final top's worst setup path is ``sp_in_valid`` to ``u_stream_port.stream_clock_enable`` at +0.8 ps
  in attempt 2 (flat and sign-off agree), and ``sp_in_valid`` to ``u_stream_port.load_done`` at +1.6 ps in
  attempt 3. The final bank's own setup is +2.4 ps on the update port.
- In attempts 1 and 2, hold at FF was repaired to 10 ps before routing and to 10 ps on the extracted top
  in func mode only, and shift hold on the AXI inputs ended at +2.4 ps (base) and +7.3 ps (final).
  Attempt 3 adds the routed shift stage (above). The release 1.2 run was made without it.
- The release 1.2 run (runs/2026-12-21-release-1.2.rst) rebuilt attempt 2 from a clean checkout: the
  grade's bank DEFs and hand-off databases and netlists equal the working runs' byte for byte. Stages
  5_4_shift and 5_5_eco of attempt 3 were run a second time from the same routed databases, each in a
  scratch folder at 8 threads, and wrote databases equal to the first run's byte for byte (sha256) in both
  revisions. The hand-off views of attempt 3 were written and read back (``READBACK base_900 PASS``,
  ``READBACK final_900 PASS``); ``make revisions-match`` passed on its tops.
