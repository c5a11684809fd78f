Metal ECO 1 on the spare base
=============================

ECO 1 was made in metal only on the routed spare base top of each revision (``make spare-eco-flow
REV=base`` and ``REV=final``, stages ``eco/spare_*.tcl`` under ``flow/eco1.mk``), into
``build/REV_spare_eco1/``. The start is the spare base top of runs/2026-12-21-spare-base.rst, after its
clock tree rebuild. The stages ran at 6 threads on 2026-12-21.

Stages
------

1. ``spare_logic``: the ECO 1 sources are synthesized with the spare base's bank views, and the proof
   between that netlist and the spare base's own synthesis names the changed register inputs, as ECO 1
   finds them. The register, clock gate and tie counts leave out every ``spare_*`` cell. The new cones
   are written as one module, mapped by Yosys onto the spare kinds alone (a Liberty file holding only
   them, written under ``build/`` from the kit's SS views by ``eco/spare_liberty.py``) with an area
   script, and each gate is bound to the nearest free spare of its kind. The gates that ECO 1 removes are
   disconnected and left in place, their inputs on the nearest cluster's tie net.
2. ``spare_2_route``: the changed nets are routed in a scratch session read from the DEF, in which every
   other net is special, so that the router cannot move them. Routing is tried on M2 to M4 first. The new
   wires are copied back into the ECO database. Reading the ``.odb`` directly crashed the router, as the
   sign-off command's notes warn.
3. ``spare_rcx``, ``spare_3_func``, ``spare_4_shift``: the routed change is extracted, and hold at FF is
   repaired in func and then in shift with spare ``HB1xp67`` delay cells only, on endpoints under the
   10 ps margin whose path runs through a rewired net and whose slack fell by more than 0.5 ps.
4. ``5_5_eco``: the hold nets are routed as in stage 2, and the 1.0 final stage writes the views.

The mapping script is ``strash; dc2; dch -f; amap; topo``. The default delay mapping of the base cone
gave 32 gates with more NAND2 than one cluster holds, while area mapping gave 23 gates at a depth of seven.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - Changed register inputs
     - 2 (``clear_on_drain``, ``s_axi_rdata[12]``)
     - 4 (``clear_on_drain``, ``format0``, ``format1``, ``s_axi_rdata[12]``)
   * - Mapped gates by kind
     - 23: INV 5, NAND2 5, NOR2 6, AOI21 3, AOI22 2, OAI21 1, OAI22 1
     - 30: INV 5, NAND2 7, NOR2 7, AOI21 6, AOI22 1, OAI21 4
   * - Hold delay cells
     - 1 (shift, ``clear_on_drain/D`` at +4.3 ps)
     - 2 (shift, ``format0/D`` and ``format1/D``)
   * - Spares used, clusters
     - 24, all in col4
     - 32, 26 in col4 and 6 in col3
   * - Spare flops used
     - none
     - none
   * - Spares left at the top
     - 161 of 185
     - 153 of 185
   * - Gates disconnected and left in place
     - 8 (the six 1.0 gates that ECO 1 replaces, and the port buffer ``input855`` that fed only them)
     - 14 (eleven 1.0 gates and the port buffers ``input834`` to ``input836``)
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted
     - 68
     - 89
   * - Masks that changed
     - V1, M2, V2, M3, V3, M4
     - V1, M2, V2, M3, V3, M4
   * - Masks held (M5 to M9, V4 to V8)
     - unchanged
     - unchanged
   * - Setup at SS, func, start to result (ps)
     - +24.1 to +24.2
     - +20.9 to +20.8
   * - Hold at FF, func, start to result (ps)
     - +9.6 to +9.6
     - +9.6 to +9.6
   * - Hold at FF, shift, start to result (ps)
     - +8.5 to +9.6
     - +9.6 to +9.6

The slack figures are from ``eco/spare_timing.tcl`` on the start and on the result (one corner loaded at a
time), and the layer figures from ``eco/spare_compare.tcl``, which compares the wires and vias of every
net on each layer and fails when a cell or a held mask changed. Every mask above M4 and every via above V3
is unchanged, so the masks of the change are held to M1 to M4 and their vias. The ECO's cones have about
600 ps of setup slack on the spare base (ten or more spare levels), so the spare gates' longer wires leave
the tops' worst setup paths as they were.

ECO 1 adds no flop, so no spare flop was used. Connecting a spare flop's D in metal, the path that a fix
adding a register would take, is not exercised by this run.

Sign-off
--------

``make signoff-spare-eco-runs RECORD=1`` gave, for both revisions:

::

    SIGNOFF PASS merrick_sau-base_spare_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS merrick_sau-final_spare_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Record was not applicable because these runs wrote the configurations' first rows into runs/signoff.csv.
Frozen held each result to its routed spare base top (base layers, ports, pins, pin order, outline, and M5
to M9 with V4 to V8), equivalence was proved against ECO 1's synthesis on the spare banks' views, and the
ECO 1 bench, mutants and coverage ran on the patched copy of the sources.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - Setup at SS, top (ps)
     - +24.2 (``sp_out_ready`` to ``sp_out_valid``)
     - +20.8
   * - Hold at FF, func / shift (ps)
     - +9.6 / +9.6
     - +9.6 / +9.6
   * - Static drop, top
     - 1.12%
     - 0.95%
   * - Workload power, TT
     - 52.76 mW
     - 53.45 mW
   * - Mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - Flat timing, func SS setup / FF hold, shift FF hold (ps)
     - +24.2 / +9.6, +9.6
     - +20.8 / +9.6, +9.6
   * - Flat skew SS / FF (ps)
     - 63.8 / 44.0
     - 62.7 / 37.0
   * - Idle power / full load
     - 3.52%
     - 3.45%
   * - Scan shift
     - 8,581 flops in 8 chains
     - 8,795 flops in 8 chains
   * - Spare check with the used list
     - SPARES PASS, 24 used, worst reach 23.22 um
     - SPARES PASS, 32 used, worst reach 23.49 um

Every own check's bad input failed as required. ``make handoff-spare-eco`` wrote both parts' views and read
them back (``READBACK base_spare_eco1 PASS``, ``READBACK final_spare_eco1 PASS``).

Repeat
------

A second run of every stage of each revision into another folder (for the final revision ``make
spare-eco-flow REV=final ECO_BUILD=build/final_spare_eco1_rep``) wrote stage databases, ``5_5_eco.odb``,
``6_final.odb``, ``6_final.def`` and ``6_final.v`` equal to the first run's byte for byte (cmp). Its
``1_synth.v`` differs from the first only in the ``src`` attributes that name the folder, and the SPEF in
its date line.

Not done
--------

- The distance that the logic report gives for each bound spare is to the middle of the pins it joins,
  not a wire length.
- The hold stages report their "after" slack before the hold nets are routed; the result's own timing
  above is the figure that counts.
- The first base run read start timing reports left from the spare base before its clock tree rebuild,
  because make follows those reports by date. With them written again from the rebuilt start, the base
  stages wrote the same ``5_5_eco.odb`` and ``6_final.def`` byte for byte (cmp).
