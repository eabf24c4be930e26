BUILD := ../../build/model/protocol
MODELS := merge_messages merge_pipeline
THREADS := 2
LIMIT := 300

.PHONY: all faults clean

all: $(MODELS:%=$(BUILD)/%)
	@for model in $(MODELS); do \
	  echo "running $$model"; \
	  timeout $(LIMIT) $(BUILD)/$$model > $(BUILD)/$$model.log 2>&1; \
	  status=$$?; \
	  sed -n '/^Status:/,$$p' $(BUILD)/$$model.log | grep -v '^$$'; \
	  if [ $$status -eq 124 ]; then echo "$$model did not finish in $(LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then grep -A2 'error trace for' $(BUILD)/$$model.log; exit 1; fi; \
	  grep -q '^	No error found.' $(BUILD)/$$model.log || { echo "$$model gave no verdict"; exit 1; }; \
	done

faults: | $(BUILD)
	python3 faults.py $(BUILD) $(THREADS) $(LIMIT)

$(BUILD)/%.c: %.m | $(BUILD)
	rumur --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
