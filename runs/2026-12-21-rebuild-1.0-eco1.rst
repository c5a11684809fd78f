The 800 MHz parts after the grade's settings
============================================

After the scripts took the grade's settings (the period and thresholds as settings of the constraints and
flows, the fillers of every flavor, the grade's clock tree and slew settings), the 1.0 flows of both
revisions and ECO 1 of both were rebuilt from a clean clone of commit 8ae2df4 at the path of the release
runs, with an empty build folder (``scripts/revisions.sh eco-flow base final``, 05:26 to 07:28).

1.0 databases
-------------

The DEF and the netlist of both levels of both revisions equal those of the release 1.1 run byte for byte::

    SAME base sau_bank def      SAME base sau_bank v
    SAME base merrick_sau def   SAME base merrick_sau v
    SAME final sau_bank def     SAME final sau_bank v
    SAME final merrick_sau def  SAME final merrick_sau v

The netlists written by synthesis carry the source files' paths, so this comparison holds only for a build
at the same path as the release runs.

ECO 1, base revision
--------------------

The base ECO was rebuilt with the logic stage of commit f6a8321, whose sweep of the replaced gates follows
net names. Its DEF equals that of the working run made with the same stage in the previous session, and
its netlist differs from that run's only in the place of one wire declaration (``net3032``). Against the
release 1.1 run, which swept in the order of object addresses, the cells, their masters and their places
are the same (the COMPONENTS sections are equal), and the routes of some nets differ (1,004 lines of the
NETS section), because the ECO's nets are made and taken up in another order and the router meets them in
that order. Cells added 44, resized 0, nets routed again 106, as in release 1.1.

ECO 1, final revision
---------------------

The final ECO's routing stage stopped in the rebuild::

    [ERROR DRT-1231] Pin u_regs.upd1_count\[9\]$_SDFF_PP0_/SI does not have access point
    Error: eco1_route.tcl, 71 DRT-1231

With the sweep of f6a8321 a new cell takes a place beside that flop, whose scan input then has no access
point left for the router. The pin's net was not among those taken up. The routing stage now keeps the
router's output, and on DRT-1231 takes the named pin's net up as well and routes again (at most five
rounds). The error message itself names no pin, so the first try at this fix stopped again at the same
pin; the second reads the pin from the router's output.

The second try took the pin's net up and routed again, and its route completed, but the stage then
stopped writing the router's marker file::

    [ERROR ODB-0269] Unable to open $build/eco1_route.violations.rpt to write markers

because the router's command reached ``tee`` with its path not yet substituted. The third try passes the
command with the path in it. It took the pin's net up after the first DRT-1231 and routed again in the
same session, and the route ended with violations spread over the top::

    eco: u_regs.upd1_count\[9\]$_SDFF_PP0_/SI has no access point, its net _0180_ is routed again
    eco: 94 router violations, 0 unrouted nets, 0 antenna violations
        63 Metal Spacing, 18 Lef58EolKeepOut, 10 Short, 3 Lef58SpacingEndOfLine

A second detailed route in the session that the first one stopped starts from its partial wiring. The
stage was therefore changed again: on DRT-1231 it writes the named pin's net to a file and stops, and make
runs it again, in a fresh session from the shift stage's database, with that net taken up from the start
(at most four tries). In the rebuild the first try stopped at the same pin and the second routed clean::

    eco: eco1_route again, try 2
    eco: net _0180_ is routed again, as an earlier try found one of its pins without access
    eco: 43 cells added, 0 resized, 106 nets to route
    eco: 0 router violations, 0 unrouted nets, 0 antenna violations

Against release 1.1's final ECO the cells, masters and places are the same (equal COMPONENTS sections) and
the routes of some nets differ. Nets routed again: 106 (105 and the pin's net).

Sign-off in the rebuild
-----------------------

The sign-off command ran in the rebuilt clone (not as release runs): ``SIGNOFF PASS sau_bank-base: 27
passed`` and ``SIGNOFF PASS sau_bank-final: 28 passed``. The base ECO top's first run was made before the
banks' runs and failed only on that order::

    FAIL  levels       0 of 1 items passed
            fail sau_bank: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       21 of 22 items passed
            fail power_mw: 1.6218, recorded as 52.717 (within 1.05)
    SIGNOFF FAIL merrick_sau-base_eco1 (not signed off): 28 passed; failed: levels, record

Without the bank's own run the top counts no bank power, so the power figure fails the record as well. Its
other figures equal the recorded ones (setup +42.1 ps, hold +9.9 ps, 44 cells added, 6 removed, 0 moved),
and ``goals`` and ``frozen`` passed. Repeated after the banks' runs::

    SIGNOFF PASS merrick_sau-base_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

The final ECO top, after the banks' runs and its clean reroute::

    SIGNOFF PASS merrick_sau-final_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

with ``goals`` (43 cells added, 11 removed, 0 resized, 0 moved, nets rerouted within 179) and ``record``
(every figure within 2% of release 1.1's) passing. Both ECOs, rebuilt with the stage of f6a8321, sign off.
The base ECO's two runs (the working run and this rebuild) give the same DEF. The final ECO was run once to
completion with the current stage.
