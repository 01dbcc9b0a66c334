THREADS ?= 4

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR = laypnr -threads $(THREADS) -no_init -no_splash -exit
# the layout tool with a thread count of its own, for a level's stages
pnr = laypnr -threads $(1) -no_init -no_splash -exit
# Routed wires are extracted by the program that sign-off runs for its
# own extraction (flow/common/setup.tcl, extract_routed), on one thread.
export EXTRACTOR = openroad -threads 1 -no_init -no_splash -exit
SIM = poppy sim
EQUIV = eqcheck

TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null | head -n 1)

RTL = $(sort $(wildcard rtl/*.sv))

# synthesis
SYNTH_INPUTS = $(RTL) $(SYNTH_SCRIPT) /opt/signoff/sdc.tcl
SYNTH_SETTINGS = $(TOOL_VERSIONS) threads=$(THREADS)

build/ecmp_slice/synth/inputs.sha256: STAGE_INPUTS = $(SYNTH_INPUTS) constraints/ecmp_slice.sdc
build/ecmp_slice/synth/inputs.sha256: STAGE_SETTINGS = $(SYNTH_SETTINGS)
build/ecmp_slice/synth/ecmp_slice.v: build/ecmp_slice/synth/inputs.sha256
	$(SYNTH) $(SYNTH_SCRIPT) ecmp_slice $(@D) $(THREADS) >$(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(@D)/synth.log
	@cat $(@D)/reports/flavours.txt

build/ecmp_top/synth/inputs.sha256: STAGE_INPUTS = $(SYNTH_INPUTS) constraints/ecmp_top.sdc
build/ecmp_top/synth/inputs.sha256: STAGE_SETTINGS = $(SYNTH_SETTINGS)
build/ecmp_top/synth/ecmp_top.v: build/ecmp_top/synth/inputs.sha256
	$(SYNTH) $(SYNTH_SCRIPT) ecmp_top $(@D) $(THREADS) >$(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(@D)/synth.log
	@cat $(@D)/reports/flavours.txt

# equivalence of the synthesized netlists
# the checker refuses paths through the build link, so it runs in the real
# folder of each level
EQUIV_SETTINGS = $(shell eqcheck --version 2>/dev/null | head -n 1) threads=$(THREADS)

build/ecmp_slice/synth/equiv.yaml build/ecmp_slice/synth/reference/ecmp_slice.v: build/ecmp_slice/synth/ecmp_slice.v ;
build/ecmp_slice/equiv/inputs.sha256: STAGE_INPUTS = $(addprefix build/ecmp_slice/synth/,ecmp_slice.v reference/ecmp_slice.v equiv.yaml)
build/ecmp_slice/equiv/inputs.sha256: STAGE_SETTINGS = $(EQUIV_SETTINGS)

build/ecmp_top/synth/equiv.yaml build/ecmp_top/synth/reference/ecmp_top.v: build/ecmp_top/synth/ecmp_top.v ;
build/ecmp_top/equiv/inputs.sha256: STAGE_INPUTS = $(addprefix build/ecmp_top/synth/,ecmp_top.v reference/ecmp_top.v equiv.yaml)
build/ecmp_top/equiv/inputs.sha256: STAGE_SETTINGS = $(EQUIV_SETTINGS)

build/%/equiv/report.json: build/%/equiv/inputs.sha256
	cd $(realpath build)/$* && $(EQUIV) --config synth/equiv.yaml >equiv/equiv.log 2>&1 || { tail -n 5 equiv/equiv.log; exit 1; }
	@grep -h 'Verdict' $(realpath build)/$*/equiv/equiv.log

# simulator runs of the project's own checks: file list, top module, plusargs
# Netlists run without specify blocks, from X, on the platform's cell models.
SIM_CHECK_OPTIONS = --threads 2 --seed 1
sim_rtl = $(SIM) $(SIM_CHECK_OPTIONS) -f $(1) --top $(2) $(3)
sim_netlist = $(SIM) $(SIM_CHECK_OPTIONS) -nospecify -f $(1) --top $(2) $(3)
