# =============================================================================
# repeat.mk
# Rebuild of the top's scan and clock tree stages
# =============================================================================

# Scan and cts run twice from the placed top, in two folders and under two
# process environments, and must write the same databases and logs.
# REPEAT_FLOW names another checkout whose flow is judged instead.
REPEAT_PLACED  ?= build/thrasher_ed
REPEAT_OUT     ?= build/repeat
REPEAT_THREADS ?= 6
REPEAT_FLOW    ?= .

.PHONY: repeat-check
repeat-check:
	tests/repeat_check.sh $(REPEAT_PLACED) $(REPEAT_OUT) $(REPEAT_THREADS) $(REPEAT_FLOW)

# Hashes of every stage's output, for comparing a rebuild stage by stage
STAGE_HASHES ?= build/stage_hashes.txt

.PHONY: stage-hashes
stage-hashes:
	tests/stage_hashes.sh build > $(STAGE_HASHES).tmp
	mv $(STAGE_HASHES).tmp $(STAGE_HASHES)
	@echo "stage-hashes: $(STAGE_HASHES)"
