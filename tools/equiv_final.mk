# equivalence of each level's last layout netlist with the RTL
.PHONY: equiv-final-slice equiv-final-top equiv-final-bad
equiv-final-slice: build/ecmp_slice/equiv_final/report.json
equiv-final-top: build/ecmp_top/equiv_final/report.json

EQUIV_FINAL_STAGES = final eco route cts place
EQUIV_FINAL_BUDGET = 1800
EQUIV_FINAL_TIMEOUT = timeout 2100
EQUIV_FINAL_CONSTANTS = scan_en=0 scan_mode=0
EQUIV_FINAL_DROPPED = scan_out
EQUIV_FINAL_REF_ecmp_top = --blackbox ecmp_slice

last_stage = $(firstword $(foreach stage,$(EQUIV_FINAL_STAGES),$(if $(wildcard build/$(1)/$(stage)/$(1).odb),$(stage))))

# library options of ref, from the synthesis job
job_libraries = $$(sed -n "s/^liberty_files: \[\(.*\)\]$$/\1/p" $(1) | tr -d "'," | sed 's/[^ ][^ ]*/--lib &/g')

# The database is named by its real path, which no rule of the layout
# makes, so a check never starts a layout stage. A level without any of
# the stages fails in the stamp.
define equiv_final_level
EQUIV_FINAL_STAGE_$(1) := $(or $(call last_stage,$(1)),none)

build/$(1)/equiv_final/inputs.sha256: STAGE_INPUTS = $(realpath build)/$(1)/$$(EQUIV_FINAL_STAGE_$(1))/$(1).odb \
    build/$(1)/synth/equiv.yaml build/$(1)/synth/$(1).v $(RTL) \
    checks/write_netlist.tcl checks/drop_ports.py tools/equiv_job.py tools/equiv_verdict.py
build/$(1)/equiv_final/inputs.sha256: STAGE_SETTINGS = $$(EQUIV_SETTINGS) $$(TOOL_VERSIONS) stage=$$(EQUIV_FINAL_STAGE_$(1)) \
    budget=$$(EQUIV_FINAL_BUDGET) constants=$$(EQUIV_FINAL_CONSTANTS) dropped=$$(EQUIV_FINAL_DROPPED)
build/$(1)/equiv_final/report.json: build/$(1)/equiv_final/inputs.sha256
endef
$(foreach level,ecmp_slice ecmp_top,$(eval $(call equiv_final_level,$(level))))

build/%/equiv_final/report.json:
	@rm -f $@
	$(call write_netlist,$*,$(EQUIV_FINAL_STAGE_$*),$(@D)/netlist,none)
	checks/drop_ports.py $(@D)/netlist/$*.v $* $(@D)/$*.v $(EQUIV_FINAL_DROPPED)

	@mkdir -p $(@D)/reference
	$(SYNTH) ref --top $* $(EQUIV_FINAL_REF_$*) $(call job_libraries,build/$*/synth/equiv.yaml) \
	    $(addprefix --remove-port ,$(EQUIV_FINAL_DROPPED)) -o $(@D)/reference/$*.v \
	    --findings $(@D)/reference/findings.txt $(RTL) >$(@D)/reference/ref.log 2>&1 || { tail -n 20 $(@D)/reference/ref.log; exit 1; }

	tools/equiv_job.py build/$*/synth/equiv.yaml $(@D)/equiv.yaml --base build/$* \
	    --reference $(@D)/reference/$*.v --netlist $(@D)/$*.v --report $@ \
	    --threads $(THREADS) --budget $(EQUIV_FINAL_BUDGET) $(addprefix --constant ,$(EQUIV_FINAL_CONSTANTS))
	cd $(realpath build)/$* && $(EQUIV_FINAL_TIMEOUT) $(EQUIV) --config equiv_final/equiv.yaml >equiv_final/equiv.log 2>&1 \
	    || { tail -n 5 equiv_final/equiv.log; exit 1; }
	@grep -h 'Verdict' $(@D)/equiv.log
	@tools/equiv_verdict.py $@ EQUIVALENT "$* $(EQUIV_FINAL_STAGE_$*)"

# bad input
# One AND gate of the slice becomes an OR gate, and the checker must find
# the difference. Exit 2 (no answer) fails this target as well.
EQUIV_FINAL_BAD = build/checks/equiv_final_bad

equiv-final-bad: equiv-final-slice
	rm -rf $(EQUIV_FINAL_BAD) && mkdir -p $(EQUIV_FINAL_BAD)
	checks/break_gate.py build/ecmp_slice/equiv_final/ecmp_slice.v $(EQUIV_FINAL_BAD)/ecmp_slice.v AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R
	! cmp -s build/ecmp_slice/equiv_final/ecmp_slice.v $(EQUIV_FINAL_BAD)/ecmp_slice.v

	tools/equiv_job.py build/ecmp_slice/synth/equiv.yaml $(EQUIV_FINAL_BAD)/equiv.yaml --base build \
	    --reference build/ecmp_slice/equiv_final/reference/ecmp_slice.v --netlist $(EQUIV_FINAL_BAD)/ecmp_slice.v \
	    --report $(EQUIV_FINAL_BAD)/report.json --threads $(THREADS) --budget $(EQUIV_FINAL_BUDGET) \
	    $(addprefix --constant ,$(EQUIV_FINAL_CONSTANTS))
	cd $(realpath build) && { $(EQUIV_FINAL_TIMEOUT) $(EQUIV) --config checks/equiv_final_bad/equiv.yaml \
	    >checks/equiv_final_bad/equiv.log 2>&1; test $$? -eq 1; } || { tail -n 5 checks/equiv_final_bad/equiv.log; exit 1; }
	@grep -h 'Found difference\|Verdict' $(EQUIV_FINAL_BAD)/equiv.log
	@tools/equiv_verdict.py $(EQUIV_FINAL_BAD)/report.json NOT-EQUIVALENT "ecmp_slice with one gate changed"
	@echo "equiv-final-bad: the changed gate was caught"
