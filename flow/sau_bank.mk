# Bank partition flow

BUILD ?= build
# Thread count of every bank stage; runs repeat exactly only at a fixed count
BANK_CORES ?= 4

BANK_DIR := $(BUILD)/sau_bank
BANK_FLOW := flow/sau_bank
BANK_PLATFORM := $(FLOW_HOME)/platforms/asap7

# Synthesis runs in the stock flow. Its platform sets the don't-use list, so the flop without
# a scan twin is added here, on the command line.
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
BANK_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(BANK_FLOW)/config.mk) \
  WORK_HOME=$(abspath $(BANK_DIR))/orfs \
  REV=$(REV) \
  NUM_CORES=$(BANK_CORES) \
  DONT_USE_CELLS='$(BANK_DONT_USE)'
BANK_RESULTS = $(BANK_DIR)/orfs/results/asap7/sau_bank/base
BANK_REPORTS = $(BANK_DIR)/orfs/reports/asap7/sau_bank/base

# Later stages run in OpenROAD, one session each
BANK_OPENROAD = BANK_DIR=$(abspath $(BANK_DIR)) PLATFORM_DIR=$(BANK_PLATFORM) \
  openroad -exit -no_init -threads $(BANK_CORES)

# Committed inputs, whose content starts a stage. Each revision builds in a folder of its own.
BANK_RTL := $(addprefix rtl/,$(shell grep -o '[a-z0-9_]*\.sv' $(BANK_FLOW)/config.mk))
BANK_SYNTH_INPUTS := $(BANK_RTL) $(BANK_FLOW)/config.mk constraints/sau_bank.func.sdc
BANK_COMMON := flow/outline.tcl flow/thresholds.tcl $(BANK_FLOW)/corners.tcl constraints/sau_bank.func.sdc \
  constraints/sau_bank.shift.sdc

.PHONY: bank-synth bank-floorplan bank-place bank-scan bank-cts bank-grt bank-route bank-final bank-views bank-content
bank-synth: $(BANK_DIR)/1_synth.v
bank-floorplan: $(BANK_DIR)/2_5_taps.odb
bank-place: $(BANK_DIR)/3_2_place.odb
bank-scan: $(BANK_DIR)/3_3_scan_stitch.odb
bank-cts: $(BANK_DIR)/4_1_cts.odb
bank-grt: $(BANK_DIR)/5_1_grt.odb
bank-route: $(BANK_DIR)/5_3_fill.odb
bank-final: $(BANK_DIR)/6_final.odb $(BANK_DIR)/6_final.gds
bank-views: $(BANK_DIR)/sau_bank.lef $(BANK_DIR)/sau_bank_slow.lib $(BANK_DIR)/sau_bank_typical.lib $(BANK_DIR)/sau_bank_fast.lib

# Rewrite a stamp only when the hashes of its inputs change, so that a touched but unchanged
# file starts no stage.
define bank_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out bank-content,$^) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

$(BANK_DIR)/stamps/synth.sha256: $(BANK_SYNTH_INPUTS) bank-content
	$(bank_stamp)

$(BANK_DIR)/stamps/%.sha256: $(BANK_FLOW)/%.tcl $(BANK_COMMON) bank-content
	$(bank_stamp)

# Synthesise
$(BANK_DIR)/1_synth.v: $(BANK_DIR)/stamps/synth.sha256
	@echo "bank: synthesis"
	$(BANK_ORFS) clean_synth
	$(BANK_ORFS) synth
	cp $(BANK_RESULTS)/1_2_yosys.v $@
	cp $(BANK_REPORTS)/synth_stat.txt $(BANK_DIR)/1_synth.stat.txt

# Run one OpenROAD stage on the previous stage's database
define bank_stage
$(BANK_DIR)/$(1).odb: $(BANK_DIR)/$(2) $(BANK_DIR)/stamps/$(1).sha256
	@echo "bank: $(1)"
	@mkdir -p $(BANK_DIR)/logs
	$(BANK_OPENROAD) -log $(BANK_DIR)/logs/$(1).log $(BANK_FLOW)/$(1).tcl
endef

$(eval $(call bank_stage,2_1_floorplan,1_synth.v))
$(eval $(call bank_stage,2_2_pins,2_1_floorplan.odb))
$(eval $(call bank_stage,2_3_macros,2_2_pins.odb))
$(eval $(call bank_stage,2_4_pdn,2_3_macros.odb))
$(eval $(call bank_stage,2_5_taps,2_4_pdn.odb))
$(eval $(call bank_stage,3_1_scan_swap,2_5_taps.odb))
$(eval $(call bank_stage,3_2_place,3_1_scan_swap.odb))
$(eval $(call bank_stage,3_3_scan_stitch,3_2_place.odb))
$(eval $(call bank_stage,4_1_cts,3_3_scan_stitch.odb))
$(eval $(call bank_stage,5_1_grt,4_1_cts.odb))
$(eval $(call bank_stage,5_2_drt,5_1_grt.odb))
$(eval $(call bank_stage,5_3_fill,5_2_drt.odb))
$(eval $(call bank_stage,6_final,5_3_fill.odb))

# The placement stage also starts when the spare plan changes
$(BANK_DIR)/stamps/3_2_place.sha256: flow/spares.tcl

# The fill stage also starts when the filler list changes
$(BANK_DIR)/stamps/5_3_fill.sha256: flow/fillers.tcl

# Both stages that trace the scan chains also start when the trace changes
$(BANK_DIR)/stamps/3_3_scan_stitch.sha256 $(BANK_DIR)/stamps/6_final.sha256: $(BANK_FLOW)/scan_chains.tcl

# Stream the layout
# KLayout reads the DEF with the platform's layer map and puts the cells' own layouts in. The
# technology file's LEF paths count from the DEF's folder, so it is written there. The register
# file has no layout and stays an empty cell.
BANK_LEFS := $(BANK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(BANK_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(BANK_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(BANK_PLATFORM)/lef/fakeregfile_128x64.lef
BANK_GDS := $(BANK_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(BANK_PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds
ifneq ($(filter SLVT,$(SAU_VT)),)
BANK_LEFS += $(BANK_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
BANK_GDS += $(BANK_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
endif

$(BANK_DIR)/6_final.gds: $(BANK_DIR)/6_final.odb
	@echo "bank: stream"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(BANK_PLATFORM)/KLayout/asap7.lyt --output $(BANK_DIR)/klayout.lyt \
	  --lef-files $(BANK_LEFS) --reference-dir $(BANK_DIR)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=sau_bank \
	  -rd in_def=$(BANK_DIR)/6_final.def -rd in_files="$(BANK_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(BANK_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BANK_DIR)/logs/6_final_gds.log 2>&1 \
	  || (tail -20 $(BANK_DIR)/logs/6_final_gds.log; exit 1)

# Write the abstract and one timing view per corner, each in a session of its own, from the
# routed bank and its extracted parasitics
$(BANK_DIR)/sau_bank.lef: $(BANK_DIR)/6_final.odb $(BANK_DIR)/stamps/views.sha256
	@echo "bank: abstract"
	BANK_VIEW=abstract $(BANK_OPENROAD) -log $(BANK_DIR)/logs/views_abstract.log $(BANK_FLOW)/views.tcl

$(BANK_DIR)/sau_bank_%.lib: $(BANK_DIR)/6_final.odb $(BANK_DIR)/stamps/views.sha256
	@echo "bank: $* timing view"
	BANK_VIEW=$* $(BANK_OPENROAD) -log $(BANK_DIR)/logs/views_$*.log $(BANK_FLOW)/views.tcl

bank-content:

# Drop a stage's output when its session fails, so that make never takes it as done
.DELETE_ON_ERROR:
