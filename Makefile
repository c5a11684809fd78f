# Merrick-SAU build and checks

REV ?= base
# Speed grade: empty for the 800 MHz parts, 900 for the 900 MHz grade, which builds in build/REV_900
GRADE ?=
export GRADE
# Spare base: 1 for the 1.0 RTL with spare cells, which builds in build/REV_spare
SPARE ?=
export SPARE
BUILD ?= build/$(REV)$(if $(GRADE),_$(GRADE))$(if $(SPARE),_spare)
NUM_CORES ?= 4
SIGNOFF_OUT ?= $(BUILD)/signoff-runs
PYTHON ?= python3
export TMPDIR := /tmp

.PHONY: handoff-eco eco-flow signoff-eco eco-bench eco-mutants eco-four-state grade-flow signoff-grade handoff-grade
.PHONY: signoff-runs signoff-eco-runs signoff-grade-runs grade-early spare-early spare-early-steps spare-flow signoff-spare signoff-spare-runs
.PHONY: spare-eco-flow signoff-spare-eco-runs handoff-spare-eco picture-spare-eco
.PHONY: help test ci bench bench-cb2 mutants unit early picture picture-bank picture-routed release signoff signoff-flow signoff-revision bank-views-placed top-place-early handoff bump-points

help:
	@echo "make test           CI checks: lock, design, bench, mutants, unit benches, bank placement, early sign-off"
	@echo "make bench          signoff --only lock,design,bench at both levels"
	@echo "make unit           unit benches of the adder (of REV) and the bank, reference model self-test"
	@echo "make model          protocol models (rumur), outside CI"
	@echo "make bank-place     bank partition through placement"
	@echo "make top-place      top level through placement"
	@echo "make early          signoff --early on both placed levels"

# ECO 1 of the revision, with the patched copy of the sources that the 900 MHz grade also reads
# On the spare base (SPARE=1) it is the metal-only ECO 1, built in build/REV_spare_eco1.
ECO_REV = $(REV)$(if $(SPARE),_spare)_eco1
ECO_BUILD = build/$(ECO_REV)
ECO_SRC = $(ECO_BUILD)/src

# The 900 MHz grade
# It implements the ECO 1 RTL (the ECO's patched copy of the sources) at 1,111 ps. SLVT cells are
# loaded for setup repair, and the top repairs hold in scan shift before routing. The top's clock
# trees keep their leaf clusters small and split leaves that reach over 40 um, and global route
# repairs slew with a margin of 40%.
ifeq ($(GRADE),900)
export CLOCK_PERIOD_PS := 1111
export SAU_VT := LVT RVT SLVT
export TOP_GRT_FROM := 4_3_shift
export TOP_ECO_FROM := 5_4_shift
export TOP_CLUSTER_DIAMETER := 20
export TOP_LEAF_REACH := 40
export TOP_SLEW_MARGIN := 40
else ifneq ($(GRADE),)
$(error GRADE is empty or 900, not $(GRADE))
endif

# The spare base
# The spare base and the metal ECO part are outside make signoff, make release and CI. They last ran
# whole at commit a400058, with ECO 1 alone among the ECO patches. With the drain reset fix among
# them, the metal ECO stops in its logic stage, because the fix maps onto more gates than the spare
# base holds (runs/2026-12-22-drain-reset.rst).
# It implements the 1.0 RTL at 800 MHz on the 800 MHz floorplan, with spare cells put in after
# global placement at both levels (flow/spares.tcl). The top repairs hold in scan shift before
# routing and again on the routed top, so that both modes reach about +10 ps at FF and a metal
# change needs hold buffers only on the paths that it changes. The spare flops on axi_clk lie
# down the whole column, far from the AXI registers, and a leaf reaching them all had 80 ps of
# clock slew at TT, so leaves are split at 40 um as in the grade. The update spine's slew repair
# keeps the grade's margin too, since one spine buffer came out 2 ps over the limit with 25%.
ifeq ($(SPARE),1)
ifneq ($(GRADE),)
$(error the spare base is built at 800 MHz only)
endif
export SAU_SPARES := 1
export TOP_GRT_FROM := 4_3_shift
export TOP_ECO_FROM := 5_4_shift
export TOP_LEAF_REACH := 40
export TOP_SLEW_MARGIN := 40
else ifneq ($(SPARE),)
$(error SPARE is empty or 1, not $(SPARE))
endif

include flow/sau_bank.mk
include flow/merrick_sau.mk
include flow/eco1.mk
include model/model.mk
include scripts/checks.mk

# function checks
bench:
	signoff run signoff/merrick_sau.toml -D rev=$(REV) --only lock,design,bench --out $(SIGNOFF_OUT)/merrick_sau-bench
	signoff run signoff/sau_bank.toml -D rev=$(REV) --only lock,design,bench --out $(SIGNOFF_OUT)/sau_bank-bench

mutants:
	signoff run signoff/merrick_sau.toml -D rev=$(REV) --only mutants,coverage --out $(SIGNOFF_OUT)/merrick_sau-mutants
	signoff run signoff/sau_bank.toml -D rev=$(REV) --only mutants,coverage --out $(SIGNOFF_OUT)/sau_bank-mutants

# the adder in both revisions, the bank at the chosen CB_ENTRIES and at 2 (DR-2)
unit:
	REV=$(REV) FPADD_BUILD=$(abspath $(BUILD))/unit/fpadd bash tb/unit/run_fpadd.sh
	SAU_BANK_BUILD=$(abspath $(BUILD))/unit/bank bash tb/unit/run_bank.sh
	SAU_BANK_BUILD=$(abspath $(BUILD))/unit/bank bash tb/unit/run_bank.sh 2
	$(PYTHON) model/sau_ref.py --selftest

# the whole top bench at CB_ENTRIES 2, the bottom of the accepted range; outside CI, since its
# peak run misses 2.0 (runs/2026-12-19-bench-and-mutants.rst)
bench-cb2:
	SAU_TB_DEFINES=+define+SAU_CB_ENTRIES=2 SAU_TB_BUILD=$(abspath $(BUILD))/tb-cb2 bash tb/run_bench.sh
	$(PYTHON) model/sau_ref.py --selftest

# Views of the placed bank, so that CI can place the top without routing the bank
PLACED_VIEWS = $(BUILD)/sau_bank/placed
bank-views-placed: $(BUILD)/sau_bank/3_2_place.odb flow/sau_bank/views_placed.tcl
	mkdir -p $(PLACED_VIEWS)
	for view in abstract slow typical fast; do \
	  BANK_DIR=$(abspath $(BUILD))/sau_bank BANK_VIEW_DIR=$(abspath $(PLACED_VIEWS)) BANK_VIEW=$$view \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -exit -no_init -threads $(NUM_CORES) \
	  -log $(BUILD)/sau_bank/logs/views_placed_$$view.log flow/sau_bank/views_placed.tcl || exit 1; \
	done

# The top through placement on the placed bank's views
top-place-early: bank-views-placed
	$(MAKE) --no-print-directory top-place BANK_VIEWS=$(PLACED_VIEWS)

# constraints and taps before routing, on both placed levels, with the grade's configurations
# when GRADE names one
SIGNOFF_NAME = $(if $(GRADE),_$(GRADE))
SIGNOFF_REV = $(REV)$(if $(SPARE),_spare)
early: bank-place top-place-early
	signoff run signoff/sau_bank$(SIGNOFF_NAME).toml -D rev=$(SIGNOFF_REV) --early $(BUILD)/sau_bank/3_2_place.odb \
	  --out $(SIGNOFF_OUT)/sau_bank$(SIGNOFF_NAME)-early
	signoff run signoff/merrick_sau$(SIGNOFF_NAME).toml -D rev=$(SIGNOFF_REV) -D bank_views=/placed --early $(BUILD)/merrick_sau/3_2_place.odb \
	  --out $(SIGNOFF_OUT)/merrick_sau$(SIGNOFF_NAME)-early

# The 900 MHz grade of the final revision through placement, and its early sign-off (CI)
grade-early:
	$(if $(filter final,$(REV)),$(MAKE) --no-print-directory early GRADE=900,@echo "grade-early: run for the final revision only")

# The spare base of the base revision through placement and scan stitching, its early sign-off,
# and the spare check on both stitched levels (CI)
spare-early:
	$(if $(filter base,$(REV)),$(MAKE) --no-print-directory spare-early-steps SPARE=1,@echo "spare-early: run for the base revision only")

spare-early-steps: early
	$(MAKE) --no-print-directory bank-scan
	$(MAKE) --no-print-directory top-scan BANK_VIEWS=$(PLACED_VIEWS)
	$(MAKE) --no-print-directory spares STAGE=3_3_scan_stitch

# function checks of the ECO 1 design, on the patched copy of the sources
eco-bench: eco-src
	signoff run signoff/merrick_sau.toml -D rev=$(ECO_REV) --only lock,design,bench --out $(SIGNOFF_OUT)/merrick_sau-eco1-bench

eco-mutants: eco-src
	signoff run signoff/merrick_sau.toml -D rev=$(ECO_REV) --only mutants,coverage --out $(SIGNOFF_OUT)/merrick_sau-eco1-mutants

eco-four-state: eco-src
	REV=$(ECO_REV) FOUR_STATE_BUILD=$(abspath $(ECO_BUILD))/checks/four-state bash scripts/four_state.sh

# CI: every step runs and is reported, the first failure does not hide the rest
# The frozen 1.0 design keeps its bench; mutants and coverage run on the ECO 1 design.
CI_STEPS = bench eco-bench eco-mutants eco-four-state unit bank-place top-place-early early checks checks-bad grade-early

ci:
	scripts/run_steps.sh $(CI_STEPS)

# both revisions side by side
test:
	scripts/revisions.sh ci base final

# Full sign-off of one revision: both levels to GDS, the sign-off command at each level (the bank
# first, since the top's levels check reads its report), then the project's own checks on the final
# databases. It takes hours and runs outside CI.
signoff-flow: bank-final bank-views top-final

# RELEASE=1 makes each sign-off run a release run, in which nothing may be open, and RECORD=1 writes
# each run's figures to runs/signoff.csv, which later runs are held to
SIGNOFF_FLAGS = $(if $(RELEASE),--release) $(if $(RECORD),--record)

# The sign-off runs and checks alone are signoff-runs, so that they can run beside another make
# of the same revision's flow.
signoff-revision: signoff-flow
	$(MAKE) --no-print-directory signoff-runs

signoff-runs:
	status=0; \
	signoff run signoff/sau_bank.toml -D rev=$(REV) -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/merrick_sau.toml -D rev=$(REV) -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	STAGE=6_final scripts/run_steps.sh checks layout-checks checks-bad layout-checks-bad || status=1; \
	exit $$status

# ECO 1 of one revision: the ECO stages on the routed 1.0 top, its sign-off run and the project's
# own checks on the ECO database. The 1.0 banks are the ones signed off by signoff-revision.
# The checks run with the ECO's build folder and revision, which the command line of this make
# would override, so MAKEFLAGS is cleared for them.
eco-flow: signoff-flow eco-final eco-reports

signoff-eco: eco-flow
	$(MAKE) --no-print-directory signoff-eco-runs

signoff-eco-runs:
	status=0; \
	signoff run signoff/merrick_sau.toml -D rev=$(ECO_REV) -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	MAKEFLAGS= STAGE=6_final BUILD=$(ECO_BUILD) REV=$(ECO_REV) POWER_BENCH=$(ECO_SRC)/tb/merrick_sau_tb.sv \
	  scripts/run_steps.sh checks layout-checks checks-bad layout-checks-bad || status=1; \
	exit $$status

# The 900 MHz grade of one revision: both levels to GDS in build/REV_900, the sign-off command at
# each level (the bank first), then the project's own checks on the grade's databases. The bench
# is ECO 1's, on the ECO's patched copy of the sources.
grade-flow:
	$(MAKE) --no-print-directory signoff-flow GRADE=900

signoff-grade: grade-flow
	$(MAKE) --no-print-directory signoff-grade-runs

signoff-grade-runs:
	status=0; \
	signoff run signoff/sau_bank_900.toml -D rev=$(REV) -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/merrick_sau_900.toml -D rev=$(REV) -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	MAKEFLAGS= STAGE=6_final GRADE=900 REV=$(REV) BUILD=build/$(REV)_900 POWER_BENCH=$(ECO_SRC)/tb/merrick_sau_tb.sv \
	  scripts/run_steps.sh checks layout-checks checks-bad layout-checks-bad || status=1; \
	exit $$status

# The spare base of one revision: both levels to GDS in build/REV_spare, the sign-off command at
# each level (the bank first), then the project's own checks and the spare check on its databases
spare-flow:
	$(MAKE) --no-print-directory signoff-flow SPARE=1

signoff-spare: spare-flow
	$(MAKE) --no-print-directory signoff-spare-runs

signoff-spare-runs:
	status=0; \
	signoff run signoff/sau_bank.toml -D rev=$(REV)_spare -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/merrick_sau.toml -D rev=$(REV)_spare -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	MAKEFLAGS= STAGE=6_final SPARE=1 REV=$(REV) BUILD=build/$(REV)_spare \
	  scripts/run_steps.sh checks layout-checks spares checks-bad layout-checks-bad spares-bad || status=1; \
	exit $$status

# The metal ECO of one revision: ECO 1 made in metal on the routed spare base top, in
# build/REV_spare_eco1, its sign-off run, the own checks, and the spare check on its top with the
# spares that it used
spare-eco-flow:
	$(MAKE) --no-print-directory eco-flow SPARE=1

signoff-spare-eco-runs:
	status=0; \
	$(MAKE) --no-print-directory signoff-eco-runs SPARE=1 || status=1; \
	MAKEFLAGS= STAGE=6_final SPARE=1 REV=$(REV) BUILD=build/$(REV)_spare_eco1 SPARES_LEVELS=top \
	  SPARES_USED=build/$(REV)_spare_eco1/merrick_sau/spares_used.txt scripts/run_steps.sh spares || status=1; \
	exit $$status

# Hand-off views of the revision's metal ECO part, named REV_spare_eco1
handoff-spare-eco:
	$(MAKE) --no-print-directory handoff-eco SPARE=1

# Hand-off views of the revision's 900 MHz grade, named REV_900
handoff-grade:
	$(MAKE) --no-print-directory handoff REV=$(REV) GRADE=900 HANDOFF_REV=$(REV)_900

# Every configuration as a graph of jobs, each one make target for one revision, which make runs up
# to RELEASE_JOBS at a time as their inputs allow. The final revision's frozen tables read the base
# revision's routed databases, each ECO's the top that it changes, and the grade's the 1.0 base top.
# A top's sign-off reads its bank's report, so the bank's run goes first. The floorplan match of
# every pair comes last. The spare base and the metal ECO part are not built here (see the README).
RELEASE_JOBS ?= 6
REVISIONS = base final
JOB = scripts/job.sh

define release_jobs
job-flow-$(1): ; @$$(JOB) signoff-flow $(1)
job-grade-$(1): ; @$$(JOB) grade-flow $(1)
job-eco-$(1): job-flow-$(1) ; @$$(JOB) eco-flow $(1)
job-runs-$(1): job-flow-$(1) job-flow-base ; @$$(JOB) signoff-runs $(1)
job-eco-runs-$(1): job-eco-$(1) job-runs-$(1) ; @$$(JOB) signoff-eco-runs $(1)
job-grade-runs-$(1): job-grade-$(1) job-flow-base ; @$$(JOB) signoff-grade-runs $(1)
job-handoff-eco-$(1): job-eco-$(1) ; @$$(JOB) handoff-eco $(1)
job-handoff-grade-$(1): job-grade-$(1) ; @$$(JOB) handoff-grade $(1)
endef
$(foreach rev,$(REVISIONS),$(eval $(call release_jobs,$(rev))))

SIGNOFF_JOBS = $(foreach kind,eco-runs grade-runs runs,$(addprefix job-$(kind)-,$(REVISIONS)))
HANDOFF_JOBS = $(foreach kind,handoff-eco handoff-grade,$(addprefix job-$(kind)-,$(REVISIONS)))

signoff:
	status=0; \
	$(MAKE) --no-print-directory -k -j $(RELEASE_JOBS) $(SIGNOFF_JOBS) $(if $(RELEASE),$(HANDOFF_JOBS)) || status=1; \
	scripts/run_steps.sh revisions-match revisions-match-bad revisions-match-eco || status=1; \
	exit $$status

# Release: every sign-off run as a release run, and the hand-off views of the ECO 1 and grade parts
# of both revisions
release:
	$(MAKE) --no-print-directory signoff RELEASE=1

# Hand-off views of the routed revision: database, GDS, LEF, Liberty per corner, netlist, SPEF and
# SDC per mode, each named by revision so that both sets can sit side by side, then read back. The Liberty views
# get the kit's supply pins from scripts/liberty_supplies.py, and write_timing_model's own output
# stays in raw/.
# HANDOFF_REV, HANDOFF_BUILD and HANDOFF_FLOW name an ECO's revision, build folder and flow
# (make handoff-eco).
HANDOFF_REV ?= $(REV)
HANDOFF_BUILD ?= $(BUILD)
HANDOFF_FLOW ?= signoff-flow
HANDOFF = build/handoff/$(HANDOFF_REV)
HANDOFF_NAME = $(HANDOFF)/merrick_sau_$(HANDOFF_REV)
handoff: $(HANDOFF_FLOW) flow/handoff.tcl constraints/merrick_sau.view.sdc scripts/liberty_supplies.py
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_BUILD)/merrick_sau/6_final.odb $(HANDOFF_NAME).odb
	cp $(HANDOFF_BUILD)/sau_bank/6_final.odb $(HANDOFF)/sau_bank_$(HANDOFF_REV).odb
	cp $(HANDOFF_BUILD)/merrick_sau/6_final.gds $(HANDOFF_NAME).gds
	cat $(HANDOFF_BUILD)/merrick_sau/6_final.v $(HANDOFF_BUILD)/sau_bank/6_final.v > $(HANDOFF_NAME).v
	cp $(HANDOFF_BUILD)/merrick_sau/6_final.spef $(HANDOFF_NAME).spef
	cp $(HANDOFF_BUILD)/sau_bank/6_final.spef $(HANDOFF)/sau_bank_$(HANDOFF_REV).spef
	sed 's/^set clock_period 1250$$/set clock_period $(or $(CLOCK_PERIOD_PS),1250)/' constraints/merrick_sau.func.sdc > $(HANDOFF_NAME)_func.sdc
	grep -q '^set clock_period $(or $(CLOCK_PERIOD_PS),1250)$$' $(HANDOFF_NAME)_func.sdc
	cp constraints/merrick_sau.shift.sdc $(HANDOFF_NAME)_shift.sdc
	for view in abstract slow typical fast; do \
	  TOP_DIR=$(abspath $(HANDOFF_BUILD))/merrick_sau HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_VIEW=$$view REV=$(HANDOFF_REV) \
	  BANK_VIEWS=$(abspath $(HANDOFF_BUILD))/sau_bank PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -exit -no_init -threads $(NUM_CORES) -log $(HANDOFF)/views_$$view.log flow/handoff.tcl || exit 1; \
	done
	for corner in SS TT FF; do \
	  rm -f $(HANDOFF_NAME)_$$corner.lib; \
	  $(PYTHON) scripts/liberty_supplies.py --corner $$corner --kit $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	    $(HANDOFF)/raw/merrick_sau_$(HANDOFF_REV)_$$corner.lib $(HANDOFF_NAME)_$$corner.lib || exit 1; \
	done
	HANDOFF_DIR=$(HANDOFF) READBACK_DIR=$(abspath build)/readback bash scripts/handoff_readback.sh $(HANDOFF_REV)

# Hand-off views of the revision's ECO 1
handoff-eco:
	$(MAKE) --no-print-directory handoff REV=$(REV) HANDOFF_REV=$(ECO_REV) HANDOFF_BUILD=$(ECO_BUILD) HANDOFF_FLOW=eco-flow

# Floorplan picture of the routed top with the banks' contents, spare cells in magenta. The README
# shows the final revision's (make picture REV=final), copied to runs/layout-top-final.png. MARK_NETS
# names a file of top nets to draw from driver to loads (a metal ECO's changed nets).
MARK_NETS ?=
picture: $(BUILD)/merrick_sau/6_final.odb $(BUILD)/sau_bank/6_final.odb scripts/layout_shapes.tcl scripts/layout_png.py
	TOP_DB=$(BUILD)/merrick_sau/6_final.odb BANK_DB=$(BUILD)/sau_bank/6_final.odb SHAPES=$(BUILD)/layout-shapes.txt \
	  MARK_NETS=$(MARK_NETS) openroad -exit -no_init scripts/layout_shapes.tcl
	klayout -zz -r scripts/layout_png.py -rd shapes=$(BUILD)/layout-shapes.txt -rd png=$(BUILD)/layout-top-$(REV).png -rd size=360

# The metal ECO top of REV with the nets that its routing stages routed
picture-spare-eco:
	cat build/$(REV)_spare_eco1/merrick_sau/*.scratch.nets | sort -u > build/$(REV)_spare_eco1/marked_nets.txt
	$(MAKE) --no-print-directory picture BUILD=build/$(REV)_spare_eco1 REV=$(REV)_spare_eco1 \
	  MARK_NETS=build/$(REV)_spare_eco1/marked_nets.txt

# The routed bank alone
picture-bank: $(BUILD)/sau_bank/6_final.odb scripts/layout_shapes.tcl scripts/layout_png.py
	TOP_DB=none BANK_DB=$(BUILD)/sau_bank/6_final.odb SHAPES=$(BUILD)/layout-bank-shapes.txt \
	  openroad -exit -no_init scripts/layout_shapes.tcl
	klayout -zz -r scripts/layout_png.py -rd shapes=$(BUILD)/layout-bank-shapes.txt -rd png=$(BUILD)/layout-bank-$(REV).png -rd size=480

# Supply feed points of the top for sign-off's drop analysis, from the top's grid; copy the printed
# lines into the [power] table of signoff/merrick_sau.toml when the grid changes
bump-points: $(BUILD)/merrick_sau/2_4_pdn.odb scripts/bump_points.tcl
	TOP_DB=$(BUILD)/merrick_sau/2_4_pdn.odb POINTS=$(BUILD)/merrick_sau/bump_points.toml \
	  openroad -exit -no_init scripts/bump_points.tcl
	cat $(BUILD)/merrick_sau/bump_points.toml

# routed pictures of both levels, M2 to M7
picture-routed: $(BUILD)/merrick_sau/6_final.gds $(BUILD)/sau_bank/6_final.gds
	klayout -zz -r scripts/gds_png.py -rd gds=$(BUILD)/merrick_sau/6_final.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png=$(BUILD)/layout-top-routed.png -rd size=360
	klayout -zz -r scripts/gds_png.py -rd gds=$(BUILD)/sau_bank/6_final.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png=$(BUILD)/layout-bank-routed.png -rd size=480
