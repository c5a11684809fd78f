Flat timing against sign-off's port references
==============================================

The project's flat timing check (``make flat-timing``) read the hold of the AXI inputs in shift mode at
+9.2 ps (base) and +9.6 ps (final) on the 1.0 tops, where sign-off read +3.6 ps and +1.0 ps. A check that
is kinder than sign-off hides misses, so the difference was traced and removed.

Cause
-----

The ECO 1 record pointed at the clock gates' test enable, which is held at 1 in shift and through which
OpenSTA passes no edge. The flat check already left ``test_mode`` free in shift, so that was not the
cause. The two reports of the base top's worst shift hold path at FF differ in one line, the reference of
the input delay::

    sign-off:   0.1760 v input external delay        (reference u_stream_port.g_entry[1].data[69]/CLK)
    flat check: 188.5  v input external delay        (reference chosen among the registers of both levels)

Port budgets count from the register nearest the mean clock arrival. Sign-off times the top with the banks
as blocks, so the mean is taken over the top's own registers. The flat check read both netlists and took
the mean over every register, the banks' included, whose clocks arrive some 10 to 15 ps later. Its inputs
therefore arrived 12.5 ps later than sign-off's at FF, which is kinder to hold and harsher to setup.

Fix
---

``scripts/flat_reference.tcl`` now reads the top's database with the banks as blocks and their Liberty
view of the corner, as sign-off does, reads the mode's constraints (with ``test_mode`` left free in shift)
and writes them out with the chosen reference pins. The flat sessions read those written constraints.
The reference pins now equal sign-off's (``u_stream_port.g_entry[1].data[69]`` at FF in shift on the base
top). The check also reports the update path through the banks' update pins, and it can run at placement
with ideal clocks (``make flat-timing-placed``, setup judged alone).

Figures
-------

``make flat-timing`` on the 6_final databases of this machine's working copies of release 1.1, before and
after the fix, against sign-off (release 1.1 runs):

.. list-table::
   :header-rows: 1

   * - Top
     - Shift hold at FF, before
     - After
     - Sign-off
     - Func hold at FF, after
     - Func setup at SS, after
   * - Base 1.0
     - +9.2 ps
     - +3.6 ps
     - +3.6 ps
     - +9.2 ps
     - +42.3 ps
   * - Final 1.0
     - +9.6 ps
     - +1.0 ps
     - +1.0 ps
     - +9.6 ps
     - +35.1 ps
   * - Base ECO 1
     - (not run)
     - +9.9 ps
     - +9.9 ps
     - +9.9 ps
     - +42.1 ps
   * - Final ECO 1
     - (not run)
     - +9.9 ps
     - +9.9 ps
     - +9.9 ps
     - +35.0 ps

Setup now reads the top's sign-off figure as well, since the worst flat path is a port path of the top.
The earlier flat setup figures (+21.8 ps base, +19.6 ps final in the README of release 1.1) were taken
with the later reference and are replaced. The update path from the skid registers into the landing slots
reads +137.3 ps (base) and +150.0 ps (final) flat at SS on the routed 1.0 tops.

Bad inputs
----------

``make flat-timing-bad`` runs the check twice on bad inputs, and both runs must fail: once with the core
clock a fifth shorter (func SS setup -135.5 ps on the base 1.0 top), and once with the shift hold
uncertainty raised from 10 to 30 ps (shift FF hold -16.4 ps on the base 1.0 top). Both failed as required.
