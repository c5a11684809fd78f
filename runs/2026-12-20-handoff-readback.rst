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
SS. The views are written on the bank's Liberty view with the port delays placed at the mean clock
arrival of that session, and either can shift the clock latency that the arcs count from. This run does
not show which of them causes the offsets.

What failed and what went unchecked
-----------------------------------

These checks fail in both revisions and stay listed as failures:

- No AXI port has a timing arc at any corner (106 pins, ``s_axi_*``), so the chip cannot time the AXI
  interface from the Liberty. ``axi_clk`` is a generated clock at an internal clock gate, and the views
  hold no arc for it. ``scan_in[0]``, ``scan_en`` and ``test_mode`` have none either.
- ``VDD`` and ``VSS`` are signal inputs in the Liberty and power pins in the LEF.
- The hold, the clock-to-output figures and the clock tree latency of the Liberty are optimistic against
  flat timing by the amounts in the table.

The integration notes state that every pin is timed in the Liberty and that the Liberty gives the clock
latency at ``clk``. Neither holds for these views.

Not checked: the TT Liberty's timing (its pins were read), the shift SDC and any shift-mode view, the
odb files beyond what the GDS and netlist show, the bank's bounding box against its own LEF, the GDS
against DRC or LVS, pins other than the six in the table, and the 35 (final) and 42 (base) drivers that
carry no parasitics in the flat session, which were not listed. None
of the six ports reaches an SRAM, so no arc through the SRAMs' typical view was compared.
