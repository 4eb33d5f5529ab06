RUMUR ?= rumur
CC ?= gcc
THREADS ?= 4
BUILD ?= ../build/model

MODELS := messages pipeline

.PHONY: all $(MODELS)

all: $(MODELS)

# the verifier exits non-zero on the first error and keeps its trace in the log
$(MODELS): %: $(BUILD)/%
	@echo "checking $@"
	@$(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	  sed -n '/^Status:/,$$p' $(BUILD)/$@.log; \
	  if [ $$status -ne 0 ]; then echo "see $(BUILD)/$@.log"; fi; \
	  exit $$status

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --pack-state off --value-type int16_t \
	  --deadlock-detection off --output $@ $<
