# RELEASE 2.0: TWO LANES
# The derivative is dvf_top's RTL at two lanes under the top module dvf_top_two_lanes, laid out anew on its
# own outline. Its RTL, model, bench and case changes are one patch, applied to a copy of release 1.1's
# patched sources, so that no build of releases 1.0 to 1.2 reads them. The bench's cases are written
# again at two lanes by the copy's own generator. The layout runs in a build folder of its own through
# the same stages, with the derivative's settings and repair options as inputs of that build alone.
TWO_TOP := dvf_top_two_lanes
TWO_BUILD ?= $(BUILD)_two_lanes
TWO_SRC := $(TWO_BUILD)/src
TWO_RTL = $(TWO_SRC)/rtl/dvf_pkg.sv $(filter-out %/dvf_pkg.sv,$(sort $(wildcard $(TWO_SRC)/rtl/*.sv)))
TWO_MAKE = $(MAKE) --no-print-directory TOP=$(TWO_TOP) BUILD=$(TWO_BUILD) RTL='$(TWO_RTL)' TB=$(TWO_SRC)/tb \
	XCHECK_BENCH_TESTS='core_reset cfg_reset axi vtx_limit_reset' BUILD_SETTINGS=flow/two_lanes.tcl

.PHONY: two-lanes-src two-lanes-synth two-lanes-place two-lanes two-lanes-ci-flow two-lanes-early two-lanes-checks \
	two-lanes-merge-synth two-lanes-merge-synth-case two-lanes-vt-by-unit two-lanes-picture

$(TWO_BUILD)/src.inputs: FORCE
	@mkdir -p $(TWO_BUILD)
	@sha256sum eco/vtx_limit.patch eco/two_lanes.patch eco/relocate.py $(ECO_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TWO_SRC)/design.json: $(TWO_BUILD)/src.inputs
	rm -rf $(TWO_SRC)
	mkdir -p $(TWO_SRC)
	cp -r rtl tb model tests design.json $(TWO_SRC)/
	patch -p1 -s -d $(TWO_SRC) < eco/vtx_limit.patch
	patch -p1 -s -d $(TWO_SRC) < eco/two_lanes.patch
	python3 $(TWO_SRC)/tests/gen_cases.py > $(TWO_BUILD)/gen_cases.log
	python3 eco/relocate.py $(TWO_SRC)

two-lanes-src: $(TWO_SRC)/design.json

two-lanes-synth: two-lanes-src
	$(TWO_MAKE) synth

two-lanes-place: two-lanes-src
	$(TWO_MAKE) place

# The whole layout to the GDS after the leakage pass.
two-lanes: two-lanes-src
	$(TWO_MAKE) leakage

# CHECKS
# The flow through placement with the constraint and floorplan checks and the equivalence proof, then the
# early sign-off check on the placed design, as for release 1.0.
two-lanes-ci-flow: two-lanes-src
	$(TWO_MAKE) ci-flow

two-lanes-early: two-lanes-src
	$(TWO_MAKE) place
	$(PIN) signoff run signoff/$(TWO_TOP).toml --early $(TWO_BUILD)/place_repair.def -j $(THREADS) \
		--out $(SIGNOFF_OUT)/ci-early-two-lanes

# The project's own checks on the routed netlist and database after the leakage pass.
two-lanes-checks: two-lanes-recovery
	$(TWO_REC_MAKE) -k $(OWN_CHECKS) CHECK_NETLIST=$(TWO_REC_BUILD)/leakage/$(TWO_TOP).v VT_DESIGN=$(TWO_REC_BUILD)/leakage.odb \
		VT_STAGE=leakage

# SYNTHESIS AND REPAIR OPTIONS
# Synthesis of the derivative maps to LVT cells alone, and repair at placement works in LVT first, so that
# SLVT goes only where the layout needs it. With SLVT open to it, synthesis put 19% of the cells in SLVT and
# repair at placement took the block to 28% (runs/two_lanes_trial.rst). The clock-tree, global-route and
# ECO stages repair hold only at endpoints under the margin. The options stand in files of their own, so
# that a change to them redoes the stages that read them.
TWO_LANES_SYNTH_DONT_USE := *_ASAP7_75t_SL
ifeq ($(TOP),$(TWO_TOP))
$(BUILD)/synth_options.inputs: FORCE | $(BUILD)
	@echo 'SYNTH_DONT_USE=$(TWO_LANES_SYNTH_DONT_USE)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth/$(TOP).v: private export SYNTH_DONT_USE = $(TWO_LANES_SYNTH_DONT_USE)
$(BUILD)/synth/$(TOP).v: $(BUILD)/synth_options.inputs

# Release 2.1's recovery build (SPARE_ECO = 1) adds its own hold margin to the eco stage.
TWO_REPAIR_OPTIONS = $(TWO_LANES_REPAIR_OPTIONS)$(if $(SPARE_ECO), $(SPARE_ECO_HOLD_OPTIONS))
$(BUILD)/repair_options.inputs: FORCE | $(BUILD)
	@echo '$(TWO_REPAIR_OPTIONS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/cts.odb $(BUILD)/global_route.odb $(BUILD)/eco.odb: private export REPAIR_OPTIONS = $(TWO_REPAIR_OPTIONS)
$(BUILD)/cts.odb $(BUILD)/global_route.odb $(BUILD)/eco.odb: $(BUILD)/repair_options.inputs

# The leakage pass moves SLVT cells with slack to LVT before its RVT swaps, as the recovery of release 1.2
# did. The derivative leaves placement with a fifth of its cells in SLVT, which leak most.
$(BUILD)/leakage_options.inputs: FORCE | $(BUILD)
	@echo 'LEAKAGE_SLVT_TO_LVT=1' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/leakage.odb: private export LEAKAGE_SLVT_TO_LVT = 1
$(BUILD)/leakage.odb: $(BUILD)/leakage_options.inputs
endif

# HOLD BUFFERS, SWAPS AND DOWNSIZING
# As for release 1.2, the derivative's recovery pass runs on its database after the leakage pass, in a
# build folder of its own, and the eco, finish and leakage stages follow there. The pass swaps the cells
# on the port paths too, because no earlier view of the derivative's ports has to be kept. Its final
# database is the derivative's release.
TWO_REC_BUILD ?= $(TWO_BUILD)_recovery
TWO_REC_MAKE = $(MAKE) --no-print-directory TOP=$(TWO_TOP) BUILD=$(TWO_REC_BUILD) BASE_BUILD=$(TWO_BUILD) ECO_FROM=recovery \
	RTL='$(TWO_RTL)' TB=$(TWO_SRC)/tb XCHECK_BENCH_TESTS='core_reset cfg_reset axi vtx_limit_reset' \
	BUILD_SETTINGS=flow/two_lanes.tcl SYNTH_STAGES=$(TWO_BUILD)/synth/stages
.PHONY: two-lanes-recovery two-lanes-hold-census two-lanes-handoff
two-lanes-recovery: two-lanes
	$(TWO_REC_MAKE) leakage recovery-equivalence

# The bad input that the electrical guard must see: the scan-enable port's buffers weakened to BUFx2 in
# RVT on the final database, as repair and the leakage pass left two of them in the first full pass.
.PHONY: two-lanes-electrical-case
two-lanes-electrical-case: two-lanes-recovery
	BUILD=$(TWO_REC_BUILD) LIBERTY='$(ALL_VT_LIBERTY)' $(LAYOUT) tests/cases/weak_scan_enable.tcl \
		> $(TWO_REC_BUILD)/electrical_case.log 2>&1 || { tail -3 $(TWO_REC_BUILD)/electrical_case.log; exit 1; }
	grep '^electrical case:' $(TWO_REC_BUILD)/electrical_case.log

# The same weakened tree as a move under the guard, which must give back the swaps that break a limit
# and leave no violation that was not there before. With the guard off, the case must fail.
.PHONY: two-lanes-guard-case
two-lanes-guard-case: two-lanes-recovery
	BUILD=$(TWO_REC_BUILD) LIBERTY='$(ALL_VT_LIBERTY)' $(LAYOUT) tests/cases/guard_take_back.tcl \
		> $(TWO_REC_BUILD)/guard_case.log 2>&1 || { tail -3 $(TWO_REC_BUILD)/guard_case.log; exit 1; }
	grep -E '^(electrical|guard case):' $(TWO_REC_BUILD)/guard_case.log
	! GUARD=0 BUILD=$(TWO_REC_BUILD) LIBERTY='$(ALL_VT_LIBERTY)' $(LAYOUT) tests/cases/guard_take_back.tcl \
		> $(TWO_REC_BUILD)/guard_case_off.log 2>&1
	grep 'guard case: the guard gave back 0 buffers and left [1-9]' $(TWO_REC_BUILD)/guard_case_off.log

# The final DEF and netlist of release 2.0, rebuilt from this checkout, against its release build
# (runs/release_2_0.sha256).
.PHONY: two-lanes-unchanged
two-lanes-unchanged: two-lanes-recovery
	sha256sum -c runs/release_2_0.sha256

# The same for release 2.1, against its rebuild from a fresh checkout of its release commit, which is the
# start of release 2.2 (runs/release_2_1.sha256).
.PHONY: two-lanes-spares-unchanged
two-lanes-spares-unchanged: two-lanes-spares-recovery
	sha256sum -c runs/release_2_1.sha256

# The census of the hold buffers in the derivative's database before the pass.
two-lanes-hold-census: two-lanes
	$(TWO_MAKE) hold-census CENSUS_BUILD=$(TWO_BUILD)

two-lanes-handoff: two-lanes-recovery
	$(TWO_REC_MAKE) handoff-views

ifeq ($(TOP)$(ECO_FROM),$(TWO_TOP)recovery)
$(BUILD)/eco.odb: private LIBERTY = $(ALL_VT_LIBERTY)
endif

# MERGE UNIT ALONE
# The merge unit at two lanes, synthesized with LVT cells only against the block's uncertainty and derate,
# must meet 924 ps before the derivative's RTL freeze. Synthesis trades all spare time for area at the
# clock that it is given, which left -18.9 ps at 924 ps, so the unit is built and checked at 900 ps and
# keeps 24 ps in hand at the block's clock. The bad input is a period of 700 ps.
MERGE_UNIT_PERIOD ?= 900
MERGE_INPUT_DELAY ?= 150
MERGE_SYNTH_DIR ?= $(TWO_BUILD)/merge_synth
MERGE_UNIT_SOURCES = $(addprefix $(TWO_SRC)/rtl/,dvf_pkg.sv dvf_merge_compare.sv dvf_merge_table.sv dvf_merge_emit.sv \
	dvf_merge_sort.sv)
two-lanes-merge-synth: private export UNIT_PERIOD = $(MERGE_UNIT_PERIOD)
two-lanes-merge-synth: private export UNIT_INPUT_DELAY = $(MERGE_INPUT_DELAY)
two-lanes-merge-synth: two-lanes-src
	$(call unit_synthesis,$(MERGE_SYNTH_DIR),dvf_merge_sort,NUM_LANES=2,constraints/units/merge_sort.sdc,$(MERGE_UNIT_SOURCES))

two-lanes-merge-synth-case: two-lanes-src
	! $(MAKE) --no-print-directory two-lanes-merge-synth MERGE_UNIT_PERIOD=700 MERGE_SYNTH_DIR=$(TWO_BUILD)/merge_synth_case \
		> $(TWO_BUILD)/merge_synth_case.log 2>&1
	grep 'negative or missing worst slack' $(TWO_BUILD)/merge_synth_case.log

# The arrival at the merge unit's inputs in the derivative's final database at SS, less the clock tree's
# latency at the unit, which stands in for the unit's estimated input delay (MERGE_INPUT_DELAY).
.PHONY: two-lanes-merge-inputs
two-lanes-merge-inputs: two-lanes-recovery
	$(TWO_REC_MAKE) $(TWO_REC_BUILD)/leakage.odb
	BUILD=$(TWO_REC_BUILD) LIBERTY='$(ALL_VT_LIBERTY)' $(LAYOUT) flow/merge_inputs.tcl > $(TWO_REC_BUILD)/merge_inputs.log 2>&1 \
		|| { tail -5 $(TWO_REC_BUILD)/merge_inputs.log; exit 1; }
	grep '^merge inputs:' $(TWO_REC_BUILD)/merge_inputs.log

# SLVT BY UNIT
# Cells and SLVT cells of the synthesis and of the placed design, by unit, for the record.
two-lanes-vt-by-unit: two-lanes-place
	python3 flow/vt_by_unit.py $(TWO_BUILD)/synth/$(TWO_TOP).v
	$(TWO_MAKE) $(TWO_BUILD)/checks/place_repair.v
	python3 flow/vt_by_unit.py $(TWO_BUILD)/checks/place_repair.v

# The same on the final netlist after the recovery pass, with what holds each unit's other cells from RVT.
.PHONY: two-lanes-vt-final
two-lanes-vt-final: two-lanes-recovery
	python3 flow/vt_by_unit.py $(TWO_REC_BUILD)/leakage/$(TWO_TOP).v

# PICTURE
# The derivative's routed layout after the recovery pass, cut to 64 colours.
$(eval $(call inputs,picture_two_lanes,flow/picture.tcl $(TWO_REC_BUILD)/leakage/$(TWO_TOP).def,$(TWO_REC_BUILD)/leakage/$(TWO_TOP).def))
doc/layout_two_lanes.png: $(BUILD)/picture_two_lanes.inputs
	QT_QPA_PLATFORM=offscreen PICTURE=$(TWO_REC_BUILD)/layout.png DEF=$(TWO_REC_BUILD)/leakage/$(TWO_TOP).def $(PIN) \
		openroad -no_splash -exit flow/picture.tcl > $(TWO_REC_BUILD)/picture.log 2>&1
	convert $(TWO_REC_BUILD)/layout.png -colors 64 PNG8:$@

two-lanes-picture: doc/layout_two_lanes.png

# TRK_READY IN THE SLOW VIEW
# The session of the slow functional view of releases 1.2, 2.0 and 2.1, each reporting trk_ready's worst
# path with the clock expanded and core_clk's latency spread, to show where the view's clock-to-output
# figure moves between them. A report, not a check.
.PHONY: two-lanes-port-trace
two-lanes-port-trace: handoff
	for build in $(REC_BUILD):$(TOP) $(TWO_REC_BUILD):$(TWO_TOP) $(SPARE_REC_BUILD):$(TWO_TOP); do \
		log=$${build%:*}/handoff_work/port_trace.log; \
		BUILD=$${build%:*} TOP=$${build#*:} LIBERTY='$(ALL_VT_LIBERTY)' $(LAYOUT) flow/port_trace.tcl > $$log 2>&1 \
			|| { tail -5 $$log; exit 1; }; \
		grep -E '^(trk_ready:| +[0-9.]+ +[0-9.]+ latency$$)' $$log; \
	done

# RELEASE 2.1: SPARE CELLS
# Release 2.0's frozen RTL laid out again from its synthesis with spare clusters, in build folders of its
# own. The spare stage runs after global placement and before scan stitching; the rest is the
# derivative's flow.
SPARE_BUILD ?= $(TWO_BUILD)_spares
SPARE_REC_BUILD ?= $(SPARE_BUILD)_recovery
SPARE_MAKE = $(MAKE) --no-print-directory TOP=$(TWO_TOP) BUILD=$(SPARE_BUILD) RTL='$(TWO_RTL)' TB=$(TWO_SRC)/tb \
	XCHECK_BENCH_TESTS='core_reset cfg_reset axi vtx_limit_reset' BUILD_SETTINGS=flow/two_lanes_spares.tcl \
	BASE_SETTINGS=flow/two_lanes.tcl SPARE_CELLS=1 SYNTH_COPY=$(TWO_BUILD)
SPARE_REC_MAKE = $(MAKE) --no-print-directory TOP=$(TWO_TOP) BUILD=$(SPARE_REC_BUILD) BASE_BUILD=$(SPARE_BUILD) \
	ECO_FROM=recovery RTL='$(TWO_RTL)' TB=$(TWO_SRC)/tb XCHECK_BENCH_TESTS='core_reset cfg_reset axi vtx_limit_reset' \
	BUILD_SETTINGS=flow/two_lanes_spares.tcl BASE_SETTINGS=flow/two_lanes.tcl SYNTH_STAGES=$(SPARE_BUILD)/synth/stages \
	SPARE_ECO=1

.PHONY: two-lanes-spares-place two-lanes-spares two-lanes-spares-recovery
two-lanes-spares-place: two-lanes-synth
	$(SPARE_MAKE) place

two-lanes-spares: two-lanes-synth
	$(SPARE_MAKE) leakage

two-lanes-spares-recovery: two-lanes-spares
	$(SPARE_REC_MAKE) leakage recovery-equivalence

# The census of the hold buffers in release 2.1's database before its recovery pass.
.PHONY: two-lanes-spares-hold-census
two-lanes-spares-hold-census: two-lanes-spares
	$(SPARE_MAKE) hold-census CENSUS_BUILD=$(SPARE_BUILD)

# The flow through placement with its checks and the equivalence proof, and the early sign-off check on
# the placed design, as for release 2.0.
.PHONY: two-lanes-spares-ci-flow two-lanes-spares-early
two-lanes-spares-ci-flow: two-lanes-synth
	$(SPARE_MAKE) ci-flow

two-lanes-spares-early: two-lanes-synth
	$(SPARE_MAKE) place
	$(PIN) signoff run signoff/$(TWO_TOP)_spares.toml --early $(SPARE_BUILD)/place_repair.def -j $(THREADS) \
		--out $(SIGNOFF_OUT)/ci-early-two-lanes-spares

# SPARE CENSUS
# The final layout of release 2.1 against the spare stage's plan: masters and Vt, ties and loads, each
# flop's clock and chain, M1 on the spares' nets, and every register's distance to a whole cluster. The bad
# input is the same layout with a spare swapped to RVT, an inverter's tie removed, a wire on M1 added to a
# tie net and a cluster deleted.
SPARE_REACH := 20
SPARE_FINAL := $(SPARE_REC_BUILD)/leakage/$(TWO_TOP)
define spare_census
	python3 flow/spare_census.py --def $(1).def --netlist $(1).v --plan $(SPARE_BUILD)/spare_plan.txt \
		--chains $(SPARE_BUILD)/scan_chains.txt --lef $(LEF) --reach $(SPARE_REACH) --output $(2)
endef

.PHONY: two-lanes-spares-census two-lanes-spares-census-case
two-lanes-spares-census: two-lanes-spares-recovery
	mkdir -p $(SPARE_REC_BUILD)/reports
	$(call spare_census,$(SPARE_FINAL),$(SPARE_REC_BUILD)/reports/spare_census.txt)

two-lanes-spares-census-case: two-lanes-spares-recovery
	mkdir -p $(SPARE_REC_BUILD)/census_case
	python3 tests/cases/bad_spares.py --def $(SPARE_FINAL).def --netlist $(SPARE_FINAL).v \
		--out-def $(SPARE_REC_BUILD)/census_case/bad.def --out-netlist $(SPARE_REC_BUILD)/census_case/bad.v
	! $(call spare_census,$(SPARE_REC_BUILD)/census_case/bad,$(SPARE_REC_BUILD)/census_case/report.txt) \
		> $(SPARE_REC_BUILD)/census_case/census.log
	grep -E '^FAIL (master|netlist|tie|m1|cluster)' $(SPARE_REC_BUILD)/census_case/census.log
	for fault in 'FAIL master: spare_4_6_nand2_0' 'FAIL tie: spare_4_7_inv_0' 'FAIL m1: net spare_4_8_tielo' \
			'FAIL cluster: 0 0'; do \
		grep -q "^$$fault" $(SPARE_REC_BUILD)/census_case/census.log || { echo "census missed: $$fault"; exit 1; }; \
	done
	tail -1 $(SPARE_REC_BUILD)/census_case/census.log

# The project's own checks on release 2.1's routed netlist and database, with the census.
.PHONY: two-lanes-spares-checks two-lanes-spares-handoff
two-lanes-spares-checks: two-lanes-spares-recovery
	$(SPARE_REC_MAKE) -k $(OWN_CHECKS) CHECK_NETLIST=$(SPARE_FINAL).v VT_DESIGN=$(SPARE_REC_BUILD)/leakage.odb \
		VT_STAGE=leakage
	$(MAKE) --no-print-directory two-lanes-spares-census

two-lanes-spares-handoff: two-lanes-spares-recovery
	$(SPARE_REC_MAKE) handoff-views

# SPARE PICTURE
# The spare clusters of release 2.1 on its final placement, each in the colour of its flop's clock.
$(eval $(call inputs,picture_spares,flow/spare_picture.py $(SPARE_FINAL).def $(SPARE_BUILD)/spare_plan.txt,$(SPARE_FINAL).def))
doc/spares.png: $(BUILD)/picture_spares.inputs
	python3 flow/spare_picture.py --def $(SPARE_FINAL).def --plan $(SPARE_BUILD)/spare_plan.txt --lef $(LEF) \
		--output $(SPARE_REC_BUILD)/spares.mvg
	convert mvg:$(SPARE_REC_BUILD)/spares.mvg -colors 32 PNG8:$@

# The routed layout of release 2.1, for the README.
$(eval $(call inputs,picture_two_lanes_spares,flow/picture.tcl $(SPARE_FINAL).def,$(SPARE_FINAL).def))
doc/layout_two_lanes_spares.png: $(BUILD)/picture_two_lanes_spares.inputs
	QT_QPA_PLATFORM=offscreen PICTURE=$(SPARE_REC_BUILD)/layout.png DEF=$(SPARE_FINAL).def $(PIN) \
		openroad -no_splash -exit flow/picture.tcl > $(SPARE_REC_BUILD)/picture.log 2>&1
	convert $(SPARE_REC_BUILD)/layout.png -colors 64 PNG8:$@

.PHONY: two-lanes-spares-pictures
two-lanes-spares-pictures: doc/spares.png doc/layout_two_lanes_spares.png
