# Merrick-SAU

Merrick-SAU is the floating-point scatter-add unit beside the stream register file of one tile. It keeps
1,024 running binary64 sums in eight two-port SRAMs and adds updates from two valid/ready lanes to them in a
fixed order, up to two updates a cycle. A 256-bit stream port loads and drains the sums, and AXI4-Lite
registers hold the mode, counts and error flags. It is built for ASAP7 at 800 MHz as a hardened bank
partition `sau_bank`, placed four times, under the top level `merrick_sau`. The base revision adds binary64
values; the final revision (packed dual binary32) shares its outline, pins and macro placement. A 900 MHz
grade of both revisions, built from the ECO 1 RTL by the same scripts (`GRADE=900`), keeps that outline,
pins and macro placement.

![Floorplan of the final revision's routed top: the west column of top logic (green) and four banks stacked on the east side, each with its two SRAMs (orange)](runs/layout-top-final.png)

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, the reviews of the
plan and of the final revision in `doc/design_review.rst` and the notes for chip integration in
`doc/integration.rst`.

## Status

**Release 1.3 is in preparation and has not been run.** It adds spare cells to both 800 MHz revisions at
both levels (the spare base, built from the 1.0 RTL with `SPARE=1` in `build/REV_spare/`) and makes ECO 1
on it in metal only (the metal ECO part, in `build/REV_spare_eco1/`), which is to ship as each revision's
800 MHz part, with spares left for the next fix. Working runs gave **SIGNOFF PASS** at `sau_bank-base_spare`,
`merrick_sau-base_spare`, `sau_bank-final_spare` and `merrick_sau-final_spare`, with every own check and
the spare check (`make spares`) passing (runs/2026-12-21-spare-base.rst). The metal ECO used 24 (base) and
32 (final) spare cells, added, removed, moved or resized no cell, and changed only the masks V1 to M4
(runs/2026-12-21-metal-eco.rst). Both metal ECO tops gave **SIGNOFF PASS** at `merrick_sau-base_spare_eco1` and `merrick_sau-final_spare_eco1` in working runs, with every own check and the spare check on their used spares, and both parts' hand-off views were written and read back with no failure. A clean `make release` of all sixteen configurations is
the next step; until it has run, release 1.2 is the current release.

**Release 1.2 is commit cad482e.** It adds a 900 MHz grade of both revisions, built from the ECO 1 RTL
by the same scripts (`GRADE=900`) at 1,111 ps in `build/REV_900/`, with the 800 MHz outline, pins, pin
order, bank places and SRAM places. Port delays keep the 800 MHz shares of the period, the bank's update
port takes 68% of it, SLVT cells enter only through setup repair (2.9% and 2.5% of all cells), and the drop
limit is shared 0.7% in a bank and 1.3% at the top. From a clean checkout of it, `make release` gave
**SIGNOFF PASS** at all ten configurations as release runs: the six of release 1.1 and `sau_bank_900-base`,
`sau_bank_900-final`, `merrick_sau_900-base` and `merrick_sau_900-final`. The own checks passed on every
database, both revision matches passed (each grade top against the 800 MHz base too), and the hand-off
views of the ECO 1 and 900 MHz revisions were written and read back with no failure
(runs/2026-12-21-release-1.2.rst, 218 minutes). The 1.0 DEFs and netlists equal release 1.1's byte for
byte, ECO 1 was rebuilt with the gate sweep of commit f6a8321 and equals the earlier rebuild, and the
grade's databases equal those of its working runs.

After release 1.2, commit 8505c91 adds a second shift hold repair on the routed grade top (stage
5_4_shift). Its working runs signed off both grade tops with hold at FF of +9.6 ps (base) and +8.6 ps
(final) in both modes (runs/2026-12-21-grade-900.rst, attempt 3); it has not been through a release run.

**Release 1.1 is commit 027db19.** It adds ECO 1 to both revisions: a `CTRL` write with the reserved mode
changes no field, and `ID[15:8]` reads 0x11 (base) and 0x12 (final). The ECO is made on each revision's
routed 1.0 top by scripted stages (`flow/eco1.mk`, `eco/`), with the RTL and testbench changes as patches
in `eco/` applied to a copy under `build/`; `rtl/` and the 1.0 testbench are frozen, so `make signoff`
rebuilds the 1.0 databases exactly. It adds 44 cells to the base top and 43 to the final top, removes the
6 and 11 gates it replaces, moves no 1.0 cell, keeps the 1.0 banks, and repairs hold in both modes
(runs/2026-12-20-eco1.rst). From a clean checkout of it, `make release` gave **SIGNOFF PASS** at all six
configurations as release runs: `sau_bank-base`, `sau_bank-final`, `merrick_sau-base`, `merrick_sau-final`,
`merrick_sau-base_eco1` and `merrick_sau-final_eco1`. The own checks passed on the 1.0 and the ECO
databases, `make revisions-match` passed for both pairs of tops, and the hand-off views of both ECO'd
revisions were written and read back with no failure (runs/2026-12-21-release-1.1.rst, 181 minutes).
Commit f6a8321 later makes the ECO's gate sweep repeat exactly; release 1.2 rebuilt ECO 1 with it.

**Release 1.0 is commit 440ab6b.** From a clean checkout of it, `make release` built both revisions to
GDS at both levels from one set of floorplan scripts, with the same outline, pins, bank places and SRAM
places, and `signoff --release` gave **SIGNOFF PASS** at every level: `sau_bank-base`, `merrick_sau-base`,
`sau_bank-final` and `merrick_sau-final` (runs/2026-12-20-release.rst, 127 minutes).

| Target | Limit | Base 1.0 | Base ECO 1 | Final 1.0 | Final ECO 1 | Base 900 MHz | Final 900 MHz | Base metal ECO | Final metal ECO | Source |
|---|---|---|---|---|---| --- | --- | --- | --- |---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | 1.25 ns | bank +9.4 ps, top +42.3 ps; flat +42.3 ps | top +42.1 ps; flat +42.1 ps | bank +3.1 ps, top +35.1 ps; flat +35.1 ps | top +35.0 ps; flat +35.0 ps | 1.111 ns: bank +28.4 ps, top +51.4 ps; flat +34.6 ps | 1.111 ns: bank +2.4 ps, top +0.8 ps; flat +0.8 ps | bank +14.6 ps, top +24.2 ps; flat +24.2 ps | bank +1.8 ps, top +20.8 ps; flat +20.8 ps | sign-off; `make flat-timing` |
| AXI clock, 80 ps uncertainty | 2.5 ns | within the top's figure | within the top's figure | within the top's figure | within the top's figure | 2.222 ns, within the top's figure | 2.222 ns, within the top's figure | within the top's figure | within the top's figure | sign-off |
| Hold, 10 ps, SS and FF | met | bank +11.9 ps; top +9.2 ps func, +3.6 ps shift | top +9.9 ps func, +9.9 ps shift | bank +12.3 ps; top +9.6 ps func, +1.0 ps shift | top +9.9 ps func, +9.9 ps shift | bank +7.4 ps; top +6.9 ps func, +2.4 ps shift | bank +12.6 ps; top +9.2 ps func, +7.3 ps shift | bank +9.3 ps; top +9.6 ps func, +9.6 ps shift | bank +13.1 ps; top +9.6 ps func, +9.6 ps shift | sign-off |
| Sustained updates per cycle, uniform random indices | at least 1.8 | 2.000 | 2.000 | 2.000 (mixed formats) | 2.000 | 2.000 | 2.000 | 2.000 | 2.000 | bench `test=workload` |
| Peak updates per cycle | 2.0 | 2.000 | 2.000 | 2.000 | 2.000 | 2.000 | 2.000 | 2.000 | 2.000 | bench `test=peak` |
| Full drain | 256 cycles | 256 | 256 | 256 | 256 | 256 | 256 | 256 | 256 | bench `test=drain` |
| Cells at first synthesis, all levels | about 48,000 (base), 52,000 (final) | 44,954 | +44 placed | 48,660 (+8.2%) | +43 placed | 45,011 (the ECO 1 netlist) | 48,682 (the ECO 1 netlist) | the 1.0 netlist, and 545 spare cells | the 1.0 netlist, and 545 spare cells | runs/2026-12-20-final-bank-placement.rst, runs/2026-12-20-eco1.rst |
| Utilization at synthesis | 51% base, at most 56% final | 51.09% | 51.10% | 53.72% | 53.72% | 51.10% | 53.72% | 51.43% with the spares | 54.06% with the spares | `make utilization` |
| Outline (die), aspect | at most 17,158 um2, at most 1.5 | 109.188 x 157.14 um, 1.44 | the same | the same | the same | the same | the same | the same | the same | flow/outline.tcl, `make revisions-match` |
| SLVT share | at most 32% | 0% | 0% | 0% | 0% | 2.88% | 2.48% | 0% | 0% | `make vt-share` |
| Clock skew, flat over both levels | within 80 ps | 60.8 ps SS, 39.7 ps FF | 60.6 ps, 39.6 ps | 66.0 ps SS, 45.1 ps FF | 65.8 ps, 44.6 ps | 59.4 ps SS, 41.4 ps FF | 63.6 ps SS, 45.0 ps FF | 63.8 ps SS, 44.0 ps FF | 62.7 ps SS, 37.0 ps FF | `make skew` |
| Idle power / full load, standard cells | at most 15% | 3.33% | 3.33% | 3.19% | 3.19% | 3.69% | 3.52% | 3.52% | 3.45% | `make idle-power` |
| Static IR drop, bank and top shares | 0.8% and 1.2% | 0.54%; 0.85% VDD, 1.05% VSS | top 0.85%, 1.05% | 0.54%; 0.90% VDD, 0.95% VSS | top 0.92%, 0.95% | grade shares 0.7% and 1.3%: 0.58%; 0.93% | 0.58%; 0.98% | 0.54%; 1.12% | 0.54%; 0.95% | sign-off |
| Router and DRC violations | 0 | 0 at both levels | 0 | 0 at both levels | 0 | 0 | 0 | 0 at both levels | 0 at both levels | sign-off (the top's deck samples 36 of 176 windows) |
| Mutants caught, all and control | 26 of 30, 14 of 20 | top 26, 18; bank 30, 19 | top 26, 18 | top 26, 18; bank 30, 19 | top 26, 18 | top 26, 18; bank 30, 19 | top 26, 18; bank 30, 19 | top 26, 18; bank 30, 19 | top 26, 18; bank 30, 19 | sign-off; survivors in runs/2026-12-20-final-signoff.rst |
| Coverage, lines and branches | 90% | 100% at both levels | 100% | 100% at both levels | 100% | 100% | 100% | 100% at both levels | 100% at both levels | sign-off |
| Power on the workload, TT | | 52.7 mW | 52.7 mW | 53.3 mW | 53.3 mW | 57.2 mW | 57.9 mW | 52.8 mW | 53.5 mW | sign-off |

The 1.0 figures are from the release run at commit 440ab6b, which the release 1.1 and 1.2 runs rebuilt
byte for byte, except the cell counts, which are from the first synthesis of each revision. The ECO 1 figures are
from the release 1.2 run (runs/2026-12-21-release-1.2.rst), whose ECO 1 tops were rebuilt with the gate
sweep of commit f6a8321 (release 1.1 read +42.2 ps and 60.8/39.7 ps on the base ECO); the banks of ECO 1
are the 1.0 banks. The flat
figures of all parts are from the corrected flat timing check (runs/2026-12-21-flat-timing.rst). The
900 MHz figures are from the release 1.2 run, whose databases equal the working runs of the grade's second
attempt (runs/2026-12-21-grade-900.rst), against the grade's limits: clocks of 1.111 and 2.222 ns, port delays at the 800 MHz shares of the period,
and the drop shared 0.7% in a bank and 1.3% at the top. The metal ECO figures are from working runs, not
yet from a release run: the tops from runs/2026-12-21-metal-eco.rst and their banks, the spare base banks,
from runs/2026-12-21-spare-base.rst. Their utilization counts the 545 spare cells of both levels. Timing and power through the SRAMs rest on their typical-only view
and are estimates.

## Running the checks

You need the installed tools of this machine: `signoff` (the project's sign-off command; only its
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator,
Icarus Verilog, KLayout and Python 3 with NumPy. The test command, which CI runs through `.ci/run`, is:

    make test

It runs, for both revisions side by side (`REV=base` and `REV=final`, each building in `build/REV/`),
`signoff --only lock,design,bench` at both levels of release 1.0, the bench, mutation and coverage checks
and the four-state reset simulation of the ECO 1 design (patched copy in `build/REV_eco1/src`), the unit
benches and the reference model's self-test, the bank and top flows through placement, `signoff --early`
on both placed levels, and the project's own floorplan and scan check; for the final revision it also runs
the 900 MHz grade's synthesis and placement of both levels and `signoff --early` on them (`grade-early`), and
for the base revision the spare base's placement and scan stitching of both levels, `signoff --early` on them
and the spare check (`spare-early`). Targets take the revision as `REV=base` (the
default) or `REV=final`:

| Target | What it does |
|---|---|
| `make bench` | sign-off's bench check at both levels |
| `make unit` | unit benches of the adder (of REV) and the bank, reference model self-test |
| `make model` | the two Murphi protocol models (needs the Debian package `rumur`; outside CI) |
| `make bank-place`, `make top-place` | each level through placement, into `build/REV/` |
| `make early` | `signoff --early` on both placed levels |
| `make checks` | the project's own checks: four-state reset simulation, utilization, SLVT share, floorplan and scan |
| `make checks-bad` | each own check run on a bad input, where it must fail |
| `make bench-cb2` | the bench with two window entries, the bottom of the accepted range (its peak run misses 2.0) |
| `make layout-checks STAGE=...` | scan shift through every chain, flat skew, flat timing and idle power on the databases of a stage |
| `make signoff` | the 1.0, 900 MHz and spare base flows of both revisions, ECO 1 on each routed 1.0 top and in metal on each spare base top, `signoff` at all sixteen configurations with every own check, and `make revisions-match` for every pair, as a graph of up to six jobs side by side (`RELEASE_JOBS`; hours, outside CI) |
| `make release` | `make signoff` with release runs of `signoff` and the hand-off views of the ECO 1, 900 MHz and metal ECO parts of both revisions |
| `make grade-flow`, `make signoff-grade` | the 900 MHz grade of REV in `build/REV_900/` (any flow target takes `GRADE=900`), and its sign-off runs and own checks |
| `make handoff-grade` | the hand-off views of REV's 900 MHz grade in `build/handoff/REV_900/`, read back |
| `make flat-timing-placed` | flat setup of both placed levels with ideal clocks (with `GRADE=900` for the grade) |
| `make stage-slack STAGE=...` | setup slack into R and E1 to E4 of the bank's loop |
| `make eco-flow` | ECO 1 of REV: patched copy, its synthesis, the logic difference, the ECO stages on the routed 1.0 top, final views, in `build/REV_eco1/` |
| `make eco-bench`, `make eco-mutants` | sign-off's bench, mutation and coverage checks of the ECO 1 design |
| `make handoff-eco` | the hand-off views of REV with ECO 1 in `build/handoff/REV_eco1/` |
| `make handoff` | database, GDS, LEF, Liberty per corner, netlist, SPEF and SDC of the routed revision in `build/handoff/REV/` |
| `make revisions-match` | the same outline, bank places and SRAM places in the routed databases of both revisions, and of each 900 MHz revision against the 800 MHz base |
| `make spare-flow`, `make signoff-spare` | the spare base of REV in `build/REV_spare/` (any flow target takes `SPARE=1`), and its sign-off runs, own checks and spare check |
| `make spare-eco-flow`, `make signoff-spare-eco-runs` | ECO 1 in metal on the routed spare base top of REV, in `build/REV_spare_eco1/`, and its sign-off run and checks |
| `make handoff-spare-eco` | the hand-off views of REV's metal ECO part in `build/handoff/REV_spare_eco1/`, read back |
| `make spares`, `make spares-bad` | the spare check on both levels of a build (clusters, kinds, reach, ties, spare flops' clocks and chains), and on a bank with one cluster removed |
| `make spare-budget` | slack of the top's critical cones on a routed top, in levels of spare logic |
| `make picture` | the layout picture above |
| `make picture-bank`, `make picture-spare-eco` | the routed bank alone; the metal ECO top with its routed nets (copies in runs/) |
| `make picture-routed` | routed pictures of both levels in build/ (copies in runs/) |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files. The bank's
stages run at 4 threads and the top's at 8 (`BANK_CORES`, `TOP_CORES`), the counts of the recorded runs,
since a run repeats exactly only at the same count. `make bump-points` writes the top's supply feed points
for the drop analysis in `signoff/merrick_sau.toml`.

## Open items

- Release 1.3 has not been run. The spare base, the metal ECO part, the grade's stage 5_4_shift and the
  new job graph of `make release` have been run in working runs only.
- The metal ECO part's sign-off configurations, `signoff/merrick_sau.REV_spare_eco1.toml`, are fragments
  that `signoff/merrick_sau.toml` includes with `rev=REV_spare_eco1`, as ECO 1's are, so that they take
  the 800 MHz limits through it. The same holds for the spare base's files.
- The spare plan's reach has 1.5 um of margin at the top (23.22 um base and 23.49 um final against 25 um,
  the stream port's load registers at the column's corners).
- ECO 1 adds no flop, so the metal ECO does not exercise a spare flop, whose D a fix adding a register
  would connect in metal.
- The final spare bank's update port has +1.8 ps of setup at SS, and the spare base tops' worst paths
  +24.1 and +20.9 ps, so a metal fix there needs new base layers (the table of spare levels in the
  specification).
- The metal ECO's logic stage (`eco/spare_logic.tcl`) repeats about 140 lines of ECO 1's cone search
  (`eco/eco1_logic.tcl`) rather than sharing them, so that ECO 1's stage script stayed unchanged until a
  release run can confirm that a shared copy rebuilds ECO 1 byte for byte.
- The final ECO's routing stops once with DRT-1231 on a pin beside a new cell, in every rebuild so far; the
  stage then runs again in a fresh session with that pin's net taken up, which routes clean.
- Thin margins of the 900 MHz grade: the final top's setup from `sp_in_valid` to the stream port's
  registers (+0.8 ps in release 1.2, +1.6 ps in attempt 3) and the final bank's update port (+2.4 ps).
  Release 1.2's grade tops hold +2.4 ps (base) and +7.3 ps (final) in shift at FF, under the margin of
  about 10 ps that ECO 1 reaches; attempt 3 brings them to +9.6 and +8.6 ps.
- Thin margins of the 800 MHz parts: the bank's setup on the update port (+9.4 ps base, +3.1 ps final),
  whose cause is in runs/2026-12-20-final-signoff.rst.
- The top's DRC covers the 36 of 176 windows that the deck samples in each run. Four more draws on the
  final top were clean, but which windows they took is not reported.
- The Liberty arcs are nominal, so the integration notes ask for hold at the unit's outputs to be timed
  flat (runs/2026-12-20-handoff-readback.rst). The supplies are `pg_pin` groups from ECO 1's hand-off on.
- Mutants that survive change clock power only or nothing at the ports (runs/2026-12-20-second-review.rst
  and runs/2026-12-20-final-signoff.rst); ECO 1 and the 900 MHz grade have the same survivors.
- The packed format's rounding rules await the customer's approval (doc/integration.rst).
