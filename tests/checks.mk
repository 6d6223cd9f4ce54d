# INPUTS
# A routed netlist and its database are given as CHECK_NETLIST and VT_DESIGN. The chain list comes
# from scan stitching in the same build.
CHECKS := $(BUILD)/checks
CHECK_NETLIST ?= $(CHECKS)/place_repair.v
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
VT_DESIGN ?= $(BUILD)/place_repair.odb
CELL_MODELS := $(PLATFORM)/verilog/stdcell
TB ?= tb
MACRO_MODELS := $(TB)/models/fakeram7_128x64.sv $(TB)/models/fakeram7_256x34.sv
CHECK_SECONDS := 600

SCAN_RUN ?= $(CHECKS)/scan_sim
XCHECK_RUN ?= $(CHECKS)/xcheck
VT_LOG ?= $(CHECKS)/vt_mix.log

# The specification's Vt limits in percent of cells. The RVT floor holds from the leakage pass on
# (make vt-mix VT_STAGE=leakage).
VT_SLVT_MAX := 25
VT_RVT_MIN := 35
VT_STAGE ?= closure

.PHONY: checks scan-sim xcheck xcheck-rtl xcheck-netlist xcheck-bench vt-mix check-cases scan-sim-case xcheck-case \
	xcheck-bench-case vt-mix-case commit-edge commit-edge-case

checks: scan-sim xcheck vt-mix

# BENCH RUNS
# $(1) is the run's folder, $(2) the bench, $(3) its sources, $(4) the word of its verdict and
# $(5) the lines of its report. A run passes only if the simulator ends in time without an error
# and the bench's last line is its pass verdict.
define bench_run
	timeout $(CHECK_SECONDS) $(call SIMULATION,$(2),$(1),$(3)) > $(1)/run.log 2>&1; \
	status=$$?; \
	grep -E '^($(5))' $(1)/run.log | head -40; \
	if [ $$status -ne 0 ]; then echo "$(2): simulator stopped with exit code $$status, see $(1)/run.log"; exit 1; fi; \
	tail -1 $(1)/run.log | grep -q '^$(4) PASS' || { echo "$(2): no pass verdict, see $(1)/run.log"; exit 1; }
endef

# The kit models its cells only in RVT, so each model is copied under the name of every Vt in use.
define netlist_models
	python3 tests/gate_models.py --kit $(CELL_MODELS) --netlist $(2) --output $(1)/cells.v > $(1)/models.log
endef

# NETLIST OF THE PLACED DESIGN
$(CHECKS)/place_repair.v: $(BUILD)/place_repair.odb
	mkdir -p $(CHECKS)
	NETLIST_DATABASE=$< NETLIST_FILE=$@ $(LAYOUT) flow/netlist.tcl > $(CHECKS)/netlist.log 2>&1 \
		|| { tail -5 $(CHECKS)/netlist.log; exit 1; }

# SCAN SHIFT AND CAPTURE
scan-sim: $(CHECK_NETLIST)
	rm -rf $(SCAN_RUN)
	mkdir -p $(SCAN_RUN)
	$(call netlist_models,$(SCAN_RUN),$(CHECK_NETLIST))
	python3 tests/netlist_probes.py --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS) --output $(SCAN_RUN)/scan_probes.svh \
		> $(SCAN_RUN)/probes.log
	$(call bench_run,$(SCAN_RUN),scan_shift_tb,$(SIM_NETLIST) $(TB)/scan_shift_tb.sv $(SCAN_RUN)/cells.v \
		$(CHECK_NETLIST) $(MACRO_MODELS),SCAN,chain|capture|SCAN|  +[0-9])

# FOUR STATES AFTER RESET
# The RTL run has no netlist probes, so its include is empty.
xcheck: xcheck-rtl xcheck-netlist xcheck-bench

xcheck-rtl:
	rm -rf $(XCHECK_RUN)/rtl
	mkdir -p $(XCHECK_RUN)/rtl
	touch $(XCHECK_RUN)/rtl/gate_probes.svh
	$(call bench_run,$(XCHECK_RUN)/rtl,xcheck_tb,$(RTL) $(TB)/models/ICGx1_ASAP7_75t_R.sv $(MACRO_MODELS) \
		$(TB)/xcheck_tb.sv,XCHECK,XCHECK)

xcheck-netlist: $(CHECK_NETLIST)
	rm -rf $(XCHECK_RUN)/netlist
	mkdir -p $(XCHECK_RUN)/netlist
	$(call netlist_models,$(XCHECK_RUN)/netlist,$(CHECK_NETLIST))
	python3 tests/netlist_probes.py --netlist $(CHECK_NETLIST) --output $(XCHECK_RUN)/netlist/gate_probes.svh
	$(call bench_run,$(XCHECK_RUN)/netlist,xcheck_tb,$(SIM_NETLIST) $(TB)/xcheck_tb.sv $(XCHECK_RUN)/netlist/cells.v \
		$(CHECK_NETLIST) $(MACRO_MODELS),XCHECK,XCHECK)

# The top-level testbench in four states, for its runs with a reset of each domain alone and for the
# register accesses. Its includes are copied into the run folder, which is the simulator's include path.
XCHECK_BENCH_TESTS ?= core_reset cfg_reset axi
XCHECK_BENCH_RUNS := $(addprefix xcheck-bench-,$(XCHECK_BENCH_TESTS))

.PHONY: $(XCHECK_BENCH_RUNS)

xcheck-bench: $(XCHECK_BENCH_RUNS)

$(XCHECK_BENCH_RUNS): xcheck-bench-%:
	rm -rf $(XCHECK_RUN)/bench/$*
	mkdir -p $(XCHECK_RUN)/bench/$*
	cp $(TB)/dvf_tb_*.svh $(XCHECK_RUN)/bench/$*/
	$(call bench_run,$(XCHECK_RUN)/bench/$*,dvf_tb,$(RTL) $(TB)/models/ICGx1_ASAP7_75t_R.sv $(MACRO_MODELS) \
		$(TB)/dvf_tb.sv +test=$*,BENCH,BENCH|CHECKED)

# COMMIT AND RESET AT A STREAM START
# The units that hold the committed set and the shadows run alone, because the stream start is not seen
# at the ports. The bench needs release 1.1's register map, so the default sources are the patched copy
# (make eco-src). Only the register unit takes NUM_LANES, and the units are not told the lane count of
# their top, so the run stops when COMMIT_EDGE_LANES differs from the top's default in the same folder.
COMMIT_EDGE_RTL ?= $(BUILD)_vtx_limit/src/rtl
COMMIT_EDGE_LANES ?= 1
COMMIT_EDGE_RUN ?= $(CHECKS)/commit_edge_$(COMMIT_EDGE_LANES)
COMMIT_EDGE_UNITS := dvf_pkg.sv dvf_axil_regs.sv dvf_control.sv

commit-edge:
	rm -rf $(COMMIT_EDGE_RUN)
	mkdir -p $(COMMIT_EDGE_RUN)
	top_lanes=$$(sed -n 's/^ *parameter int NUM_LANES = \([0-9]*\).*/\1/p' $(COMMIT_EDGE_RTL)/dvf_top*.sv); \
	[ "$$top_lanes" = "$(COMMIT_EDGE_LANES)" ] || \
		{ echo "commit-edge: the top in $(COMMIT_EDGE_RTL) has NUM_LANES '$$top_lanes', not $(COMMIT_EDGE_LANES)"; exit 1; }
	$(call bench_run,$(COMMIT_EDGE_RUN),dvf_commit_edge_tb,$(addprefix $(COMMIT_EDGE_RTL)/,$(COMMIT_EDGE_UNITS)) \
		$(TB)/dvf_commit_edge_tb.sv -G NUM_LANES=$(COMMIT_EDGE_LANES),BENCH,BENCH|CHECKED)

# The bad input is the control unit with both shadows loaded a cycle after the stream start. The bench
# must then fail at offset 0 of every row, for both tags, and nowhere else.
COMMIT_EDGE_CASE_FAILS ?= 4
commit-edge-case:
	rm -rf $(CHECKS)/late_shadow
	mkdir -p $(CHECKS)/late_shadow
	cp $(COMMIT_EDGE_RTL)/dvf_*.sv $(CHECKS)/late_shadow/
	sed -i 's/if (stream_start & \(~*\)stream_tag)/if (square_load_q \& \1square_tag_q)/' $(CHECKS)/late_shadow/dvf_control.sv
	! cmp -s $(COMMIT_EDGE_RTL)/dvf_control.sv $(CHECKS)/late_shadow/dvf_control.sv
	! $(MAKE) --no-print-directory commit-edge COMMIT_EDGE_RTL=$(CHECKS)/late_shadow COMMIT_EDGE_RUN=$(CHECKS)/commit_edge_case
	grep -q '^BENCH FAIL: commit at offset +0, tag 0, shadow0 holds none of the sets' $(CHECKS)/commit_edge_case/run.log
	grep -q '^BENCH FAIL: reset at offset +0, tag 1, shadow1 holds none of the sets' $(CHECKS)/commit_edge_case/run.log
	[ $$(grep -c '^BENCH FAIL: .* offset' $(CHECKS)/commit_edge_case/run.log) -eq $(COMMIT_EDGE_CASE_FAILS) ]
	! grep '^BENCH FAIL: .* offset [-+][1-9]' $(CHECKS)/commit_edge_case/run.log

# VT MIX
vt-mix: $(VT_DESIGN)
	mkdir -p $(dir $(VT_LOG))
	VT_DESIGN=$(VT_DESIGN) VT_SLVT_MAX=$(VT_SLVT_MAX) VT_RVT_MIN=$(if $(filter leakage,$(VT_STAGE)),$(VT_RVT_MIN)) \
		$(LAYOUT) flow/vt_mix.tcl > $(VT_LOG) 2>&1 \
		|| { grep -E '^(Vt|SLVT|LVT|RVT|all|FAIL)' $(VT_LOG); tail -1 $(VT_LOG); exit 1; }
	grep -E '^(Vt|SLVT|LVT|RVT|all|vt mix)' $(VT_LOG)

# BAD INPUTS
# Each check must refuse one: chain 3 with two flops swapped, the lane's clock gate without the
# reset in its enable, vtx_last without its reset, and the placement with every third LVT cell turned
# SLVT. Each must fail for the reason that it was built for, not for any other.
check-cases: scan-sim-case xcheck-case xcheck-bench-case vt-mix-case

scan-sim-case: $(BUILD)/place_repair.odb
	mkdir -p $(CHECKS)
	CASE_NETLIST=$(CHECKS)/swapped_flops.v $(LAYOUT) tests/cases/swapped_flops.tcl > $(CHECKS)/swapped_flops.log 2>&1 \
		|| { tail -5 $(CHECKS)/swapped_flops.log; exit 1; }
	! $(MAKE) --no-print-directory scan-sim CHECK_NETLIST=$(CHECKS)/swapped_flops.v SCAN_RUN=$(CHECKS)/scan_sim_case
	grep -q '^SCAN FAIL: chain 3 position 100 ' $(CHECKS)/scan_sim_case/run.log

xcheck-case:
	rm -rf $(CHECKS)/ungated_reset
	mkdir -p $(CHECKS)/ungated_reset
	cp $(RTL) $(CHECKS)/ungated_reset/
	sed -i '/\.enable/s/ | rst)/)/' $(CHECKS)/ungated_reset/dvf_lane.sv
	! cmp -s rtl/dvf_lane.sv $(CHECKS)/ungated_reset/dvf_lane.sv
	! $(MAKE) --no-print-directory xcheck-rtl RTL="$(patsubst rtl/%,$(CHECKS)/ungated_reset/%,$(RTL))" \
		XCHECK_RUN=$(CHECKS)/xcheck_case
	grep -q '^XCHECK FAIL: gen_lane\[0\].u_lane.u_clock_gate gives x at an edge of the core reset' \
		$(CHECKS)/xcheck_case/rtl/run.log

xcheck-bench-case:
	rm -rf $(CHECKS)/unreset_last
	mkdir -p $(CHECKS)/unreset_last
	cp $(RTL) $(CHECKS)/unreset_last/
	sed -i '/vtx_last <= 1.b0;/d' $(CHECKS)/unreset_last/dvf_merge_emit.sv
	! cmp -s rtl/dvf_merge_emit.sv $(CHECKS)/unreset_last/dvf_merge_emit.sv
	! $(MAKE) --no-print-directory xcheck-bench-core_reset RTL="$(patsubst rtl/%,$(CHECKS)/unreset_last/%,$(RTL))" \
		XCHECK_RUN=$(CHECKS)/xcheck_bench_case
	grep -q '^BENCH FAIL: vtx_last unknown once the core reset has acted ' \
		$(CHECKS)/xcheck_bench_case/bench/core_reset/run.log

vt-mix-case: $(BUILD)/place_repair.odb
	mkdir -p $(CHECKS)
	CASE_DEF=$(CHECKS)/slvt_heavy.def $(LAYOUT) tests/cases/slvt_heavy.tcl > $(CHECKS)/slvt_heavy.log 2>&1 \
		|| { tail -5 $(CHECKS)/slvt_heavy.log; exit 1; }
	! $(MAKE) --no-print-directory vt-mix VT_DESIGN=$(CHECKS)/slvt_heavy.def VT_LOG=$(CHECKS)/vt_mix_case.log
	grep -q '^FAIL: SLVT at' $(CHECKS)/vt_mix_case.log
