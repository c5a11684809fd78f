# Merrick-SAU

Merrick-SAU is the floating-point scatter-add unit beside the stream register file of one tile. It keeps
1,024 running binary64 sums in eight two-port SRAMs and adds updates from two valid/ready lanes to them in a
fixed order, up to two updates a cycle. A 256-bit stream port loads and drains the sums, and AXI4-Lite
registers hold the mode, counts and error flags. It is built for ASAP7 at 800 MHz as a hardened bank
partition `sau_bank`, placed four times, under the top level `merrick_sau`. The base revision adds binary64
values; the final revision (packed dual binary32) shares its outline, pins and macro placement.

![Top level after placement: west column of top logic (green), four banks with their cells (blue) and SRAMs (orange)](runs/layout-top-placed.png)

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, the review of the
plan in `doc/design_review.rst` and the notes for chip integration in `doc/integration.rst`.

## Status

Both levels of the base revision are routed to GDS, and `signoff` gives **SIGNOFF PASS** at each level:
`sau_bank-base` (runs/2026-12-19-bank-signoff.rst, reproduced in runs/2026-12-20-top-signoff.rst) and
`merrick_sau-base` (runs/2026-12-20-top-signoff.rst), both recorded in runs/signoff.csv. The project's own
layout checks pass on the same databases. `make signoff` from a clean checkout rebuilt both levels and
repeated all of this in 110 minutes. The final revision (packed dual binary32) is not built, so the
design as a whole is not yet signed off. Routed pictures of both levels are in runs/.

**RTL freeze.** The RTL of the base revision is frozen as of the recorded top-level run. A later change to
it comes as an ECO: a patch in eco/ that make applies to a copy, with its own sign-off configuration.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | 1.25 ns | bank +9.4 ps, top +42.3 ps (sign-off); flat over both levels +21.8 ps | runs/2026-12-20-top-signoff.rst |
| AXI clock, 80 ps uncertainty | 2.5 ns | within the top's worst setup slack of +42.3 ps, which covers both clocks (sign-off) | runs/2026-12-20-top-signoff.rst |
| Hold, 10 ps, SS and FF | met | bank +11.9 ps; top +9.2 ps func, +3.6 ps shift (FF); flat +9.2 ps | runs/2026-12-20-top-signoff.rst |
| Sustained updates per cycle, uniform random indices | at least 1.8 | 2.000 | bench `test=workload`, `make bench` |
| Peak updates per cycle | 2.0 | 2.000 | bench `test=peak` |
| Full drain | 256 cycles | 256 | bench `test=drain` |
| Cells, all levels | about 48,000 | 44,865 at first synthesis (CB_ENTRIES 6) | runs/2026-12-19-first-synthesis.rst |
| Utilization, base | 51% | 51.09% (synthesized cells and SRAMs over the top's core) | `make utilization` |
| Aspect | at most 1.5 | 1.44 (die 109.188 x 157.14 um, core 107.028 x 154.98 um) | flow/outline.tcl |
| SLVT share | at most 32% | 0% (LVT and RVT only) | `make vt-share` |
| Clock skew, flat over both levels | within 80 ps | 60.8 ps SS, 39.7 ps FF over 8,569 sinks (routed, extracted) | `make skew` |
| Idle power / full load, standard cells | at most 15% | 3.33% (routed, extracted) | `make idle-power` |
| Static IR drop | 0.8% bank, 1.2% top | bank 0.54%; top 0.85% VDD, 1.05% VSS from bump feed points | runs/2026-12-20-top-signoff.rst |
| Router and DRC violations | 0 | 0 and 0 at both levels (beyond the markers stock blocks have; the top's deck sampled 36 of 176 windows) | runs/2026-12-20-top-signoff.rst |
| Mutants caught | 26 of 30, 14 of 20 in control | top 26 of 30, 18 of 20; bank 30 of 30, 19 of 20 | `make mutants`, runs/2026-12-20-second-review.rst |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | `make mutants` |

## Running the checks

You need the installed tools of this machine: `signoff` (the project's sign-off command; only its
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator,
Icarus Verilog, KLayout and Python 3 with NumPy. The test command, which CI runs through `.ci/run`, is:

    make test

It runs `signoff --only lock,design,bench` at both levels, the mutation and coverage checks, the unit benches
and the reference model's self-test, the bank and top flows through placement, `signoff --early` on both
placed levels, and the project's own floorplan and scan check. Other targets:

| Target | What it does |
|---|---|
| `make bench` | sign-off's bench check at both levels |
| `make unit` | unit benches of the adder (of REV) and the bank, reference model self-test |
| `make model` | the two Murphi protocol models (needs the Debian package `rumur`; outside CI) |
| `make bank-place`, `make top-place` | each level through placement, into `build/base/` |
| `make early` | `signoff --early` on both placed levels |
| `make checks` | the project's own checks: four-state reset simulation, utilization, SLVT share, floorplan and scan |
| `make checks-bad` | each own check run on a bad input, where it must fail |
| `make bench-cb2` | the bench with two window entries, the bottom of the accepted range (its peak run misses 2.0) |
| `make layout-checks STAGE=...` | scan shift through every chain, flat skew, flat timing and idle power on the databases of a stage |
| `make signoff` | both levels to GDS, `signoff` at each level and every own check (hours; outside CI) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of the routed revision in `build/handoff/` |
| `make picture` | the layout picture above |
| `make picture-routed` | routed pictures of both levels in build/ (copies in runs/) |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files. The bank's
stages run at 4 threads and the top's at 8 (`BANK_CORES`, `TOP_CORES`), the counts of the recorded runs,
since a run repeats exactly only at the same count. `make bump-points` writes the top's supply feed points
for the drop analysis in `signoff/merrick_sau.toml`.

## Open items

- The final revision: the packed binary32 adder, its bench run with a format change while updates wait,
  and its flow and sign-off in the same outline, pins and macro placement.
- Thin margins on the routed layouts: the bank's setup (+9.4 ps, on the update port into the landing
  slots) and the top's shift-mode hold at FF (+3.6 ps).
- The top's DRC in the recorded run covers 36 of the 176 windows that the deck samples.
- Mutants that survive change clock power only or nothing at the ports (runs/2026-12-20-second-review.rst).
- For the limits, the outline is die 109.188 x 157.14 um (17,158 um2) and core 107.028 x 154.98 um, derived
  in flow/outline.tcl from the first synthesis.
