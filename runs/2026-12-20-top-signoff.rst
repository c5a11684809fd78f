Top back end and full sign-off run
==================================

The top was taken from the synthesized netlist to GDS with the stages of ``flow/merrick_sau.mk`` at 8
threads, on the routed bank's views (the bank rebuilt with ``make bank-final bank-views`` at 4 threads, whose
own ``signoff run signoff/sau_bank.toml`` again gave SIGNOFF PASS with the recorded figures: setup +9.4 ps,
hold +11.9 ps). The RTL was that of the second review's fixes. ``signoff run signoff/merrick_sau.toml`` was
run in full twice: on the first routed layout, and on the layout after the hold ECO, with ``--record``.

Stage figures (SS setup with 5% OCV and 40 ps uncertainty; hold at FF):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - clock tree and hold repair (4_1_cts, 4_2_hold)
     - n/a
     - +10.0
     - 1,305 hold buffers at the tree, none between the clocks at 4_2_hold
   * - global route, after repair
     - +22.5
     - +10.1
     - overflow 0, no antenna violation
   * - detailed route (12 minutes)
     -
     -
     - 0 router violations, 0 unrouted nets
   * - first final layout, flow's report
     - +40.0
     - -0.3
     - skew 27.7 ps over top registers, 54.3 ps with the banks' registers
   * - first final layout, sign-off
     - +43.6
     - -2.4
     - SIGNOFF FAIL: slack (one endpoint) and record (no row yet); every other check passes
   * - after the hold ECO (5_4_rcx, 5_5_eco), sign-off
     - +42.3
     - +3.6 (shift), +9.2 (func)
     - SIGNOFF PASS, recorded in runs/signoff.csv

The first sign-off run failed on one hold path::

    FAIL  slack        28 of 30 items passed, 46 s
            fail hold/func/FF: -0.002431 ns (at least 0), scan_in[4] to u_lane0.g_slot[1].value[45]$_DFF_P_/SI
            fail hold/shift/FF: -0.002552 ns (at least 0), scan_in[4] to u_lane0.g_slot[1].value[45]$_DFF_P_/SI

The path runs from a north-edge scan input to a lane skid flop at mid-height. Hold was repaired at 4_2_hold
with a 10 ps margin on estimated wires, and the extracted wires made it about 12 ps faster. Three fixes were
tried, in this order:

- An ECO on the routed database that repaired hold on the extracted parasitics and rerouted only the nets of
  the 37 new buffers. Run in the extracting session, detailed routing started with 184,560 violations,
  because extraction drops the router's patches from the database in memory. In a session of its own it
  stopped with ``[ERROR DRT-1231] Pin u_stream_port.g_entry\[4\].data\[81\]$_DFF_P_/D does not have access
  point``, a pin of an untouched flop next to a new buffer.
- A 20 ps margin at 4_2_hold: ``RSZ-0046 Found 1856 endpoints with hold violations``, then ``RSZ-0060 Max
  buffer count reached`` after 1,742 buffers. Rejected.
- The committed ECO: ``5_4_rcx`` extracts the routed layout in its own session, and ``5_5_eco`` repairs hold
  at FF with a 10 ps margin (37 buffers), places only the new cells with every other cell locked, takes up
  every signal wire and routes all 8,302 signal nets again on their guides. Detailed routing went from 2,425
  to 0 violations in four passes.

Figures of the recorded run (SIGNOFF PASS, 29 checks; not applicable: frozen, antenna, rebuilt, faults):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, func SS
     - +42.3 ps (``sp_out_ready`` to ``u_stream_port.sp_out_valid``)
   * - hold, func FF / shift FF
     - +9.2 ps / +3.6 ps (``s_axi_wdata[3]`` to ``u_regs.error_clear_request[3]``)
   * - port-register skew, func SS
     - 14.3 ps (limit 62.5 ps)
   * - static IR drop at the bump feed points
     - VDD 0.85%, VSS 1.05% (limit 1.2% at the top)
   * - power on ``test=workload``
     - 52.7 mW (each bank counted with its own run's 12.77 mW)
   * - DRC
     - 0 judged markers; the deck ran on 36 of 176 windows, and 30,834 markers of 16 rules that stock
       blocks also break are not judged
   * - cells at the top (buffers and ties aside)
     - 4,934

The project's own layout checks on the same databases (``make layout-checks``) pass: eight chains of 1,068
or 1,069 flops shift clean, flat skew is 60.8 ps at SS and 39.7 ps at FF over 8,569 sinks (limit 80 ps), flat
timing has setup +21.8 ps at SS and hold +9.2 ps at FF in both modes, and idle standard-cell power is 3.33%
of full load (limit 15%). Each of them failed as expected on its bad input.

Not checked: the sign-off DRC deck samples windows, so 140 of 176 windows of the top were not run in this
record. The ECO's reroute of every net moved setup by 1.3 ps; the shift-mode hold margin of +3.6 ps is
thin, and the ECO repairs only the functional mode.

``make signoff`` was then run from a clean clone of the repository (commit fea43fb, with the row above in
runs/signoff.csv), with an empty ``build/``. It rebuilt both levels to GDS in 110 minutes, and gave::

    SIGNOFF PASS sau_bank-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS merrick_sau-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with the record checks of both levels passing against runs/signoff.csv, followed by ``checks``,
``layout-checks``, ``checks-bad`` and ``layout-checks-bad``: ``4 passed, 0 failed``. The final reports and
netlists of both levels were identical to those of the runs above.
