FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_VARIANT ?= base
RTL_DIR ?= rtl

# ORFS results repeat exactly only at a fixed thread count; r10 was built with 6 (synthesis to the ECO).
NUM_CORES ?= 6

ORFS_VARIANT = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_BUILD)) NUM_CORES=$(NUM_CORES) RTL_DIR=$(abspath $(RTL_DIR)) FLOW_VARIANT=
# Stages rerun when the content of their inputs changes (scripts/stage_stamps.py), not their dates.
ORFS = python3 scripts/stage_stamps.py $(STAMPS_DRY_RUN) $(RESULTS) && $(ORFS_VARIANT)$(FLOW_VARIANT)
# Under make -n the recipe lines that call make still run, so the stamps then only report.
STAMPS_DRY_RUN = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),--dry-run)
RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/narwhal_hst/$(FLOW_VARIANT)
PLACED_ODB ?= $(RESULTS)/3_3_place_gp.odb

.PHONY: synth floorplan place place-gp placed-odb check-floorplan

synth floorplan place:
	$(ORFS) $@

# Through global placement, as CI runs it
place-gp:
	$(ORFS) 3_3_place_gp

placed-odb:
	@echo $(PLACED_ODB)

CHECK_FLOORPLAN = openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
check-floorplan:
	PLACED_ODB=$(PLACED_ODB) FLOW_CONFIG=flow/config.mk $(CHECK_FLOORPLAN)

# The check must fail on each bad input, at the item that the input breaks.
.PHONY: check-floorplan-bad
check-floorplan-bad:
	PLACED_ODB=$(PLACED_ODB) FLOW_CONFIG=tests/cases/floorplan_wrong_layer.mk $(CHECK_FLOORPLAN) \
		| tee build/floorplan_bad_layer.log; ! grep -q "FLOORPLAN CHECK PASSED" build/floorplan_bad_layer.log
	grep -q "^FAIL  layers" build/floorplan_bad_layer.log
	PLACED_ODB=$(PLACED_ODB) FLOW_CONFIG=flow/config.mk EDIT_TCL=tests/cases/scan_chain_tdc_end.tcl $(CHECK_FLOORPLAN) \
		| tee build/floorplan_bad_chain.log; ! grep -q "FLOORPLAN CHECK PASSED" build/floorplan_bad_chain.log
	grep -q "^FAIL  chain_ends" build/floorplan_bad_chain.log

# Any other ORFS target, for example flow-clean_floorplan or flow-do-3_3_place_gp
flow-%:
	$(ORFS) $*

# TESTS
.PHONY: ci xcheck scan-shift
ci:
	scripts/ci.sh

xcheck:
	scripts/xcheck.sh --self-test

scan-shift:
	scripts/scan_shift.sh

# ECO
# The last violations are repaired on the base variant's routed database, with the parasitics that
# sign-off extracts from that layout, and routed again as the variant eco, which sign-off judges.
RESULTS_ROOT = $(FLOW_BUILD)/results/ihp-sg13g2/narwhal_hst
LOGS_ROOT = $(FLOW_BUILD)/logs/ihp-sg13g2/narwhal_hst
ECO_SPEF = slow $(abspath build/signoff/pre_$(1))/parasitics/slow_1p08V_125C.spef \
	fast $(abspath build/signoff/pre_$(1))/parasitics/fast_1p32V_m40C.spef
.PHONY: base eco eco2 FORCE
FORCE:

base:
	$(ORFS) finish

# The base's route and final database are as new as the flow's own rules leave them. Asking for its
# final report, not its GDS, keeps ORFS from merging the GDS again (its check-klayout is phony).
$(RESULTS_ROOT)/base/5_route.odb $(RESULTS_ROOT)/base/6_final.odb &: FORCE
	python3 scripts/stage_stamps.py $(STAMPS_DRY_RUN) $(RESULTS_ROOT)/base && \
		$(ORFS_VARIANT)base $(abspath $(LOGS_ROOT))/base/6_report.log

# The ECO scripts and what they read, stamped by content, since the flow's stamps give the constraints
# one old date.
ECO_INPUTS = flow/eco.tcl flow/eco_antennas.tcl flow/parasitics.tcl flow/clock_sinks.tcl flow/skew_schedule.csv \
	flow/fastroute.tcl constraints/func.sdc constraints/crossings.sdc
$(RESULTS_ROOT)/%/eco_inputs.sha256: FORCE
	mkdir -p $(@D)
	sha256sum $(ECO_INPUTS) >$@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A round is rebuilt when the routed database it starts from, the final database that sign-off extracts,
# or the content of the ECO's inputs change. It does not follow the earlier GDS.
define eco_round
$(2): $(RESULTS_ROOT)/$(2)/6_final.gds
$(RESULTS_ROOT)/$(2)/6_final.gds $(RESULTS_ROOT)/$(2)/5_route.odb $(RESULTS_ROOT)/$(2)/6_final.odb &: \
		$(RESULTS_ROOT)/$(1)/5_route.odb $(RESULTS_ROOT)/$(1)/6_final.odb $(RESULTS_ROOT)/$(2)/eco_inputs.sha256
	signoff run signoff/narwhal_hst.toml -D variant=$(1) --only parasitics -j $(NUM_CORES) --out build/signoff/pre_$(2)
	cp $(RESULTS_ROOT)/$(1)/5_route.odb $(RESULTS_ROOT)/$(2)/5_3_base.odb
	cp $(RESULTS_ROOT)/$(1)/5_route.sdc $(RESULTS_ROOT)/$(2)/5_3_base.sdc
	$(ORFS_VARIANT)$(2) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco ECO_SPEF="$(call ECO_SPEF,$(2))"
	$(ORFS_VARIANT)$(2) run RUN_SCRIPT=$(CURDIR)/flow/eco_antennas.tcl RUN_LOG_NAME_STEM=5_eco_antennas
	$(ORFS_VARIANT)$(2) do-finish do-gds
endef
# A second round starts from the first round's layout and sign-off's parasitics of it.
$(eval $(call eco_round,base,eco))
$(eval $(call eco_round,eco,eco2))

# RELEASE 1.3: SATURATION REPORT
# Release 1.2's RTL, model and bench stay in the tree, so that the rules above still rebuild its
# database. eco/saturation.patch changes a copy of them, whose synthesis (variant sat) gives the cells
# that flow/eco_saturation.tcl grafts onto release 1.2's final database, as the variant sat.
ECO_DIR = build/eco
ECO_COPY = $(ECO_DIR)/copy
ECO_PATCH = eco/saturation.patch
SAT_RESULTS = $(RESULTS_ROOT)/sat
SAT_START = $(RESULTS_ROOT)/eco
STDCELL_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS = $(foreach sram,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
.PHONY: eco-copy eco-synth sat

# A copy is written in a scratch folder and synchronized by content, so that unchanged files keep
# their dates. The patches are applied in order, and the copy's cases are generated again.
define patched_copy
	rm -rf $(1).new
	mkdir -p $(1).new $(1)
	cp -r rtl tb model tests design.json $(1).new/
	for patch in $(2); do patch -s -d $(1).new -p1 <$$patch || exit 1; done
	cd $(1).new && python3 model/nw_model.py && python3 model/gen_cases.py >/dev/null
	python3 scripts/eco_design.py $(1).new/design.json $(1) >$(1).design.json
	mv $(1).design.json $(1).new/design.json
	rsync -rc --delete $(1).new/ $(1)/
	rm -rf $(1).new
endef

eco-copy:
	$(call patched_copy,$(ECO_COPY),$(ECO_PATCH))

eco-synth: eco-copy
	$(MAKE) synth FLOW_VARIANT=sat RTL_DIR=$(ECO_COPY)/rtl

# The graft's inputs keep their dates while their content stays, so that a new checkout does not
# rebuild the stage.
keep_if_same = if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# Both netlists flattened with the database's level separator, and the term netlist
$(ECO_DIR)/%_flat.json: $(RESULTS_ROOT)/%/1_2_yosys.v
	yosys -q -p "$(foreach lib,$(STDCELL_LIB) $(SRAM_LIBS),read_liberty -lib $(lib);) read_verilog $<; \
		hierarchy -top narwhal_hst; setattr -mod -unset keep_hierarchy; flatten -separator /; write_json $@.new"
	$(call keep_if_same,$@)

$(ECO_DIR)/terms.json: eco/saturation_terms.sv
	yosys -q -p "read_liberty -lib $(STDCELL_LIB); read_verilog -sv $<; synth -top saturation_terms -flatten; \
		abc -liberty $(STDCELL_LIB); opt_clean -purge; write_json $@.new"
	$(call keep_if_same,$@)

# The added registers' next state, mapped flat for area (ABC's area mapper after choice computation)
$(ECO_DIR)/next.json: eco/saturation_next.sv
	yosys -q -p "read_liberty -lib $(STDCELL_LIB); read_verilog -sv $<; synth -top saturation_next -flatten; \
		abc -liberty $(STDCELL_LIB) -script +strash;dch,-f;amap;topo; opt_clean -purge; write_json $@.new"
	$(call keep_if_same,$@)

$(ECO_DIR)/next_map.csv: scripts/eco_next_map.py
	mkdir -p $(@D)
	python3 $< >$@.new
	$(call keep_if_same,$@)

$(ECO_DIR)/graft.tcl: $(ECO_DIR)/sat_flat.json $(ECO_DIR)/base_flat.json $(ECO_DIR)/terms.json \
		eco/saturation_terms.csv $(ECO_DIR)/next.json $(ECO_DIR)/next_map.csv scripts/eco_graft.py
	python3 scripts/eco_graft.py --new $(ECO_DIR)/sat_flat.json --old $(ECO_DIR)/base_flat.json \
		--terms $(ECO_DIR)/terms.json --terms-map eco/saturation_terms.csv --terms-name eco_sat_term \
		--terms $(ECO_DIR)/next.json --terms-map $(ECO_DIR)/next_map.csv --terms-name eco_sat_next \
		--tcl $@.new --report $(ECO_DIR)/graft.txt
	$(call keep_if_same,$@)

SAT_INPUTS = flow/eco_saturation.tcl flow/eco_scan.tcl flow/eco_antennas.tcl flow/eco_sram_diodes.tcl flow/parasitics.tcl \
	scripts/spef_drop_nets.py \
	flow/fastroute.tcl constraints/func.sdc constraints/crossings.sdc
$(SAT_RESULTS)/sat_inputs.sha256: FORCE
	mkdir -p $(@D)
	sha256sum $(SAT_INPUTS) >$@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Sign-off's parasitics of release 1.2's layout time the start nets while the graft is repaired.
PRE_SAT = build/signoff/pre_sat/parasitics
$(PRE_SAT)/slow_1p08V_125C.spef $(PRE_SAT)/fast_1p32V_m40C.spef &: $(SAT_START)/6_final.odb
	signoff run signoff/narwhal_hst.toml -D variant=eco --only parasitics -j $(NUM_CORES) --out build/signoff/pre_sat

sat: eco-synth $(SAT_RESULTS)/6_final.gds
$(SAT_RESULTS)/6_final.gds $(SAT_RESULTS)/5_route.odb $(SAT_RESULTS)/6_final.odb &: $(SAT_START)/6_final.odb \
		$(PRE_SAT)/slow_1p08V_125C.spef $(ECO_DIR)/graft.tcl $(SAT_RESULTS)/sat_inputs.sha256
	cp $(SAT_START)/6_final.odb $(SAT_RESULTS)/5_3_base.odb
	cp $(SAT_START)/6_final.sdc $(SAT_RESULTS)/5_3_base.sdc
	$(ORFS_VARIANT)sat run RUN_SCRIPT=$(CURDIR)/flow/eco_saturation.tcl RUN_LOG_NAME_STEM=5_eco \
		ECO_SPEF="$(call ECO_SPEF,sat)" ECO_GRAFT_TCL=$(abspath $(ECO_DIR)/graft.tcl)
	$(ORFS_VARIANT)sat run RUN_SCRIPT=$(CURDIR)/flow/eco_antennas.tcl RUN_LOG_NAME_STEM=5_eco_antennas
	$(ORFS_VARIANT)sat run RUN_SCRIPT=$(CURDIR)/flow/eco_sram_diodes.tcl RUN_LOG_NAME_STEM=5_eco_sram_diodes
	$(ORFS_VARIANT)sat do-finish do-gds

# RELEASE 1.4: READ-BACK ACROSS A CFG RESET
# eco/readback_reset.patch changes release 1.3's copy again, and flow/eco_readback.tcl puts its three
# gates onto release 1.3's final database as the variant readback. The synthesis of this copy is what
# sign-off's equivalence check compares the final netlist with.
RB_COPY = $(ECO_DIR)/copy_readback
RB_PATCH = eco/readback_reset.patch
RB_RESULTS = $(RESULTS_ROOT)/readback
.PHONY: readback-copy readback-synth readback

readback-copy:
	$(call patched_copy,$(RB_COPY),$(ECO_PATCH) $(RB_PATCH))

readback-synth: readback-copy
	$(MAKE) synth FLOW_VARIANT=readback RTL_DIR=$(RB_COPY)/rtl

RB_INPUTS = flow/eco_readback.tcl flow/eco_antennas.tcl flow/parasitics.tcl scripts/spef_drop_nets.py flow/fastroute.tcl \
	constraints/func.sdc constraints/crossings.sdc
$(RB_RESULTS)/readback_inputs.sha256: FORCE
	mkdir -p $(@D)
	sha256sum $(RB_INPUTS) >$@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Sign-off's parasitics of release 1.3's layout time the start nets while the gates are placed.
PRE_RB = build/signoff/pre_readback/parasitics
$(PRE_RB)/slow_1p08V_125C.spef $(PRE_RB)/fast_1p32V_m40C.spef &: $(SAT_RESULTS)/6_final.odb
	signoff run signoff/narwhal_hst_sat.toml --only parasitics -j $(NUM_CORES) --out build/signoff/pre_readback

readback: sat readback-synth $(RB_RESULTS)/6_final.gds
$(RB_RESULTS)/6_final.gds $(RB_RESULTS)/5_route.odb $(RB_RESULTS)/6_final.odb &: $(SAT_RESULTS)/6_final.odb \
		$(PRE_RB)/slow_1p08V_125C.spef $(RB_RESULTS)/readback_inputs.sha256
	cp $(SAT_RESULTS)/6_final.odb $(RB_RESULTS)/5_3_base.odb
	cp $(SAT_RESULTS)/6_final.sdc $(RB_RESULTS)/5_3_base.sdc
	$(ORFS_VARIANT)readback run RUN_SCRIPT=$(CURDIR)/flow/eco_readback.tcl RUN_LOG_NAME_STEM=5_eco \
		ECO_SPEF="$(call ECO_SPEF,readback)"
	$(ORFS_VARIANT)readback run RUN_SCRIPT=$(CURDIR)/flow/eco_antennas.tcl RUN_LOG_NAME_STEM=5_eco_antennas
	$(ORFS_VARIANT)readback do-finish do-gds

# WIRE ESTIMATES
# flow/parasitics.tcl is generated: the flow's wire values fitted to sign-off's extraction of a routed
# layout (FIT_VARIANT, with sign-off's parasitics and layout export of it in FIT_SIGNOFF).
FIT_VARIANT ?= base
FIT_SIGNOFF ?= build/signoff/pre_eco
FIT_SOURCE ?= run r08 before its ECO
FIT_TCL ?= flow/parasitics.tcl
FIT_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/narwhal_hst/$(FIT_VARIANT)
.PHONY: wire-rc-fit
wire-rc-fit:
	mkdir -p build/wire_rc_fit
	FIT_ODB=$(FIT_RESULTS)/6_final.odb FIT_SDC=$(FIT_RESULTS)/6_final.sdc FIT_SPEF=build/wire_rc_fit/placement.spef \
		openroad -exit -no_init -no_splash scripts/wire_rc_estimate.tcl >build/wire_rc_fit/estimate.log 2>&1 \
		|| (tail build/wire_rc_fit/estimate.log; exit 1)
	python3 scripts/wire_rc_fit.py $(FIT_SIGNOFF)/layout/final.def $(FIT_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
		--placement-spef build/wire_rc_fit/placement.spef --tcl $(FIT_TCL) \
		--source "$(FIT_SOURCE): the routed DEF and typical SPEF that sign-off exported and extracted, and estimate_parasitics -placement of the same database with the platform's values"

# HAND-OFF VIEWS
# Views come from the variant that sign-off judges. Each timing view is written in a session of its
# own with its corner's parasitics, since with several corners loaded the fast view would take the
# slow clock-to-output delays.
VIEWS ?= build/views
VIEWS_VARIANT ?= readback
VIEWS_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/narwhal_hst/$(VIEWS_VARIANT)
VIEWS_ODB = $(VIEWS_RESULTS)/6_final.odb
VIEWS_CORNERS = slow typ fast
VIEWS_OPENROAD = openroad -exit -no_init -no_splash -threads $(NUM_CORES)
# Parasitics are extracted once with the platform's rules, as sign-off extracts them, and each corner's
# SPEF scales the capacitance in its header as sign-off's do: 12% up at the slow corner, 12% down at the
# fast one. The kit's magic-derived min, nom and max rules are not used: their slow extraction gave
# 2,669 pF in all against the flow's 843 pF.
VIEWS_RCX = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
C_UNIT_slow = 1.12
C_UNIT_typ = 1
C_UNIT_fast = 0.88
# Rule prerequisites are expanded where the rule is read, so the lists come first.
VIEWS_LAYOUT_NAME ?= run r31, release 1.5 candidate
VIEWS_HANDOFF = $(foreach mode,func shift,$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner).sdc))
VIEWS_FILES = $(addprefix $(VIEWS)/,narwhal_hst.gds narwhal_hst.lef narwhal_hst.v narwhal_hst_physical.v \
	$(foreach corner,$(VIEWS_CORNERS),narwhal_hst_$(corner).spef narwhal_hst_$(corner).lib) \
	crossings.sdc $(VIEWS_HANDOFF) skew_schedule.csv scan_chains.csv scan_order.csv)

.PHONY: views views-build views-refresh views-check
views: $(VIEWS_VARIANT)
	$(MAKE) views-build

views-build: $(VIEWS_FILES)

$(VIEWS)/work:
	mkdir -p $@

$(VIEWS)/narwhal_hst.gds: $(VIEWS_RESULTS)/6_final.gds | $(VIEWS)/work
	cp $< $@

$(VIEWS)/narwhal_hst.v: $(VIEWS_RESULTS)/6_final.v | $(VIEWS)/work
	cp $< $@

$(VIEWS)/work/abstract.lef $(VIEWS)/narwhal_hst_physical.v &: $(VIEWS_ODB) | $(VIEWS)/work
	VIEWS_ODB=$< VIEWS_RAW_LEF=$(VIEWS)/work/abstract.lef VIEWS_PHYSICAL_NETLIST=$(VIEWS)/narwhal_hst_physical.v \
		$(VIEWS_OPENROAD) scripts/views_layout.tcl >$(VIEWS)/work/layout.log 2>&1 || (tail $(VIEWS)/work/layout.log; exit 1)

$(VIEWS)/narwhal_hst.lef: $(VIEWS)/work/abstract.lef $(VIEWS)/narwhal_hst.v
	python3 scripts/views_lef.py $< $@
	python3 scripts/check_lef.py $@ --netlist $(VIEWS)/narwhal_hst.v || (rm $@; exit 1)

$(VIEWS)/work/extracted.spef: $(VIEWS_ODB) | $(VIEWS)/work
	VIEWS_ODB=$< VIEWS_RCX=$(VIEWS_RCX) VIEWS_SPEF=$@ \
		$(VIEWS_OPENROAD) scripts/views_spef.tcl >$(VIEWS)/work/spef.log 2>&1 || (tail $(VIEWS)/work/spef.log; exit 1)

$(VIEWS)/narwhal_hst_%.spef: $(VIEWS)/work/extracted.spef
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(C_UNIT_$*) PF/' $< >$@
	grep -q '^\*C_UNIT $(C_UNIT_$*) PF$$' $@ || (rm $@; echo "$< has no *C_UNIT 1 PF line to scale"; exit 1)

$(VIEWS)/narwhal_hst_%.lib: $(VIEWS)/narwhal_hst_%.spef constraints/func.sdc constraints/crossings.sdc
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$* VIEWS_SPEF=$< VIEWS_SDC=constraints/func.sdc VIEWS_LIB=$@ \
		$(VIEWS_OPENROAD) scripts/views_timing.tcl >$(VIEWS)/work/timing_$*.log 2>&1 || (tail $(VIEWS)/work/timing_$*.log; exit 1)

$(VIEWS)/%.sdc: constraints/%.sdc | $(VIEWS)/work
	cp $< $@

# Hand-off constraints, one file per mode and corner, name the register clock pin that at_mean_arrival
# chose on this layout at that corner, and read only crossings.sdc beside them.
HANDOFF_SDC = VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$* VIEWS_SPEF=$(VIEWS)/narwhal_hst_$*.spef VIEWS_SDC=$(word 2,$^) \
	VIEWS_LAYOUT_NAME="$(VIEWS_LAYOUT_NAME)" VIEWS_HANDOFF_SDC=$@ $(VIEWS_OPENROAD) scripts/views_handoff_sdc.tcl \
	>$(VIEWS)/work/handoff_$(@F:.sdc=).log 2>&1 || (tail $(VIEWS)/work/handoff_$(@F:.sdc=).log; exit 1)

$(VIEWS)/func_%.sdc: $(VIEWS)/narwhal_hst_%.spef constraints/func.sdc $(VIEWS)/crossings.sdc $(VIEWS_ODB) \
		scripts/views_handoff_sdc.tcl scripts/views_corner.tcl
	$(HANDOFF_SDC)

$(VIEWS)/shift_%.sdc: $(VIEWS)/narwhal_hst_%.spef constraints/shift.sdc $(VIEWS)/crossings.sdc $(VIEWS_ODB) \
		scripts/views_handoff_sdc.tcl scripts/views_corner.tcl
	$(HANDOFF_SDC)

# The clock check fails on any miss, but still writes the offsets it measured.
$(VIEWS)/skew_schedule.csv: $(VIEWS)/narwhal_hst_slow.spef flow/skew_schedule.csv scripts/clock_check.tcl
	rm -f $@
	CLOCK_ODB=$(VIEWS_ODB) CLOCK_SPEF=$< ACHIEVED_CSV=$@ \
		$(VIEWS_OPENROAD) scripts/clock_check.tcl >$(VIEWS)/work/clock_check.log 2>&1 || true
	grep -E "^(FAIL|CLOCK CHECK)" $(VIEWS)/work/clock_check.log || true
	test -s $@ || (echo "scripts/clock_check.tcl wrote no offsets, see $(VIEWS)/work/clock_check.log"; exit 1)
	test $$(grep -vc '^#' $@) -eq $$(grep -vc '^#' flow/skew_schedule.csv) || \
		(echo "$@ misses scheduled pins that the layout does not have"; exit 1)

$(VIEWS)/scan_chains.csv $(VIEWS)/scan_order.csv &: $(VIEWS)/narwhal_hst.v
	python3 scripts/views_scan.py --netlist $< --summary $(VIEWS)/scan_chains.csv --order $(VIEWS)/scan_order.csv

# The LEF and the three timing views are committed under views/, and sign-off compares them with the
# ones just built. The skew schedule with each pin's achieved offset is committed beside them.
views-refresh:
	cp $(VIEWS)/narwhal_hst.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/narwhal_hst_$(corner).lib) \
		$(VIEWS)/skew_schedule.csv views/

# Each check passes on the built view and fails on each bad input, at the item that the input breaks.
LIBERTY_CHECK_NETLIST ?= $(SIGNOFF_OUT)/layout/final.v
LIBERTY_CHECK_SPEF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
CHECK_LIBERTY = python3 scripts/check_liberty.py --corner slow --netlist $(LIBERTY_CHECK_NETLIST) \
	--spef $(LIBERTY_CHECK_SPEF) --threads $(NUM_CORES)
views-check:
	python3 scripts/check_lef.py $(VIEWS)/narwhal_hst.lef --netlist $(VIEWS)/narwhal_hst.v
	! python3 scripts/check_lef.py tests/cases/lef_pin_wrong_edge.lef >$(VIEWS)/work/lef_wrong_edge.log
	grep -q "^FAIL  pins .*dsp_valid touches west, planned east" $(VIEWS)/work/lef_wrong_edge.log
	! python3 scripts/check_lef.py $(VIEWS)/work/abstract.lef >$(VIEWS)/work/lef_raw.log
	grep -q "^FAIL  obstruction  obstructions on other layers: TopMetal1" $(VIEWS)/work/lef_raw.log
	$(CHECK_LIBERTY) --lib $(VIEWS)/narwhal_hst_slow.lib
	! $(CHECK_LIBERTY) --lib tests/cases/liberty_slow_with_fast_arcs.lib >$(VIEWS)/work/liberty_fast_arcs.log
	grep -q "^FAIL  clock_to_output" $(VIEWS)/work/liberty_fast_arcs.log

# The hand-off constraints pass at the slow corner in plain sta and fail on each bad input, at the item
# that the input breaks.
HANDOFF_CHECK = HANDOFF_ODB=$(VIEWS_ODB) scripts/check_handoff_sdc.sh
HANDOFF_BAD = $(VIEWS)/work/handoff_bad
.PHONY: views-sdc-check
views-sdc-check:
	$(HANDOFF_CHECK) $(VIEWS)/func_slow.sdc constraints/func.sdc $(VIEWS) $(VIEWS)/work/handoff_check
	$(HANDOFF_CHECK) $(VIEWS)/shift_slow.sdc constraints/shift.sdc $(VIEWS) $(VIEWS)/work/handoff_check
	python3 tests/cases/handoff_sdc_bad.py $(VIEWS)/func_slow.sdc $(VIEWS)/func_fast.sdc constraints/crossings.sdc $(HANDOFF_BAD)
	! $(HANDOFF_CHECK) $(HANDOFF_BAD)/handoff_func_sources_helper.sdc constraints/func.sdc $(VIEWS) \
		$(VIEWS)/work/handoff_check >$(VIEWS)/work/handoff_sources_helper.log
	grep -q "^FAIL  source  /opt/signoff/sdc.tcl is outside" $(VIEWS)/work/handoff_sources_helper.log
	! $(HANDOFF_CHECK) $(HANDOFF_BAD)/handoff_func_wrong_pin.sdc constraints/func.sdc $(VIEWS) \
		$(VIEWS)/work/handoff_check >$(VIEWS)/work/handoff_wrong_pin.log
	grep -q "^FAIL  budget  .* clk_core " $(VIEWS)/work/handoff_wrong_pin.log

# SIGN-OFF
# Rebuilds release 1.2 to GDS, release 1.3's ECO on it and release 1.4's ECO on that, runs the sign-off
# command on the configurations of releases 1.4 and 1.3 side by side, and the project's own checks on
# release 1.4's layout.
SIGNOFF_OUT ?= build/signoff/narwhal_hst-readback
SIGNOFF_OUT_1_3 ?= build/signoff/narwhal_hst-sat
# Sign-off only reads the layout, so its thread count can differ from the flow's.
SIGNOFF_JOBS ?= $(NUM_CORES)
.PHONY: signoff own-checks
# Release 1.3's ECO stitches 38 flops into release 1.2's chains of 1,035 and 1,036 without restitching
# them, and only its two clk_cfg flops can join chain 0, so the chains may differ by four flops.
SCAN_SPREAD ?= 4
# The own checks run whatever the verdicts, and the target then fails if either sign-off failed.
# Sign-off has lines of its own, since make -n runs every line that calls make.
signoff: views
	(signoff run signoff/narwhal_hst_sat.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT_1_3) -v >build/signoff_1_3.log 2>&1; \
		echo $$? >build/signoff_1_3.status) & \
	(signoff run signoff/narwhal_hst_readback.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) -v >build/signoff.log 2>&1; \
		echo $$? >build/signoff.status) & \
	wait; tail -n 5 build/signoff_1_3.log; tail -n 60 build/signoff.log
	$(MAKE) own-checks
	exit $$(( $$(cat build/signoff_1_3.status) | $$(cat build/signoff.status) ))

own-checks:
	scripts/xcheck.sh --self-test
	RTL_DIR=$(RB_COPY)/rtl scripts/xcheck.sh
	$(MAKE) check-gds-extent
	SCAN_SPREAD=$(SCAN_SPREAD) scripts/scan_shift.sh $(SIGNOFF_OUT)/layout/final.v
	CLOCK_ODB=$(VIEWS_RESULTS)/6_final.odb CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
		openroad -exit -no_init -no_splash -threads 4 scripts/clock_check.tcl
	$(MAKE) views-check
	$(MAKE) views-sdc-check
	$(MAKE) check-antennas-strict-bad
	$(MAKE) check-antennas-strict

# Every shape of the GDS lies inside the frozen outline; the check must fail on its bad input.
DIE_SIZE = 2328.48 1663.20
PYTHON_EXE ?= python3
.PHONY: check-gds-extent
check-gds-extent:
	$(PYTHON_EXE) scripts/check_gds_extent.py $(VIEWS_RESULTS)/6_final.gds $(DIE_SIZE)
	$(PYTHON_EXE) tests/cases/gds_shape_outside.py
	! $(PYTHON_EXE) scripts/check_gds_extent.py tests/cases/gds_shape_outside.gds 10 10 >$(VIEWS)/work/gds_outside.log
	grep -q "^FAIL  extent  layer 31/0" $(VIEWS)/work/gds_outside.log

# STRICT ANTENNA CHECK
# check_antennas sees no metal or gate inside the SRAMs, and the kit's antenna deck takes a driver
# that only a higher metal joins as protection of the whole net. A run-time copy of the deck counts a
# driver or diode only from the metal that joins it, on both layouts that sign-off judges, and must
# flag the unprotected gate of its bad input and pass the protected one.
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_WORK = build/antenna
ANTENNA_LAYOUTS = sat readback
.PHONY: check-antennas-strict check-antennas-strict-bad
$(ANTENNA_WORK)/strict.drc: FORCE
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc >$@.new
	test "$$(grep -c '"d" => diode' $@.new)" = 1
	grep -q "put('has_diode', 0)" $@.new
	grep -q "area(d) > 0.16 ? 0 : area(" $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

check-antennas-strict:
	$(MAKE) -j 2 $(foreach layout,$(ANTENNA_LAYOUTS),antenna-strict-$(layout))

antenna-strict-%: $(ANTENNA_WORK)/strict.drc
	klayout -b -r $< -rd input=$(RESULTS_ROOT)/$*/6_final.gds -rd topcell=narwhal_hst -rd threads=2 \
		-rd report=$(CURDIR)/$(ANTENNA_WORK)/$*.lyrdb >$(ANTENNA_WORK)/$*.log 2>&1
	python3 scripts/check_antennas_strict.py $(ANTENNA_WORK)/$*.lyrdb $(ANTENNA_WORK)/$*.log $* | tee $(ANTENNA_WORK)/$*.txt
	grep -q "^STRICT ANTENNA CHECK PASSED" $(ANTENNA_WORK)/$*.txt

check-antennas-strict-bad: $(ANTENNA_WORK)/strict.drc
	$(PYTHON_EXE) tests/cases/antenna_driver_above.py
	klayout -b -r $< -rd input=tests/cases/antenna_driver_above.gds -rd topcell=antenna_driver_above -rd threads=1 \
		-rd report=$(CURDIR)/$(ANTENNA_WORK)/bad.lyrdb >$(ANTENNA_WORK)/bad.log 2>&1
	! python3 scripts/check_antennas_strict.py $(ANTENNA_WORK)/bad.lyrdb $(ANTENNA_WORK)/bad.log driver_above \
		>$(ANTENNA_WORK)/bad.txt
	grep -q "^FAIL  driver_above Ant.b_Metal3 " $(ANTENNA_WORK)/bad.txt
	test "$$(grep -c '^FAIL ' $(ANTENNA_WORK)/bad.txt)" = 1
