# ECO 1 on the routed 1.0 top of each revision
#
# REV names the 1.0 revision (base or final). The patches in eco/ are applied to a copy of the
# sources under build/REV_eco1/src, the copy is synthesized with the 1.0 settings, and the ECO
# stages change the routed 1.0 top into build/REV_eco1/merrick_sau. The 1.0 banks are used as
# they are, through a link to the 1.0 bank folder.

ECO_DIR = $(abspath $(ECO_BUILD))/merrick_sau
ECO_START = $(abspath $(BUILD))/merrick_sau
# ECO 1, then the drain reset fix, which every ECO 1 part carries
ECO_PATCHES = eco/eco1-rtl.patch eco/eco1-tb.patch eco/drain-reset-rtl.patch eco/drain-reset-tb.patch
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
	@{ echo '$(ECO_SETTINGS)'; sha256sum $(filter-out eco-content,$^) $(ECO_STAMP_COPY); } > $@.$$$$; \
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

# The 1.0 banks, unchanged (the spare base's own banks on the spare base)
$(ECO_BUILD)/sau_bank:
	mkdir -p $(ECO_BUILD)
	ln -sfn ../$(REV)$(if $(SPARE),_spare)/sau_bank $@

# Synthesize the patched copy with the 1.0 settings and the 1.0 bank views
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(ECO_SRC))/flow/merrick_sau/config.mk \
  WORK_HOME=$(ECO_DIR)/orfs \
  BANK_VIEWS=$(TOP_BANK_VIEWS) \
  REV=$(REV) \
  NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'
ECO_RESULTS = $(ECO_DIR)/orfs/results/asap7/merrick_sau/base

# The synthesis stamp follows the content of the copy's RTL, constraints and settings, which the
# patches change, and not the bench's.
ECO_SYNTH_COPY = $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/constraints/*.sdc $(ECO_SRC)/flow/merrick_sau/config.mk
$(ECO_DIR)/stamps/synth.sha256: ECO_STAMP_COPY = $(ECO_SYNTH_COPY)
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

ifeq ($(SPARE),)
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
else
# The metal-only stages on the routed spare base top
# The new logic is mapped onto the spare kinds and bound to spare gates, hold is repaired with
# spare delay cells and buffers on the routed change, and the changed nets are routed on M2 to M4
# with every other wire held. No cell is added, removed, moved or resized.
SPARE_KINDS = INVx1 BUFx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1 XOR2xp5 XNOR2xp5
SPARE_LIBERTY = $(ECO_DIR)/spare_kinds.lib
SPARE_ROUTE = eco/spare_route.tcl eco/spare_scratch.tcl eco/spare_wires.tcl $(TOP_BANK_LEF)

$(SPARE_LIBERTY): eco/spare_liberty.py
	@mkdir -p $(@D)
	$(PYTHON) eco/spare_liberty.py --kit $(TOP_PLATFORM)/lib/NLDM --out $@ $(addsuffix _ASAP7_75t_L,$(SPARE_KINDS))

$(eval $(call eco_stage,spare_logic,$(ECO_DIR)/eco1_diff.rpt $(ECO_DIR)/1_synth.v $(SPARE_LIBERTY) eco/spare_map.tcl eco/spare_cells.tcl eco/spare_wires.tcl,spare_1_logic.odb))

# Route the change, repair hold in both modes on its extracted wires, and route the repair
# Each routing stage compares the pins of every net with the last routed layout (the third argument).
define spare_route
$(ECO_DIR)/stamps/$(2).sha256: $(SPARE_ROUTE) $(ECO_DIR)/$(1).odb $(3) eco-content
	$$(eco_stamp)

$(ECO_DIR)/$(2).odb: $(ECO_DIR)/stamps/$(2).sha256
	@echo "eco: spare_route to $(2)"
	SPARE_FROM=$(1) SPARE_TO=$(2) SPARE_BASE=$(3) $(ECO_OPENROAD) -log $(ECO_DIR)/$(2).log eco/spare_route.tcl
endef

# Both modes are repaired on the parasitics of the routed change; the repair's own nets have none
# until the last routing stage.
define spare_hold
$(ECO_DIR)/stamps/$(3).sha256: eco/spare_hold.tcl eco/spare_sdc.tcl eco/spare_cells.tcl eco/spare_wires.tcl $(ECO_DIR)/$(2).odb \
    $(ECO_DIR)/spare_2_route.spef $(ECO_DIR)/timing/start_$(1)_fast.rpt $(ECO_START)/6_final.odb $(ECO_TIMED) eco-content
	$$(eco_stamp)

$(ECO_DIR)/$(3).odb: $(ECO_DIR)/stamps/$(3).sha256
	@echo "eco: spare_hold in $(1)"
	SPARE_MODE=$(1) SPARE_FROM=$(2) SPARE_TO=$(3) SPARE_SPEF=spare_2_route $(ECO_OPENROAD) -log $(ECO_DIR)/$(3).log eco/spare_hold.tcl
endef

$(eval $(call spare_route,spare_1_logic,spare_2_route,$(ECO_START)/6_final.odb))

$(ECO_DIR)/spare_2_route.spef: $(ECO_DIR)/spare_2_route.odb eco/spare_rcx.tcl
	@echo "eco: extract the routed change"
	RCX_DB=$< RCX_SPEF=$@ $(ECO_OPENROAD) -log $(ECO_DIR)/spare_rcx.log eco/spare_rcx.tcl

$(eval $(call spare_hold,func,spare_2_route,spare_3_func))
$(eval $(call spare_hold,shift,spare_3_func,spare_4_shift))
$(eval $(call spare_route,spare_4_shift,5_5_eco,$(ECO_DIR)/spare_2_route.odb))

# Time the start and the result: hold at FF in both modes, setup at SS
# The hold stages read the start's slack at each endpoint from the FF reports.
SPARE_CHECKS = func_fast shift_fast func_slow
SPARE_TIMING = eco/spare_timing.tcl eco/spare_sdc.tcl $(ECO_TIMED)
$(ECO_DIR)/timing/start_%.rpt: $(ECO_START)/6_final.odb $(ECO_START)/6_final.spef $(SPARE_TIMING)
	@mkdir -p $(@D)
	TIMING_DB=$(ECO_START)/6_final.odb TIMING_SPEF=$(ECO_START)/6_final.spef TIMING_MODE=$(word 1,$(subst _, ,$*)) \
	  TIMING_CORNER=$(word 2,$(subst _, ,$*)) TIMING_REPORT=$@ $(ECO_OPENROAD) -log $(@:.rpt=.log) eco/spare_timing.tcl

$(ECO_DIR)/timing/result_%.rpt: $(ECO_DIR)/6_final.odb $(SPARE_TIMING)
	@mkdir -p $(@D)
	TIMING_DB=$(ECO_DIR)/6_final.odb TIMING_SPEF=$(ECO_DIR)/6_final.spef TIMING_MODE=$(word 1,$(subst _, ,$*)) \
	  TIMING_CORNER=$(word 2,$(subst _, ,$*)) TIMING_REPORT=$@ $(ECO_OPENROAD) -log $(@:.rpt=.log) eco/spare_timing.tcl

eco-reports: $(ECO_DIR)/spare_timing.rpt
$(ECO_DIR)/spare_timing.rpt: $(foreach side,start result,$(foreach check,$(SPARE_CHECKS),$(ECO_DIR)/timing/$(side)_$(check).rpt))
	for check in $(SPARE_CHECKS); do \
	  for side in start result; do echo "$$side $$(head -1 $(ECO_DIR)/timing/$${side}_$$check.rpt)"; done; \
	done > $@

# Compare the result with the start: cells, wires and vias on each layer, and the spares used
.PHONY: eco-compare
eco-compare: $(ECO_DIR)/spare_compare.rpt
eco-reports: $(ECO_DIR)/spare_compare.rpt

$(ECO_DIR)/spare_compare.rpt: $(ECO_DIR)/6_final.odb $(ECO_START)/6_final.odb eco/spare_compare.tcl eco/spare_wires.tcl
	@echo "eco: compare with the spare base"
	COMPARE_START=$(ECO_START)/6_final.odb COMPARE_RESULT=$(ECO_DIR)/6_final.odb COMPARE_REPORT=$@.new \
	  COMPARE_USED=$(ECO_DIR)/spares_used.txt COMPARE_HELD="M5 M6 M7 M8 M9 V4 V5 V6 V7 V8" \
	  openroad -exit -no_init -threads 1 -log $(ECO_DIR)/spare_compare.log eco/spare_compare.tcl
	mv $@.new $@
endif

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
