# LIBERTY OF EVERY VT
# Synthesis and repair leave the RVT cells out, but the leakage pass and the views time them too.
# Their files go ahead of the SRAMs, whose units differ.
SRAM_LIBERTY := $(foreach file,$(LIBERTY),$(if $(findstring fakeram,$(file)),$(file)))
RVT_LIBERTY := $(filter-out $(LIBERTY),$(foreach file,$(LIBERTY),$(if $(findstring _LVT_,$(file)),$(subst _LVT_,_RVT_,$(file)))))
ALL_VT_LIBERTY := $(filter-out $(SRAM_LIBERTY),$(LIBERTY)) $(RVT_LIBERTY) $(SRAM_LIBERTY)

.PHONY: leakage handoff

# LEAKAGE PASS
# Cells with slack go from LVT and SLVT to their RVT twins on the routed database. The result is a
# new database, DEF and netlist, so the GDS is streamed again, and the Vt check holds it to the floor.
LEAKAGE := $(BUILD)/leakage
$(eval $(call inputs,leakage,flow/leakage.tcl $(SETTINGS) $(TIMED) $(BUILD)/finish.odb,$(BUILD)/finish.odb))
$(BUILD)/leakage.odb: $(BUILD)/leakage.inputs
	LIBERTY='$(ALL_VT_LIBERTY)' VT_RVT_MIN=$(VT_RVT_MIN) $(LAYOUT) flow/leakage.tcl > $(BUILD)/leakage.log 2>&1 \
		|| { grep -E '^(start|candidates|threshold|FAIL)' $(BUILD)/leakage.log; tail -3 $(BUILD)/leakage.log; exit 1; }

$(LEAKAGE)/$(TOP).def $(LEAKAGE)/$(TOP).v: $(BUILD)/leakage.odb
	@test -f $@

$(eval $(call inputs,leakage_gds,flow/gds.py $(LEAKAGE)/$(TOP).def,$(LEAKAGE)/$(TOP).def))
$(LEAKAGE)/$(TOP).gds: $(BUILD)/leakage_gds.inputs
	$(PIN) python3 flow/gds.py --platform $(PLATFORM) --def $(LEAKAGE)/$(TOP).def --lef $(LEF) \
		--cells $(GDS_CELLS) --black-box fakeram7_128x64 fakeram7_256x34 --top $(TOP) --out $@ \
		> $(BUILD)/leakage_gds.log 2>&1 || { tail -20 $(BUILD)/leakage_gds.log; exit 1; }

leakage: $(LEAKAGE)/$(TOP).gds $(LEAKAGE)/$(TOP).v
	cat $(BUILD)/reports/leakage.txt
	$(MAKE) --no-print-directory vt-mix VT_STAGE=leakage VT_DESIGN=$(BUILD)/leakage.odb VT_LOG=$(BUILD)/leakage_vt_mix.log

# HAND-OFF VIEWS
# The abstract and the constraints come from one session, each timing view from a session of its
# own corner. Every view is read back once by an open tool, and the folder ends with its checksums.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
handoff_step = HANDOFF_STEP=$(1) HANDOFF_CORNER=$(2) LIBERTY='$(ALL_VT_LIBERTY)'
$(eval $(call inputs,handoff,flow/handoff.tcl $(SETTINGS) $(SDC) flow/scenes.tcl $(BUILD)/leakage.odb \
	$(LEAKAGE)/$(TOP).gds $(LEAKAGE)/$(TOP).v $(BUILD)/reports/leakage.txt,$(LEAKAGE)/$(TOP).gds $(LEAKAGE)/$(TOP).v))
$(HANDOFF)/SHA256SUMS: $(BUILD)/handoff.inputs
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	cp $(LEAKAGE)/$(TOP).gds $(LEAKAGE)/$(TOP).v $(HANDOFF)/
	cp $(BUILD)/reports/leakage.txt $(HANDOFF)/$(TOP)_vt_mix.txt
	$(call handoff_step,views) $(LAYOUT) flow/handoff.tcl > $(HANDOFF_WORK)/views.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/views.log; exit 1; }
	for corner in ss tt ff; do \
		$(call handoff_step,model,$$corner) $(LAYOUT) flow/handoff.tcl > $(HANDOFF_WORK)/model_$$corner.log 2>&1 \
			|| { tail -20 $(HANDOFF_WORK)/model_$$corner.log; exit 1; }; \
	done
	$(call handoff_step,lef_check) $(PIN) openroad -no_splash -exit flow/handoff.tcl > $(HANDOFF_WORK)/lef_check.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/lef_check.log; exit 1; }
	grep '^lef:' $(HANDOFF_WORK)/lef_check.log
	$(call handoff_step,liberty_check) $(PIN) sta -no_splash -exit flow/handoff.tcl > $(HANDOFF_WORK)/liberty_check.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/liberty_check.log; exit 1; }
	grep '^liberty:' $(HANDOFF_WORK)/liberty_check.log
	for corner in ss ff; do \
		$(call handoff_step,spef_check,$$corner) $(PIN) sta -no_splash -exit flow/handoff.tcl > $(HANDOFF_WORK)/spef_check_$$corner.log 2>&1 \
			|| { tail -20 $(HANDOFF_WORK)/spef_check_$$corner.log; exit 1; }; \
		grep -E '^(spef|sta):' $(HANDOFF_WORK)/spef_check_$$corner.log; \
	done
	cd $(HANDOFF) && sha256sum $(TOP)* > SHA256SUMS

handoff: $(HANDOFF)/SHA256SUMS
	cat $<
