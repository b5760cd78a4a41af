# Murphi models of the corner-turn protocol (rumur)

BUILD := ../build/model
RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16
THREADS := 4

MODELS := messages pipeline

# broken variants and the violation each must report
MESSAGES_BROKEN := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15
PIPELINE_BROKEN := 1 2 3 4 5 6 7 8 9 10 11

EXPECT_messages_1 := write overwrites a word that a complete group has not read
EXPECT_messages_2 := group written without a fault was dropped
EXPECT_messages_3 := complete group holds a word of another ensemble
EXPECT_messages_4 := group written without a fault was dropped
EXPECT_messages_5 := group read out of completion order
EXPECT_messages_6 := gate read returns a word of another ensemble
EXPECT_messages_7 := complete message for a group that is still locked
EXPECT_messages_8 := deadlock
EXPECT_messages_9 := write overwrites a word that a complete group has not read
EXPECT_messages_10 := group written without a fault was dropped
EXPECT_messages_11 := gate read returns a word of another run
EXPECT_messages_12 := gate read returns a word of another ensemble
EXPECT_messages_13 := write overwrites a word that a complete group has not read
EXPECT_messages_14 := write overwrites a word that a complete group has not read
EXPECT_messages_15 := write overwrites a word that a complete group has not read

EXPECT_pipeline_1 := read and write drive the same bank in one cycle
EXPECT_pipeline_2 := write granted to a gate its locked group has not issued
EXPECT_pipeline_3 := gate read returns a word of another ensemble
EXPECT_pipeline_4 := deadlock
EXPECT_pipeline_5 := output FIFO overflow
EXPECT_pipeline_6 := group written without a fault was dropped
EXPECT_pipeline_7 := group written without a fault was dropped
EXPECT_pipeline_8 := reader waits for the writer
EXPECT_pipeline_9 := gate read returns a word of another run
EXPECT_pipeline_10 := write of transmit t waits for a group other than t
EXPECT_pipeline_11 := reader waits for the writer

BROKEN := $(foreach v,$(MESSAGES_BROKEN),messages_$(v)) $(foreach v,$(PIPELINE_BROKEN),pipeline_$(v))

.PHONY: model broken clean $(MODELS) $(BROKEN)

model: $(MODELS)

broken: $(BROKEN)

$(BUILD):
	mkdir -p $@

# correct models, all threads
$(MODELS): %: corner_turn_%.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $(BUILD)/$@.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	$(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || { tail -40 $(BUILD)/$@.log; exit 1; }
	grep -q "No error found" $(BUILD)/$@.log
	@grep -A2 "^State Space Explored" $(BUILD)/$@.log | tail -1 | sed 's/^[[:space:]]*/$@: /'

# Broken variants run on one thread, so the trace is a shortest one.
$(BROKEN): | $(BUILD)
	sed 's/^  VARIANT: 0;/  VARIANT: $(word 2,$(subst _, ,$@));/' corner_turn_$(word 1,$(subst _, ,$@)).m > $(BUILD)/$@.m
	grep -q "^  VARIANT: $(word 2,$(subst _, ,$@));" $(BUILD)/$@.m
	$(RUMUR) --threads 1 --output $(BUILD)/$@.c $(BUILD)/$@.m
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	if $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; then echo "$@: no violation reported"; exit 1; fi
	grep -q "error(s) found" $(BUILD)/$@.log
	grep -q "$(EXPECT_$@)" $(BUILD)/$@.log
	@echo "$@: fails as expected ($(EXPECT_$@))"

clean:
	rm -rf $(BUILD)
