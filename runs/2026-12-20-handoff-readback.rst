Hand-off views read back
========================

The views of both revisions in ``build/handoff/base`` and ``build/handoff/final`` were read back as the
chip would read them, with ``scripts/handoff_readback.sh REV``. It reads the LEF with each corner's Liberty
into OpenROAD on the kit, links the netlist, opens the GDS in KLayout, and times six ports flat in OpenSTA
on both levels' routed netlists and SPEF (the bank's file read under ``u_bank0`` to ``u_bank3``) with the
kit's Liberty of the corner, the func SDC as handed off, propagated clocks and the SRAMs' 10% derate, as
the flat timing check loads the design. It was run by hand, not in CI::

    HANDOFF_DIR=/work/main/build/handoff/base bash scripts/handoff_readback.sh base
    HANDOFF_DIR=/work/main/build/handoff/final bash scripts/handoff_readback.sh final

Both runs end in ``READBACK base FAIL (4)`` and ``READBACK final FAIL (4)``. The layout, the outline and
the netlist read back clean. The failures are in the Liberty views.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Final
   * - LEF macro size, pins
     - 109.188 x 157.140 um, 799
     - 109.188 x 157.140 um, 799
   * - Liberty pins (SS, TT, FF), pins with a timing arc
     - 799, 688
     - 799, 688
   * - LEF and Liberty names and directions
     - ``VDD``, ``VSS`` differ at every corner
     - ``VDD``, ``VSS`` differ at every corner
   * - Netlist cells, top and each bank
     - 7,635 and 4 x 10,964
     - 7,652 and 4 x 11,961
   * - ``fakeregfile_128x64``, unresolved cells
     - 8, 0
     - 8, 0
   * - GDS top cell, bounding box
     - ``merrick_sau``, 0 0 109.188 157.140
     - ``merrick_sau``, 0 0 109.188 157.140
   * - GDS children of the top
     - kit cells and vias, ``sau_bank`` x4
     - kit cells and vias, ``sau_bank`` x4
   * - Each ``sau_bank`` reference
     - 84.024 x 38.610 um, 162,686 cells and vias, 2 empty ``fakeregfile_128x64``
     - 84.024 x 38.610 um, 172,628 cells and vias, 2 empty ``fakeregfile_128x64``

The GDS bounding box is exactly the LEF's SIZE, and no layer is drawn outside it. Every bank reference
holds the bank's routed layout, and the SRAMs are references to an empty cell, as the integration notes
state. Both levels link with every cell resolved.

The LEF and Liberty pins match by name. The only direction difference is the supply: the LEF gives ``VDD``
and ``VSS`` as ``INOUT`` power and ground, and the Liberty gives them as plain signal inputs, without
``pg_pin`` groups. A chip's STA will therefore see two more unconstrained inputs.

Timing at the pins
------------------

Figures are in ps, counted from the ``clk`` edge at the unit's pin. Setup is the capture period less the
latest arrival at the pin that meets, hold the earliest arrival that meets, and the clock-to-output figure
is the arrival at the output with the 10 fF load. The flat figures keep the unit's uncertainty (40 ps for
setup, 10 ps for hold) and the ``BUFx2_ASAP7_75t_R`` driver of the SDC. The Liberty figures are the
greater of rise and fall, interpolated at 10 fF for outputs. None of these six paths passes through an
SRAM, so no figure below rests on its typical-only view.

.. list-table::
   :header-rows: 1

   * - Corner
     - Port
     - Figure
     - Base Liberty / flat / diff
     - Final Liberty / flat / diff
   * - SS
     - ``upd0_value[0]``
     - setup
     - -142.7 / -117.3 / -25.4
     - -141.0 / -116.8 / -24.2
   * - SS
     - ``sp_in_data[0]``
     - setup
     - -160.5 / -136.5 / -24.0
     - -136.2 / -114.5 / -21.7
   * - SS
     - ``s_axi_wdata[0]``
     - setup
     - no arc / -106.5
     - no arc / -108.8
   * - SS
     - ``upd0_ready``
     - clock to output
     - 500.0 / 589.3 / -89.3
     - 542.9 / 636.5 / -93.6
   * - SS
     - ``sp_out_data[0]``
     - clock to output
     - 693.8 / 790.9 / -97.1
     - 716.1 / 814.6 / -98.5
   * - SS
     - ``s_axi_rdata[0]``
     - clock to output
     - no arc / 535.6
     - no arc / 541.0
   * - FF
     - ``upd0_value[0]``
     - hold
     - 132.5 / 170.7 / -38.2
     - 128.8 / 166.5 / -37.7
   * - FF
     - ``sp_in_data[0]``
     - hold
     - 137.4 / 174.4 / -37.0
     - 126.5 / 163.8 / -37.3
   * - FF
     - ``s_axi_wdata[0]``
     - hold
     - no arc / 175.5
     - no arc / 170.3
   * - FF
     - ``upd0_ready``
     - shortest clock to output
     - 272.9 / 270.9 / +2.0
     - 295.2 / 291.6 / +3.6
   * - FF
     - ``sp_out_data[0]``
     - shortest clock to output
     - 371.6 / 258.8 / +112.8
     - 382.5 / 252.6 / +129.9
   * - FF
     - ``s_axi_rdata[0]``
     - shortest clock to output
     - no arc / 241.4
     - no arc / 243.4

The input setup figures agree within the 40 ps uncertainty that the flat figure carries, so the Liberty
setup is 15 to 18 ps tighter than flat once that is taken out. The Liberty's constraints are scalars,
whereas the flat figure depends on the slew from the SDC's driver, which the Liberty was written without.

The other figures lean the wrong way for the chip. The Liberty's hold is about 37 ps short of flat at FF
(27 ps after the 10 ps uncertainty), and its clock-to-output at SS is 89 to 99 ps early. At FF the
``sp_out_data`` arc is 113 to 130 ps late for hold. The Liberty holds one arc per output, so it cannot
give both the longest path at SS (from ``u_stream_port.fifo_read_select``) and the shortest at FF (from
``u_stream_port.g_entry[2].data``). The Liberty's ``clk`` pin also gives a greater
``min_clock_tree_path`` than ``max_clock_tree_path`` at every corner and revision (final SS 246 against
210 ps, FF 147 against 124 ps), while the flat clock arrival at the ``upd0_ready`` register is 374 ps at
SS. The causes were found afterwards and are given under "Fix of the Liberty views".

Fix of the Liberty views
------------------------

The view session was read against OpenSTA's ``write_timing_model``. It writes setup and hold arcs only
against a clock whose source is a port, and ``axi_clk`` is generated at the AXI clock gate's output, so
every AXI arc was dropped. ``scan_en`` and ``test_mode`` were held at 0 by the func SDC, which also
disabled every ``scan_in`` path. Before writing, ``write_timing_model`` sets aside the port delays, the
port loads, the derates and any source latency, but keeps a driving cell. The session therefore wrote
nominal arcs with a zero-slew edge at every pin, since its ``set_driving_cell`` was a stub. Its clock tree
paths take, for each side, the sink of least or greatest latency with the banks' internal latency counted,
but write only that sink's network delay without it. The latest sink is a bank's ``clk`` pin, so the
written maximum fell below the minimum. The port delays at the mean clock arrival had no effect, because
``write_timing_model`` sets them aside.

The flat figures of the first table also count from the clk edge at the input of the SDC's
``BUFx2_ASAP7_75t_R`` driver, not at the unit's pin. That driver takes 43.9 ps (SS) and 19.4 ps (FF)
to reach the ``clk`` pin, and the chip times its own driver, so the check compared different things.

These changes were made:

- ``flow/handoff.tcl`` reads a view SDC (``constraints/merrick_sau.view.sdc``) in place of the func SDC.
  It has ``clk`` on its port, propagated, with no clock generated at the AXI gate, so the AXI registers
  are ``clk`` sinks through the gate. It keeps ``test_mode`` at 0 and leaves ``scan_en`` free, and
  carries the reset exceptions of the func SDC.
- Every input is given a 97 ps (SS), 61 ps (TT) or 42 ps (FF) transition, the rise slew of the SDC's
  driver at the ``clk`` pin, without the driver's delay.
- After ``write_timing_model``, the clock tree paths of ``clk`` are replaced with the latency that
  ``report_clock_latency -include_internal_latency`` gives, from the pin to the earliest and latest sink.
- ``scripts/handoff_readback.tcl`` takes the driver's delay up to the ``clk`` pin out of each flat
  figure, read from a ``full_clock_expanded`` report. ``scripts/handoff_readback.py`` prints the
  Liberty's clock latency, and the script fails when it is missing or its minimum exceeds its maximum.

The views were written by hand into ``/var/cache/merrick-sau/handoff-fix/REV`` with the Makefile's
environment, one session per view, and both sets (the old views in ``build/handoff`` and the new ones)
were read back with the changed script::

    HANDOFF_DIR=/var/cache/merrick-sau/handoff-fix/final bash scripts/handoff_readback.sh final

Some lines of the new run (final)::

    SS Liberty: 799 pins, 763 with a timing arc
    SS pins without an arc: VDD (1), VSS (1), s_axi_araddr (2), s_axi_awaddr (2), s_axi_bresp (1), s_axi_rresp (1), s_axi_wdata (25), s_axi_wstrb (2), test_mode (1)
    SS clk latency rise, fall: min 263.2, 268.2, max 350.5, 363.3 (latency ordered)
    FF clk latency rise, fall: min 153.0, 158.1, max 208.0, 216.4 (latency ordered)

The AXI pins still without an arc drive nothing in the netlist (``s_axi_araddr[1:0]``,
``s_axi_awaddr[1:0]``, 25 bits of ``s_axi_wdata`` and 2 of ``s_axi_wstrb`` in the final revision, 27 and
3 in the base) or are driven by a ``TIELOx1_ASAP7_75t_L`` (``s_axi_bresp[0]``, ``s_axi_rresp[0]``).

Both sets are compared below, with flat figures counted from the ``clk`` pin. Figures are in ps as
before, Liberty / flat / diff.

.. list-table::
   :header-rows: 1

   * - Corner
     - Port
     - Figure
     - Base before
     - Base after
     - Final before
     - Final after
   * - SS
     - ``upd0_value[0]``
     - setup
     - -142.7 / -79.2 / -63.5
     - -130.8 / -79.2 / -51.6
     - -141.0 / -78.7 / -62.3
     - -128.9 / -78.7 / -50.2
   * - SS
     - ``sp_in_data[0]``
     - setup
     - -160.5 / -98.4 / -62.1
     - -148.5 / -98.4 / -50.1
     - -136.2 / -76.4 / -59.8
     - -124.2 / -76.4 / -47.8
   * - SS
     - ``s_axi_wdata[0]``
     - setup
     - no arc / -68.4
     - -148.1 / -68.4 / -79.7
     - no arc / -70.7
     - -150.6 / -70.7 / -79.9
   * - SS
     - ``upd0_ready``
     - clock to output
     - 500.0 / 545.3 / -45.3
     - 517.3 / 545.3 / -28.0
     - 542.9 / 592.6 / -49.7
     - 560.2 / 592.6 / -32.4
   * - SS
     - ``sp_out_data[0]``
     - clock to output
     - 693.8 / 747.0 / -53.2
     - 711.1 / 747.0 / -35.9
     - 716.1 / 770.7 / -54.6
     - 733.4 / 770.7 / -37.3
   * - SS
     - ``s_axi_rdata[0]``
     - clock to output
     - no arc / 491.7
     - 467.6 / 491.7 / -24.1
     - no arc / 497.1
     - 470.7 / 497.1 / -26.4
   * - FF
     - ``upd0_value[0]``
     - hold
     - 132.5 / 151.4 / -18.9
     - 126.8 / 151.4 / -24.6
     - 128.8 / 147.2 / -18.4
     - 122.7 / 147.2 / -24.5
   * - FF
     - ``sp_in_data[0]``
     - hold
     - 137.4 / 155.0 / -17.6
     - 131.6 / 155.0 / -23.4
     - 126.5 / 144.5 / -18.0
     - 120.5 / 144.5 / -24.0
   * - FF
     - ``s_axi_wdata[0]``
     - hold
     - no arc / 156.1
     - 142.1 / 156.1 / -14.0
     - no arc / 151.0
     - 135.4 / 151.0 / -15.6
   * - FF
     - ``upd0_ready``
     - shortest clock to output
     - 272.9 / 254.1 / +18.8
     - 279.1 / 254.1 / +25.0
     - 295.2 / 274.8 / +20.4
     - 300.9 / 274.8 / +26.1
   * - FF
     - ``sp_out_data[0]``
     - shortest clock to output
     - 371.6 / 241.9 / +129.7
     - 377.7 / 241.9 / +135.8
     - 382.5 / 235.7 / +146.8
     - 388.3 / 235.7 / +152.6
   * - FF
     - ``s_axi_rdata[0]``
     - shortest clock to output
     - no arc / 224.5
     - 246.4 / 224.5 / +21.9
     - no arc / 226.5
     - 245.7 / 226.5 / +19.2
   * - SS
     - ``clk`` latency, min and max (rise)
     -
     - 252.5, 212.1
     - 269.9, 350.8
     - 245.9, 210.1
     - 263.2, 350.5
   * - FF
     - ``clk`` latency, min and max (rise)
     -
     - 152.1, 126.0
     - 158.3, 208.1
     - 146.8, 124.4
     - 153.0, 208.0

The flat clock arrival at the ``upd0_ready`` register is 374.1 ps at SS from the driver's input, or
330.2 ps from the pin with the 5% derate, inside the new range of 263 to 351 ps.

What still differs from flat timing is the unit's own margin, which ``write_timing_model`` can't carry:

- The uncertainty. Flat setup keeps 40 ps for ``clk`` and 80 ps for ``axi_clk``, and flat hold 10 ps.
  Without it, setup differs by 7.8 to 11.6 ps at the lanes and the stream port and by under 0.5 ps at
  the AXI input, and hold by 13.4 to 14.6 ps and 4.0 to 5.6 ps.
- The 5% OCV derate, which ``write_timing_model`` sets aside. The SS clock-to-output figures are 24 to
  37 ps early, 4.8 to 5.5% of the flat figure, so a 1.05 late derate on the unit's arcs at the
  chip restores them. The residual setup and hold above is the same derate on the data and clock paths
  inside a scalar check, which a derate at the chip can't reproduce.
- The longest path only. ``write_timing_model`` writes the latest arrival at every output, at FF too,
  so the FF clock-to-output is 19 to 26 ps late where one register drives the output, and 136 (base)
  to 153 ps (final) late at ``sp_out_data[0]``, whose shortest path starts at another register. This is optimistic for hold at
  the chip's capturing registers and cannot be fixed within ``write_timing_model``. The integration
  notes direct that hold to be timed flat.

The transition given at the inputs is a single value per corner. The flat session's driver gives 85 ps
at the data pins at SS, so the Liberty's data arcs are taken at a slightly slower edge than flat.

What failed and what went unchecked
-----------------------------------

These checks failed in both revisions, and the last two still fail:

- Before the fix, no AXI port had a timing arc at any corner (106 pins, ``s_axi_*``), nor ``scan_in[0]``,
  ``scan_en`` and ``test_mode``, and the clock latency was reversed. With the new views, both ports
  checks pass for both revisions.
- ``VDD`` and ``VSS`` are signal inputs in the Liberty and power pins in the LEF, in the old views and
  the new. The new runs end in ``READBACK base FAIL (3)`` and ``READBACK final FAIL (3)``, one failure per
  corner for this.
- The Liberty is nominal, and its FF clock-to-output is the longest path, so it stays optimistic against
  flat timing by the amounts under "Fix of the Liberty views".

Not checked: the TT Liberty's timing (its pins were read), the new views written by ``make handoff``
(they were written by hand with its environment), the arcs of ``scan_en`` and ``scan_in`` against a
shift-mode session, the shift SDC and any shift-mode view, the
odb files beyond what the GDS and netlist show, the bank's bounding box against its own LEF, the GDS
against DRC or LVS, pins other than the six in the table, and the 35 (final) and 42 (base) drivers that
carry no parasitics in the flat session, which were not listed. None
of the six ports reaches an SRAM, so no arc through the SRAMs' typical view was compared.
