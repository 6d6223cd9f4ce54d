# LIBERTY OF EVERY VT
# Synthesis and repair leave the RVT cells out, but the leakage pass and the views time them too.
# Their files go ahead of the SRAMs, whose units differ.
SRAM_LIBERTY := $(foreach file,$(LIBERTY),$(if $(findstring fakeram,$(file)),$(file)))
RVT_LIBERTY := $(filter-out $(LIBERTY),$(foreach file,$(LIBERTY),$(if $(findstring _LVT_,$(file)),$(subst _LVT_,_RVT_,$(file)))))
ALL_VT_LIBERTY := $(filter-out $(SRAM_LIBERTY),$(LIBERTY)) $(RVT_LIBERTY) $(SRAM_LIBERTY)

.PHONY: leakage handoff-views liberty-budgets-case liberty-scan-case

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
# own mode and corner. Every view is read back once by an open tool, and the folder ends with its checksums.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_SOURCES := $(BUILD)/leakage.odb $(LEAKAGE)/$(TOP).def $(LEAKAGE)/$(TOP).v $(LEAKAGE)/$(TOP).gds
HANDOFF_VIEWS := $(foreach corner,ss tt ff,$(HANDOFF)/$(TOP)_$(corner).lib) \
	$(foreach corner,ss ff,$(HANDOFF)/$(TOP)_shift_$(corner).lib)
handoff_step = HANDOFF_STEP=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) LIBERTY='$(ALL_VT_LIBERTY)'
$(eval $(call inputs,handoff,flow/handoff.tcl $(SETTINGS) $(SDC) flow/scenes.tcl $(HANDOFF_SOURCES) \
	$(BUILD)/reports/leakage.txt,$(LEAKAGE)/$(TOP).gds $(LEAKAGE)/$(TOP).v))
$(HANDOFF)/SHA256SUMS: $(BUILD)/handoff.inputs
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	cp $(LEAKAGE)/$(TOP).gds $(LEAKAGE)/$(TOP).v $(HANDOFF)/
	cp $(BUILD)/reports/leakage.txt $(HANDOFF)/$(TOP)_vt_mix.txt
	$(call handoff_step,views) $(LAYOUT) flow/handoff.tcl > $(HANDOFF_WORK)/views.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/views.log; exit 1; }
	for corner in ss tt ff; do \
		$(call handoff_step,model,func,$$corner) $(LAYOUT) flow/handoff.tcl > $(HANDOFF_WORK)/model_$$corner.log 2>&1 \
			|| { tail -20 $(HANDOFF_WORK)/model_$$corner.log; exit 1; }; \
		grep '^view:' $(HANDOFF_WORK)/model_$$corner.log; \
	done
	for corner in ss ff; do \
		$(call handoff_step,model,shift,$$corner) $(LAYOUT) flow/handoff.tcl > $(HANDOFF_WORK)/model_shift_$$corner.log 2>&1 \
			|| { tail -20 $(HANDOFF_WORK)/model_shift_$$corner.log; exit 1; }; \
		grep '^view:' $(HANDOFF_WORK)/model_shift_$$corner.log; \
	done
	$(call handoff_step,lef_check) $(PIN) openroad -no_splash -exit flow/handoff.tcl > $(HANDOFF_WORK)/lef_check.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/lef_check.log; exit 1; }
	grep '^lef:' $(HANDOFF_WORK)/lef_check.log
	$(call handoff_step,liberty_check) HANDOFF_VIEWS='$(HANDOFF_VIEWS)' $(PIN) sta -no_splash -exit flow/handoff.tcl \
		> $(HANDOFF_WORK)/liberty_check.log 2>&1 || { tail -20 $(HANDOFF_WORK)/liberty_check.log; exit 1; }
	grep '^liberty:' $(HANDOFF_WORK)/liberty_check.log
	$(call liberty_budgets,$(HANDOFF)/$(TOP)_ss.lib,$(LIBERTY_BUDGETS)) > $(HANDOFF_WORK)/liberty_budgets.log 2>&1 \
		|| { cat $(HANDOFF_WORK)/liberty_budgets.log; exit 1; }
	cat $(HANDOFF_WORK)/liberty_budgets.log
	for corner in ss ff; do \
		$(call handoff_step,spef_check,,$$corner) $(PIN) sta -no_splash -exit flow/handoff.tcl > $(HANDOFF_WORK)/spef_check_$$corner.log 2>&1 \
			|| { tail -20 $(HANDOFF_WORK)/spef_check_$$corner.log; exit 1; }; \
		grep -E '^(spef|sta):' $(HANDOFF_WORK)/spef_check_$$corner.log; \
	done
	cd $(HANDOFF) && sha256sum $(TOP)* > SHA256SUMS

handoff-views: $(HANDOFF)/SHA256SUMS
	cat $<

# PORT BUDGETS IN THE SLOW VIEW
# What each interface's budget leaves inside the block, less the setup uncertainty, must cover the slow
# view's setup arcs and clock-to-output delays, once the tree's own delay is taken off them. They are read
# with the clock transition up to the clock slew limit, inputs driven at up to 40 ps and outputs loaded
# as in the sign-off configuration. The unread write data and the constant response bits have no arcs.
LIBERTY_BUDGETS := --clock core_clk --budget 'trk_*=324' --budget 'vtx_*=509' --uncertainty 28 \
	--clock-slew 60 --data-slew 40 --load 4
LIBERTY_AXI_BUDGETS := --clock cfg_clk --budget 's_axi_*=1018' --uncertainty 28 --clock-slew 60 --data-slew 40 --load 4 \
	$(foreach pin,s_axi_bresp[0] s_axi_rresp[0] $(foreach bit,16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31,s_axi_wdata[$(bit)]) \
		s_axi_wstrb[2] s_axi_wstrb[3],--no-arc '$(pin)')
liberty_budgets = { python3 flow/liberty_budgets.py $(1) $(2) && python3 flow/liberty_budgets.py $(1) $(LIBERTY_AXI_BUDGETS); }

# The bad input that the budget check must refuse: the track input's share cut to 200 ps.
liberty-budgets-case: $(HANDOFF)/SHA256SUMS
	! $(call liberty_budgets,$(HANDOFF)/$(TOP)_ss.lib,$(subst trk_*=324,trk_*=200,$(LIBERTY_BUDGETS))) \
		> $(HANDOFF_WORK)/liberty_budgets_case.log 2>&1
	grep '^FAIL trk_\* inputs' $(HANDOFF_WORK)/liberty_budgets_case.log

# The bad input that the view check must refuse: the slow shift view with the timing groups of its
# scan ports taken out.
liberty-scan-case: $(HANDOFF)/SHA256SUMS
	awk '/^ *pin\("/ { scan = ($$0 ~ /pin\("scan_(in|out)\[/) } \
		scan && /^ *timing\(\) *\{/ { skip = 1; depth = 0 } \
		skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next } { print }' \
		$(HANDOFF)/$(TOP)_shift_ss.lib > $(HANDOFF_WORK)/$(TOP)_shift_ss_case.lib
	! $(call handoff_step,liberty_check) HANDOFF_VIEWS=$(HANDOFF_WORK)/$(TOP)_shift_ss_case.lib $(PIN) sta -no_splash -exit \
		flow/handoff.tcl > $(HANDOFF_WORK)/liberty_scan_case.log 2>&1
	grep '^FAIL dvf_top_shift_ss: chain' $(HANDOFF_WORK)/liberty_scan_case.log
