Merrick-SAU integration notes
=============================

Merrick-SAU is delivered as one hard macro, placed once in each of the 16 tiles beside the stream register
file. Both revisions (base and final) have the same outline, pins and macro placement, so you can
floorplan the chip with one and take the other later without change. This page gives what you need to
place, connect, clock and time the unit. Port behaviour and the registers are on the interface page of
the specification.

Hand-off views
--------------

``make handoff-eco REV=base`` writes the views of the base revision with ECO 1 to
``build/handoff/base_eco1/``, and ``REV=final`` those of the final revision with ECO 1 to
``build/handoff/final_eco1/``. Both are built from the routed database that ECO 1 made from the
revision's release 1.0 top, and every file name carries the revision (``base_eco1`` or ``final_eco1``,
shown as ``REV`` below), so that both sets can sit side by side. ``make handoff REV=base`` and
``REV=final`` still write the release 1.0 views. The cell is ``merrick_sau`` in every set.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - View
     - Files
     - Notes
   * - Database
     - ``merrick_sau_REV.odb``, ``sau_bank_REV.odb``
     - The routed OpenROAD databases of both levels, for ECOs and your own analysis.
   * - GDS
     - ``merrick_sau_REV.gds``
     - Both levels: the top with the bank's layout under each ``sau_bank`` reference. The kit has no
       layout for ``fakeregfile_128x64``, so the eight macros appear as references to an empty cell.
   * - LEF
     - ``merrick_sau_REV.lef``
     - Outline, signal pins, supply pins on M9, and obstructions on every layer the unit uses. The
       outline and pins are the same in both revisions.
   * - Liberty
     - ``merrick_sau_REV_SS.lib``, ``merrick_sau_REV_TT.lib``, ``merrick_sau_REV_FF.lib``
     - One per corner, written from the routed design with one corner loaded at a time, for static
       timing at the chip (OpenSTA or any Liberty reader). Every arc is against ``clk``, and the AXI
       pins are timed as "Timing at the pins" describes. Arcs that pass through the SRAMs rest on the
       macro's typical view and are estimates. ``VDD`` and ``VSS`` are ``pg_pin`` groups with a
       ``voltage_map`` of the corner's supply, and every signal pin names them as its related power and
       ground pins. ``scripts/liberty_supplies.py`` adds them to what ``write_timing_model`` writes, which
       stays in ``raw/``.
   * - Netlist
     - ``merrick_sau_REV.v``
     - The top followed by the ``sau_bank`` netlist, scan inserted.
   * - SPEF
     - ``merrick_sau_REV.spef``, ``sau_bank_REV.spef``
     - One per level. The kit has one set of RC rules, which serves every corner, so one extraction
       serves SS, TT and FF. Read the bank's file once for each of ``u_bank0`` to ``u_bank3`` with
       ``read_spef -path``.
   * - SDC
     - ``merrick_sau_REV_func.sdc``, ``merrick_sau_REV_shift.sdc``
     - One per mode, with the clocks and port budgets below, the same in both revisions. The port
       delays are placed at the mean clock arrival by the sign-off command's ``sdc.tcl`` helper, which
       the files source. Replace that line with your own reference when you read them elsewhere.

Revisions
---------

The two revisions are interchangeable at the chip: outline, pins, pin order, bank and SRAM places and
the power grid are the same, and the sign-off of the final revision compares its outline and pins with
the base's routed database. They differ only inside the banks and in two register fields:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Base
     - Final
   * - ``ID[15:8]``
     - 0x01 at release 1.0, 0x11 after ECO 1
     - 0x02 at release 1.0, 0x12 after ECO 1
   * - ``CTRL.FORMAT0``, ``CTRL.FORMAT1``
     - Read as zero, writes ignored
     - Select packed dual binary32 for lane 0 and lane 1
   * - Adder in each bank
     - Binary64
     - Binary64, or two binary32 halves by the update's format

The final revision implements these rounding rules for a packed update, for each half on its own: round
to nearest, ties to even, at 24 bits; subnormal operands and results kept; +0.0 for an exact cancellation
and -0.0 only for (-0.0) + (-0.0); overflow to infinity with OVERFLOW; the canonical NaN 0x7FC00000 for
every NaN result, with INVALID only for infinity minus infinity; and no carry, rounding or flag passing
between the halves. These rules await the customer's approval. Until then, use the final revision's
packed format only where these rules are acceptable; its binary64 arithmetic is that of the base.

ECO 1
-----

ECO 1 changes the register file of both revisions after release 1.0: a ``CTRL`` write with MODE = 3 in
byte lane 0 no longer writes CLEAR_ON_DRAIN and the format bits, and ``ID[15:8]`` reads 0x11 (base) or
0x12 (final). The interface page gives the rule. The change was made on each revision's routed 1.0 top,
so outline, pins, pin order, bank and SRAM places, power grid, scan chains and clock tree are those of
release 1.0, and no 1.0 cell moved. The banks are the 1.0 banks, unchanged. With the drain reset fix
(below), each ECO'd top adds about 110 logic cells next to the register file, the stream port and the
crossbar, and hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - View
     - What changed in ECO 1
     - Replaces
   * - ``merrick_sau_REV.odb``, ``.gds``, ``.v``, ``.spef``
     - The top's logic, placement of the new cells, and the wires of the changed nets
     - The release 1.0 files of that revision
   * - ``merrick_sau_REV.lef``
     - Nothing: outline, pins and obstructions as in release 1.0
     - The release 1.0 LEF (equal in content)
   * - ``merrick_sau_REV_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Rewritten from the ECO'd top, now with ``pg_pin`` groups
     - The release 1.0 Liberty of that revision
   * - ``sau_bank_REV.odb``, ``.spef``
     - Nothing: copies of the release 1.0 bank of that revision
     - Nothing to replace
   * - ``merrick_sau_REV_func.sdc``, ``_shift.sdc``
     - Nothing
     - Nothing to replace

Software tells an ECO 1 part from a release 1.0 part by ``ID[15:12]``. A chip floorplanned with a
release 1.0 view takes the ECO 1 views without change to its floorplan or pin connections.

From release 1.3 on, the 800 MHz ECO 1 parts and the 900 MHz grade also carry the drain reset fix. The stream port, the crossbar's credit counters and the register file
then ignore the banks' outputs until the bank reset has ended, so a core reset of any legal length gives no
drain beat from edge 5 on (see `Reset sequencing`_). The fix is made in the top's logic, so outline, pins,
banks and views are as described here. ``ID`` is unchanged, so software cannot tell a part with the fix from
one without it.

900 MHz grade
-------------

The 900 MHz grade is the ECO 1 design of either revision implemented anew for a 900 MHz ``clk``.
``make handoff-grade REV=base`` writes its views to ``build/handoff/base_900/``, and ``REV=final`` to
``build/handoff/final_900/``. The set has the files of `Hand-off views`_ with ``base_900`` or ``final_900``
as ``REV`` in every name, so it can sit beside the 800 MHz sets. The functional SDC has the grade's period
written in (``set clock_period 1111``). The file still takes ``CLOCK_PERIOD_PS`` from the environment when
that variable is set, so leave it unset when you read the file. The shift SDC is that of the 800 MHz parts.

The grade uses SLVT cells on its critical paths, so its netlist names cells of that flavor. Add the kit's
SLVT LEF, GDS and Liberty to the chip's library set, which already holds the LVT and RVT ones, before you
read the grade's views or time the netlist flat.

Bring ``clk`` at 900 MHz and drive ``axi_clk_en`` as before (see `Clocks and phase`_). The unit then makes
``axi_clk`` at 450 MHz on the same edges, and the interconnect must clock its side of the AXI port at
450 MHz. Every port keeps the 800 MHz part's share of the period, which gives 444.4 ps on the lanes,
``axi_clk_en`` and the other ``clk`` pins, 497.7 ps on ``sp_*`` and 1,066.6 ps on ``s_axi_*``. The interface
page lists them beside the 800 MHz values. The multicycle paths under `Timing with the Liberty`_ apply
unchanged. Take the clock latency at the ``clk`` pin from the grade's Liberty, because the table under
`Clocks and phase`_ gives the 800 MHz parts' figures. The scan chains are stitched in the grade's own
placement, so read the chain lengths and the inverted chains from its netlist, not from the table under
`Scan`_.

Software sees an ECO 1 part. ``ID[15:8]`` reads 0x11 (base) or 0x12 (final), the same values as the 800 MHz
ECO 1 part, so software cannot tell the grade from that part by ``ID``.

The grade has the outline, pins, pin order and bank places of the 800 MHz parts, and its sign-off compares
them with the 800 MHz base revision. A chip floorplan therefore takes either speed without change. Inside
the unit the 2% static drop is shared as 0.7% in a bank and 1.3% at the top.

Clocks and phase
----------------

Bring ``clk`` to the north edge at 800 MHz. The unit makes its AXI clock, ``axi_clk`` at 400 MHz, by
gating ``clk`` with ``axi_clk_en`` after one register. ``axi_clk`` therefore rises on the ``clk`` edge that
follows the edge at which ``axi_clk_en`` was sampled high: with ``axi_clk_en`` high between edges n and n+1,
``axi_clk`` rises at edge n+2. Clock the interconnect's side of the AXI port from edge n+2, not n+1, because
the 1.2 ns port budgets refer to it.

``axi_clk_en`` must come from the tile clock controller, high in every other core cycle. One phase is
shared by all 16 units and the AXI interconnect, and the interconnect must clock its side of each AXI port
on the same edges. The unit times ``axi_clk_en`` as a ``clk`` input with 500 ps of input delay. It must
keep toggling for at least two AXI cycles while ``axi_rst_n`` is low, or the AXI reset does not take
effect.

Skew inside the unit is held within 80 ps over all sinks of both clocks. The Liberty gives the clock
latency at the ``clk`` pin as ``min_clock_tree_path`` and ``max_clock_tree_path``, from the pin to the
earliest and the latest sink of ``clk`` and ``axi_clk``, with the banks' own trees included. The port
budgets count from the mean of the two. Balance the unit's pin against the stream register file and the
AXI interconnect with that mean latency.

.. list-table::
   :header-rows: 1

   * - Corner
     - Base, min to max (rise)
     - Final, min to max (rise)
   * - SS
     - 270 to 351 ps
     - 263 to 351 ps
   * - TT
     - 199 to 258 ps
     - 193 to 259 ps
   * - FF
     - 158 to 208 ps
     - 153 to 208 ps

Reset sequencing
----------------

``rst_n`` (core) and ``axi_rst_n`` (AXI) are asserted low and may change at any time. Each passes through a
two-register synchronizer on its own clock inside the unit, and acts two edges after the pin changes. The
clocks must run while either reset is low. Hold ``rst_n`` low for at least two core cycles and
``axi_rst_n`` low for at least two AXI cycles with the phase toggling.

At power-up, start ``clk`` and the phase, assert both resets, and release them in either order. After
``rst_n`` is released the unit writes +0.0 to every word, which takes 128 cycles, and then sets
``STATUS.INIT_DONE`` and opens the port of the mode that ``CTRL`` holds. You can poll ``INIT_DONE`` over AXI
before sending the first update. The AXI port accepts transfers a few cycles after both resets are
released.

Either reset may also be used alone at any time. The core reset alone drops all work in flight, clears
the counts and flags, and returns ``CTRL`` to its reset value, so no LOAD or DRAIN pass starts again after
it. Write the mode again once ``STATUS.INIT_DONE`` is set. The AXI reset alone returns ``CTRL`` to ACCUMULATE and keeps the counts, and a drain
in progress finishes delivering the rows it has read. The interface page gives the full rules.

Parts of releases 1.0 to 1.2 break these rules after a core reset of two or three core cycles during a
DRAIN pass. They can present stale drain beats from edge 6 on, and then either never complete the next
mode change or return wrong words from every later pass. With such a part, hold ``rst_n`` low for at least
four core cycles. Parts with the drain reset fix (see `ECO 1`_) follow the rules at every legal length.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 44 10 34

   * - Edge
     - Pins
     - Count
     - Placement
   * - West
     - ``upd0_*``, ``upd1_*``
     - 152
     - At mid-height, between bank 1 and bank 2
   * - West
     - ``sp_in_data``, ``sp_out_data`` slices of bank ``b`` (bits ``64b+63:64b``)
     - 512
     - Level with bank ``b``, bank 0 at the north
   * - West
     - ``sp_in_valid``, ``sp_in_ready``, ``sp_out_valid``, ``sp_out_ready``, ``sp_out_last``
     - 5
     - Beside the lanes
   * - North
     - ``clk``, ``rst_n``, ``axi_rst_n``, ``axi_clk_en``, ``s_axi_*``, ``scan_en``, ``test_mode``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - 128
     - Above the west column
   * - M9
     - ``VDD``, ``VSS``
     -
     - Straps over the whole die, fed at the bumps

The west edge is the long one and faces the stream register file. Signal pins use M1 to M7 only.
No signal can cross the unit, because it uses M1 to M7 over its whole area and M8 and M9 carry its power
mesh.

Power
-----

The unit's power mesh is on M8 and M9 across its whole area, with 1.6 um straps of alternating rails at a
2.7 um step on both layers. You connect the chip's supply to its M9 straps through bumps of 16 um on a
25 um grid centred on the die, alternating VDD and VSS, so that each rail's bumps are 50 um apart along x
and y (4 by 6 bumps). The unit's drop is measured from these feed points (``make bump-points`` writes them).
Inside, each bank brings its supply up to M7, where the unit's M8 straps reach it.

The unit holds its static IR drop within 2% per rail, measured from its M9 feed points, with each of its
eight SRAMs taken at 2 mW. This share is split into 0.8% inside a bank and 1.2% at the unit's top level.
The drop from the bumps to the feed points is yours and adds to the unit's share.

At idle, with the clocks running and no traffic, standard-cell power is at most 15% of full load on the
sustained workload. The unit reaches this with its own clock gates, and needs no enable from the chip.

Scan
----

The unit has eight scan chains, ``scan_in[c]`` to ``scan_out[c]``, each a segment of top registers
followed by one chain of bank ``c / 2``. Drive ``scan_en`` and ``test_mode`` from the chip's test
controller and shift at up to 100 MHz on ``clk``. With ``test_mode`` high every clock gate is open,
including the AXI gate, so ``axi_clk`` follows ``clk``. The reset synchronizers are not on the chains.
Hold ``scan_en`` and ``test_mode`` low in normal operation. The kit's scan flop has only an inverted
output, so a chain with an odd number of flops gives its data inverted at ``scan_out``.

.. list-table::
   :header-rows: 1

   * - Revision
     - Flops per chain (top segment and bank chain)
     - Inverted at ``scan_out``
   * - Base
     - 1,068 (272 and 796) in chains 0, 1, 3, 4 and 6; 1,069 (273 and 796) in chains 2, 5 and 7
     - chains 2, 5 and 7
   * - Final
     - 1,095 (273 and 822) in chains 0 to 6; 1,096 (274 and 822) in chain 7
     - chains 0 to 6

Timing at the pins
------------------

The unit is signed off at SS, 0.63 V, 100 C with 5% OCV, with hold also at FF. Setup uncertainty is 40 ps
for ``clk`` and 80 ps for ``axi_clk``, and hold uncertainty is 10 ps. Each pin is timed with a
``BUFx2_ASAP7_75t_R`` driver and a 10 fF load.

The delays below are your side of each path. An input must arrive at the pin no later than the input delay
after the clock edge at the unit's ``clk`` pin, and an output is given the output delay to reach your
register.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Pins
     - Clock
     - Input delay
     - Output delay
     - Mode
   * - ``upd0_*``, ``upd1_*``
     - ``clk``
     - 500 ps
     - 500 ps
     - func
   * - ``sp_*``
     - ``clk``
     - 560 ps
     - 560 ps
     - func
   * - ``s_axi_*``
     - ``axi_clk``
     - 1.2 ns
     - 1.2 ns
     - func
   * - ``axi_clk_en`` and other ``clk`` pins
     - ``clk``
     - 500 ps
     - 500 ps
     - func
   * - Every pin
     - ``clk`` at 10 ns
     - 2.0 ns
     - 2.0 ns
     - shift

Every ready output and every AXI output comes straight from a register inside the unit.

Timing with the Liberty
~~~~~~~~~~~~~~~~~~~~~~~

Each Liberty gives setup and hold at every connected input and clock-to-output at every connected
output, all against the rising edge of ``clk`` at the pin. The AXI pins are timed this way too, because
``axi_clk`` is ``clk`` gated inside the unit and the Liberty cannot name an internal clock. Their arcs
are correct for the AXI edges, but your STA will take the next ``clk`` edge as the capture edge. Give the
AXI pins their two core cycles with a multicycle path, for example::

    set_multicycle_path -setup 2 -to [get_pins u_sau/s_axi_*]
    set_multicycle_path -hold 1 -to [get_pins u_sau/s_axi_*]
    set_multicycle_path -setup 2 -from [get_pins u_sau/s_axi_*]
    set_multicycle_path -hold 1 -from [get_pins u_sau/s_axi_*]

This holds only when the interconnect launches and captures on the ``clk`` edges on which ``axi_clk``
rises, as "Clocks and phase" requires. The pins that drive no logic (``s_axi_awaddr[1:0]``,
``s_axi_araddr[1:0]`` and the unused bits of ``s_axi_wdata`` and ``s_axi_wstrb``) and the tied
outputs ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` have no arc. ``test_mode`` has none because it is
static in each mode. ``scan_en`` and ``scan_in`` have arcs for the shift mode. The ``scan_en`` setup is
about 3 ns at SS, so hold ``scan_en`` low with ``set_case_analysis`` in your functional analysis.

The arcs are nominal at their corner and count from the pin, with a 97 ps (SS), 61 ps (TT) or 42 ps
(FF) input transition at every input, which is what a ``BUFx2_ASAP7_75t_R`` driver gives there. Your
own driver, uncertainty and on-chip variation are added by your STA. Apply the same 5% derate to the
unit's cell delays as to your own cells. Even then, setup and hold are up to 15 ps tighter than the
unit's own sign-off, because OCV on the unit's data and clock paths cannot be carried in a scalar check.

Each output has one clock-to-output arc, the longest path at the corner. At FF it is later than the
shortest path by about 20 ps at the ready and AXI outputs and by up to 153 ps at ``sp_out_*``, so it
is not a safe figure for hold at the registers that capture the unit's outputs. Time hold at those
registers with the delivered netlist and SPEF, read flat.

What was not checked
--------------------

- The top's DRC deck runs on 36 of the die's 176 windows in each sign-off run, so about four fifths of
  the top's area was not checked for DRC at the top level. Each bank's deck covers its whole die.
- The kit has no LVS deck. Sign-off traces the metal and vias to the cells' pins and extracts no device.
- Timing, power and IR drop through the SRAMs rest on the macro's typical-only view and the 2 mW setting,
  and are estimates.
- At-speed capture, memory self-test and ATPG are not part of this delivery. Scan is checked by shifting
  through every chain only.
