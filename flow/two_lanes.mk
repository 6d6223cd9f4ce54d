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
	two-lanes-merge-synth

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
two-lanes-checks: two-lanes
	$(TWO_MAKE) -k $(OWN_CHECKS) CHECK_NETLIST=$(TWO_BUILD)/leakage/$(TWO_TOP).v VT_DESIGN=$(TWO_BUILD)/leakage.odb \
		VT_STAGE=leakage

# REPAIR OPTIONS
# The clock-tree, global-route and ECO stages of the derivative repair hold only at endpoints under the
# margin. The options stand in a file of their own, so that a change to them redoes those stages.
ifeq ($(TOP),$(TWO_TOP))
$(BUILD)/repair_options.inputs: FORCE | $(BUILD)
	@echo '$(TWO_LANES_REPAIR_OPTIONS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/cts.odb $(BUILD)/global_route.odb $(BUILD)/eco.odb: private export REPAIR_OPTIONS = $(TWO_LANES_REPAIR_OPTIONS)
$(BUILD)/cts.odb $(BUILD)/global_route.odb $(BUILD)/eco.odb: $(BUILD)/repair_options.inputs
endif
