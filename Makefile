TOP := dvf_top
BUILD ?= build/$(TOP)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk
include tests/checks.mk

# SOURCES
RTL ?= rtl/dvf_pkg.sv $(filter-out rtl/dvf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := $(sort $(wildcard constraints/*.sdc))
SETTINGS := flow/settings.tcl flow/libraries.tcl $(BUILD_SETTINGS) $(BASE_SETTINGS)

# The first Liberty file sets the units (ps and fF). The SRAMs come last, because theirs are in ns and pF.
LIB_DIR := $(PLATFORM)/lib/NLDM
LIBERTY := $(foreach vt,LVT SLVT,\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(LIB_DIR)/fakeram7_128x64.lib \
	$(LIB_DIR)/fakeram7_256x34.lib

export TOP BUILD BUILD_SETTINGS LIBERTY THREADS FLOW_HOME

.PHONY: all ci synth floorplan place cts route eco gds report final-report clock-report clock-report-case check ci-flow \
	equivalence early picture floorplan-check-case signoff clean FORCE
all: report check

# CONTENT CHECKSUMS
# A stage runs again only when the checksum of its inputs changes, not when a file is merely touched.
define inputs
$(BUILD)/$(1).inputs: FORCE | $(BUILD) $(3)
	@sha256sum $(2) > $$@.new
	@echo '$(LIBERTY)' >> $$@.new
	@{ $(TOOL_VERSIONS); } >> $$@.new 2>&1
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(BUILD):
	mkdir -p $@

# SYNTHESIS
# A build that lays out another build's synthesis (SYNTH_COPY) takes a copy of its folder.
ifeq ($(SYNTH_COPY),)
$(eval $(call inputs,synth,$(RTL) tools/synth.tcl $(SDC)))
$(BUILD)/synth/$(TOP).v: $(BUILD)/synth.inputs
	$(call synthesis,$(BUILD)/synth)
else
$(BUILD)/synth/$(TOP).v: $(SYNTH_COPY)/synth/$(TOP).v
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)
	cp -r $(SYNTH_COPY)/synth $(BUILD)/synth
endif

synth: $(BUILD)/synth/$(TOP).v

# LAYOUT STAGES
# Each stage reads the checkpoint of the one before and writes its own database and DEF.
define stage
$(eval $(call inputs,$(1),flow/$(1).tcl $(SETTINGS) $(3) $(2),$(2)))
$(BUILD)/$(1).odb: $(BUILD)/$(1).inputs
	NETLIST=$(BUILD)/synth/$(TOP).v $(LAYOUT) flow/$(1).tcl > $(BUILD)/$(1).log 2>&1 || { tail -20 $(BUILD)/$(1).log; exit 1; }
endef

$(eval $(call stage,floorplan,$(BUILD)/synth/$(TOP).v,$(SDC)))
$(eval $(call stage,scan_swap,$(BUILD)/floorplan.odb))
$(eval $(call stage,pdn,$(BUILD)/scan_swap.odb))
$(eval $(call stage,place,$(BUILD)/pdn.odb,$(SDC)))

# A build with spare cells (SPARE_CELLS = 1) places their clusters after global placement, and the chains
# are stitched from that stage's database, so that the spare flops join them.
ifeq ($(SPARE_CELLS),1)
$(eval $(call stage,spares,$(BUILD)/place.odb))
STITCH_FROM := spares
else
STITCH_FROM := place
endif
$(eval $(call stage,scan_stitch,$(BUILD)/$(STITCH_FROM).odb))
$(BUILD)/scan_stitch.odb: export STITCH_FROM := $(STITCH_FROM)
$(eval $(call stage,place_repair,$(BUILD)/scan_stitch.odb,$(SDC) flow/stage_checks.tcl))

# CLOCK TREE, ROUTING AND FILL
# The router takes eight threads on cores of its own. The command is expanded when the recipe runs, so
# that the private setting holds for the routing stages alone and not for the stages built on the way.
ROUTE_THREADS ?= 8
ROUTE_CPUS ?= 4-11
TIMED := $(SDC) flow/scenes.tcl flow/stage_checks.tcl
define routing_stage
$(eval $(call inputs,$(1),flow/$(1).tcl $(SETTINGS) $(TIMED) $(2),$(2)))
$(BUILD)/$(1).odb: private THREADS = $(ROUTE_THREADS)
$(BUILD)/$(1).odb: private PIN = taskset -c $(ROUTE_CPUS)
$(BUILD)/$(1).odb: $(BUILD)/$(1).inputs
	$$(LAYOUT) flow/$(1).tcl > $(BUILD)/$(1).log 2>&1 || { tail -20 $(BUILD)/$(1).log; exit 1; }
endef

$(eval $(call stage,cts,$(BUILD)/place_repair.odb,$(TIMED)))
$(eval $(call routing_stage,global_route,$(BUILD)/cts.odb))
$(eval $(call routing_stage,detail_route,$(BUILD)/global_route.odb))

# ECO
# Timing is repaired on extracted wires of the routed database, and only what changed is routed again.
# The stage takes the database that it closes from ECO_FROM.
ECO_FROM ?= detail_route
$(eval $(call routing_stage,eco,$(BUILD)/$(ECO_FROM).odb))
$(BUILD)/eco.odb: export ECO_FROM := $(ECO_FROM)
$(eval $(call stage,finish,$(BUILD)/eco.odb))

FINAL := $(BUILD)/final
$(FINAL)/$(TOP).def $(FINAL)/$(TOP).v: $(BUILD)/finish.odb
	@test -f $@

# GDS
# The kit's cells are merged into the routed DEF as instances. The SRAMs have no layout and stay empty.
GDS_CELLS := $(foreach vt,L SL R,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL R,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM)/lef/fakeram7_128x64.lef $(PLATFORM)/lef/fakeram7_256x34.lef
$(eval $(call inputs,gds,flow/gds.py $(FINAL)/$(TOP).def,$(FINAL)/$(TOP).def))
$(FINAL)/$(TOP).gds: $(BUILD)/gds.inputs
	$(PIN) python3 flow/gds.py --platform $(PLATFORM) --def $(FINAL)/$(TOP).def --lef $(LEF) \
		--cells $(GDS_CELLS) --black-box fakeram7_128x64 fakeram7_256x34 --top $(TOP) --out $@ \
		> $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }

floorplan: $(BUILD)/pdn.odb
place: $(BUILD)/place_repair.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/detail_route.odb
eco: $(BUILD)/eco.odb
gds: $(FINAL)/$(TOP).gds $(FINAL)/$(TOP).v

# REPORTS
$(eval $(call inputs,report,flow/report.tcl $(SETTINGS) $(SDC) $(BUILD)/place_repair.odb,$(BUILD)/place_repair.odb))
$(BUILD)/reports/summary.txt: $(BUILD)/report.inputs
	$(LAYOUT) flow/report.tcl > $(BUILD)/report.log 2>&1 || { tail -20 $(BUILD)/report.log; exit 1; }
	cat $@

report: $(BUILD)/reports/summary.txt

# The routed design is timed on extracted wires in every mode and corner, with its area and Vt mix.
$(eval $(call inputs,final_report,flow/final_report.tcl $(SETTINGS) $(TIMED) $(BUILD)/finish.odb,$(BUILD)/finish.odb))
$(BUILD)/reports/final.txt: $(BUILD)/final_report.inputs
	$(LAYOUT) flow/final_report.tcl > $(BUILD)/final_report.log 2>&1 || { tail -20 $(BUILD)/final_report.log; exit 1; }

final-report: $(BUILD)/reports/final.txt

# CLOCK TREES
# Both trees and the registers at the ports, against 5% of the core_clk period. The bad input that
# the report must refuse is a limit of 1 ps.
CLOCK_SKEW_LIMIT ?= 46
clock-report: $(BUILD)/finish.odb
	CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) $(LAYOUT) flow/clock_report.tcl > $(BUILD)/clock_report.log 2>&1 \
		|| { grep '^FAIL' $(BUILD)/clock_report.log | head -20; exit 1; }
	grep -E '^(core_clk|cfg_clk|trees|clock report)' $(BUILD)/clock_report.log

clock-report-case: $(BUILD)/finish.odb
	! CLOCK_SKEW_LIMIT=1 $(LAYOUT) flow/clock_report.tcl > $(BUILD)/clock_report_case.log 2>&1
	grep '^FAIL' $(BUILD)/clock_report_case.log

# CHECKS
# Constraints are checked in every mode, and the placed design against the floorplan and scan targets.
define check_stage
	for mode in func shift capture; do \
		STAGE=$(1) MODE=$$mode $(LAYOUT) flow/check_constraints.tcl > $(BUILD)/check_constraints_$$mode.log 2>&1 \
			|| { tail -20 $(BUILD)/check_constraints_$$mode.log; exit 1; }; \
		tail -1 $(BUILD)/check_constraints_$$mode.log; \
	done
	STAGE=$(1) $(LAYOUT) flow/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1 \
		|| { grep '^FAIL' $(BUILD)/check_floorplan.log | head -20; exit 1; }
	grep -E '^(outline|utilization|chain|floorplan check)' $(BUILD)/check_floorplan.log
endef

check: $(BUILD)/place_repair.odb
	$(call check_stage,place_repair)

# The bad inputs that the floorplan check must refuse: an SRAM of bank B turned the wrong way, and a die
# two sites wider than its aspect ratio allows.
floorplan-check-case: $(BUILD)/place_repair.odb
	$(LAYOUT) tests/cases/flipped_macro.tcl > $(BUILD)/flipped_macro.log 2>&1
	! STAGE=flipped_macro $(LAYOUT) flow/check_floorplan.tcl > $(BUILD)/flipped_macro_check.log 2>&1
	grep '^FAIL' $(BUILD)/flipped_macro_check.log
	$(LAYOUT) tests/cases/wide_outline.tcl > $(BUILD)/wide_outline.log 2>&1
	! STAGE=wide_outline $(LAYOUT) flow/check_floorplan.tcl > $(BUILD)/wide_outline_check.log 2>&1
	grep '^FAIL outline' $(BUILD)/wide_outline_check.log

# EQUIVALENCE
equivalence: $(BUILD)/place_repair.odb
	$(call equivalence_check,$(BUILD)/equivalence,$(BUILD)/place_repair.odb)

# CI: synthesis through placement, stitching and legalization, the checks, then equivalence with
# the RTL. The halos can only be judged once the placement is legal, which costs a minute more.
ci-flow: $(BUILD)/place_repair.odb
	$(call check_stage,place_repair)
	$(call equivalence_check,$(BUILD)/equivalence,$(BUILD)/place_repair.odb)

# SIGN-OFF BEFORE ROUTING
early: $(BUILD)/place_repair.odb
	$(PIN) signoff run signoff/$(TOP).toml --early $(BUILD)/place_repair.def

# PICTURE
# The routed layout after the leakage pass, cut to 64 colours to keep the file small.
$(eval $(call inputs,picture,flow/picture.tcl $(BUILD)/leakage/$(TOP).def,$(BUILD)/leakage/$(TOP).def))
doc/layout.png: $(BUILD)/picture.inputs
	QT_QPA_PLATFORM=offscreen PICTURE=$(BUILD)/layout.png DEF=$(BUILD)/leakage/$(TOP).def $(PIN) openroad -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1
	convert $(BUILD)/layout.png -colors 64 PNG8:$@

picture: doc/layout.png

clean:
	rm -rf $(BUILD)

# CONTINUOUS INTEGRATION
# The patched copies of the sources are made first. Five groups of checks then run side by side, each
# pinned to cores of its own, and none runs a check twice on the same sources:
# - the sign-off command's function checks on release 1.0;
# - the same on release 1.3's patched copy, with the lock and design checks of releases 1.1 and 1.2, whose
#   design is release 1.1's copy, and the commit-edge bench and its bad input on release 1.3's RTL;
# - release 1.0's flow through placement with its checks, the equivalence proof and the early check;
# - the lock, design and bench checks of release 2.2's patched copy, the lock and design checks of
#   releases 2.0 and 2.1, whose design is the derivative's copy, and the commit-edge bench on 2.2's RTL;
# - the derivative's flow through placement with release 2.1's spare stage, its checks, the equivalence
#   proof and the early check. Up to the spare stage it runs release 2.0's stages on 2.0's synthesis.
SIGNOFF_OUT := $(BUILD)/../signoff
CI_GROUPS := ci-function ci-function-ecos ci-layout ci-two-lanes-function ci-two-lanes-layout
.PHONY: ci $(CI_GROUPS)
ci:
	$(MAKE) --no-print-directory eco-src two-lanes-src commit-status-src two-lanes-commit-status-src
	$(MAKE) --no-print-directory -j $(words $(CI_GROUPS)) --output-sync=target $(CI_GROUPS)

ci-function:
	taskset -c 0-2 signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j 3 \
		--out $(SIGNOFF_OUT)/ci-function

ci-function-ecos:
	taskset -c 3-5 signoff run signoff/$(TOP)_commit_status.toml --only lock,design,bench,coverage,mutants -j 3 \
		--out $(SIGNOFF_OUT)/ci-function-commit-status
	taskset -c 3-5 signoff run signoff/$(TOP)_vtx_limit.toml --only lock,design -j 3 --out $(SIGNOFF_OUT)/ci-function-vtx-limit
	taskset -c 3-5 signoff run signoff/$(TOP)_recovery.toml --only lock,design -j 3 --out $(SIGNOFF_OUT)/ci-recovery
	$(MAKE) --no-print-directory commit-edge commit-edge-case COMMIT_EDGE_RTL=$(CS_SRC)/rtl TB=$(CS_SRC)/tb \
		COMMIT_EDGE_CASE_FAILS=6 THREADS=3 CPUS=3-5

ci-layout:
	$(MAKE) --no-print-directory ci-flow THREADS=3 CPUS=6-8
	taskset -c 6-8 signoff run signoff/$(TOP).toml --early $(BUILD)/place_repair.def -j 3 --out $(SIGNOFF_OUT)/ci-early

ci-two-lanes-function:
	taskset -c 9-10 signoff run signoff/$(TWO_TOP)_commit_status.toml --only lock,design,bench -j 2 \
		--out $(SIGNOFF_OUT)/ci-function-two-lanes-commit-status
	taskset -c 9-10 signoff run signoff/$(TWO_TOP).toml --only lock,design -j 2 --out $(SIGNOFF_OUT)/ci-function-two-lanes
	taskset -c 9-10 signoff run signoff/$(TWO_TOP)_spares.toml --only lock,design -j 2 \
		--out $(SIGNOFF_OUT)/ci-function-two-lanes-spares
	$(MAKE) --no-print-directory commit-edge COMMIT_EDGE_RTL=$(TWO_CS_SRC)/rtl TB=$(TWO_CS_SRC)/tb COMMIT_EDGE_LANES=2 \
		THREADS=2 CPUS=9-10

# The derivative's early check is the longest part of CI, so it starts once the placement is done and
# runs beside the constraint checks and the equivalence proof, which take the cores of the derivative's
# function group once that group has finished.
.PHONY: ci-two-lanes-proof ci-two-lanes-early
ci-two-lanes-layout:
	$(TWO_MAKE) synth THREADS=4 CPUS=11-14
	$(SPARE_MAKE) place THREADS=4 CPUS=11-14
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-two-lanes-proof ci-two-lanes-early

ci-two-lanes-proof:
	$(SPARE_MAKE) ci-flow THREADS=2 CPUS=9-10

ci-two-lanes-early:
	taskset -c 11-14 signoff run signoff/$(TWO_TOP)_spares.toml --early $(SPARE_BUILD)/place_repair.def -j 4 \
		--out $(SIGNOFF_OUT)/ci-early-two-lanes-spares

# SIGN-OFF
# The whole run of the sign-off command on the rebuilt GDS of release 1.0, of the 1.1 ECO, of the 1.2
# recovery pass, of the two-lane derivative, of its layout with spare cells and of the 1.3 and 2.2 ECOs,
# each followed by the project's own checks on its routed netlist and database. Every run goes ahead whatever the one before
# it says, and the exit codes are kept for the last line. The command stands on lines of its own, so that
# make -n only prints it.
SIGNOFF_JOBS ?= 8
# The two-lane derivative is twice release 1.x's size, so fewer of its checks run at once, within memory.
TWO_SIGNOFF_JOBS ?= 3
STATUS_FILES = $(foreach build,$(BUILD) $(ECO_BUILD) $(REC_BUILD) $(TWO_REC_BUILD) $(SPARE_REC_BUILD) $(CS_BUILD) \
	$(TWO_CS_BUILD),$(build)/signoff.status $(build)/checks.status)
SIGNOFF_CPUS ?= 4-11
OWN_CHECKS := checks clock-report final-report layout-check
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) BASE_BUILD=$(BUILD) ECO_FROM=vtx_limit RTL='$(ECO_RTL)' \
	TB=$(ECO_SRC)/tb XCHECK_BENCH_TESTS='core_reset cfg_reset axi vtx_limit_reset'
signoff: leakage eco-vtx-limit power-recovery two-lanes-recovery two-lanes-spares-recovery commit-status \
	two-lanes-commit-status
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(TOP); \
		echo $$? > $(BUILD)/signoff.status
	$(MAKE) -k $(OWN_CHECKS) CHECK_NETLIST=$(LEAKAGE)/$(TOP).v VT_DESIGN=$(BUILD)/leakage.odb VT_STAGE=leakage; \
		echo $$? > $(BUILD)/checks.status
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/$(TOP)_vtx_limit.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(TOP)_vtx_limit; \
		echo $$? > $(ECO_BUILD)/signoff.status
	$(ECO_MAKE) -k $(OWN_CHECKS) CHECK_NETLIST=$(ECO_BUILD)/leakage/$(TOP).v VT_DESIGN=$(ECO_BUILD)/leakage.odb VT_STAGE=leakage; \
		checks=$$?; $(MAKE) --no-print-directory vtx-limit-frozen; echo $$(( checks | $$? )) > $(ECO_BUILD)/checks.status
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/$(TOP)_recovery.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(TOP)_recovery; \
		echo $$? > $(REC_BUILD)/signoff.status
	$(REC_MAKE) -k $(OWN_CHECKS) recovery-leakage CHECK_NETLIST=$(REC_BUILD)/leakage/$(TOP).v VT_DESIGN=$(REC_BUILD)/leakage.odb \
		VT_STAGE=leakage; checks=$$?; $(MAKE) --no-print-directory recovery-frozen; echo $$(( checks | $$? )) > $(REC_BUILD)/checks.status
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/$(TWO_TOP).toml -j $(TWO_SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(TWO_TOP); \
		echo $$? > $(TWO_REC_BUILD)/signoff.status
	$(MAKE) --no-print-directory -k two-lanes-checks; echo $$? > $(TWO_REC_BUILD)/checks.status
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/$(TWO_TOP)_spares.toml -j $(TWO_SIGNOFF_JOBS) \
		--out $(SIGNOFF_OUT)/$(TWO_TOP)_spares; echo $$? > $(SPARE_REC_BUILD)/signoff.status
	$(MAKE) --no-print-directory -k two-lanes-spares-checks; echo $$? > $(SPARE_REC_BUILD)/checks.status
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/$(TOP)_commit_status.toml -j $(SIGNOFF_JOBS) \
		--out $(SIGNOFF_OUT)/$(TOP)_commit_status; echo $$? > $(CS_BUILD)/signoff.status
	$(MAKE) --no-print-directory -k commit-status-checks commit-status-equivalence commit-status-frozen; \
		echo $$? > $(CS_BUILD)/checks.status
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/$(TWO_TOP)_commit_status.toml -j $(TWO_SIGNOFF_JOBS) \
		--out $(SIGNOFF_OUT)/$(TWO_TOP)_commit_status; echo $$? > $(TWO_CS_BUILD)/signoff.status
	$(MAKE) --no-print-directory -k two-lanes-commit-status-checks two-lanes-commit-status-equivalence \
		two-lanes-commit-status-frozen two-lanes-commit-status-census; echo $$? > $(TWO_CS_BUILD)/checks.status
	@for file in $(STATUS_FILES); do echo "$$file: $$(cat $$file)"; done
	exit $$(cat $(STATUS_FILES) | sort -n | tail -1)

# FINAL LAYOUT AGAINST THE FLOORPLAN
# The floorplan and scan targets again, on the routed database after the leakage pass.
layout-check: $(BUILD)/leakage.odb
	STAGE=leakage $(LAYOUT) flow/check_floorplan.tcl > $(BUILD)/check_floorplan_final.log 2>&1 \
		|| { grep '^FAIL' $(BUILD)/check_floorplan_final.log | head -20; exit 1; }
	grep -E '^(outline|utilization|chain|floorplan check)' $(BUILD)/check_floorplan_final.log

# LEAKAGE PASS AND HAND-OFF VIEWS
include flow/handoff.mk
include flow/vtx_limit.mk
include flow/recovery.mk
include flow/two_lanes.mk
include flow/commit_status.mk

# RELEASE 1.1: VERTEX RECORD LIMIT
# The change is an ECO on release 1.0's routed database after the leakage pass. Its RTL, model, bench and
# test changes are one patch, applied to a copy of the sources, and its layout runs in a build folder of
# its own through the same stages, with the ECO's database as the timing stage's start.
ECO_BUILD ?= $(BUILD)_vtx_limit
ECO_SRC := $(ECO_BUILD)/src
ECO_SOURCES := design.json $(shell find rtl tb model tests -type f | sort)
ECO_RTL = $(ECO_SRC)/rtl/dvf_pkg.sv $(filter-out %/dvf_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

.PHONY: eco-src eco-vtx-limit vtx-limit-frozen layout-check handoff

$(ECO_BUILD)/src.inputs: FORCE
	@mkdir -p $(ECO_BUILD)
	@sha256sum eco/vtx_limit.patch eco/relocate.py $(ECO_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/design.json: $(ECO_BUILD)/src.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < eco/vtx_limit.patch
	python3 eco/relocate.py $(ECO_SRC)

eco-src: $(ECO_SRC)/design.json

eco-vtx-limit: leakage eco-src
	$(ECO_MAKE) leakage

# The exceptions of the ECO's frozen check, written again from both layouts and held to the committed list.
vtx-limit-frozen: eco-vtx-limit
	python3 flow/frozen_except.py --start $(LEAKAGE)/$(TOP).def --final $(ECO_BUILD)/leakage/$(TOP).def \
		--output $(ECO_BUILD)/frozen_except.toml
	diff signoff/$(TOP)_vtx_limit.frozen.toml $(ECO_BUILD)/frozen_except.toml

# The hand-off views of every release.
handoff: handoff-views eco-vtx-limit power-recovery two-lanes-handoff two-lanes-spares-handoff commit-status \
	two-lanes-commit-status
	$(ECO_MAKE) handoff-views
	$(REC_MAKE) handoff-views
	$(CS_MAKE) handoff-views
	$(TWO_CS_MAKE) handoff-views

# RELEASE 1.2: POWER AND AREA RECOVERY
# The pass runs on release 1.1's final database in a build folder of its own, and the same eco, finish
# and leakage stages follow. Its design is release 1.1's patched copy, and its database is proved equal
# to that copy's RTL with release 1.1's synthesis as the hints.
REC_BUILD ?= $(BUILD)_recovery
REC_MAKE = $(MAKE) --no-print-directory BUILD=$(REC_BUILD) BASE_BUILD=$(ECO_BUILD) ECO_BUILD=$(ECO_BUILD) \
	ECO_FROM=recovery RTL='$(ECO_RTL)' TB=$(ECO_SRC)/tb XCHECK_BENCH_TESTS='core_reset cfg_reset axi vtx_limit_reset' \
	SYNTH_STAGES=$(ECO_BUILD)/synth/stages

.PHONY: power-recovery recovery-frozen
power-recovery: eco-vtx-limit
	$(REC_MAKE) leakage recovery-equivalence recovery-leakage

# The figures of the pass's plan and record: a sign-off run's power by class and unit, read from its
# table of instance power, and the hold buffers of a release's final database that no endpoint needs.
CENSUS_BUILD ?= $(ECO_BUILD)
CENSUS_RUN ?= $(SIGNOFF_OUT)/$(notdir $(CENSUS_BUILD))
.PHONY: power-census hold-census
power-census:
	mkdir -p $(CENSUS_BUILD)/reports
	python3 flow/power_census.py --instances $(CENSUS_RUN)/power/instances.tsv --report $(CENSUS_RUN)/report.json \
		--netlist $(CENSUS_BUILD)/leakage/$(TOP).v --output $(CENSUS_BUILD)/reports/power_census.txt

hold-census: private LIBERTY = $(ALL_VT_LIBERTY)
hold-census:
	BUILD=$(CENSUS_BUILD) BASE_BUILD=$(BUILD) $(LAYOUT) flow/hold_census.tcl > $(CENSUS_BUILD)/hold_census.log 2>&1 \
		|| { tail -5 $(CENSUS_BUILD)/hold_census.log; exit 1; }
	sed -n '/^HOLD BUFFERS THAT/,/^$$/p' $(CENSUS_BUILD)/reports/hold_census.txt

# The exceptions of the pass's frozen check, written again from both layouts and held to the committed list.
recovery-frozen: power-recovery
	python3 flow/frozen_except.py --start $(ECO_BUILD)/leakage/$(TOP).def --final $(REC_BUILD)/leakage/$(TOP).def \
		--output $(REC_BUILD)/frozen_except.toml --stage "the recovery pass" \
		--removed-as "removed as hold buffers that no endpoint needs" --moved-as "resized and moved by legalization"
	diff signoff/$(TOP)_recovery.frozen.toml $(REC_BUILD)/frozen_except.toml

# RELEASES 1.0 TO 1.2 UNCHANGED
# The final DEFs and netlists of the three releases, rebuilt from this checkout, against their release
# builds at commit b087d37 (runs/releases_1x.sha256). The bad input is the list with one sum changed.
.PHONY: releases-unchanged releases-unchanged-case
releases-unchanged: leakage eco-vtx-limit power-recovery
	sha256sum -c runs/releases_1x.sha256

releases-unchanged-case: leakage eco-vtx-limit power-recovery
	awk 'NR == 1 { $$1 = ($$1 ~ /^0/ ? "1" : "0") substr($$1, 2) } { print $$1 "  " $$2 }' runs/releases_1x.sha256 \
		> $(BUILD)/releases_case.sha256
	! cmp -s runs/releases_1x.sha256 $(BUILD)/releases_case.sha256
	! sha256sum -c $(BUILD)/releases_case.sha256
