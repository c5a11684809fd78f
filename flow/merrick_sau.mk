# Top-level flow

BUILD ?= build
BANK_VIEWS ?= $(BUILD)/sau_bank
# Thread count of every top stage; runs repeat exactly only at a fixed count
TOP_CORES ?= 8
REV ?= base

TOP_DIR := $(abspath $(BUILD))/merrick_sau
TOP_FLOW := flow/merrick_sau
TOP_BANK_VIEWS = $(abspath $(BANK_VIEWS))
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7

# Synthesis runs in the stock flow. Its platform sets the don't-use list, so the flop without
# a scan twin is added here, on the command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
  $(if $(GRADE),SAU_RTL_DIR=$(abspath $(ECO_SRC))/rtl) \
  WORK_HOME=$(TOP_DIR)/orfs \
  BANK_VIEWS=$(TOP_BANK_VIEWS) \
  REV=$(REV) \
  NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_RESULTS = $(TOP_DIR)/orfs/results/asap7/merrick_sau/base
TOP_REPORTS = $(TOP_DIR)/orfs/reports/asap7/merrick_sau/base

# Later stages run in OpenROAD, one session each, from the project's root
TOP_OPENROAD = TOP_DIR=$(TOP_DIR) PLATFORM_DIR=$(TOP_PLATFORM) BANK_VIEWS=$(TOP_BANK_VIEWS) \
  openroad -exit -no_init -threads $(TOP_CORES)

# Stage inputs, followed by content
TOP_RTL = $(addprefix rtl/,$(shell grep -o '[a-z0-9_]*\.sv' $(TOP_FLOW)/config.mk))
TOP_BANK_LEF = $(BANK_VIEWS)/sau_bank.lef
TOP_BANK_SLOW = $(BANK_VIEWS)/sau_bank_slow.lib
# The grade reads the ECO 1 sources, and its synthesis stamp follows the content of the copy's
# RTL, constraints and settings, so that a change of the bench alone starts no stage.
TOP_SOURCES = $(if $(GRADE),$(ECO_SRC)/applied,$(TOP_RTL))
TOP_SYNTH_INPUTS = $(TOP_SOURCES) $(TOP_FLOW)/config.mk constraints/merrick_sau.func.sdc \
  $(TOP_BANK_LEF) $(TOP_BANK_SLOW)
TOP_SETTINGS = REV=$(REV) DONT_USE=$(TOP_DONT_USE)$(if $(GRADE), GRADE=$(GRADE))$(if $(SPARE), SPARE=$(SPARE))

# Inputs of every timed stage after placement
TOP_TIMED = $(TOP_FLOW)/corners.tcl flow/thresholds.tcl constraints/merrick_sau.func.sdc constraints/merrick_sau.shift.sdc \
  $(TOP_BANK_LEF) $(addprefix $(BANK_VIEWS)/sau_bank_,slow.lib fast.lib typical.lib)

.PHONY: top-synth top-floorplan top-place top-scan top-cts top-grt top-route top-final
top-synth: $(TOP_DIR)/1_synth.odb
top-floorplan: $(TOP_DIR)/2_5_taps.odb
top-place: $(TOP_DIR)/3_2_place.odb
top-scan: $(TOP_DIR)/3_3_scan_stitch.odb
top-cts: $(TOP_DIR)/4_2_hold.odb
top-grt: $(TOP_DIR)/5_1_grt.odb
top-route: $(TOP_DIR)/5_5_eco.odb
top-final: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.gds

# Rewrite a stamp only when the hashes of its inputs or the settings change, so that a touched
# but unchanged file starts no stage.
define top_stamp
	@mkdir -p $(@D)
	@{ echo '$(TOP_SETTINGS)'; sha256sum $(filter-out top-content,$^) $(TOP_STAMP_COPY); } > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

# The clock tree and global route settings (the grade's) are written to a file of their own, which
# starts only the stages that read them.
TOP_TREE_SETTINGS = CLUSTER=$(TOP_CLUSTER_DIAMETER) REACH=$(TOP_LEAF_REACH) SLEW=$(TOP_SLEW_MARGIN)
$(TOP_DIR)/stamps/tree_settings.txt: top-content
	@mkdir -p $(@D)
	@echo '$(TOP_TREE_SETTINGS)' > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(TOP_DIR)/stamps/synth.sha256: TOP_STAMP_COPY = $(if $(GRADE),$(ECO_SYNTH_COPY))
$(TOP_DIR)/stamps/synth.sha256: $(TOP_SYNTH_INPUTS) top-content
	$(top_stamp)

# Synthesise
$(TOP_DIR)/1_synth.odb: $(TOP_DIR)/stamps/synth.sha256
	@echo "top: synthesis"
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_DIR)/1_synth.v
	cp $(TOP_RESULTS)/1_synth.sdc $(TOP_DIR)/1_synth.sdc
	cp $(TOP_REPORTS)/synth_stat.txt $(TOP_DIR)/1_synth.stat.txt
	cp $(TOP_RESULTS)/1_synth.odb $@

# Run one OpenROAD stage on the previous stage's database
define top_stage
$(TOP_DIR)/stamps/$(1).sha256: $(TOP_FLOW)/$(1).tcl $(TOP_DIR)/$(2) $(3) top-content
	$$(top_stamp)

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/stamps/$(1).sha256
	@echo "top: $(1)"
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$(TOP_OPENROAD) -log $(TOP_DIR)/logs/$(1).log $(TOP_FLOW)/$(1).tcl
endef

$(eval $(call top_stage,2_1_floorplan,1_synth.odb,flow/outline.tcl))
$(eval $(call top_stage,2_2_pins,2_1_floorplan.odb))
$(eval $(call top_stage,2_3_macros,2_2_pins.odb,flow/outline.tcl))
$(eval $(call top_stage,2_4_pdn,2_3_macros.odb))
$(eval $(call top_stage,2_5_taps,2_4_pdn.odb))
$(eval $(call top_stage,3_1_scan_swap,2_5_taps.odb))
$(eval $(call top_stage,3_2_place,3_1_scan_swap.odb,constraints/merrick_sau.func.sdc flow/thresholds.tcl flow/spares.tcl $(TOP_BANK_SLOW)))
$(eval $(call top_stage,3_3_scan_stitch,3_2_place.odb,$(TOP_TIMED) $(TOP_FLOW)/scan_chains.tcl))
$(eval $(call top_stage,4_1_cts,3_3_scan_stitch.odb,$(TOP_TIMED) $(TOP_FLOW)/clock_groups.tcl $(TOP_DIR)/stamps/tree_settings.txt))
$(eval $(call top_stage,4_2_hold,4_1_cts.odb,$(TOP_TIMED)))
$(eval $(call top_stage,4_3_shift,4_2_hold.odb,$(TOP_TIMED)))
$(eval $(call top_stage,5_1_grt,$(or $(TOP_GRT_FROM),4_2_hold).odb,$(TOP_TIMED) $(TOP_DIR)/stamps/tree_settings.txt))
$(eval $(call top_stage,5_2_drt,5_1_grt.odb))
$(eval $(call top_stage,5_3_fill,5_2_drt.odb,flow/fillers.tcl))
$(eval $(call top_stage,5_4_rcx,5_3_fill.odb))
$(eval $(call top_stage,5_4_shift,5_4_rcx.odb,$(TOP_TIMED) flow/fillers.tcl))
$(eval $(call top_stage,5_5_eco,$(or $(TOP_ECO_FROM),5_4_rcx).odb,$(TOP_TIMED) flow/fillers.tcl))
$(eval $(call top_stage,6_final,5_5_eco.odb,$(TOP_TIMED) $(TOP_FLOW)/clock_groups.tcl $(TOP_FLOW)/scan_chains.tcl))

# Time the final layout one corner at a time, as sign-off does
.PHONY: top-reports
top-reports: $(TOP_DIR)/6_final_slow.rpt $(TOP_DIR)/6_final_fast.rpt

$(TOP_DIR)/6_final_%.rpt: $(TOP_DIR)/6_final.odb $(TOP_FLOW)/6_report.tcl
	@echo "top: $* corner report"
	TOP_CORNER=$* $(TOP_OPENROAD) -log $(TOP_DIR)/logs/6_report_$*.log $(TOP_FLOW)/6_report.tcl

# Stream the layout
# KLayout reads the DEF with the platform's layer map and puts the cells' own layouts and the
# bank's streamed layout in. The technology file's LEF paths count from the DEF's folder, so it
# is written there. The register files inside the bank have no layout and stay empty cells.
TOP_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(TOP_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(TOP_BANK_VIEWS)/sau_bank.lef
TOP_GDS = $(TOP_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(TOP_PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds \
  $(TOP_BANK_VIEWS)/6_final.gds
ifneq ($(filter SLVT,$(SAU_VT)),)
TOP_LEFS += $(TOP_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TOP_GDS += $(TOP_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
endif

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(BANK_VIEWS)/6_final.gds
	@echo "top: stream"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(TOP_PLATFORM)/KLayout/asap7.lyt --output $(TOP_DIR)/klayout.lyt \
	  --lef-files $(TOP_LEFS) --reference-dir $(TOP_DIR)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=merrick_sau \
	  -rd in_def=$(TOP_DIR)/6_final.def -rd in_files="$(TOP_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/logs/6_final_gds.log 2>&1 \
	  || (tail -20 $(TOP_DIR)/logs/6_final_gds.log; exit 1)

.PHONY: top-content
top-content:
