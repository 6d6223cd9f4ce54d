# RELEASE 1.2: POWER AND AREA RECOVERY
# The pass runs on release 1.1's final database after its leakage pass, with no new synthesis and no new
# placement. These rules run in a make whose BUILD is the pass's own folder and whose BASE_BUILD is
# release 1.1's, with SYNTH_STAGES pointing at release 1.1's synthesis.
RECOVERY_FROM := $(BASE_BUILD)/leakage.odb $(BASE_BUILD)/scan_chains.txt

# SWAPS, HOLD BUFFERS AND THE RESET INVERTER
# The start database holds cells of every Vt, so every Vt is read. The chains keep their order.
$(eval $(call inputs,recovery,flow/recovery.tcl $(SETTINGS) $(TIMED) $(RECOVERY_FROM),$(BASE_BUILD)/leakage.odb))
$(BUILD)/recovery.odb: private THREADS = $(ROUTE_THREADS)
$(BUILD)/recovery.odb: private PIN = taskset -c $(ROUTE_CPUS)
$(BUILD)/recovery.odb: private LIBERTY = $(ALL_VT_LIBERTY)
$(BUILD)/recovery.odb: private EQUIVALENCE_REFERENCE = $(BASE_BUILD)/synth/$(TOP).v
$(BUILD)/recovery.odb: $(BUILD)/recovery.inputs
	mkdir -p $(BUILD)/reports
	cp $(BASE_BUILD)/scan_chains.txt $(BUILD)/scan_chains.txt
	START_DATABASE=$(BASE_BUILD)/leakage.odb LIBERTY='$(ALL_VT_LIBERTY)' $(LAYOUT) flow/recovery.tcl > $(BUILD)/recovery.log 2>&1 \
		|| { tail -20 $(BUILD)/recovery.log; exit 1; }
	cat $(BUILD)/reports/recovery.txt
	$(call equivalence_check,$(BUILD)/equivalence_recovery,$@)

.PHONY: recovery-stage recovery-equivalence recovery-leakage recovery-leakage-case
recovery-stage: $(BUILD)/recovery.odb

# STAGES AFTER THE PASS
# The block's eco, finish and leakage stages run on this folder with ECO_FROM set to recovery. The timing
# stage pads only the endpoints that miss hold, and repairs setup to 13 ps, above the goal's 10 ps. With a
# margin of 10 ps its repair reached 9.9 ps on its own wire estimate, the routed and extracted result read
# 8.8 ps and sign-off 8.7 ps, so the margin carries the 1.3 ps that the estimate gave away and 2 ps more.
# The later -setup_margin is the one that counts. The options stand in a file of their own, so that a
# change to them redoes the stage.
RECOVERY_SETUP_MARGIN := 13
RECOVERY_REPAIR_OPTIONS := $(ECO_REPAIR_OPTIONS) -setup_margin $(RECOVERY_SETUP_MARGIN)
ifeq ($(TOP)$(ECO_FROM),dvf_toprecovery)
$(BUILD)/repair_options.inputs: FORCE | $(BUILD)
	@echo '$(RECOVERY_REPAIR_OPTIONS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/eco.odb: private LIBERTY = $(ALL_VT_LIBERTY)
$(BUILD)/eco.odb: private export REPAIR_OPTIONS = $(RECOVERY_REPAIR_OPTIONS)
$(BUILD)/eco.odb: $(BUILD)/repair_options.inputs
endif

# EQUIVALENCE
# The database after the leakage pass against release 1.1's patched synthesis, which stands in for the
# RTL as the reference.
$(BUILD)/equivalence.txt: private LIBERTY = $(ALL_VT_LIBERTY)
$(BUILD)/equivalence.txt: private EQUIVALENCE_REFERENCE = $(BASE_BUILD)/synth/$(TOP).v
$(BUILD)/equivalence.txt: $(BUILD)/leakage.odb
	$(call equivalence_check,$(BUILD)/equivalence,$(BUILD)/leakage.odb)
	tail -1 $(BUILD)/equivalence/run.log > $@

recovery-equivalence: $(BUILD)/equivalence.txt

# LEAKAGE
# TT leakage of the cells after the pass, against its bound and against release 1.1's figure less the
# pass's share. The bad input that the check must refuse is a bound of 1 uW.
RECOVERY_LEAKAGE_MAX_UW ?= 100
RECOVERY_LEAKAGE_SHARE ?= 0.70
define leakage_check
	awk -v limit=$(1) -v share=$(RECOVERY_LEAKAGE_SHARE) \
		'FNR == 1 { file++ } /^TT leakage, cells/ { value[file] = $$NF * 1e6 } \
		END { if (!(1 in value) || !(2 in value)) { print "FAIL leakage: no TT leakage line in a report"; exit 1 } \
			printf "leakage: TT cells %.1f uW after the pass, %.1f uW in the start, bound %.1f uW and %.0f%% of the start\n", \
				value[2], value[1], limit, 100 * share; \
			if (value[2] > limit || value[2] > share * value[1]) { print "FAIL leakage: over its bound"; exit 1 } }' \
		$(BASE_BUILD)/reports/leakage.txt $(BUILD)/reports/leakage.txt
endef

recovery-leakage: $(BUILD)/leakage.odb
	$(call leakage_check,$(RECOVERY_LEAKAGE_MAX_UW))

recovery-leakage-case: $(BUILD)/leakage.odb
	! $(call leakage_check,1)
