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

**The parts that ship are the ECO 1 and 900 MHz parts of both revisions with the drain reset fix, as
built from commit 110fd81; no `make release` has been run with the fix yet.** A core reset of two or
three core cycles during a DRAIN pass let the parts of releases 1.0 to 1.2 present stale drain beats after
edge 5, and then hang the next mode change or return wrong words (with those parts, hold `rst_n` low for at
least four core cycles). The fix is a patch applied after ECO 1's (`eco/drain-reset-rtl.patch`, with its
bench cases in `eco/drain-reset-tb.patch`), so every part built from the ECO 1 RTL carries it. Working
runs at that commit laid each part out again with it: ECO 1 was made again on each routed 1.0 top (141 and
133 cells added, 50 and 64 gates removed, no 1.0 cell moved, the 1.0 banks kept), and the 900 MHz grade was
built again from synthesis. They gave **SIGNOFF PASS** at `merrick_sau-base_eco1`, `merrick_sau-final_eco1`,
`sau_bank_900-base`, `sau_bank_900-final`, `merrick_sau_900-base` and `merrick_sau_900-final`, with every
own check passing, and the hand-off views of all four parts were written and read back with no failure
(runs/2026-12-22-drain-reset.rst). The 1.0 banks that the ECO 1 parts use gave **SIGNOFF PASS** at
`sau_bank-base` and `sau_bank-final` in the same runs.

**The metal ECO part does not ship.** The spare base (the 1.0 RTL with spare cells, `SPARE=1`) and ECO 1
made on it in metal only (runs/2026-12-21-spare-base.rst, runs/2026-12-21-metal-eco.rst) cannot take the
drain reset fix: mapped onto the spare kinds it needs 167 gates, among them 64 `NOR2x1` against the 30 of
the top's clusters, and it lands on the drain handshake, which has no setup left for spare logic. Their
scripts and targets stay in the tree, outside `make signoff`, `make release` and CI, and they last ran
whole at commit a400058.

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
5_4_shift), which the grade runs with the drain reset fix include. Release 1.2's parts do not carry the
drain reset fix.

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

| Target | Limit | Base 1.0 | Base ECO 1 | Final 1.0 | Final ECO 1 | Base 900 MHz | Final 900 MHz | Source |
|---|---|---|---|---|---| --- | --- |---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | 1.25 ns | bank +9.4 ps, top +42.3 ps; flat +42.3 ps | top +3.9 ps; flat +3.9 ps | bank +3.1 ps, top +35.1 ps; flat +35.1 ps | top +34.6 ps; flat +34.6 ps | 1.111 ns: bank +28.4 ps, top +33.4 ps; flat +33.4 ps | 1.111 ns: bank +2.4 ps, top +5.4 ps; flat +5.4 ps | sign-off; `make flat-timing` |
| AXI clock, 80 ps uncertainty | 2.5 ns | within the top's figure | within the top's figure | within the top's figure | within the top's figure | 2.222 ns, within the top's figure | 2.222 ns, within the top's figure | sign-off |
| Hold, 10 ps, SS and FF | met | bank +11.9 ps; top +9.2 ps func, +3.6 ps shift | top +10.0 ps func, +9.8 ps shift | bank +12.3 ps; top +9.6 ps func, +1.0 ps shift | top +10.0 ps func, +10.0 ps shift | bank +7.4 ps; top +9.3 ps func, +9.3 ps shift | bank +12.6 ps; top +9.3 ps func, +9.6 ps shift | sign-off |
| Sustained updates per cycle, uniform random indices | at least 1.8 | 2.000 | 2.000 | 2.000 (mixed formats) | 2.000 | 2.000 | 2.000 | bench `test=workload` |
| Peak updates per cycle | 2.0 | 2.000 | 2.000 | 2.000 | 2.000 | 2.000 | 2.000 | bench `test=peak` |
| Full drain | 256 cycles | 256 | 256 | 256 | 256 | 256 | 256 | bench `test=drain` |
| Cells at first synthesis, all levels | about 48,000 (base), 52,000 (final) | 44,954 | +141 placed | 48,660 (+8.2%) | +133 placed | 45,026 (the ECO 1 netlist with the fix) | 48,669 (the ECO 1 netlist with the fix) | runs/2026-12-20-final-bank-placement.rst, runs/2026-12-22-drain-reset.rst |
| Utilization at synthesis | 51% base, at most 56% final | 51.09% | 51.12% | 53.72% | 53.74% | 51.12% | 53.74% | `make utilization` |
| Outline (die), aspect | at most 17,158 um2, at most 1.5 | 109.188 x 157.14 um, 1.44 | the same | the same | the same | the same | the same | flow/outline.tcl, `make revisions-match` |
| SLVT share | at most 32% | 0% | 0% | 0% | 0% | 2.88% | 2.48% | `make vt-share` |
| Clock skew, flat over both levels | within 80 ps | 60.8 ps SS, 39.7 ps FF | 57.3 ps, 37.5 ps | 66.0 ps SS, 45.1 ps FF | 66.3 ps, 44.9 ps | 68.0 ps SS, 49.5 ps FF | 67.5 ps SS, 48.3 ps FF | `make skew` |
| Idle power / full load, standard cells | at most 15% | 3.33% | 3.34% | 3.19% | 3.20% | 3.69% | 3.55% | `make idle-power` |
| Static IR drop, bank and top shares | 0.8% and 1.2% | 0.54%; 0.85% VDD, 1.05% VSS | top 0.86%, 1.05% | 0.54%; 0.90% VDD, 0.95% VSS | top 0.92%, 0.95% | grade shares 0.7% and 1.3%: 0.58%; 1.24% | 0.58%; 1.00% | sign-off |
| Router and DRC violations | 0 | 0 at both levels | 0 | 0 at both levels | 0 | 0 | 0 | sign-off (the top's deck samples 36 of 176 windows) |
| Mutants caught, all and control | 26 of 30, 14 of 20 | top 26, 18; bank 30, 19 | top 26, 18 | top 26, 18; bank 30, 19 | top 26, 18 | top 26, 18; bank 30, 19 | top 26, 18; bank 30, 19 | sign-off; survivors in runs/2026-12-20-final-signoff.rst |
| Coverage, lines and branches | 90% | 100% at both levels | 100% | 100% at both levels | 100% | 100% | 100% | sign-off |
| Power on the workload, TT | | 52.7 mW | 52.7 mW | 53.3 mW | 53.3 mW | 57.2 mW | 57.9 mW | sign-off |

The 1.0 figures are from the release run at commit 440ab6b, which the release 1.1 and 1.2 runs rebuilt
byte for byte, except the cell counts, which are from the first synthesis of each revision, and the flat
figures, which are from the corrected flat timing check (runs/2026-12-21-flat-timing.rst). The ECO 1 and
900 MHz figures are those of the parts with the drain reset fix, from the working sign-off runs and own
checks of 2026-12-22 at commit 110fd81 (runs/2026-12-22-drain-reset.rst). The banks of the ECO 1 parts
are the 1.0 banks, and the grade's banks gave the figures of release 1.2 again. The 900 MHz figures are
against the grade's limits: clocks of 1.111 and 2.222 ns, port delays at the 800 MHz shares of the
period, and the drop shared 0.7% in a bank and 1.3% at the top. Timing and power through the SRAMs rest
on their typical-only view and are estimates.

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
the 900 MHz grade's synthesis and placement of both levels and `signoff --early` on them (`grade-early`).
Targets take the revision as `REV=base` (the default) or `REV=final`:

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
| `make signoff` | the 1.0 and 900 MHz flows of both revisions, ECO 1 with the drain reset fix on each routed 1.0 top, `signoff` at all ten configurations with every own check, and `make revisions-match` for every pair, as a graph of up to six jobs side by side (`RELEASE_JOBS`; hours, outside CI) |
| `make release` | `make signoff` with release runs of `signoff` and the hand-off views of the ECO 1 and 900 MHz parts of both revisions |
| `make grade-flow`, `make signoff-grade` | the 900 MHz grade of REV in `build/REV_900/` (any flow target takes `GRADE=900`), and its sign-off runs and own checks |
| `make handoff-grade` | the hand-off views of REV's 900 MHz grade in `build/handoff/REV_900/`, read back |
| `make flat-timing-placed` | flat setup of both placed levels with ideal clocks (with `GRADE=900` for the grade) |
| `make stage-slack STAGE=...` | setup slack into R and E1 to E4 of the bank's loop |
| `make eco-flow` | ECO 1 of REV with the drain reset fix: patched copy, its synthesis, the logic difference, the ECO stages on the routed 1.0 top, final views, in `build/REV_eco1/` |
| `make eco-bench`, `make eco-mutants` | sign-off's bench, mutation and coverage checks of the ECO 1 design |
| `make handoff-eco` | the hand-off views of REV with ECO 1 in `build/handoff/REV_eco1/` |
| `make handoff` | database, GDS, LEF, Liberty per corner, netlist, SPEF and SDC of the routed revision in `build/handoff/REV/` |
| `make revisions-match` | the same outline, bank places and SRAM places in the routed databases of both revisions, and of each 900 MHz revision against the 800 MHz base |
| `make spare-flow`, `make signoff-spare` | the spare base of REV in `build/REV_spare/` (any flow target takes `SPARE=1`), and its sign-off runs, own checks and spare check; outside the release, last run whole at commit a400058 |
| `make spare-eco-flow`, `make signoff-spare-eco-runs` | ECO 1 in metal on the routed spare base top of REV, as at commit a400058 (with the drain reset fix among the patches it stops, short of spares), in `build/REV_spare_eco1/`, and its sign-off run and checks |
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

- No `make release` has been run with the drain reset fix. Its parts were laid out and signed off in
  working runs at commit 110fd81, and the 1.0 flows under them were rebuilt in the same runs, not compared
  with release 1.2's.
- The base ECO 1 top has +3.9 ps of setup at SS, on the drain handshake from `sp_out_ready` to
  `sp_out_valid` (+42.1 ps before the fix). The ECO rebuilds that register's next-state logic from the
  patched netlist as eight new gates, sized as synthesis left them and placed among the cells they join,
  and the ECO stages repair hold only.
- The 900 MHz base top's drop on VSS is 1.24% against its share of 1.3% (0.93% in release 1.2), and the
  final grade top's setup is +5.4 ps.
- `ID` is unchanged by the drain reset fix, so software cannot tell a part with it from one without it.
- The bench cases of the fix send no AXI traffic during a two- or three-edge core reset, so which AXI
  transfers such a reset accepts between edge 5 and its end is not checked. With a sink stalled straight
  across the reset, the ECO 1 RTL also passed, so the stalled case has the sink ready at edges 3 and 4.
  Once more than 12 drain mismatches have printed, the bench counts the rest without printing them, which
  can reach its 40-error stop and hide later ERROR lines.
- The metal ECO part does not ship, because the spare base cannot hold the drain reset fix (see Status).
  Its scripts, configurations (`signoff/merrick_sau.REV_spare_eco1.toml`, the spare base's files) and
  records stay as they last ran at commit a400058. The metal ECO's logic stage (`eco/spare_logic.tcl`)
  repeats about 140 lines of ECO 1's cone search (`eco/eco1_logic.tcl`).
- The final ECO's routing stops once with DRT-1231 on a pin beside a new cell, in every rebuild so far; the
  stage then runs again in a fresh session with that pin's net taken up, which routes clean.
- Thin margins of the 900 MHz grade's final bank: the update port has +2.4 ps of setup.
- Thin margins of the 800 MHz parts: the bank's setup on the update port (+9.4 ps base, +3.1 ps final),
  whose cause is in runs/2026-12-20-final-signoff.rst.
- The top's DRC covers the 36 of 176 windows that the deck samples in each run. Four more draws on the
  final top were clean, but which windows they took is not reported.
- The Liberty arcs are nominal, so the integration notes ask for hold at the unit's outputs to be timed
  flat (runs/2026-12-20-handoff-readback.rst). The supplies are `pg_pin` groups from ECO 1's hand-off on.
- Mutants that survive change clock power only or nothing at the ports (runs/2026-12-20-second-review.rst
  and runs/2026-12-20-final-signoff.rst); ECO 1 and the 900 MHz grade have the same survivors.
- The packed format's rounding rules await the customer's approval (doc/integration.rst).
