MODEL_BUILD ?= build/model
MODEL_THREADS := 2
MODEL_SECONDS := 300
MODEL_NAMES := ebu_message ebu_pipeline ebu_pipeline_lanes2

.PHONY: model model-tools model-broken $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))
	@echo "model: every protocol model passed"

model-tools:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler (cc) found"; exit 1; }

$(MODEL_BUILD)/%.m: model/protocol/%.m
	@mkdir -p $(@D)
	cp $< $@

# two lanes: a row command every 8 cycles
$(MODEL_BUILD)/ebu_pipeline_lanes2.m: model/protocol/ebu_pipeline.m
	@mkdir -p $(@D)
	sed 's/^  SLOT_CYCLES: 4;/  SLOT_CYCLES: 8;/' $< > $@
	grep -q '^  SLOT_CYCLES: 8;' $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tools
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# a checker that finds an error or runs out of time fails the target
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_BUILD)/%.checker
	@echo "model: $* (limit $(MODEL_SECONDS) s, $(MODEL_THREADS) threads)"
	@timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model: $* did not finish in $(MODEL_SECONDS) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	    grep -m1 -A3 "error trace for" $(MODEL_BUILD)/$*.log; echo "model: $* failed, see $(MODEL_BUILD)/$*.log"; exit 1; fi
	@grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log

# each model with a rule broken on purpose must fail
model-broken: model-tools
	python3 model/protocol/broken_rules.py --build $(MODEL_BUILD)/broken --threads $(MODEL_THREADS) --seconds $(MODEL_SECONDS)
