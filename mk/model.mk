MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
RUMUR := rumur
MODEL_CC := cc -O2 -mcx16

.PHONY: model model-deps model-tool model-bugs model-deep
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin

model: $(MODEL_DIR)/ncr_messages.log $(MODEL_DIR)/ncr_pipeline.log

model-deps:
	apt-get update
	apt-get install -y rumur

model-tool:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur (make model-deps)"; exit 1; }

# CLEAN MODELS

$(MODEL_DIR)/%.c: model/%.m | model-tool
	mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# The verifier exits 1 on an error and timeout gives 124, so either stops make.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin
	timeout $(MODEL_TIMEOUT) /usr/bin/time -f "wall %e s" $< > $@.part 2>&1 || { tail -n 60 $@.part; echo "model $*: error found or not finished"; exit 1; }
	grep -q "No error found" $@.part
	mv $@.part $@
	grep -E "states, .* rules fired|wall" $@

# PLANTED FAULTS AND SPECIFICATION VARIANTS

# Each variant is the model with one constant changed. It passes only when the
# verifier stops with the error named in EXPECT.
MESSAGE_VARIANTS := split-grant first-close early-release masked-first slot-kept live-delay wrong-merge jump-reopens
PIPELINE_VARIANTS := merge-written read-open no-dedup masked-first write-under-read slot-kept strict-seed any-index

model-bugs: $(MESSAGE_VARIANTS:%=$(MODEL_DIR)/variant/messages-%.caught) $(PIPELINE_VARIANTS:%=$(MODEL_DIR)/variant/pipeline-%.caught)

$(MODEL_DIR)/variant/messages-%.caught: SOURCE := model/ncr_messages.m
$(MODEL_DIR)/variant/pipeline-%.caught: SOURCE := model/ncr_pipeline.m

$(MODEL_DIR)/variant/messages-split-grant.caught: CHANGE := s/^  BUG: 0;/  BUG: 1;/
$(MODEL_DIR)/variant/messages-split-grant.caught: EXPECT := seam cell differs|copies of the seam cell differ
$(MODEL_DIR)/variant/messages-first-close.caught: CHANGE := s/^  BUG: 0;/  BUG: 2;/
$(MODEL_DIR)/variant/messages-first-close.caught: EXPECT := close token overtook a word
$(MODEL_DIR)/variant/messages-early-release.caught: CHANGE := s/^  BUG: 0;/  BUG: 3;/
$(MODEL_DIR)/variant/messages-early-release.caught: EXPECT := window read before every write
$(MODEL_DIR)/variant/messages-masked-first.caught: CHANGE := s/^  BUG: 0;/  BUG: 4;/
$(MODEL_DIR)/variant/messages-masked-first.caught: EXPECT := stale .* cell in a window
$(MODEL_DIR)/variant/messages-slot-kept.caught: CHANGE := s/^  BUG: 0;/  BUG: 5;/
$(MODEL_DIR)/variant/messages-slot-kept.caught: EXPECT := stale .* cell in a window
$(MODEL_DIR)/variant/messages-live-delay.caught: CHANGE := s/^  BUG: 0;/  BUG: 6;/
$(MODEL_DIR)/variant/messages-live-delay.caught: EXPECT := open events lie in the open range
$(MODEL_DIR)/variant/messages-wrong-merge.caught: CHANGE := s/^  BUG: 0;/  BUG: 7;/
$(MODEL_DIR)/variant/messages-wrong-merge.caught: EXPECT := differs from the last word
$(MODEL_DIR)/variant/messages-jump-reopens.caught: CHANGE := s/^  JUMP_DRAINS: true;/  JUMP_DRAINS: false;/
$(MODEL_DIR)/variant/messages-jump-reopens.caught: EXPECT := index opened while an event of that index is in flight

$(MODEL_DIR)/variant/pipeline-merge-written.caught: CHANGE := s/^  BUG: 0;/  BUG: 1;/
$(MODEL_DIR)/variant/pipeline-merge-written.caught: EXPECT := window differs from the cells written
$(MODEL_DIR)/variant/pipeline-read-open.caught: CHANGE := s/^  BUG: 0;/  BUG: 2;/
$(MODEL_DIR)/variant/pipeline-read-open.caught: EXPECT := window read of an event that is not closed
$(MODEL_DIR)/variant/pipeline-no-dedup.caught: CHANGE := s/^  BUG: 0;/  BUG: 3;/
$(MODEL_DIR)/variant/pipeline-no-dedup.caught: EXPECT := seed searched twice
$(MODEL_DIR)/variant/pipeline-masked-first.caught: CHANGE := s/^  BUG: 0;/  BUG: 4;/
$(MODEL_DIR)/variant/pipeline-masked-first.caught: EXPECT := stale cell in a window
$(MODEL_DIR)/variant/pipeline-write-under-read.caught: CHANGE := s/^  BUG: 0;/  BUG: 5;/
$(MODEL_DIR)/variant/pipeline-write-under-read.caught: EXPECT := read and write of one macro
$(MODEL_DIR)/variant/pipeline-slot-kept.caught: CHANGE := s/^  BUG: 0;/  BUG: 6;/
$(MODEL_DIR)/variant/pipeline-slot-kept.caught: EXPECT := stale cell in a window
$(MODEL_DIR)/variant/pipeline-strict-seed.caught: CHANGE := s/^  STRICT_SEED: false;/  STRICT_SEED: true;/
$(MODEL_DIR)/variant/pipeline-strict-seed.caught: EXPECT := deadlock
$(MODEL_DIR)/variant/pipeline-any-index.caught: CHANGE := s/^  ANY_INDEX: false;/  ANY_INDEX: true;/; s/^  SLOTS: 4;/  SLOTS: 2;/; s/^  IN_FLIGHT: 3;/  IN_FLIGHT: 2;/
$(MODEL_DIR)/variant/pipeline-any-index.caught: EXPECT := slot cleared while another event using it is in flight

$(MODEL_DIR)/variant/%.caught: model/ncr_messages.m model/ncr_pipeline.m | model-tool
	mkdir -p $(MODEL_DIR)/variant
	sed -e '$(CHANGE)' $(SOURCE) > $(MODEL_DIR)/variant/$*.m
	cmp -s $(SOURCE) $(MODEL_DIR)/variant/$*.m && { echo "variant $*: change matched nothing"; exit 1; } || true
	$(RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_DIR)/variant/$*.c $(MODEL_DIR)/variant/$*.m
	$(MODEL_CC) -o $(MODEL_DIR)/variant/$*.bin $(MODEL_DIR)/variant/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/variant/$*.bin > $(MODEL_DIR)/variant/$*.log 2>&1; test $$? -eq 1 || { echo "variant $*: verifier did not report an error"; exit 1; }
	grep -E '$(EXPECT)' $(MODEL_DIR)/variant/$*.log
	grep -E "states, .* rules fired" $(MODEL_DIR)/variant/$*.log
	touch $@

# DEEPER MESSAGE RUN

# Two words between strobes instead of one, about three minutes on four threads.
model-deep: model-tool
	mkdir -p $(MODEL_DIR)/variant
	sed -e 's/^  WORDS: 1;/  WORDS: 2;/' model/ncr_messages.m > $(MODEL_DIR)/variant/messages-deep.m
	$(RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_DIR)/variant/messages-deep.c $(MODEL_DIR)/variant/messages-deep.m
	$(MODEL_CC) -o $(MODEL_DIR)/variant/messages-deep.bin $(MODEL_DIR)/variant/messages-deep.c -lpthread
	timeout $(MODEL_TIMEOUT) /usr/bin/time -f "wall %e s" $(MODEL_DIR)/variant/messages-deep.bin > $(MODEL_DIR)/variant/messages-deep.log 2>&1 || { tail -n 60 $(MODEL_DIR)/variant/messages-deep.log; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/variant/messages-deep.log
	grep -E "states, .* rules fired|wall" $(MODEL_DIR)/variant/messages-deep.log
