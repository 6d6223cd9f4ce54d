# RELEASE 1.1: VERTEX RECORD LIMIT
# The change is made on the routed database of release 1.0 after its leakage pass, not by a new layout.
# These rules run in a make whose BUILD is the ECO's own folder, holding the synthesis of the patched RTL,
# and whose BASE_BUILD is the folder of release 1.0. Releases 1.3 and 2.2 run the same stages on their
# own start databases (flow/commit_status.mk).
BASE_BUILD ?= build/$(TOP)
PATCH_PREFIX ?= vtx_limit_
PATCH_PROOF ?= 1
VTX_LIMIT_FROM := $(BASE_BUILD)/leakage.odb $(BASE_BUILD)/leakage/$(TOP).v $(BASE_BUILD)/scan_chains.txt

# NETLIST PATCH AND PLACEMENT
# The patch is derived from the two netlists, then placed, stitched and routed on the start database.
# The start database holds RVT cells, so every Vt is read. New cells and nets take the change's prefix,
# and cells of the start that synthesis has no counterpart for (PATCH_UNMATCHED, the spare cells) are left alone.
# A register that comes back from synthesis under a new name, because the change took its enable away,
# takes that name once the patch is routed. The patched database is proved equal to the RTL unless
# PATCH_PROOF is 0, where the proof of the final database stands for it.
$(eval $(call inputs,vtx_limit,flow/eco_patch.py flow/eco_vtx_limit.tcl flow/eco_rename.tcl $(SETTINGS) $(BUILD)/synth/$(TOP).v $(VTX_LIMIT_FROM),$(BUILD)/synth/$(TOP).v))
$(BUILD)/vtx_limit.odb: private THREADS = $(ROUTE_THREADS)
$(BUILD)/vtx_limit.odb: private PIN = taskset -c $(ROUTE_CPUS)
$(BUILD)/vtx_limit.odb: private LIBERTY = $(ALL_VT_LIBERTY)
$(BUILD)/vtx_limit.odb: $(BUILD)/vtx_limit.inputs
	mkdir -p $(BUILD)/reports
	$(PIN) python3 flow/eco_patch.py --liberty $(ALL_VT_LIBERTY) --patched $(BUILD)/synth/$(TOP).v \
		--routed $(BASE_BUILD)/leakage/$(TOP).v --prefix $(PATCH_PREFIX) $(if $(PATCH_UNMATCHED),--unmatched '$(PATCH_UNMATCHED)') \
		--patch $(BUILD)/vtx_limit_patch.tcl --summary $(BUILD)/reports/vtx_limit_patch.txt \
		--renames $(BUILD)/vtx_limit_renames.txt \
		> $(BUILD)/vtx_limit_patch.log 2>&1 || { tail -20 $(BUILD)/vtx_limit_patch.log; exit 1; }
	START_DATABASE=$(BASE_BUILD)/leakage.odb START_CHAINS=$(BASE_BUILD)/scan_chains.txt \
		LIBERTY='$(ALL_VT_LIBERTY)' $(LAYOUT) flow/eco_vtx_limit.tcl > $(BUILD)/vtx_limit.log 2>&1 \
		|| { tail -20 $(BUILD)/vtx_limit.log; exit 1; }
	if [ -s $(BUILD)/vtx_limit_renames.txt ]; then \
		$(LAYOUT) flow/eco_rename.tcl > $(BUILD)/vtx_limit_rename.log 2>&1 || { tail -20 $(BUILD)/vtx_limit_rename.log; exit 1; }; \
	fi
	sed -n '1,/^total/p' $(BUILD)/reports/vtx_limit_patch.txt
	cat $(BUILD)/reports/vtx_limit.txt
	$(if $(filter 1,$(PATCH_PROOF)),$(call equivalence_check,$(BUILD)/equivalence_patch,$@))

.PHONY: vtx-limit-patch
vtx-limit-patch: $(BUILD)/vtx_limit.odb

# STAGES AFTER THE PATCH
# The release's own eco, finish and leakage stages then run on this folder, with ECO_FROM set to
# vtx_limit. The database holds the RVT cells of the leakage pass, so the eco stage reads every Vt.
ifeq ($(ECO_FROM),vtx_limit)
$(BUILD)/eco.odb: private LIBERTY = $(ALL_VT_LIBERTY)
$(BUILD)/eco.odb: private export REPAIR_OPTIONS = $(ECO_REPAIR_OPTIONS)
endif

# EQUIVALENCE
# The database after the leakage pass against the patched RTL.
.PHONY: vtx-limit-equivalence
vtx-limit-equivalence: private LIBERTY = $(ALL_VT_LIBERTY)
vtx-limit-equivalence: $(BUILD)/leakage.odb
	$(call equivalence_check,$(BUILD)/equivalence,$(BUILD)/leakage.odb)
