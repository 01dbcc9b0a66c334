MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_NAMES := move_messages move_pipeline

.PHONY: model $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

# a model that runs past five minutes must be cut down, so the run is stopped there
$(MODEL_NAMES:%=model-%): model-%: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -pthread -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c
	timeout 300 $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || { grep -v 'states explored in' $(MODEL_BUILD)/$*.log | tail -n 80; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -A 2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -n 1
