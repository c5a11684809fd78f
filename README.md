# Merrick-SAU

Merrick-SAU is the floating-point scatter-add unit beside the stream register file of one tile. It keeps
1,024 running binary64 sums in eight two-port SRAMs and adds updates from two valid/ready lanes to them in a
fixed order, up to two updates a cycle. A 256-bit stream port loads and drains the sums, and AXI4-Lite
registers hold the mode, counts and error flags. It is built for ASAP7 at 800 MHz as a hardened bank
partition `sau_bank`, placed four times, under the top level `merrick_sau`. The base revision adds binary64
values; the final revision (packed dual binary32) shares its outline, pins and macro placement.

![Floorplan of the final revision's routed top: the west column of top logic (green) and four banks stacked on the east side, each with its two SRAMs (orange)](runs/layout-top-final.png)

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, the reviews of the
plan and of the final revision in `doc/design_review.rst` and the notes for chip integration in
`doc/integration.rst`.

## Status

**Release 1.0 is commit 440ab6b.** From a clean checkout of it, `make release` built both revisions to
GDS at both levels from one set of floorplan scripts, with the same outline, pins, bank places and SRAM
places, and `signoff --release` gave **SIGNOFF PASS** at every level: `sau_bank-base`, `merrick_sau-base`,
`sau_bank-final` and `merrick_sau-final`. The project's own checks passed on the databases of both
revisions, `make revisions-match` showed the same outline, bank and SRAM places in both, and the hand-off
views of both revisions were written and read back (runs/2026-12-20-release.rst, 127 minutes). The
figures below come from that run and equal those of the working runs in runs/2026-12-20-final-signoff.rst
and runs/signoff.csv. Later commits change only documents and records.

**RTL freeze.** The RTL of the base revision is frozen. The final revision's packed path sits under
`SAU_REV_FINAL`, and the base's synthesized netlist is unchanged by it (runs/2026-12-20-final-bank-placement.rst).

| Target | Limit | Base | Final | Source |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | 1.25 ns | bank +9.4 ps, top +42.3 ps; flat +21.8 ps | bank +3.1 ps, top +35.1 ps; flat +19.6 ps | sign-off; `make flat-timing` |
| AXI clock, 80 ps uncertainty | 2.5 ns | within the top's +42.3 ps | within the top's +35.1 ps | sign-off |
| Hold, 10 ps, SS and FF | met | bank +11.9 ps; top +9.2 ps func, +3.6 ps shift | bank +12.3 ps; top +9.6 ps func, +1.0 ps shift | sign-off |
| Sustained updates per cycle, uniform random indices | at least 1.8 | 2.000 | 2.000 (mixed formats) | bench `test=workload` |
| Peak updates per cycle | 2.0 | 2.000 | 2.000 | bench `test=peak` |
| Full drain | 256 cycles | 256 | 256 | bench `test=drain` |
| Cells at first synthesis, all levels | about 48,000 (base), 52,000 (final) | 44,954 | 48,660 (+8.2%) | runs/2026-12-20-final-bank-placement.rst |
| Utilization at synthesis | 51% base, at most 56% final | 51.09% | 53.72% | `make utilization` |
| Outline (die), aspect | at most 17,158 um2, at most 1.5 | 109.188 x 157.14 um, 1.44 | the same | flow/outline.tcl, `make revisions-match` |
| SLVT share | at most 32% | 0% | 0% | `make vt-share` |
| Clock skew, flat over both levels | within 80 ps | 60.8 ps SS, 39.7 ps FF | 66.0 ps SS, 45.1 ps FF | `make skew` |
| Idle power / full load, standard cells | at most 15% | 3.33% | 3.19% | `make idle-power` |
| Static IR drop, bank and top shares | 0.8% and 1.2% | 0.54%; 0.85% VDD, 1.05% VSS | 0.54%; 0.90% VDD, 0.95% VSS | sign-off |
| Router and DRC violations | 0 | 0 at both levels | 0 at both levels | sign-off (the top's deck samples 36 of 176 windows) |
| Mutants caught, all and control | 26 of 30, 14 of 20 | top 26, 18; bank 30, 19 | top 26, 18; bank 30, 19 | sign-off; survivors in runs/2026-12-20-final-signoff.rst |
| Coverage, lines and branches | 90% | 100% at both levels | 100% at both levels | sign-off |
| Power on the workload, TT | | 52.7 mW | 53.3 mW | sign-off |

Every figure is from the release run at commit 440ab6b (runs/2026-12-20-release.rst), except the cell
counts, which are from the first synthesis of each revision. Timing and power through the SRAMs rest on
their typical-only view and are estimates.

## Running the checks

You need the installed tools of this machine: `signoff` (the project's sign-off command; only its
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator,
Icarus Verilog, KLayout and Python 3 with NumPy. The test command, which CI runs through `.ci/run`, is:

    make test

It runs, for both revisions side by side (`REV=base` and `REV=final`, each building in `build/REV/`),
`signoff --only lock,design,bench` at both levels, the mutation and coverage checks, the unit benches and the
reference model's self-test, the bank and top flows through placement, `signoff --early` on both placed
levels, and the project's own floorplan and scan check. Targets take the revision as `REV=base` (the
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
| `make signoff` | both revisions, both levels to GDS, `signoff` at each level, every own check and `make revisions-match` (hours; outside CI) |
| `make release` | `make signoff` with release runs of `signoff`, then `make handoff` for both revisions |
| `make handoff` | database, GDS, LEF, Liberty per corner, netlist, SPEF and SDC of the routed revision in `build/handoff/REV/` |
| `make revisions-match` | the same outline, bank places and SRAM places in the routed databases of both revisions |
| `make picture` | the layout picture above |
| `make picture-routed` | routed pictures of both levels in build/ (copies in runs/) |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files. The bank's
stages run at 4 threads and the top's at 8 (`BANK_CORES`, `TOP_CORES`), the counts of the recorded runs,
since a run repeats exactly only at the same count. `make bump-points` writes the top's supply feed points
for the drop analysis in `signoff/merrick_sau.toml`.

## Open items

- Thin margins: the bank's setup on the update port into the landing slots (+9.4 ps base, +3.1 ps final)
  and the top's shift-mode hold at FF on the AXI inputs (+3.6 ps base, +1.0 ps final). Their causes are
  in runs/2026-12-20-final-signoff.rst; the hold ECO repairs the func relation only.
- The top's DRC covers the 36 of 176 windows that the deck samples in each run. Four more draws on the
  final top were clean, but which windows they took is not reported.
- The Liberty views carry the supplies as plain pins without `pg_pin` groups, and their arcs are
  nominal, so the integration notes ask for hold at the unit's outputs to be timed flat
  (runs/2026-12-20-handoff-readback.rst).
- Mutants that survive change clock power only or nothing at the ports (runs/2026-12-20-second-review.rst
  and runs/2026-12-20-final-signoff.rst).
- The packed format's rounding rules await the customer's approval (doc/integration.rst).
