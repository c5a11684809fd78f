# Project checks

BUILD ?= build/base
REV ?= base
STAGE ?= 3_2_place
CHECKS_DIR ?= $(BUILD)/checks

CHECK_OPENROAD = BUILD=$(BUILD) REV=$(REV) STAGE=$(STAGE) openroad -exit -no_init
BAD_DATABASE = openroad -exit -no_init scripts/bad_database.tcl
EXPECT_FAIL = bash scripts/expect_fail.sh

.PHONY: checks checks-bad four-state four-state-bad utilization utilization-bad
.PHONY: vt-share vt-share-bad floorplan-check floorplan-check-bad

checks: four-state utilization vt-share floorplan-check

checks-bad: four-state-bad utilization-bad vt-share-bad floorplan-check-bad

# Four-state reset simulation of the RTL
four-state:
	REV=$(REV) FOUR_STATE_BUILD=$(CHECKS_DIR)/four-state bash scripts/four_state.sh

# Leave each reset unasserted in turn, which must leave outputs unknown
four-state-bad:
	$(EXPECT_FAIL) 'ERROR s_axi_(bresp|rresp) is x' -- \
	  env REV=$(REV) FOUR_STATE_BUILD=$(CHECKS_DIR)/four-state-bad bash scripts/four_state.sh '+scenario=resets +skip_reset=axi'
	$(EXPECT_FAIL) 'ERROR (sp_out_valid|upd0_ready) is x' -- \
	  env REV=$(REV) FOUR_STATE_BUILD=$(CHECKS_DIR)/four-state-bad bash scripts/four_state.sh '+scenario=resets +skip_reset=core'

# Utilization of cells and SRAMs over the top's core
utilization:
	$(CHECK_OPENROAD) scripts/utilization.tcl

# Give it a top database whose core is short enough to break the revision's target: ten rows
# for the base's 50.5 to 51.5%, thirty for the final's 56% (53.7% on the full core)
UTIL_BAD_ROWS = $(if $(filter final%,$(REV)),30,10)
utilization-bad:
	BAD_ROWS=$(UTIL_BAD_ROWS) BAD_KIND=core BAD_IN=$(BUILD)/merrick_sau/$(STAGE).odb BAD_OUT=$(CHECKS_DIR)/bad/merrick_sau_core.odb $(BAD_DATABASE)
	$(EXPECT_FAIL) '^FAIL +synthesis utilization' -- \
	  env UTIL_TOP_DB=$(CHECKS_DIR)/bad/merrick_sau_core.odb $(CHECK_OPENROAD) scripts/utilization.tcl

# SLVT share of all logic cells, the bank counted four times
vt-share:
	$(CHECK_OPENROAD) scripts/vt_share.tcl

# Give it a bank with two cells in five made SLVT
vt-share-bad:
	BAD_KIND=slvt BAD_IN=$(BUILD)/sau_bank/$(STAGE).odb BAD_OUT=$(CHECKS_DIR)/bad/sau_bank_slvt.odb $(BAD_DATABASE)
	$(EXPECT_FAIL) '^FAIL +SLVT' -- \
	  env VT_BANK_DB=$(CHECKS_DIR)/bad/sau_bank_slvt.odb $(CHECK_OPENROAD) scripts/vt_share.tcl

# Outline, bank and SRAM places, pins, routing layers and scan
floorplan-check:
	$(CHECK_OPENROAD) scripts/check_floorplan.tcl

# Give it a lane pin on the east edge, then an unmirrored SRAM 0
floorplan-check-bad:
	BAD_KIND=pin BAD_IN=$(BUILD)/merrick_sau/$(STAGE).odb BAD_OUT=$(CHECKS_DIR)/bad/merrick_sau_pin.odb $(BAD_DATABASE)
	$(EXPECT_FAIL) '^FAIL +.*lane pins .*on the west edge.*upd0_valid \(east\)' -- \
	  env FP_TOP_DB=$(CHECKS_DIR)/bad/merrick_sau_pin.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl
	BAD_KIND=macro BAD_IN=$(BUILD)/sau_bank/$(STAGE).odb BAD_OUT=$(CHECKS_DIR)/bad/sau_bank_macro.odb $(BAD_DATABASE)
	$(EXPECT_FAIL) '^FAIL +SRAM 0 R0' -- \
	  env FP_BANK_DB=$(CHECKS_DIR)/bad/sau_bank_macro.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl

# Setup slack into each stage of the bank's loop, R and E1 to E4, on the placed or the routed bank
.PHONY: stage-slack
stage-slack:
	STAGE_DB=$(BUILD)/sau_bank/$(STAGE).odb STAGE_SPEF=$(if $(filter 6_final,$(STAGE)),$(BUILD)/sau_bank/6_final.spef,none) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -exit -no_init scripts/stage_slack.tcl

# Same outline and the same bank and SRAM places and orientations in both revisions' databases
REVISIONS_ENV = STAGE=$(STAGE) MATCH_TOP_A=build/base/merrick_sau/$(STAGE).odb MATCH_TOP_B=build/final/merrick_sau/$(STAGE).odb \
  MATCH_BANK_A=build/base/sau_bank/$(STAGE).odb MATCH_BANK_B=build/final/sau_bank/$(STAGE).odb
.PHONY: revisions-match revisions-match-bad revisions-match-eco
revisions-match revisions-match-bad: STAGE = 6_final

# The 900 MHz grade of each revision against the 800 MHz base revision
revisions-match:
	$(REVISIONS_ENV) openroad -exit -no_init scripts/compare_revisions.tcl
	for part in base_900 final_900; do \
	  STAGE=$(STAGE) MATCH_TOP_B=build/$$part/merrick_sau/$(STAGE).odb MATCH_BANK_B=build/$$part/sau_bank/$(STAGE).odb \
	    openroad -exit -no_init scripts/compare_revisions.tcl || exit 1; \
	done

# The same for the two ECO 1 tops, whose banks are the 1.0 banks
revisions-match-eco: STAGE = 6_final
revisions-match-eco:
	STAGE=$(STAGE) MATCH_TOP_A=build/base_eco1/merrick_sau/$(STAGE).odb MATCH_TOP_B=build/final_eco1/merrick_sau/$(STAGE).odb \
	  MATCH_BANK_A=build/base_eco1/sau_bank/$(STAGE).odb MATCH_BANK_B=build/final_eco1/sau_bank/$(STAGE).odb \
	  openroad -exit -no_init scripts/compare_revisions.tcl

# Move bank 1 of the final revision's top one site east
revisions-match-bad:
	BAD_KIND=moved BAD_IN=build/final/merrick_sau/$(STAGE).odb BAD_OUT=build/final/checks/bad/merrick_sau_moved.odb $(BAD_DATABASE)
	$(EXPECT_FAIL) '^FAIL +merrick_sau u_bank1: ' -- \
	  env $(REVISIONS_ENV) MATCH_TOP_B=build/final/checks/bad/merrick_sau_moved.odb openroad -exit -no_init scripts/compare_revisions.tcl

# Layout checks over both levels
# Each reads the netlists of both levels at STAGE, which is 6_final unless given on the command
# line, and parasitics extracted from routed databases or estimated from placed ones.
LAYOUT_CHECKS = scan-shift skew flat-timing idle-power
POWER_BENCH ?= tb/merrick_sau_tb.sv
LAYOUT_ENV = BUILD=$(BUILD) STAGE=$(STAGE) VIEWS_DIR=$(CHECKS_DIR)/views POWER_BENCH=$(POWER_BENCH)
LAYOUT_VIEWS = $(CHECKS_DIR)/views/$(STAGE)

.PHONY: layout-checks layout-checks-bad $(LAYOUT_CHECKS) $(addsuffix -bad,$(LAYOUT_CHECKS))
$(LAYOUT_CHECKS) $(addsuffix -bad,$(LAYOUT_CHECKS)) layout-checks layout-checks-bad: STAGE = 6_final

layout-checks: $(LAYOUT_CHECKS)

layout-checks-bad: $(addsuffix -bad,$(LAYOUT_CHECKS))

# Shift through all eight chains of the stitched netlists
scan-shift:
	$(LAYOUT_ENV) SCAN_WORK=$(CHECKS_DIR)/scan-shift bash scripts/scan_shift.sh

# Leave the scan input of one top flop open
scan-shift-bad:
	$(LAYOUT_ENV) bash scripts/layout_views.sh merrick_sau
	python3 scripts/bad_netlist.py scan $(LAYOUT_VIEWS)/merrick_sau.v $(CHECKS_DIR)/bad/merrick_sau_scan.v
	$(EXPECT_FAIL) '^FAIL +chain [0-7]: broken' -- \
	  env $(LAYOUT_ENV) SCAN_WORK=$(CHECKS_DIR)/bad/scan-shift SCAN_TOP_NETLIST=$(CHECKS_DIR)/bad/merrick_sau_scan.v \
	  bash scripts/scan_shift.sh

# Global skew over every sink of clk and axi_clk, flat, at SS and FF
skew:
	$(LAYOUT_ENV) SKEW_WORK=$(CHECKS_DIR)/skew bash scripts/skew.sh

# Put a delay cell in place of one leaf buffer of the bank's tree
skew-bad:
	$(LAYOUT_ENV) bash scripts/layout_views.sh sau_bank
	python3 scripts/bad_netlist.py clock $(LAYOUT_VIEWS)/sau_bank.v $(CHECKS_DIR)/bad/sau_bank_clock.v
	$(EXPECT_FAIL) '^FAIL +SS: spread of clock arrival' -- \
	  env $(LAYOUT_ENV) SKEW_WORK=$(CHECKS_DIR)/bad/skew SKEW_BANK_NETLIST=$(CHECKS_DIR)/bad/sau_bank_clock.v \
	  bash scripts/skew.sh

# Flat setup and hold in both modes at SS and FF
flat-timing:
	$(LAYOUT_ENV) FLAT_WORK=$(CHECKS_DIR)/flat-timing bash scripts/flat_timing.sh

# Flat setup at placement of both levels, with ideal clocks and the placed bank's views; hold is
# shown but not judged before the trees
flat-timing-placed:
	$(LAYOUT_ENV) STAGE=3_2_place FLAT_CLOCKS=ideal FLAT_JUDGE=setup FLAT_BANK_VIEWS=$(BUILD)/sau_bank/placed \
	  FLAT_WORK=$(CHECKS_DIR)/flat-timing-placed bash scripts/flat_timing.sh

# Tighten the core clock by a fifth, then raise the shift hold uncertainty from 10 to 30 ps
# The second one fails only if shift hold is timed as sign-off times it.
flat-timing-bad:
	mkdir -p $(CHECKS_DIR)/bad
	$(EXPECT_FAIL) '^FAIL +func SS: setup WNS -' -- \
	  env $(LAYOUT_ENV) FLAT_WORK=$(CHECKS_DIR)/bad/flat-timing CLOCK_PERIOD_PS=$$(( $(or $(CLOCK_PERIOD_PS),1250) * 4 / 5 )) \
	  bash scripts/flat_timing.sh
	sed 's/^set_clock_uncertainty -hold 10 /set_clock_uncertainty -hold 30 /' constraints/merrick_sau.shift.sdc > $(CHECKS_DIR)/bad/merrick_sau.shift.sdc
	grep -q '^set_clock_uncertainty -hold 30 ' $(CHECKS_DIR)/bad/merrick_sau.shift.sdc
	$(EXPECT_FAIL) '^FAIL +shift FF: .*hold WNS -' -- \
	  env $(LAYOUT_ENV) FLAT_WORK=$(CHECKS_DIR)/bad/flat-timing FLAT_SHIFT_SDC=$(CHECKS_DIR)/bad/merrick_sau.shift.sdc \
	  bash scripts/flat_timing.sh

# Idle standard-cell power against full load on the workload, at TT
idle-power:
	$(LAYOUT_ENV) POWER_WORK=$(CHECKS_DIR)/idle-power bash scripts/idle_power.sh

# Swap the full-load and idle windows
idle-power-bad:
	$(EXPECT_FAIL) '^FAIL +idle standard-cell power' -- \
	  env $(LAYOUT_ENV) POWER_WORK=$(CHECKS_DIR)/idle-power \
	  POWER_WINDOWS='load=idle_start_ns:idle_end_ns idle=load_start_ns:load_end_ns' bash scripts/idle_power.sh

# Spare cells of the spare base, both levels
# The chain item needs the stitched netlist, so it fails at stages before 3_3_scan_stitch.
SPARES_LEVELS ?= bank top
SPARES_USED ?=
SPARES_OPENROAD = openroad -exit -no_init -threads 4
SPARES_BAD_CLUSTER = loop2

.PHONY: spares spares-bad
spares spares-bad: STAGE = 6_final

spares:
	mkdir -p $(CHECKS_DIR)/spares
	status=0; \
	for level in $(SPARES_LEVELS); do \
	  design=$$(if [ $$level = top ]; then echo merrick_sau; else echo sau_bank; fi); \
	  log=$(CHECKS_DIR)/spares/$$design-$(STAGE).log; \
	  echo "spares: $$level level at $(STAGE), log $$log"; \
	  SPARES_DB=$(BUILD)/$$design/$(STAGE).odb SPARES_LEVEL=$$level SPARES_USED=$(SPARES_USED) \
	    $(SPARES_OPENROAD) scripts/spares.tcl > $$log 2>&1 || status=1; \
	  cat $$log; \
	done; \
	exit $$status

# Take one bank cluster out, closing the chain around its flop
spares-bad:
	BAD_CLUSTER=$(SPARES_BAD_CLUSTER) BAD_IN=$(BUILD)/sau_bank/$(STAGE).odb \
	  BAD_OUT=$(CHECKS_DIR)/bad/sau_bank_no_$(SPARES_BAD_CLUSTER).odb $(SPARES_OPENROAD) scripts/drop_spare_cluster.tcl
	mkdir -p $(CHECKS_DIR)/spares
	$(EXPECT_FAIL) '^FAIL +cluster $(SPARES_BAD_CLUSTER): missing' -- \
	  env SPARES_DB=$(CHECKS_DIR)/bad/sau_bank_no_$(SPARES_BAD_CLUSTER).odb SPARES_LEVEL=bank \
	  $(SPARES_OPENROAD) scripts/spares.tcl > $(CHECKS_DIR)/spares/sau_bank-bad.log 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/spares/sau_bank-bad.log; exit $$status

# Setup budget of a metal fix on the routed top: slack of the top's critical cones at SS and the
# number of 60 ps spare levels that each can take
.PHONY: spare-budget
spare-budget:
	BUDGET_DB=$(BUILD)/merrick_sau/6_final.odb TOP_DIR=$(abspath $(BUILD))/merrick_sau BANK_VIEWS=$(abspath $(BUILD))/sau_bank \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -exit -no_init scripts/spare_budget.tcl
