# Protocol models

BUILD ?= ../build/model
RUMUR ?= rumur
CC = gcc
CFLAGS ?= -std=c11 -O2 -mcx16 -pthread
THREADS ?= 4
LIMIT ?= 300

RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection off --colour off

.PHONY: all link link-settle credit-pool link-short-restart clean

all: link link-settle credit-pool

$(BUILD):
	mkdir -p $@

# Write a variant of a model with some constants changed
$(BUILD)/link.m: link.m | $(BUILD)
	cp $< $@

$(BUILD)/link_settle.m: link.m | $(BUILD)
	sed -e 's/MAX_RESETS: 1;/MAX_RESETS: 0;/' -e 's/CHECK_SETTLE: 0;/CHECK_SETTLE: 1;/' $< > $@

$(BUILD)/link_short_restart.m: link.m | $(BUILD)
	sed -e 's/RESET_OUTLASTS_CHANNEL: 1;/RESET_OUTLASTS_CHANNEL: 0;/' $< > $@

$(BUILD)/credit_pool.m: credit_pool.m | $(BUILD)
	cp $< $@

# Generate and compile each verifier
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -latomic

# Run a verifier, keeping its log
define run
	@echo "model $(1): running"
	@cd $(BUILD) && /usr/bin/time -f "model $(1): %e s" timeout $(LIMIT) ./$(1) > $(1).log 2>&1; \
	  status=$$?; tail -n 1 $(1).log; grep -A1 "error trace for" $(1).log; \
	  grep -A2 "^State Space Explored" $(1).log | tail -n 1; \
	  if [ $$status -ne 0 ]; then echo "model $(1): FAIL"; exit 1; else echo "model $(1): PASS"; fi
endef

link: $(BUILD)/link
	$(call run,link)

link-settle: $(BUILD)/link_settle
	$(call run,link_settle)

credit-pool: $(BUILD)/credit_pool
	$(call run,credit_pool)

# Expected to fail: a restart that does not outlast the channel
link-short-restart: $(BUILD)/link_short_restart
	$(call run,link_short_restart)

clean:
	rm -rf $(BUILD)
