# RELEASES 1.3 AND 2.2: COMMIT STATUS
# STATUS bit 0 is mended by an ECO on the final database of each block that the chip takes, release 1.2
# of dvf_top and release 2.1 of dvf_top_two_lanes. The RTL and bench change is eco/commit_status.patch,
# applied to a copy of each release's patched sources. Each layout runs in a build folder of its own
# through release 1.1's netlist patch stage, then the eco, finish and leakage stages, as release 1.1 did.
COMMIT_STATUS_TESTS := core_reset cfg_reset axi vtx_limit_reset

.PHONY: commit-status-src commit-status commit-status-equivalence commit-status-frozen commit-status-checks \
	two-lanes-commit-status-src two-lanes-commit-status two-lanes-commit-status-equivalence \
	two-lanes-commit-status-frozen two-lanes-commit-status-checks two-lanes-commit-status-census

# ONE LANE
CS_BUILD ?= $(BUILD)_commit_status
CS_SRC := $(CS_BUILD)/src
CS_RTL = $(CS_SRC)/rtl/dvf_pkg.sv $(filter-out %/dvf_pkg.sv,$(sort $(wildcard $(CS_SRC)/rtl/*.sv)))
CS_MAKE = $(MAKE) --no-print-directory BUILD=$(CS_BUILD) BASE_BUILD=$(REC_BUILD) ECO_FROM=vtx_limit \
	PATCH_PREFIX=commit_status_ RTL='$(CS_RTL)' TB=$(CS_SRC)/tb XCHECK_BENCH_TESTS='$(COMMIT_STATUS_TESTS)'

$(CS_BUILD)/src.inputs: FORCE
	@mkdir -p $(CS_BUILD)
	@sha256sum eco/vtx_limit.patch eco/commit_status.patch eco/relocate.py $(ECO_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CS_SRC)/design.json: $(CS_BUILD)/src.inputs
	rm -rf $(CS_SRC)
	mkdir -p $(CS_SRC)
	cp -r rtl tb model tests design.json $(CS_SRC)/
	patch -p1 -s -d $(CS_SRC) < eco/vtx_limit.patch
	patch -p1 -s -d $(CS_SRC) < eco/commit_status.patch
	python3 eco/relocate.py $(CS_SRC)

commit-status-src: $(CS_SRC)/design.json

commit-status: power-recovery commit-status-src
	$(CS_MAKE) leakage

# The database after the leakage pass against the patched RTL.
commit-status-equivalence: commit-status
	$(CS_MAKE) vtx-limit-equivalence

# The exceptions of the frozen check, written again from both layouts and held to the committed list.
commit-status-frozen: commit-status
	python3 flow/frozen_except.py --start $(REC_BUILD)/leakage/$(TOP).def --final $(CS_BUILD)/leakage/$(TOP).def \
		--output $(CS_BUILD)/frozen_except.toml --stage "the commit status ECO"
	diff signoff/$(TOP)_commit_status.frozen.toml $(CS_BUILD)/frozen_except.toml

# The project's own checks on the final netlist and database, with the commit-edge bench on the patched
# units and its bad input.
commit-status-checks: commit-status
	$(CS_MAKE) -k $(OWN_CHECKS) commit-edge commit-edge-case CHECK_NETLIST=$(CS_BUILD)/leakage/$(TOP).v \
		VT_DESIGN=$(CS_BUILD)/leakage.odb VT_STAGE=leakage COMMIT_EDGE_RTL=$(CS_SRC)/rtl COMMIT_EDGE_CASE_FAILS=6

# TWO LANES
# Release 2.1's spare cells have no counterpart in synthesis, so the patch stage leaves them alone. The
# patch stage's proof is left out, and the final database is proved against the patched RTL with the
# hints of the synthesis that sign-off takes (make two-lanes-commit-status-equivalence).
TWO_CS_BUILD ?= $(TWO_BUILD)_commit_status
TWO_CS_SRC := $(TWO_CS_BUILD)/src
TWO_CS_RTL = $(TWO_CS_SRC)/rtl/dvf_pkg.sv $(filter-out %/dvf_pkg.sv,$(sort $(wildcard $(TWO_CS_SRC)/rtl/*.sv)))
TWO_CS_MAKE = $(MAKE) --no-print-directory TOP=$(TWO_TOP) BUILD=$(TWO_CS_BUILD) BASE_BUILD=$(SPARE_REC_BUILD) \
	ECO_FROM=vtx_limit PATCH_PREFIX=commit_status_ PATCH_UNMATCHED='^spare_' RTL='$(TWO_CS_RTL)' TB=$(TWO_CS_SRC)/tb \
	XCHECK_BENCH_TESTS='$(COMMIT_STATUS_TESTS)' BUILD_SETTINGS=flow/two_lanes_spares.tcl BASE_SETTINGS=flow/two_lanes.tcl \
	PATCH_PROOF=0

# The eco stage mends only endpoints that miss and moves no cell, as release 1.1's did, with the hold
# margin of release 2.1's eco stage.
ifeq ($(TOP)$(ECO_FROM),$(TWO_TOP)vtx_limit)
TWO_REPAIR_OPTIONS = $(ECO_REPAIR_OPTIONS) $(SPARE_ECO_HOLD_OPTIONS)
endif

$(TWO_CS_BUILD)/src.inputs: FORCE
	@mkdir -p $(TWO_CS_BUILD)
	@sha256sum eco/vtx_limit.patch eco/two_lanes.patch eco/commit_status.patch eco/relocate.py $(ECO_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TWO_CS_SRC)/design.json: $(TWO_CS_BUILD)/src.inputs
	rm -rf $(TWO_CS_SRC)
	mkdir -p $(TWO_CS_SRC)
	cp -r rtl tb model tests design.json $(TWO_CS_SRC)/
	patch -p1 -s -d $(TWO_CS_SRC) < eco/vtx_limit.patch
	patch -p1 -s -d $(TWO_CS_SRC) < eco/two_lanes.patch
	patch -p1 -s -d $(TWO_CS_SRC) < eco/commit_status.patch
	python3 $(TWO_CS_SRC)/tests/gen_cases.py > $(TWO_CS_BUILD)/gen_cases.log
	python3 eco/relocate.py $(TWO_CS_SRC)

two-lanes-commit-status-src: $(TWO_CS_SRC)/design.json

# SYNTHESIS OF THE PATCHED RTL
# Release 2.0's synthesis runs again and writes down how it built each operator, and its netlist must equal
# release 2.0's. The patched RTL is then synthesized with those choices, so that its lanes are built as the
# routed netlist's are. Sign-off takes this netlist as the synthesis of release 2.2.
TWO_CS_CHOICES := $(TWO_CS_BUILD)/choices
TWO_CS_SYNTH := $(TWO_CS_BUILD)/synth_like
TWO_LIKE_SETTINGS = TOP=$(TWO_TOP) SYNTH_DONT_USE='$(TWO_LANES_SYNTH_DONT_USE)'

$(TWO_CS_BUILD)/like.inputs: FORCE $(TWO_SRC)/design.json $(TWO_CS_SRC)/design.json
	@{ sha256sum $(TWO_RTL) $(TWO_CS_RTL) tools/synth.tcl tools/like_synth.tcl $(SDC); echo '$(LIBERTY)'; \
		$(TOOL_VERSIONS); } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TWO_CS_CHOICES)/$(TWO_TOP).v: $(TWO_CS_BUILD)/like.inputs
	$(call like_synthesis,$(TWO_CS_CHOICES),,$(TWO_LIKE_SETTINGS),$(TWO_RTL))
	cmp $@ $(TWO_BUILD)/synth/$(TWO_TOP).v

$(TWO_CS_SYNTH)/$(TWO_TOP).v: $(TWO_CS_CHOICES)/$(TWO_TOP).v
	$(call like_synthesis,$(TWO_CS_SYNTH),$(TWO_CS_CHOICES)/choices.txt,$(TWO_LIKE_SETTINGS),$(TWO_CS_RTL))

.PHONY: two-lanes-commit-status-synth
two-lanes-commit-status-synth: two-lanes-synth
	$(MAKE) --no-print-directory $(TWO_CS_SYNTH)/$(TWO_TOP).v

two-lanes-commit-status: two-lanes-spares-recovery two-lanes-commit-status-src
	$(TWO_CS_MAKE) leakage
	$(MAKE) --no-print-directory two-lanes-commit-status-synth

two-lanes-commit-status-equivalence: two-lanes-commit-status
	$(TWO_CS_MAKE) vtx-limit-equivalence SYNTH_STAGES=$(TWO_CS_SYNTH)/stages

two-lanes-commit-status-frozen: two-lanes-commit-status
	python3 flow/frozen_except.py --start $(SPARE_REC_BUILD)/leakage/$(TWO_TOP).def \
		--final $(TWO_CS_BUILD)/leakage/$(TWO_TOP).def --output $(TWO_CS_BUILD)/frozen_except.toml \
		--stage "the commit status ECO"
	diff signoff/$(TWO_TOP)_commit_status.frozen.toml $(TWO_CS_BUILD)/frozen_except.toml

two-lanes-commit-status-checks: two-lanes-commit-status
	$(TWO_CS_MAKE) -k $(OWN_CHECKS) commit-edge commit-edge-case CHECK_NETLIST=$(TWO_CS_BUILD)/leakage/$(TWO_TOP).v \
		VT_DESIGN=$(TWO_CS_BUILD)/leakage.odb VT_STAGE=leakage COMMIT_EDGE_RTL=$(TWO_CS_SRC)/rtl COMMIT_EDGE_LANES=2 \
		COMMIT_EDGE_CASE_FAILS=6

# Every spare cluster stays whole, tied and on its clock after the ECO.
two-lanes-commit-status-census: two-lanes-commit-status
	mkdir -p $(TWO_CS_BUILD)/reports
	$(call spare_census,$(TWO_CS_BUILD)/leakage/$(TWO_TOP),$(TWO_CS_BUILD)/reports/spare_census.txt)
