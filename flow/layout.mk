VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
PNR_HOOKS ?= tools/layout_hooks.tcl
export PNR_HOOKS
# macro timing views with their slew limit on every input
MACRO_LIBS = $(foreach macro,fakeram7_256x32 fakeregfile_128x64,build/macro_libs/$(macro).lib)
$(MACRO_LIBS): build/macro_libs/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/macro_limits.py
	@mkdir -p $(@D)
	scripts/macro_limits.py $< $@

LAYOUT_COMMON = flow/common/setup.tcl flow/common/grid_cut.tcl flow/common/block_clock.tcl flow/common/extract_def.tcl $(PNR_HOOKS) $(MACRO_LIBS)

# Thread count of each level's layout runs. Results follow it, so it is
# part of every stage's inputs; a level keeps its own, so that running the
# top with more threads leaves the slice's stages as they are.
THREADS_ecmp_slice ?= 4
THREADS_ecmp_top ?= 8
# The ECO stage changes a few nets at either level and runs on four.
THREADS_eco ?= 4
stage_threads = $(or $(THREADS_$(2)),$(THREADS_$(1)))

# stage order
after_pdn = floorplan
after_scan = pdn
after_global = scan
after_stitch = global
after_place = stitch
after_cts = place
after_route = cts
after_eco = route
after_final = eco

layout_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/common/$(2).tcl)
layout_source = $(if $(after_$(2)),build/$(1)/$(after_$(2))/$(1).odb,build/$(1)/synth/$(1).v)

# Each stage reads the database of the one before and writes its own, with
# a DEF beside it, so a stage can be run again on its own.
define layout_stage
build/$(1)/$(2)/inputs.sha256: STAGE_INPUTS = $(call layout_source,$(1),$(2)) $(call layout_script,$(1),$(2)) \
    flow/$(1)/settings.tcl $(LAYOUT_COMMON) constraints/$(1).sdc $(3)
build/$(1)/$(2)/inputs.sha256: STAGE_SETTINGS = threads=$(call stage_threads,$(1),$(2))
build/$(1)/$(2)/$(1).odb: build/$(1)/$(2)/inputs.sha256
	LEVEL=$(1) $(call pnr,$(call stage_threads,$(1),$(2))) $(call layout_script,$(1),$(2)) >$$(@D)/$(2).log 2>&1 || { tail -n 20 $$(@D)/$(2).log; exit 1; }
	@grep -h '^floorplan:\|^pdn:\|^cts:\|^route:\|^eco:\|^final:\|^scan:\|^wns\|^tns\|^hold\|^cells\|^region' $$(@D)/$(2).log || true
build/$(1)/$(2)/$(1).def: build/$(1)/$(2)/$(1).odb
	@test -f $$@
endef

# timing views
# Each corner's timing view is written in a session of its own. The slice's
# come from its routed database after the ECO, since the top is placed
# before the slice is filled; the top's come from its final one.
SLICE_ABSTRACT_SOURCE = eco
TOP_ABSTRACT_SOURCE = final
level_views = build/$(1)/abstract/$(1).lef $(foreach corner,slow typical fast,build/$(1)/abstract/$(1)_$(corner).lib build/$(1)/abstract/$(1)_$(corner).clock)
SLICE_VIEWS = $(call level_views,ecmp_slice)
TOP_VIEWS = $(call level_views,ecmp_top)

define level_abstract
build/$(1)/abstract/inputs.sha256: STAGE_INPUTS = build/$(1)/$(2)/$(1).odb \
    flow/common/abstract.tcl flow/$(1)/settings.tcl $(LAYOUT_COMMON) constraints/$(1).sdc $(3)
build/$(1)/abstract/inputs.sha256: STAGE_SETTINGS = threads=$(THREADS_$(1)) source=$(2)
build/$(1)/abstract/$(1).lef build/$(1)/abstract/$(1)_slow.lib build/$(1)/abstract/$(1)_slow.clock &: build/$(1)/abstract/inputs.sha256
	LEVEL=$(1) CORNER=slow ABSTRACT_SOURCE=$(2) $(call pnr,$(THREADS_$(1))) flow/common/abstract.tcl >$$(@D)/slow.log 2>&1 || { tail -n 20 $$(@D)/slow.log; exit 1; }
build/$(1)/abstract/$(1)_typical.lib build/$(1)/abstract/$(1)_typical.clock &: build/$(1)/abstract/inputs.sha256
	LEVEL=$(1) CORNER=typical ABSTRACT_SOURCE=$(2) $(call pnr,$(THREADS_$(1))) flow/common/abstract.tcl >$$(@D)/typical.log 2>&1 || { tail -n 20 $$(@D)/typical.log; exit 1; }
build/$(1)/abstract/$(1)_fast.lib build/$(1)/abstract/$(1)_fast.clock &: build/$(1)/abstract/inputs.sha256
	LEVEL=$(1) CORNER=fast ABSTRACT_SOURCE=$(2) $(call pnr,$(THREADS_$(1))) flow/common/abstract.tcl >$$(@D)/fast.log 2>&1 || { tail -n 20 $$(@D)/fast.log; exit 1; }
endef
$(eval $(call level_abstract,ecmp_slice,$(SLICE_ABSTRACT_SOURCE)))
$(eval $(call level_abstract,ecmp_top,$(TOP_ABSTRACT_SOURCE),$(SLICE_VIEWS)))

$(foreach stage,floorplan pdn scan global stitch place cts route eco final,$(eval $(call layout_stage,ecmp_slice,$(stage))))
$(eval $(call layout_stage,ecmp_top,floorplan,$(SLICE_VIEWS)))
$(foreach stage,pdn scan global stitch place cts route eco final,$(eval $(call layout_stage,ecmp_top,$(stage),$(SLICE_VIEWS))))

# GDS
# The kit has no layout for the fakeram and fakeregfile macros, so their
# cells stay as the LEF draws them. The top takes in the slice's own GDS.
GDS_ALLOW_EMPTY = fake.*
GDS_WRITER = python3

build/ecmp_slice/final/ecmp_slice.gds: build/ecmp_slice/final/ecmp_slice.def flow/common/gds.py
	LEVEL=ecmp_slice GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(GDS_WRITER) flow/common/gds.py $< $@ >$(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }
build/ecmp_top/final/ecmp_top.gds: build/ecmp_top/final/ecmp_top.def flow/common/gds.py build/ecmp_slice/final/ecmp_slice.gds
	LEVEL=ecmp_top GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(GDS_WRITER) flow/common/gds.py $< $@ ecmp_slice >$(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }

# pictures
build/%.png: build/%.def flow/common/picture.tcl
	LEVEL=$(word 1,$(subst /, ,$*)) STAGE=$(word 2,$(subst /, ,$*)) $(VIEWER) flow/common/picture.tcl >$(@D)/picture.log 2>&1 || { tail -n 20 $(@D)/picture.log; exit 1; }

.PHONY: floorplan-slice place-slice cts-slice route-slice eco-slice final-slice abstract-slice \
    floorplan-top place-top cts-top route-top eco-top final-top abstract-top handoff pictures run-pictures check-floorplan
floorplan-slice: build/ecmp_slice/floorplan/ecmp_slice.def
place-slice: build/ecmp_slice/place/ecmp_slice.def
cts-slice: build/ecmp_slice/cts/ecmp_slice.def
route-slice: build/ecmp_slice/route/ecmp_slice.def
eco-slice: build/ecmp_slice/eco/ecmp_slice.def
final-slice: build/ecmp_slice/final/ecmp_slice.gds
abstract-slice: $(SLICE_VIEWS)
floorplan-top: build/ecmp_top/floorplan/ecmp_top.def
place-top: build/ecmp_top/place/ecmp_top.def
cts-top: build/ecmp_top/cts/ecmp_top.def
route-top: build/ecmp_top/route/ecmp_top.def
eco-top: build/ecmp_top/eco/ecmp_top.def
final-top: build/ecmp_top/final/ecmp_top.gds
abstract-top: $(TOP_VIEWS)

# hand-off
# What chip integration takes: the top's GDS with the slices merged, the
# LEF and Liberty at each corner of both levels, the slice's mean register
# arrival after its clock pin at each corner, both levels' netlists and
# extracted parasitics, and the constraints, whose modes are chosen by
# SIGNOFF_MODE. MANIFEST gives each file's sha256.
HANDOFF = build/handoff
HANDOFF_FILES = $(addprefix $(HANDOFF)/,ecmp_top.gds ecmp_top.lef ecmp_top_slow.lib ecmp_top_typical.lib \
    ecmp_top_fast.lib ecmp_slice.lef ecmp_slice_slow.lib ecmp_slice_typical.lib ecmp_slice_fast.lib \
    ecmp_slice_slow.clock ecmp_slice_typical.clock ecmp_slice_fast.clock \
    ecmp_top.v ecmp_slice.v ecmp_top.spef ecmp_slice.spef ecmp_top.sdc ecmp_slice.sdc)

define handoff_copy
$(HANDOFF)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(eval $(call handoff_copy,ecmp_top.gds,build/ecmp_top/final/ecmp_top.gds))
$(foreach view,ecmp_top.lef ecmp_top_slow.lib ecmp_top_typical.lib ecmp_top_fast.lib,$(eval $(call handoff_copy,$(view),build/ecmp_top/abstract/$(view))))
$(foreach view,ecmp_slice.lef ecmp_slice_slow.lib ecmp_slice_typical.lib ecmp_slice_fast.lib \
    ecmp_slice_slow.clock ecmp_slice_typical.clock ecmp_slice_fast.clock,$(eval $(call handoff_copy,$(view),build/ecmp_slice/abstract/$(view))))
$(foreach level,ecmp_top ecmp_slice,$(eval $(call handoff_copy,$(level).sdc,constraints/$(level).sdc)))

# The slow session of each level's views extracts the parasitics that are
# handed off; the rules are the same at every corner.
$(HANDOFF)/%.spef: build/$$*/abstract/$$*_slow.lib
	@mkdir -p $(@D)
	cp build/$*/abstract/$*_slow.spef $@
$(HANDOFF)/%.v: build/$$*/final/$$*.odb checks/write_netlist.tcl
	@mkdir -p $(@D)/netlists
	LEVEL=$* STAGE=final OUT_DIR=$(@D)/netlists PARASITICS=none $(PNR) checks/write_netlist.tcl >$(@D)/netlists/$*.log 2>&1 \
	    || { tail -n 20 $(@D)/netlists/$*.log; exit 1; }
	cp $(@D)/netlists/$*.v $@

$(HANDOFF)/MANIFEST: $(HANDOFF_FILES)
	cd $(@D) && sha256sum $(notdir $(HANDOFF_FILES)) >MANIFEST
	@cat $@

handoff: $(HANDOFF)/MANIFEST
pictures: build/ecmp_slice/place/ecmp_slice.png build/ecmp_top/place/ecmp_top.png

# small pictures for the run records
# The view draws no cell at a coarse resolution, so the full picture is scaled down.
runs/%_place.png: build/$$*/place/$$*.png
	convert $< -resize 900x900 $@
runs/%_final.png: build/$$*/final/$$*.png
	convert $< -resize 900x900 $@
run-pictures: runs/ecmp_slice_place.png runs/ecmp_top_place.png runs/ecmp_slice_final.png runs/ecmp_top_final.png

# floorplan and scan targets
check-floorplan: build/ecmp_slice/place/ecmp_slice.def build/ecmp_top/place/ecmp_top.def
	$(VIEWER) flow/check_floorplan.tcl

# drop of the top grid alone, with the slices at their planned power
build/ecmp_top/pdn/ir.log: build/ecmp_top/pdn/ecmp_top.odb flow/ecmp_top/ir.tcl flow/ecmp_top/settings.tcl
	LEVEL=ecmp_top $(call pnr,$(THREADS_ecmp_top)) flow/ecmp_top/ir.tcl >$@.tmp 2>&1 || { tail -n 20 $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep -h '^Net \|Percentage drop' $@

.PHONY: ir-top
ir-top: build/ecmp_top/pdn/ir.log
