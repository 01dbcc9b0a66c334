SHELL = /bin/bash
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.PRECIOUS: %/inputs.sha256

.PHONY: all synth-slice synth-top equiv-slice equiv-top FORCE
all: synth-slice synth-top

include tools/flow.mk
-include flow/layout.mk
include model/model.mk
include checks/checks.mk
include tools/equiv_final.mk

synth-slice: build/ecmp_slice/synth/ecmp_slice.v
synth-top: build/ecmp_top/synth/ecmp_top.v
equiv-slice: build/ecmp_slice/equiv/report.json
equiv-top: build/ecmp_top/equiv/report.json

# every stage keeps the sha256 of its inputs in STAGE_DIR/inputs.sha256 and
# depends on that file. a stage names its inputs and settings as variables
# of the stamp, for example
#   build/ecmp_slice/place/inputs.sha256: STAGE_INPUTS = build/ecmp_slice/stitch/ecmp_slice.odb flow/common/place.tcl
#   build/ecmp_slice/place/inputs.sha256: STAGE_SETTINGS = threads=$(THREADS)
#   build/ecmp_slice/place/ecmp_slice.odb: build/ecmp_slice/place/inputs.sha256
# the stamp is rewritten only when the content changes, so a new date alone
# redoes nothing. inputs that are targets themselves are made first.
%/inputs.sha256: $$(STAGE_INPUTS) FORCE
	@STAGE_SETTINGS='$(STAGE_SETTINGS)' scripts/stage_hash.sh $@ $(STAGE_INPUTS)

# make passes over the rule above when an input is missing and nothing
# makes it, and would then take an old stamp as up to date
%/inputs.sha256: FORCE
	@scripts/stage_hash.sh $@ $(STAGE_INPUTS)

FORCE:

# continuous integration
.PHONY: ci
ci:
	scripts/ci.sh

# whole sign-off of both levels, then the project's own checks, with a
# verdict line for each (not part of continuous integration)
.PHONY: signoff
signoff: final-slice final-top handoff
	scripts/signoff.sh
