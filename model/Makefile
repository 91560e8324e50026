RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
BUILD ?= ../build/model
MODELS := refill_channel fill_pipeline

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off --pack-state off
CFLAGS := -O2 -mcx16 -std=gnu11
LDLIBS := -lpthread

.PHONY: model clean

model: $(addprefix $(BUILD)/,$(addsuffix .log,$(MODELS)))

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

# the verifier exits non-zero on any error, so a failing model stops make
$(BUILD)/%.log: $(BUILD)/%
	timeout 300 $< > $@.tmp 2>&1 || (cat $@.tmp; exit 1)
	tail -n 12 $@.tmp
	mv $@.tmp $@

clean:
	rm -rf $(BUILD)
