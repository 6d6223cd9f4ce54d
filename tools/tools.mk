# THREADS AND CPUS
# Every run is pinned to its own cores, because several flows share the machine.
ifndef THREADS
THREADS := $(shell n=$$(nproc); echo $$(( n < 4 ? n : 4 )))
endif
ifndef CPUS
CPUS := 0-$(shell echo $$(( $(THREADS) - 1 )))
endif
PIN := taskset -c $(CPUS)

# COMMANDS
SYNTHESIS = $(PIN) gatesyn tools/synth.tcl
LAYOUT = $(PIN) laypnr -no_splash -threads $(THREADS) -exit
REFERENCE = $(PIN) gatesyn ref --top $(TOP) --threads $(THREADS) $(foreach file,$(LIBERTY),--lib $(file))
EQUIVALENCE = $(PIN) eqcheck

TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version

# The ECO's timing repair mends only endpoints under the margins and moves no cell for wire length. By
# default the layout tool also pads endpoints that meet hold narrowly, which took 681 buffers on the
# release 1.1 change.
ECO_REPAIR_OPTIONS := -hold_missed_only -skip_cell_moves

# The two-lane derivative's stages from the clock tree on mend hold only at endpoints under the margin, and
# may move cells for wire length, since its layout is new.
TWO_LANES_REPAIR_OPTIONS := -hold_missed_only

# Release 2.1's eco stage after its recovery pass pads endpoints under 12 ps of hold. Its first recording
# run read the worst scan hop at FF 2.4 ps below the flow's figure (7.6 ps against 10.0), under the
# project's 8 ps goal.
SPARE_ECO_HOLD_OPTIONS := -hold_margin 12

# SYNTHESIS
# $(1) is the output folder. The summary lines of the run are printed.
define synthesis
	mkdir -p $(1)
	$(SYNTHESIS) $(1) $(RTL) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)' $(1)/synth.log
endef

# SYNTHESIS LIKE AN EARLIER RUN
# $(1) is the output folder, $(2) the choices of the earlier run or nothing, $(3) the settings in the
# environment and $(4) the sources. The run writes its own choices to $(1)/choices.txt, and the summary
# lines and the count of operators built as before are printed.
LIKE_SYNTHESIS = $(PIN) gatesyn tools/like_synth.tcl
define like_synthesis
	mkdir -p $(1)
	$(3) CHOICES_OUT=$(1)/choices.txt $(if $(2),LIKE_CHOICES=$(2)) $(LIKE_SYNTHESIS) $(1) $(4) > $(1)/synth.log 2>&1 \
		|| { tail -20 $(1)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)|FLOW-063' $(1)/synth.log
endef

# UNIT SYNTHESIS
# $(1) is the output folder, $(2) the unit's module, $(3) its parameters, $(4) its constraints and $(5) the
# sources. Only LVT cells are used. The summary lines are printed, and the run fails on a negative worst
# slack.
UNIT_SYNTHESIS = $(PIN) gatesyn tools/unit_synth.tcl
define unit_synthesis
	mkdir -p $(1)
	$(UNIT_SYNTHESIS) $(1) $(2) '$(3)' $(4) $(5) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)' $(1)/synth.log
	awk '/^worst slack/ { found = 1; if ($$3 < 0) bad = 1 } END { exit !found || bad }' $(1)/synth.log \
		|| { echo "$(2): negative or missing worst slack"; exit 1; }
endef

# EQUIVALENCE CHECK
# $(1) is the check's folder, $(2) the layout database. The checker refuses links and inputs in its
# working folder, so it runs in the real folder with its inputs one level down. The scan outputs are
# taken off both sides and the taps off the netlist, and the scan enable is held low. The hints are the
# stages of the synthesis that the database came from, which a later pass on it names in SYNTH_STAGES,
# and the reference is read from the RTL, or from the netlist in EQUIVALENCE_REFERENCE.
SYNTH_STAGES ?= $(BUILD)/synth/stages
EQUIVALENCE_REFERENCE ?= $(RTL)
define equivalence_check
	rm -rf $(1)
	mkdir -p $(1)/in
	$(REFERENCE) --remove-port scan_out -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(EQUIVALENCE_REFERENCE) > $(1)/reference.log 2>&1
	cp -r $(SYNTH_STAGES) $(1)/in/stages
	EQ_DATABASE=$(2) EQ_NETLIST=$(1)/in/net.v $(LAYOUT) tools/eqcheck_netlist.tcl > $(1)/netlist.log 2>&1
	sed 's#@LIBERTY@#$(foreach file,$(LIBERTY),'$(file)',)#; s#,\]#]#; s#@THREADS@#$(THREADS)#; s#@TOP@#$(TOP)#g' tools/eqcheck.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	tail -1 $(1)/run.log
endef

# SIMULATION
# $(1) is the bench's top module, $(2) the folder of its generated includes, $(3) the sources.
# Netlists run without timing, and start from unknown like everything else.
SIMULATION = $(PIN) poppy sim --threads $(THREADS) --top $(1) -I $(2) $(3)
SIM_NETLIST = -nospecify
