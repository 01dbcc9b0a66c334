CHECK_TIMEOUT = timeout 600
CELL_MODELS = build/checks/cell_models
check_stage = $(if $(wildcard build/$(1)/final/$(1).odb),final,place)
longest_chain = $$(awk '{ if ($$6 > n) n = $$6 } END { print n + 0 }' $(1))

.PHONY: checks checks-bad scan-sim-slice scan-sim-top reset-check-slice reset-check-top \
    flat-timing flat-timing-estimate scan-sim-bad reset-check-bad flat-timing-bad flat-limits-bad \
    route-gate-slice route-gate-top route-gate-bad level-paths added-cells views-driver-bad mbist-status-bad \
    bist-runs bist-runs-bad pin-budgets pin-budgets-bad clock-table clock-table-bad clock-paths check-floorplan-bad
checks: scan-sim-slice scan-sim-top reset-check-slice reset-check-top flat-timing
checks-bad: scan-sim-bad reset-check-bad flat-timing-bad flat-limits-bad route-gate-bad views-driver-bad mbist-status-bad \
    bist-runs-bad pin-budgets-bad clock-table-bad check-floorplan-bad

# cell models
$(CELL_MODELS)/models.f: checks/cell_models.sh
	checks/cell_models.sh $(@D)

# netlist of a level from its last layout stage: level, stage, folder, parasitics
# A check reads the layout as it stands and never rebuilds it.
define write_netlist
	@test -f build/$(1)/$(2)/$(1).odb || { echo "missing build/$(1)/$(2)/$(1).odb"; exit 1; }
	@mkdir -p $(3)
	LEVEL=$(1) STAGE=$(2) OUT_DIR=$(3) PARASITICS=$(4) $(CHECK_TIMEOUT) $(PNR) checks/write_netlist.tcl \
	    >$(3)/$(1).log 2>&1 || { tail -n 20 $(3)/$(1).log; exit 1; }
endef

# scan shift simulation
SCAN_SLICE = build/ecmp_slice/scan_sim
SCAN_TOP = build/ecmp_top/scan_sim
SLICE_CHAINS = build/ecmp_slice/stitch/chains.rpt
TOP_CHAINS = build/ecmp_top/stitch/chains.rpt
SIM_MACROS = sim/fakeram7_256x32.sv sim/fakeregfile_128x64.sv

scan-sim-slice: $(CELL_MODELS)/models.f
	@test -f $(SLICE_CHAINS) || { echo "missing $(SLICE_CHAINS)"; exit 1; }
	$(call write_netlist,ecmp_slice,$(call check_stage,ecmp_slice),$(SCAN_SLICE),none)
	printf '%s\n' -f $(CELL_MODELS)/models.f $(SIM_MACROS) $(SCAN_SLICE)/ecmp_slice.v \
	    checks/scan_shift.sv checks/scan_shift_slice_tb.sv >$(SCAN_SLICE)/files.f
	$(CHECK_TIMEOUT) $(call sim_netlist,$(SCAN_SLICE)/files.f,scan_shift_slice_tb,+cycles=$$(($(call longest_chain,$(SLICE_CHAINS)) + 200))) \
	    >$(SCAN_SLICE)/sim.log 2>&1 || { tail -n 20 $(SCAN_SLICE)/sim.log; exit 1; }
	checks/scan_compare.py $(SCAN_SLICE)/sim.log $(SLICE_CHAINS) >$(SCAN_SLICE)/result.txt || { cat $(SCAN_SLICE)/result.txt; exit 1; }
	@echo "ecmp_slice $(call check_stage,ecmp_slice): $$(tail -n 1 $(SCAN_SLICE)/result.txt)"

# The slices run as their own netlists, so their chains are checked from
# the top pins too.
SLICE_CHAINS_IN_TOP = $(foreach slice,0 1 2 3 4 5,$(SLICE_CHAINS)@$$(($(slice) * 8)))

scan-sim-top: $(CELL_MODELS)/models.f
	@for report in $(SLICE_CHAINS) $(TOP_CHAINS); do test -f $$report || { echo "missing $$report"; exit 1; }; done
	$(call write_netlist,ecmp_slice,$(call check_stage,ecmp_slice),$(SCAN_TOP),none)
	$(call write_netlist,ecmp_top,$(call check_stage,ecmp_top),$(SCAN_TOP),none)
	printf '%s\n' -f $(CELL_MODELS)/models.f $(SIM_MACROS) $(SCAN_TOP)/ecmp_slice.v $(SCAN_TOP)/ecmp_top.v \
	    checks/scan_shift.sv checks/scan_shift_top_tb.sv >$(SCAN_TOP)/files.f
	$(CHECK_TIMEOUT) $(call sim_netlist,$(SCAN_TOP)/files.f,scan_shift_top_tb,+cycles=$$(($(call longest_chain,$(SLICE_CHAINS) $(TOP_CHAINS)) + 200))) \
	    >$(SCAN_TOP)/sim.log 2>&1 || { tail -n 20 $(SCAN_TOP)/sim.log; exit 1; }
	checks/scan_compare.py $(SCAN_TOP)/sim.log $(TOP_CHAINS) $(SLICE_CHAINS_IN_TOP) >$(SCAN_TOP)/result.txt || { cat $(SCAN_TOP)/result.txt; exit 1; }
	@echo "ecmp_top $(call check_stage,ecmp_top): $$(tail -n 1 $(SCAN_TOP)/result.txt)"

# four-state reset check: level, bench, RTL folder, output folder
define reset_check
	@mkdir -p $(4)
	checks/rtl_files.py $(1) $(3) checks/x_watch.sv checks/$(2).sv >$(4)/$(1).f
	$(CHECK_TIMEOUT) $(call sim_rtl,$(4)/$(1).f,$(2),) >$(4)/$(1).log 2>&1 || { tail -n 20 $(4)/$(1).log; exit 1; }
	@grep -h '^reset check\|^unknown' $(4)/$(1).log
	@grep -q '^RESET CHECK PASS$$' $(4)/$(1).log
endef

reset-check-slice:
	$(call reset_check,ecmp_slice,reset_slice_tb,rtl,build/checks/reset)

reset-check-top:
	$(call reset_check,ecmp_top,reset_top_tb,rtl,build/checks/reset)

# flat timing
FLAT_MODES = func mbist shift

# timing of the top with six slices: input folder, report folder, parasitics
define flat_timing
	@mkdir -p $(2)
	for mode in $(FLAT_MODES); do \
	    SIGNOFF_MODE=$$mode IN_DIR=$(1) OUT_DIR=$(2) PARASITICS=$(3) $(CHECK_TIMEOUT) $(PNR) checks/flat_timing.tcl \
	        >$(2)/$$mode.log 2>&1 || { tail -n 20 $(2)/$$mode.log; exit 1; }; \
	done
	checks/flat_summary.py $(2) $(3) >$(2)/summary.txt || { cat $(2)/summary.txt; exit 1; }
	@cat $(2)/summary.txt
endef

flat-timing:
	@for level in ecmp_slice ecmp_top; do \
	    test -f build/$$level/final/$$level.odb || { echo "missing SPEF: $$level is not routed (no build/$$level/final/$$level.odb)"; exit 1; }; \
	done
	$(call write_netlist,ecmp_slice,final,build/flat/inputs,extracted)
	$(call write_netlist,ecmp_top,final,build/flat/inputs,extracted)
	$(call flat_timing,build/flat/inputs,build/flat,extracted)

# a trial of the script on the placed levels, which gives figures but no verdict
flat-timing-estimate:
	$(call write_netlist,ecmp_slice,place,build/flat/estimated/inputs,estimated)
	$(call write_netlist,ecmp_top,place,build/flat/estimated/inputs,estimated)
	$(call flat_timing,build/flat/estimated/inputs,build/flat/estimated,estimated)

# memory bist runs of the top testbench
# The cell models change a register's output 1 ns after its edge, so the
# netlists run with a core period of 1.5 ns. At 727 ps every register
# stage would take two cycles. The RTL runs at both periods.
BIST = build/bist
BIST_RUNS = checks/bist_runs.txt
BIST_BENCH = tb/ecmp_model_pkg.sv tb/ecmp_top_tb.sv checks/mbist_flag_log.sv
BIST_NETLIST_PERIOD = 1.5

# runs of a table: table, file list, top function, log folder, core period
# A run with no index is the workload, whose march has no fault.
define bist_runs
	@mkdir -p $(4)
	set -f; grep -v '^#' $(1) | while read -r name index pattern bit value; do \
	    [ -n "$$name" ] || continue; \
	    if [ "$$index" = - ]; then \
	        plusargs="+test=workload"; \
	    else \
	        plusargs="+test=mbist +fault_macro=$$pattern +fault_bit=$$bit +fault_value=$$value +fault_index=$$index"; \
	    fi; \
	    $(CHECK_TIMEOUT) $(call $(3),$(2),ecmp_top_tb,$$plusargs +period_ns=$(5)) </dev/null >$(4)/$$name.log 2>&1; \
	    echo $$? >$(4)/$$name.rc; \
	done
endef

# Writing a netlist uses one thread, whatever the layout tool is given.
bist-runs bist-runs-bad: THREADS = 2

bist-runs: $(CELL_MODELS)/models.f
	rm -rf $(BIST) && mkdir -p $(BIST)
	$(call write_netlist,ecmp_slice,final,$(BIST),none)
	$(call write_netlist,ecmp_top,final,$(BIST),none)
	checks/rtl_files.py ecmp_top rtl $(BIST_BENCH) >$(BIST)/rtl.f
	printf '%s\n' -f $(CELL_MODELS)/models.f $(SIM_MACROS) $(BIST)/ecmp_slice.v $(BIST)/ecmp_top.v $(BIST_BENCH) >$(BIST)/netlist.f
	$(call bist_runs,$(BIST_RUNS),$(BIST)/rtl.f,sim_rtl,$(BIST)/rtl_0.727,0.727)
	$(call bist_runs,$(BIST_RUNS),$(BIST)/rtl.f,sim_rtl,$(BIST)/rtl_$(BIST_NETLIST_PERIOD),$(BIST_NETLIST_PERIOD))
	$(call bist_runs,$(BIST_RUNS),$(BIST)/netlist.f,sim_netlist,$(BIST)/netlist_$(BIST_NETLIST_PERIOD),$(BIST_NETLIST_PERIOD))
	checks/bist_summary.py $(BIST_RUNS) $(BIST)/rtl_0.727 $(BIST)/rtl_$(BIST_NETLIST_PERIOD) $(BIST)/netlist_$(BIST_NETLIST_PERIOD) \
	    >$(BIST)/summary.txt || { cat $(BIST)/summary.txt; exit 1; }
	@cat $(BIST)/summary.txt

# bad inputs
# Each of these passes only when its check fails on a broken input in the
# way that it should.
SCAN_BAD = build/checks/scan_bad

scan-sim-bad: scan-sim-slice
	@mkdir -p $(SCAN_BAD)
	checks/break_chain.py $(SCAN_SLICE)/ecmp_slice.v $(SLICE_CHAINS) 5 $(SCAN_BAD)/ecmp_slice.v
	awk '$$2 == 3 { $$6 += 1 } { print }' $(SLICE_CHAINS) >$(SCAN_BAD)/chains.rpt
	sed 's#^$(SCAN_SLICE)/ecmp_slice.v$$#$(SCAN_BAD)/ecmp_slice.v#' $(SCAN_SLICE)/files.f >$(SCAN_BAD)/files.f
	grep -qx '$(SCAN_BAD)/ecmp_slice.v' $(SCAN_BAD)/files.f
	$(CHECK_TIMEOUT) $(call sim_netlist,$(SCAN_BAD)/files.f,scan_shift_slice_tb,+cycles=$$(($(call longest_chain,$(SLICE_CHAINS)) + 200))) \
	    >$(SCAN_BAD)/sim.log 2>&1 || { tail -n 20 $(SCAN_BAD)/sim.log; exit 1; }
	! checks/scan_compare.py $(SCAN_BAD)/sim.log $(SCAN_BAD)/chains.rpt >$(SCAN_BAD)/result.txt
	@grep '^FAIL' $(SCAN_BAD)/result.txt
	@grep -q '^FAIL chain 3: [0-9]* flops simulated, [0-9]* stitched' $(SCAN_BAD)/result.txt
	@grep -q '^FAIL chain 5: .*bits wrong$$' $(SCAN_BAD)/result.txt
	@grep -qx '6 passed, 2 failed' $(SCAN_BAD)/result.txt
	@echo "scan-sim-bad: both faults caught"

RESET_BAD = build/checks/reset_bad

reset-check-bad:
	rm -rf $(RESET_BAD) && mkdir -p $(RESET_BAD)
	cp -r rtl $(RESET_BAD)/rtl
	sed -i -f tests/cases/slice_east_valid_reset.sed $(RESET_BAD)/rtl/ecmp_slice.sv
	! cmp -s rtl/ecmp_slice.sv $(RESET_BAD)/rtl/ecmp_slice.sv
	checks/rtl_files.py ecmp_slice $(RESET_BAD)/rtl checks/x_watch.sv checks/reset_slice_tb.sv >$(RESET_BAD)/ecmp_slice.f
	! $(CHECK_TIMEOUT) $(call sim_rtl,$(RESET_BAD)/ecmp_slice.f,reset_slice_tb,) >$(RESET_BAD)/ecmp_slice.log 2>&1
	@grep -h '^unknown\|^reset check' $(RESET_BAD)/ecmp_slice.log
	@grep -q '^unknown east_valid ' $(RESET_BAD)/ecmp_slice.log
	@echo "reset-check-bad: the missing reset was caught"

# The top testbench checks that mbist_fail holds still around mbist_done,
# which the two-cycle timing of the status pins rests on. The broken RTL
# clears the fail pin at a start, in step with the fall of mbist_done.
MBIST_BAD = build/checks/mbist_bad
MBIST_RUN = +test=mbist '+fault_macro=u_slice2*u_group_collar' +fault_bit=5 +fault_value=1 +fault_index=22

mbist-status-bad:
	rm -rf $(MBIST_BAD) && mkdir -p $(MBIST_BAD)
	cp -r rtl $(MBIST_BAD)/rtl
	sed -i -f tests/cases/top_mbist_fail_clear.sed $(MBIST_BAD)/rtl/ecmp_top.sv
	! cmp -s rtl/ecmp_top.sv $(MBIST_BAD)/rtl/ecmp_top.sv
	checks/rtl_files.py ecmp_top $(MBIST_BAD)/rtl tb/ecmp_model_pkg.sv tb/ecmp_top_tb.sv >$(MBIST_BAD)/ecmp_top.f
	! $(CHECK_TIMEOUT) $(call sim_rtl,$(MBIST_BAD)/ecmp_top.f,ecmp_top_tb,$(MBIST_RUN)) >$(MBIST_BAD)/ecmp_top.log 2>&1
	@grep -h '^ERROR run mbist' $(MBIST_BAD)/ecmp_top.log
	@grep -q 'mbist_fail changed to 0 beside mbist_done 0, 1 before' $(MBIST_BAD)/ecmp_top.log
	@echo "mbist-status-bad: the fail pin changing as mbist_done fell was caught"

# The fault is planted in bin map 1 of slice 1 (index 13) while the run
# expects index 12, so the flags read back differ.
BIST_BAD = build/checks/bist_bad

bist-runs-bad:
	rm -rf $(BIST_BAD) && mkdir -p $(BIST_BAD)
	checks/rtl_files.py ecmp_top rtl $(BIST_BENCH) >$(BIST_BAD)/rtl.f
	$(call bist_runs,tests/cases/bist_fault_bad.txt,$(BIST_BAD)/rtl.f,sim_rtl,$(BIST_BAD)/rtl_0.727,0.727)
	! checks/bist_summary.py tests/cases/bist_fault_bad.txt $(BIST_BAD)/rtl_0.727 >$(BIST_BAD)/summary.txt
	@cat $(BIST_BAD)/summary.txt
	@grep -q '^ERROR run mbist .*MBIST_FAIL 0*2000, expected 0*1000$$' $(BIST_BAD)/rtl_0.727/slice1_map1_as_map0.log
	@grep -q ' flags 13 .*FAIL .*flags 13, expected 12' $(BIST_BAD)/summary.txt
	@grep -qx '0 passed, 1 failed' $(BIST_BAD)/summary.txt
	@echo "bist-runs-bad: the flag of the wrong macro was caught"

FLAT_BAD = build/checks/flat_bad

flat-timing-bad:
	rm -rf $(FLAT_BAD)
	$(call write_netlist,ecmp_slice,place,$(FLAT_BAD),none)
	$(call write_netlist,ecmp_top,place,$(FLAT_BAD),none)
	! SIGNOFF_MODE=func IN_DIR=$(FLAT_BAD) OUT_DIR=$(FLAT_BAD) $(CHECK_TIMEOUT) $(PNR) checks/flat_timing.tcl >$(FLAT_BAD)/func.log 2>&1
	@grep -h 'missing SPEF' $(FLAT_BAD)/func.log
	@echo "flat-timing-bad: netlists without SPEF were refused"

# The func mode is timed again with a slew limit of 20 ps, which many
# routed nets break, and the summary must fail on it.
FLAT_LIMITS_BAD = build/checks/flat_limits_bad

flat-limits-bad:
	@for file in ecmp_slice.v ecmp_slice.spef ecmp_top.v ecmp_top.spef; do \
	    test -f build/flat/inputs/$$file || { echo "missing build/flat/inputs/$$file, run make flat-timing first"; exit 1; }; \
	done
	rm -rf $(FLAT_LIMITS_BAD) && mkdir -p $(FLAT_LIMITS_BAD)
	FLAT_MAX_TRANSITION=20 SIGNOFF_MODE=func IN_DIR=build/flat/inputs OUT_DIR=$(FLAT_LIMITS_BAD) PARASITICS=extracted \
	    $(CHECK_TIMEOUT) $(PNR) checks/flat_timing.tcl >$(FLAT_LIMITS_BAD)/func.log 2>&1 || { tail -n 20 $(FLAT_LIMITS_BAD)/func.log; exit 1; }
	sed 's/ violators [0-9]*\( worst [0-9.]* ps\)\{0,1\}$$/ violators 0\1/; s/wns -[0-9.]* ps tns -[0-9.]* ps/wns 1.0 ps tns 0.0 ps/' build/flat/mbist.txt >$(FLAT_LIMITS_BAD)/mbist.txt
	sed 's/ violators [0-9]*\( worst [0-9.]* ps\)\{0,1\}$$/ violators 0\1/; s/wns -[0-9.]* ps tns -[0-9.]* ps/wns 1.0 ps tns 0.0 ps/' build/flat/shift.txt >$(FLAT_LIMITS_BAD)/shift.txt
	! checks/flat_summary.py $(FLAT_LIMITS_BAD) extracted >$(FLAT_LIMITS_BAD)/summary.txt
	@grep 'MISS\|^FLAT' $(FLAT_LIMITS_BAD)/summary.txt
	@grep -q '^FLAT TIMING FAIL: .*func slow slew' $(FLAT_LIMITS_BAD)/summary.txt
	@echo "flat-limits-bad: the slew misses failed the summary"

# routed levels against the pending list
# Router markers and negative slack of the ECO stage, the last that routes,
# fail unless signoff/pending lists the level's routing or slack check.
route-gate-slice:
	scripts/route_gate.py ecmp_slice build/ecmp_slice/eco/summary.rpt

route-gate-top:
	scripts/route_gate.py ecmp_top build/ecmp_top/eco/summary.rpt

# The bad summary goes under a level name that no pending row can cover.
# The ECO stage judges its markers alone, which the second run repeats.
route-gate-bad:
	@mkdir -p build/checks
	! scripts/route_gate.py bad_case tests/cases/route_summary_bad.rpt >build/checks/route_gate_bad.txt
	@cat build/checks/route_gate_bad.txt
	@grep -q '^FAIL bad_case setup: ' build/checks/route_gate_bad.txt
	@grep -q '^FAIL bad_case markers: 2 router markers' build/checks/route_gate_bad.txt
	! scripts/route_gate.py --only markers bad_case tests/cases/route_summary_bad.rpt >build/checks/route_gate_bad_markers.txt
	@cat build/checks/route_gate_bad_markers.txt
	@grep -qx 'FAIL bad_case markers: 2 router markers, not listed in signoff/pending' build/checks/route_gate_bad_markers.txt
	@! grep -q 'setup\|hold' build/checks/route_gate_bad_markers.txt
	@echo "route-gate-bad: the negative slack and the markers were caught"

# worst flat paths at each level
# The flat run picks the worst paths of func and shift, and in func also
# the worst hold paths of the fast corner across the slices' west and east
# edges. Each path is timed again in the top on the slices' views and in
# the slice alone, one corner a session. Figures only, no verdict.
LEVEL_PATHS = build/level_paths
LEVEL_PATH_MODES = func shift

level-paths: $(SLICE_VIEWS) $(TOP_VIEWS)
	@for file in ecmp_slice.v ecmp_slice.spef ecmp_top.v ecmp_top.spef; do \
	    test -f build/flat/inputs/$$file || { echo "missing build/flat/inputs/$$file, run make flat-timing first"; exit 1; }; \
	done
	@mkdir -p $(LEVEL_PATHS)
	for mode in $(LEVEL_PATH_MODES); do \
	    SIGNOFF_MODE=$$mode LEVEL_VIEW=flat IN_DIR=build/flat/inputs PATHS=$(LEVEL_PATHS)/$${mode}_paths.txt \
	        $(CHECK_TIMEOUT) $(PNR) checks/level_paths.tcl >$(LEVEL_PATHS)/$${mode}_flat.log 2>&1 || { tail -n 20 $(LEVEL_PATHS)/$${mode}_flat.log; exit 1; }; \
	    for corner in slow fast; do \
	        for view in top slice; do \
	            SIGNOFF_MODE=$$mode LEVEL_VIEW=$$view LEVEL=ecmp_$$view CORNER=$$corner PATHS=$(LEVEL_PATHS)/$${mode}_paths.txt \
	                OUT=$(LEVEL_PATHS)/$${mode}_$${view}_$$corner.txt $(CHECK_TIMEOUT) $(PNR) checks/level_paths.tcl \
	                >$(LEVEL_PATHS)/$${mode}_$${view}_$$corner.log 2>&1 || { tail -n 20 $(LEVEL_PATHS)/$${mode}_$${view}_$$corner.log; exit 1; }; \
	        done; \
	    done; \
	done
	checks/level_table.py $(LEVEL_PATHS) $(LEVEL_PATH_MODES) >$(LEVEL_PATHS)/table.txt || { cat $(LEVEL_PATHS)/table.txt; exit 1; }
	@cat $(LEVEL_PATHS)/table.txt

# cells that the layout added to the slice, and the clock arrivals at the
# ends of its hold buffer chains, then the top's cells by kind and stage
# with their area and its routed wire by kind of net. Figures only, no
# verdict.
ADDED_CELLS = build/ecmp_slice/added_cells
TOP_ADDED_CELLS = build/ecmp_top/added_cells

added-cells:
	@mkdir -p $(ADDED_CELLS) $(TOP_ADDED_CELLS)
	scripts/added_cells.py build ecmp_slice $(ADDED_CELLS)/chains.txt >$(ADDED_CELLS)/cells.txt || { cat $(ADDED_CELLS)/cells.txt; exit 1; }
	@cat $(ADDED_CELLS)/cells.txt
	for corner in fast slow; do \
	    LEVEL=ecmp_slice CORNER=$$corner CHAINS=$(ADDED_CELLS)/chains.txt $(CHECK_TIMEOUT) $(PNR) scripts/hold_clocks.tcl \
	        >$(ADDED_CELLS)/clocks_$$corner.log 2>&1 || { tail -n 20 $(ADDED_CELLS)/clocks_$$corner.log; exit 1; }; \
	done
	@grep -h '^corner \|^macro \|^register \|^macro input ' $(ADDED_CELLS)/clocks_fast.log $(ADDED_CELLS)/clocks_slow.log
	scripts/added_cells.py build ecmp_top >$(TOP_ADDED_CELLS)/cells.txt || { cat $(TOP_ADDED_CELLS)/cells.txt; exit 1; }
	@cat $(TOP_ADDED_CELLS)/cells.txt

# The view script run with the port driver left in the constraints must
# stop before it writes anything.
views-driver-bad:
	@mkdir -p build/checks
	! TIMING_VIEWS=0 LEVEL=ecmp_slice CORNER=fast ABSTRACT_SOURCE=route $(CHECK_TIMEOUT) $(PNR) flow/common/abstract.tcl \
	    >build/checks/views_driver_bad.log 2>&1
	@grep -h 'would be written with' build/checks/views_driver_bad.log
	@echo "views-driver-bad: the port drivers were refused"

# worst slack of each slice pin group in func mode, in the slice alone as
# sign-off's timer reads it, in the top on the slices' views and flat.
# Figures only, no verdict.
PIN_BUDGETS = build/pin_budgets
PIN_BUDGET_THREADS = 2
SLICE_TIMER = openroad -threads $(PIN_BUDGET_THREADS) -no_init -no_splash -exit
pin_budget_tool = $(if $(filter slice,$(1)),$(SLICE_TIMER),$(call pnr,$(PIN_BUDGET_THREADS)))
pin_budget_run = SIGNOFF_MODE=func BUDGET_VIEW=$(1) CORNER=$(2) IN_DIR=build/flat/inputs OUT=$(PIN_BUDGETS)/$(3).txt \
    $(CHECK_TIMEOUT) $(call pin_budget_tool,$(1)) checks/pin_budgets.tcl >$(PIN_BUDGETS)/$(3).log 2>&1 \
    || { tail -n 20 $(PIN_BUDGETS)/$(3).log; exit 1; }

pin-budgets:
	@for file in ecmp_slice.v ecmp_slice.spef ecmp_top.v ecmp_top.spef; do \
	    test -f build/flat/inputs/$$file || { echo "missing build/flat/inputs/$$file, run make flat-timing first"; exit 1; }; \
	done
	@for file in ecmp_slice/final/ecmp_slice.def ecmp_top/final/ecmp_top.odb; do \
	    test -f build/$$file || { echo "missing build/$$file"; exit 1; }; \
	done
	rm -rf $(PIN_BUDGETS) && mkdir -p $(PIN_BUDGETS)
	$(call pin_budget_run,slice,slow,slice_slow)
	$(call pin_budget_run,slice,fast,slice_fast)
	$(call pin_budget_run,top,slow,top_slow)
	$(call pin_budget_run,top,fast,top_fast)
	$(call pin_budget_run,flat,slow,flat)
	checks/budget_table.py $(PIN_BUDGETS) >$(PIN_BUDGETS)/table.txt || { cat $(PIN_BUDGETS)/table.txt; exit 1; }
	@cat $(PIN_BUDGETS)/table.txt

# A group that matches no pin must stop the run before it writes a figure.
PIN_BUDGETS_BAD = build/checks/pin_budgets_bad

pin-budgets-bad:
	rm -rf $(PIN_BUDGETS_BAD) && mkdir -p $(PIN_BUDGETS_BAD)
	! BUDGET_GROUPS='west west_* lnk lnk_*' SIGNOFF_MODE=func BUDGET_VIEW=slice CORNER=slow IN_DIR=build/flat/inputs \
	    OUT=$(PIN_BUDGETS_BAD)/slice_slow.txt $(CHECK_TIMEOUT) $(call pin_budget_tool,slice) checks/pin_budgets.tcl \
	    >$(PIN_BUDGETS_BAD)/slice_slow.log 2>&1
	@grep -h 'matches no pin' $(PIN_BUDGETS_BAD)/slice_slow.log
	@grep -q 'group lnk (lnk_\*) matches no pin in the slice view' $(PIN_BUDGETS_BAD)/slice_slow.log
	! checks/budget_table.py $(PIN_BUDGETS_BAD) >$(PIN_BUDGETS_BAD)/table.txt
	@cat $(PIN_BUDGETS_BAD)/table.txt
	@echo "pin-budgets-bad: the group that matches no pin stopped the run"

# clock arrivals at the slice edges in func mode, one corner a session on
# the flat design, and the distance of each port register from its pin in
# the slice layout. Figures only, no verdict.
CLOCK_TABLE = build/clock_table
clock_table_flat = SIGNOFF_MODE=func CLOCK_VIEW=flat CORNER=$(2) IN_DIR=$(1) OUT=$(3)/flat_$(2).txt \
    $(CHECK_TIMEOUT) $(PNR) checks/clock_table.tcl >$(3)/flat_$(2).log 2>&1

clock-table:
	@for file in ecmp_slice.v ecmp_slice.spef ecmp_top.v ecmp_top.spef; do \
	    test -f build/flat/inputs/$$file || { echo "missing build/flat/inputs/$$file, run make flat-timing first"; exit 1; }; \
	done
	@test -f build/ecmp_slice/final/ecmp_slice.odb || { echo "missing build/ecmp_slice/final/ecmp_slice.odb"; exit 1; }
	rm -rf $(CLOCK_TABLE) && mkdir -p $(CLOCK_TABLE)
	for corner in slow fast; do \
	    $(call clock_table_flat,build/flat/inputs,$$corner,$(CLOCK_TABLE)) || { tail -n 20 $(CLOCK_TABLE)/flat_$$corner.log; exit 1; }; \
	done
	CLOCK_VIEW=layout DATABASE=build/ecmp_slice/final/ecmp_slice.odb REGISTERS=$(CLOCK_TABLE)/flat_slow.txt \
	    OUT=$(CLOCK_TABLE)/distances.txt $(CHECK_TIMEOUT) $(PNR) checks/clock_table.tcl >$(CLOCK_TABLE)/layout.log 2>&1 \
	    || { tail -n 20 $(CLOCK_TABLE)/layout.log; exit 1; }
	checks/clock_table.py $(CLOCK_TABLE) >$(CLOCK_TABLE)/table.txt || { cat $(CLOCK_TABLE)/table.txt; exit 1; }
	@cat $(CLOCK_TABLE)/table.txt

# The slice netlist loses the outputs of the registers named after the east
# ports, so the trace back from those ports finds no register. The table
# script then gets the good figures with one slice's east registers taken
# out, with an arrival that cannot be read, and without the fast corner.
CLOCK_TABLE_BAD = build/checks/clock_table_bad

clock-table-bad:
	@for file in flat_slow.txt flat_fast.txt distances.txt; do \
	    test -f $(CLOCK_TABLE)/$$file || { echo "missing $(CLOCK_TABLE)/$$file, run make clock-table first"; exit 1; }; \
	done
	rm -rf $(CLOCK_TABLE_BAD) && mkdir -p $(CLOCK_TABLE_BAD)/inputs
	sed -f tests/cases/slice_east_registers_cut.sed build/flat/inputs/ecmp_slice.v >$(CLOCK_TABLE_BAD)/inputs/ecmp_slice.v
	! cmp -s build/flat/inputs/ecmp_slice.v $(CLOCK_TABLE_BAD)/inputs/ecmp_slice.v
	for file in ecmp_slice.spef ecmp_top.v ecmp_top.spef; do ln -s $(abspath build/flat/inputs)/$$file $(CLOCK_TABLE_BAD)/inputs/; done
	! $(call clock_table_flat,$(CLOCK_TABLE_BAD)/inputs,slow,$(CLOCK_TABLE_BAD))
	@grep -h 'no east port register' $(CLOCK_TABLE_BAD)/flat_slow.log
	@grep -q 'u_slice0: no east port register found' $(CLOCK_TABLE_BAD)/flat_slow.log
	for case in no_east unread no_fast; do \
	    mkdir -p $(CLOCK_TABLE_BAD)/$$case && cp $(CLOCK_TABLE)/flat_slow.txt $(CLOCK_TABLE)/flat_fast.txt $(CLOCK_TABLE)/distances.txt $(CLOCK_TABLE_BAD)/$$case/; \
	done
	sed -i '/^register u_slice3 east /d' $(CLOCK_TABLE_BAD)/no_east/flat_fast.txt
	sed -i '0,/^register u_slice2 west /s/^\(register u_slice2 west .*\) [0-9.]* \([0-9]*\)$$/\1 -:- \2/' $(CLOCK_TABLE_BAD)/unread/flat_slow.txt
	rm $(CLOCK_TABLE_BAD)/no_fast/flat_fast.txt
	for case in no_east unread no_fast; do \
	    ! checks/clock_table.py $(CLOCK_TABLE_BAD)/$$case >$(CLOCK_TABLE_BAD)/$$case/table.txt || exit 1; \
	    cat $(CLOCK_TABLE_BAD)/$$case/table.txt; \
	done
	@grep -q '^FAIL .*/no_east/flat_fast.txt: u_slice3 has no east port register$$' $(CLOCK_TABLE_BAD)/no_east/table.txt
	@grep -q "^FAIL .*/unread/flat_slow.txt: cannot read 'register u_slice2 west .* -:- [0-9]*'$$" $(CLOCK_TABLE_BAD)/unread/table.txt
	@grep -q '^FAIL .*/no_fast/flat_fast.txt: missing$$' $(CLOCK_TABLE_BAD)/no_fast/table.txt
	@echo "clock-table-bad: the cut east registers stopped the run, and the table refused the broken figures"

# the top's clock path from its port to each slice's clock pin, buffer by
# buffer, at the slow and the fast corner, with the buffers of its trees
# and the mean arrival of its own registers. The final stage reads the
# parasitics that the view session extracted, an earlier one estimates
# them. Figures only, no verdict.
CLOCK_PATHS = build/clock_paths
CLOCK_PATHS_STAGE ?= final
clock_paths_spef = $(if $(filter final,$(1)),build/ecmp_top/abstract/ecmp_top_slow.spef)

clock-paths:
	@test -f build/ecmp_top/$(CLOCK_PATHS_STAGE)/ecmp_top.odb || { echo "missing build/ecmp_top/$(CLOCK_PATHS_STAGE)/ecmp_top.odb"; exit 1; }
	@mkdir -p $(CLOCK_PATHS)
	LEVEL=ecmp_top STAGE=$(CLOCK_PATHS_STAGE) SPEF=$(call clock_paths_spef,$(CLOCK_PATHS_STAGE)) OUT=$(CLOCK_PATHS)/$(CLOCK_PATHS_STAGE).txt \
	    $(CHECK_TIMEOUT) $(PNR) checks/clock_paths.tcl >$(CLOCK_PATHS)/$(CLOCK_PATHS_STAGE).log 2>&1 \
	    || { tail -n 20 $(CLOCK_PATHS)/$(CLOCK_PATHS_STAGE).log; exit 1; }
	@grep -v '^wire ' $(CLOCK_PATHS)/$(CLOCK_PATHS_STAGE).txt

# The slice's placed DEF with bin map 0 moved 3 nm west, onto the M3
# track that the floorplan keeps clear, must fail the pin-end item.
CHECK_FLOORPLAN_BAD = build/checks/check_floorplan_bad

check-floorplan-bad:
	@for file in build/ecmp_slice/scan/ecmp_slice.def build/ecmp_slice/place/ecmp_slice.def build/ecmp_top/place/ecmp_top.def; do \
	    test -f $$file || { echo "missing $$file, run make check-floorplan first"; exit 1; }; \
	done
	rm -rf $(CHECK_FLOORPLAN_BAD) && mkdir -p $(CHECK_FLOORPLAN_BAD)/ecmp_slice/place $(CHECK_FLOORPLAN_BAD)/ecmp_top/place \
	    $(CHECK_FLOORPLAN_BAD)/ecmp_slice/abstract $(CHECK_FLOORPLAN_BAD)/ecmp_slice/scan
	ln -s $(abspath build/ecmp_slice/scan/ecmp_slice.def) $(CHECK_FLOORPLAN_BAD)/ecmp_slice/scan/
	tests/cases/slice_macro_off_track.py build/ecmp_slice/place/ecmp_slice.def $(CHECK_FLOORPLAN_BAD)/ecmp_slice/place/ecmp_slice.def
	ln -s $(abspath build/ecmp_top/place/ecmp_top.def) $(CHECK_FLOORPLAN_BAD)/ecmp_top/place/
	ln -s $(abspath build/ecmp_slice/abstract/ecmp_slice.lef) $(CHECK_FLOORPLAN_BAD)/ecmp_slice/abstract/
	! CHECK_BUILD=$(CHECK_FLOORPLAN_BAD) $(VIEWER) flow/check_floorplan.tcl >$(CHECK_FLOORPLAN_BAD)/check.log 2>&1
	@grep -h '^FAIL' $(CHECK_FLOORPLAN_BAD)/check.log
	@test $$(grep -c '^FAIL' $(CHECK_FLOORPLAN_BAD)/check.log) -eq 1
	@grep -q '^FAIL ecmp_slice pin-ends  *g_map.*0.*u_collar.u_rf.u_macro: .* 0.000 um away on M3' $(CHECK_FLOORPLAN_BAD)/check.log
	@echo "check-floorplan-bad: the macro off its track failed the pin-end item, and only that"
