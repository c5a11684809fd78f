ECO 1 on the routed 1.0 tops
============================

ECO 1 changes ``sau_regs`` in both revisions: a ``CTRL`` write whose byte lane 0 holds MODE = 3 changes no
field, and ``ID[15:8]`` reads 0x11 (base) and 0x12 (final). The RTL and testbench changes are
``eco/eco1-rtl.patch`` and ``eco/eco1-tb.patch``, which make applies to a copy of the sources under
``build/REV_eco1/src``. The ECO runs as scripted stages on each revision's routed 1.0 top
(``flow/eco1.mk``, ``eco/eco1_*.tcl``), and the 1.0 banks are used unchanged: the ECO configurations
name the 1.0 bank views and GDS, and the banks' own 1.0 sign-off runs judge them.

The figures below are from the working runs of 2026-12-20 (``make eco-flow REV=base`` and ``REV=final``,
then ``signoff run signoff/merrick_sau.toml -D rev=base_eco1`` and ``rev=final_eco1``, and the project's own
checks with ``BUILD=build/REV_eco1``). The 1.0 figures are those of the release 1.0 run
(runs/2026-12-20-release.rst), whose databases the ECO starts from. The release 1.1 run
(runs/2026-12-21-release-1.1.rst) repeated every figure below.

Logic difference
----------------

The patched copy is synthesized with the 1.0 settings. Synthesis maps the whole top at once, so the
patched netlist differs from the 1.0 netlist in buffering, sizing and gate choice far beyond the change:
a structural comparison that passes buffers and ignores drive strength still named 254 register inputs
as changed. The stage therefore cuts both netlists at their registers, clock gates and banks
(``eco/eco1_cut.tcl``) and proves each register input of one equal to the same input of the other with
Yosys (``eco/eco1_diff.tcl``, ``equiv_make`` and ``equiv_simple``). An unproven input is taken as
changed. A first version of the cut left ports on renamed nets unconnected in the written netlist, so the
proof passed everything but one input; it was seen to miss ``clear_on_drain``, and the cut now joins each
port through a buffer::

    final: Found 22211 $equiv cells in equiv:
             Of those cells 22199 are proven and 12 are unproven.
    eco: 4 inputs of registers and banks changed        (final: clear_on_drain, format0, format1, s_axi_rdata[12])
    eco: 2 inputs of registers and banks changed        (base: clear_on_drain, s_axi_rdata[12])

``eco/eco1_logic.tcl`` builds each changed cone from the patched netlist in the routed 1.0 database. A
net whose logic (its key of functions and inputs down to registers and ports) already exists in the 1.0
netlist is taken from the layout, and only the rest is added. Each new cell is put at the middle of the
cells it joins and legalized with every 1.0 cell locked, so no 1.0 cell moves. The 1.0 gates that then
drive nothing are removed:

.. list-table::
   :header-rows: 1

   * - Revision
     - New logic cells
     - 1.0 gates removed
     - Hold buffers, func
     - Hold buffers, shift
     - Cells added (sign-off)
     - Nets rerouted by the stage (sign-off)
   * - base
     - 17
     - 6
     - 22
     - 5
     - 44
     - 106 (150)
   * - final
     - 22
     - 11
     - 8
     - 13
     - 43
     - 105 (179)

Hold in both modes
------------------

The stage repairs hold at FF with the 1.0 margin of 10 ps, first against the functional constraints and
then against the shift constraints. In 1.0 the shift relation was never repaired on its own, which left
the AXI inputs at +1.0 ps (final) and +3.6 ps (base). Read plainly, the shift constraints gave no shift
path on the AXI inputs at all in the ECO session:

    report_checks -path_delay min -from [get_ports s_axi_wdata*]      No paths found.

OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so with ``test_mode``
at 1 every register behind a gate was unclocked, outside the mean clock arrival that the port delays are
referred to, and outside repair. ``eco/eco1_shift.tcl`` reads the shift constraints with ``test_mode``
left free, which clocks every register; the mean arrival then falls on the register that sign-off picks
and the worst path equals sign-off's, +1.04 ps on ``s_axi_wdata[3]`` to ``error_clear_request[3]``
(final). The functional repair's buffers were found on scan paths at 9.2 to 9.6 ps; the shift repair's on
the AXI data and strobe inputs.

Routing
-------

``eco/eco1_route.tcl`` takes up the wires of the nets whose pins changed (105 final, 106 base) and routes
them on the guides of the incremental global route. The router reported no DRT-1231 and needed five
iterations to reach 0 violations (final: 257, 89, 84, 1, 1, 0; 20.5 minutes at 4 threads; base 15.5
minutes). It also rewired neighbours of the changed nets, which sign-off counts among the nets rerouted.
``eco/eco1_fill.tcl`` puts back every 1.0 filler that no new cell overlaps (138 of them removed in the
final top, 140 in the base), fills the rest of those gaps with ``ECO1_FILLER_`` cells, and checks
placement. The 1.0 final stage then extracts the layout and writes the database, DEF, netlist and GDS.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.0
     - Base ECO 1
     - Final 1.0
     - Final ECO 1
   * - Setup, func, SS
     - +42.3 ps
     - +42.2 ps
     - +35.1 ps
     - +35.0 ps
   * - Setup, func, FF
     - +347.9 ps
     - +347.9 ps
     - +354.6 ps
     - +354.1 ps
   * - Hold, func, SS / FF
     - +32.2 / +9.2 ps
     - +32.2 / +9.9 ps
     - +29.8 / +9.6 ps
     - +30.2 / +9.9 ps
   * - Setup, shift, SS / FF
     - +7352 / +7649 ps
     - +7349 / +7645 ps
     - +7345 / +7650 ps
     - +7344 / +7651 ps
   * - Hold, shift, SS / FF
     - +9.6 / +3.6 ps
     - +28.5 / +9.9 ps
     - +5.6 / +1.0 ps
     - +30.5 / +9.9 ps
   * - Static IR drop, VDD / VSS, top share
     - 0.85% / 1.05%
     - 0.85% / 1.05%
     - 0.90% / 0.95%
     - 0.92% / 0.95%
   * - Power on the workload, TT
     - 52.71 mW
     - 52.72 mW
     - 53.32 mW
     - 53.32 mW
   * - Flat setup, SS / hold, FF, both modes
     - +21.8 / +9.2 ps
     - +21.9 / +9.9 ps
     - +19.6 / +9.6 ps
     - +19.3 / +9.9 ps
   * - Flat skew, SS / FF
     - 60.8 / 39.7 ps
     - 60.8 / 39.7 ps
     - 66.0 / 45.1 ps
     - 65.8 / 44.6 ps
   * - Idle power / full load
     - 3.33%
     - 3.33%
     - 3.19%
     - 3.19%

Sign-off of the ECO tops reached every check but three on the first run: ``frozen`` failed on the removed
1.0 gates (``placement: 11 changes: _6699_ (removed), ...``), which the configurations now list under
``except`` with the reason, ``design`` failed on ``bench/runs: 13 runs (at most 12)``, since the reserved-
mode cases had their own run, and ``levels`` failed because the banks' working sign-off reports were older
than the release copies of their GDS. The reserved-mode cases now run inside ``test=axi``, and the release
runs of the banks judge the GDS that the ECO tops use. Equivalence of the ECO netlist with the
resynthesized patched RTL passed at the first run in both revisions, as did ``rtl``, ``gatesim``,
``structure`` and ``clocks``. Mutants caught 26 of 30 and 18 of 20 in both revisions, with the survivors of
release 1.0 (runs/2026-12-20-final-signoff.rst), and coverage is 100% of lines and branches.

The project's own checks passed on both ECO databases: scan shift through all eight chains, four-state
reset on the patched RTL, flat timing and skew, idle power, utilization (base 51.10% at synthesis of the
patched copy, 1.0 51.09%; final 53.72%), SLVT share 0%, floorplan and scan, and each of them failed on its
bad input.

Testbench on the 1.0 and the ECO 1 RTL
--------------------------------------

The patched bench expects ``ID[15:8]`` of 0x11 or 0x12 and the ECO 1 rule, and ``test=axi`` ends with the
reserved-mode cases (``+test=reserved`` runs them alone). Run with ``tb/run_bench.sh`` from the patched
copy, all 12 runs pass on the ECO 1 RTL in both revisions (base 2.0 s, final 2.4 s for all runs). On a
copy with the 1.0 RTL every run fails in both revisions, first on the ID::

    ERROR cycle 171: ID revision 01 is neither 11 nor 12 (ECO 1, base or final)
    ERROR cycle 455: read of 0x004: got 00000010, expected 00000000 under mask ffffffff      (test=axi)
    0x313 over reset: CTRL reads 00000310 after a write of 00000313 with strobes 1111 over 00000000,
    expected 00000000                                                                         (final)

Scratch RTL mutants, never committed, each failed only ``test=axi`` through its reserved-mode part: BAD_MODE
set at the write's own AXI edge (``ERROR read accepted 2 core edges after it returned 0100, expected
0000``), the format bits cleared one AXI edge late under the AXI reset (``2 of 24 updates took the wrong
format across the AXI reset``), the reserved-mode decode at any offset, the unmapped range starting above
0x01C, and the BAD_MODE request blocked during the AXI reset. The reset and DRAIN cases also pass on the
1.0 RTL, since the reset or the later write hides the difference, so they are shown failing only on those
mutants.

Hand-off views
--------------

``make handoff-eco REV=base`` and ``REV=final`` wrote the views of both ECO'd revisions, and
``scripts/handoff_readback.sh base_eco1`` and ``final_eco1`` read them back with no failure, where release
1.0's read-back had three (the supplies)::

    PINS SS 0 mismatches
    SUPPLIES voltage_map VDD 0.63, VSS 0; pg_pin VDD primary_power, VSS primary_ground
    SUPPLIES 797 signal pins, 0 without related supply pins
    READBACK final_eco1 PASS
    READBACK base_eco1 PASS

Not checked
-----------

- The DRC deck covered 36 of the top's 176 windows in each run, as in 1.0.
- The testbench's cases for a reserved-mode write at the edges of the AXI reset assume an AXI master
  that is not itself in that reset.
- The first ECO stages were run at 4 threads; make runs them at 6 (``ECO_CORES``), as did the recorded
  working runs and the release run.
- The project's flat timing check gave +9.2 ps (base) and +9.6 ps (final) for shift hold at FF on the
  1.0 databases, where sign-off gave +3.6 and +1.0 ps on the AXI inputs. Its shift constraints are read
  the same way as the 1.0 flow read them, so it did not see those paths at their sign-off margin; it
  was not changed, and sign-off judges shift hold.
