# ECO 1 on the routed 1.0 top of each revision
#
# REV names the 1.0 revision (base or final). The patches in eco/ are applied to a copy of the
# sources under build/REV_eco1/src, the copy is synthesized with the 1.0 settings, and the ECO
# stages change the routed 1.0 top into build/REV_eco1/merrick_sau. The 1.0 banks are used as
# they are, through a link to the 1.0 bank folder.

ECO_DIR = $(abspath $(ECO_BUILD))/merrick_sau
ECO_START = $(abspath $(BUILD))/merrick_sau
ECO_PATCHES = $(sort $(wildcard eco/eco1-*.patch))
# Thread count of every ECO session; both revisions run side by side
ECO_CORES ?= 6
ECO_SETTINGS = REV=$(REV) DONT_USE=$(TOP_DONT_USE) PATCHES=$(ECO_PATCHES)
ECO_OPENROAD = ECO_DIR=$(ECO_DIR) ECO_START=$(ECO_START) TOP_DIR=$(ECO_DIR) PLATFORM_DIR=$(TOP_PLATFORM) \
  BANK_VIEWS=$(TOP_BANK_VIEWS) openroad -exit -no_init -threads $(ECO_CORES)

.PHONY: eco-src eco-synth eco-route eco-final eco-reports eco-content
eco-src: $(ECO_SRC)/applied
eco-synth: $(ECO_DIR)/1_synth.odb
eco-route: $(ECO_DIR)/5_5_eco.odb
eco-final: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds $(ECO_BUILD)/sau_bank
eco-reports: $(ECO_DIR)/6_final_slow.rpt $(ECO_DIR)/6_final_fast.rpt

# Rewrite a stamp only when the hashes of its inputs or the settings change
define eco_stamp
	@mkdir -p $(@D)
	@{ echo '$(ECO_SETTINGS)'; sha256sum $(filter-out eco-content,$^); } > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

ECO_SOURCES = $(wildcard rtl/*.sv) $(wildcard tb/*.sv) tb/run_bench.sh tb/runs.txt $(wildcard tb/unit/*) \
  $(wildcard constraints/*.sdc) $(wildcard model/*.v) flow/merrick_sau/config.mk $(ECO_PATCHES)

$(ECO_BUILD)/stamps/src.sha256: $(ECO_SOURCES) eco-content
	$(eco_stamp)

# Copy the sources and apply the patches
$(ECO_SRC)/applied: $(ECO_BUILD)/stamps/src.sha256
	@echo "eco: patching a copy of the $(REV) sources"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/flow
	cp -r rtl tb constraints model $(ECO_SRC)/
	cp -r flow/merrick_sau $(ECO_SRC)/flow/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# The 1.0 banks, unchanged
$(ECO_BUILD)/sau_bank:
	mkdir -p $(ECO_BUILD)
	ln -sfn ../$(REV)/sau_bank $@

# Synthesize the patched copy with the 1.0 settings and the 1.0 bank views
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(ECO_SRC))/flow/merrick_sau/config.mk \
  WORK_HOME=$(ECO_DIR)/orfs \
  BANK_VIEWS=$(TOP_BANK_VIEWS) \
  REV=$(REV) \
  NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'
ECO_RESULTS = $(ECO_DIR)/orfs/results/asap7/merrick_sau/base

$(ECO_DIR)/stamps/synth.sha256: $(ECO_SRC)/applied $(TOP_BANK_LEF) $(TOP_BANK_SLOW) eco-content
	$(eco_stamp)

$(ECO_DIR)/1_synth.odb: $(ECO_DIR)/stamps/synth.sha256
	@echo "eco: synthesis of the patched $(REV) top"
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) synth
	cp $(ECO_RESULTS)/1_2_yosys.v $(ECO_DIR)/1_synth.v
	cp $(ECO_DIR)/orfs/reports/asap7/merrick_sau/base/synth_stat.txt $(ECO_DIR)/1_synth.stat.txt
	cp $(ECO_RESULTS)/1_synth.odb $@

# Compare the 1.0 and the patched netlist between registers
# The databases are followed through the netlists that they were read from, since a database
# written twice from one netlist differs in its bytes.
$(ECO_DIR)/1_synth.v: $(ECO_DIR)/1_synth.odb

$(ECO_DIR)/stamps/diff.sha256: $(ECO_DIR)/1_synth.v $(ECO_START)/1_synth.v eco/eco1_cut.tcl eco/eco1_diff.tcl eco-content
	$(eco_stamp)

$(ECO_DIR)/eco1_diff.rpt: $(ECO_DIR)/stamps/diff.sha256
	@echo "eco: logic difference of the $(REV) top"
	CUT_NETLIST=$(ECO_START)/1_synth.odb CUT_VERILOG=$(ECO_DIR)/eco1_cut_old.v \
	  openroad -exit -no_init -log $(ECO_DIR)/eco1_cut_old.log eco/eco1_cut.tcl
	CUT_NETLIST=$(ECO_DIR)/1_synth.odb CUT_VERILOG=$(ECO_DIR)/eco1_cut_new.v \
	  openroad -exit -no_init -log $(ECO_DIR)/eco1_cut_new.log eco/eco1_cut.tcl
	DIFF_OLD=$(ECO_DIR)/eco1_cut_old.v DIFF_NEW=$(ECO_DIR)/eco1_cut_new.v DIFF_REPORT=$@.new PLATFORM_DIR=$(TOP_PLATFORM) \
	  yosys -q -l $(ECO_DIR)/eco1_diff.log -c eco/eco1_diff.tcl
	mv $@.new $@

# The ECO stages on the routed 1.0 top
ECO_TIMED = $(TOP_FLOW)/corners.tcl flow/thresholds.tcl constraints/merrick_sau.func.sdc constraints/merrick_sau.shift.sdc \
  $(TOP_BANK_LEF) $(addprefix $(BANK_VIEWS)/sau_bank_,slow.lib fast.lib typical.lib)

define eco_stage
$(ECO_DIR)/stamps/$(1).sha256: eco/$(1).tcl $(2) $(ECO_START)/6_final.odb $(ECO_START)/6_final.spef $(ECO_TIMED) eco-content
	$$(eco_stamp)

$(ECO_DIR)/$(3): $(ECO_DIR)/stamps/$(1).sha256
	@echo "eco: $(1)"
	$(ECO_OPENROAD) -log $(ECO_DIR)/$(1).log eco/$(1).tcl
endef

$(eval $(call eco_stage,eco1_logic,$(ECO_DIR)/eco1_diff.rpt $(ECO_DIR)/1_synth.v,eco1_1_logic.odb))
$(eval $(call eco_stage,eco1_shift,$(ECO_DIR)/eco1_1_logic.odb,eco1_2_shift.odb))
# The routing stage runs again from the start when the router finds a pin without access, with that
# pin's net taken up too (at most four tries).
$(ECO_DIR)/stamps/eco1_route.sha256: eco/eco1_route.tcl $(ECO_DIR)/eco1_2_shift.odb $(ECO_START)/6_final.odb \
    $(ECO_START)/6_final.spef $(ECO_TIMED) eco-content
	$(eco_stamp)

$(ECO_DIR)/eco1_3_route.odb: $(ECO_DIR)/stamps/eco1_route.sha256
	@echo "eco: eco1_route"
	rm -f $(ECO_DIR)/eco1_route.extra_nets
	for try in 1 2 3 4; do \
	  $(ECO_OPENROAD) -log $(ECO_DIR)/eco1_route.log eco/eco1_route.tcl && exit 0; \
	  [ -s $(ECO_DIR)/eco1_route.extra_nets ] || exit 1; \
	  echo "eco: eco1_route again, try $$((try + 1))"; \
	done; \
	exit 1
$(eval $(call eco_stage,eco1_fill,$(ECO_DIR)/eco1_3_route.odb,5_5_eco.odb))

# Extract, report and write the final views with the 1.0 final stage
$(ECO_DIR)/stamps/6_final.sha256: $(TOP_FLOW)/6_final.tcl $(ECO_DIR)/5_5_eco.odb $(ECO_TIMED) \
    $(TOP_FLOW)/clock_groups.tcl $(TOP_FLOW)/scan_chains.tcl eco-content
	$(eco_stamp)

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/stamps/6_final.sha256
	@echo "eco: 6_final"
	mkdir -p $(ECO_DIR)/reports
	$(ECO_OPENROAD) -log $(ECO_DIR)/6_final.log $(TOP_FLOW)/6_final.tcl

$(ECO_DIR)/6_final_%.rpt: $(ECO_DIR)/6_final.odb $(TOP_FLOW)/6_report.tcl
	@echo "eco: $* corner report"
	TOP_CORNER=$* $(ECO_OPENROAD) -log $(ECO_DIR)/6_report_$*.log $(TOP_FLOW)/6_report.tcl

# Stream the layout as the 1.0 flow does

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb $(BANK_VIEWS)/6_final.gds
	@echo "eco: stream"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(TOP_PLATFORM)/KLayout/asap7.lyt --output $(ECO_DIR)/klayout.lyt \
	  --lef-files $(TOP_LEFS) --reference-dir $(ECO_DIR)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=merrick_sau \
	  -rd in_def=$(ECO_DIR)/6_final.def -rd in_files="$(TOP_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_DIR)/6_final_gds.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/6_final_gds.log; exit 1)

.PHONY: eco-content
eco-content:
