TOP := dvf_top
BUILD ?= build/$(TOP)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk
include tests/checks.mk

# SOURCES
RTL ?= rtl/dvf_pkg.sv $(filter-out rtl/dvf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := $(sort $(wildcard constraints/*.sdc))
SETTINGS := flow/settings.tcl flow/libraries.tcl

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

export BUILD LIBERTY THREADS FLOW_HOME

.PHONY: all ci synth floorplan place report check ci-flow equivalence early picture floorplan-check-case clean FORCE
all: report check picture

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
$(eval $(call inputs,synth,$(RTL) tools/synth.tcl $(SDC)))
$(BUILD)/synth/$(TOP).v: $(BUILD)/synth.inputs
	$(call synthesis,$(BUILD)/synth)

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
$(eval $(call stage,scan_stitch,$(BUILD)/place.odb))
$(eval $(call stage,place_repair,$(BUILD)/scan_stitch.odb,$(SDC)))

floorplan: $(BUILD)/pdn.odb
place: $(BUILD)/place_repair.odb

# REPORTS
$(eval $(call inputs,report,flow/report.tcl $(SETTINGS) $(SDC) $(BUILD)/place_repair.odb,$(BUILD)/place_repair.odb))
$(BUILD)/reports/summary.txt: $(BUILD)/report.inputs
	$(LAYOUT) flow/report.tcl > $(BUILD)/report.log 2>&1 || { tail -20 $(BUILD)/report.log; exit 1; }
	cat $@

report: $(BUILD)/reports/summary.txt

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
	grep -E '^(utilization|chain|floorplan check)' $(BUILD)/check_floorplan.log
endef

check: $(BUILD)/place_repair.odb
	$(call check_stage,place_repair)

# The one bad input that the floorplan check must refuse: an SRAM of bank B turned the wrong way.
floorplan-check-case: $(BUILD)/place_repair.odb
	$(LAYOUT) tests/cases/flipped_macro.tcl > $(BUILD)/flipped_macro.log 2>&1
	! STAGE=flipped_macro $(LAYOUT) flow/check_floorplan.tcl > $(BUILD)/flipped_macro_check.log 2>&1
	grep '^FAIL' $(BUILD)/flipped_macro_check.log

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
$(eval $(call inputs,picture,flow/picture.tcl $(BUILD)/place_repair.def,$(BUILD)/place_repair.odb))
doc/placed.png: $(BUILD)/picture.inputs
	QT_QPA_PLATFORM=offscreen PICTURE=$@ DEF=$(BUILD)/place_repair.def $(PIN) openroad -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1

picture: doc/placed.png

clean:
	rm -rf $(BUILD)

# CONTINUOUS INTEGRATION
# The sign-off command's function checks, the flow through placement with its checks and the
# equivalence proof, then the early constraint check on the placed design.
SIGNOFF_OUT := $(BUILD)/../signoff
ci:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci-function
	$(MAKE) ci-flow
	signoff run signoff/$(TOP).toml --early $(BUILD)/place_repair.def -j $(THREADS) --out $(SIGNOFF_OUT)/ci-early
