# ============================================================================
# model.mk  Make rules for the Murphi protocol models
# ============================================================================
#
# Included by the top Makefile. The lines with --expect run a rule as first
# written, or a broken variant, and pass only if the checker rejects it.

MODEL_DIR   := model/murphi
MODEL_CHECK := MODEL_OUT=build/model MODEL_THREADS=4 MODEL_TIME_LIMIT=300 \
               $(MODEL_DIR)/run_model.sh
MESSAGES    := $(MODEL_DIR)/tower_messages.m
PIPELINE    := $(MODEL_DIR)/tower_pipeline.m
SEQUENCER   := TOWERS=1 HOLD_TOWERS=1 EVENTS=2 TRAILER_DEPTH=1

.PHONY: model model-messages model-pipeline

model: model-messages model-pipeline

model-messages:
	@$(MODEL_CHECK) $(MESSAGES) messages
	@$(MODEL_CHECK) $(MESSAGES) messages_unannounced COMPLETE_NEEDS_DATA=false \
	  --expect "tower ran ahead of the broadcast and of every source"
	@$(MODEL_CHECK) $(MESSAGES) messages_timeout_late TIMEOUT_AFTER_LATE=false \
	  --expect "delivered event left out of its emission"
	@$(MODEL_CHECK) $(MESSAGES) messages_take_early TAKE_AFTER_READ=false \
	  --expect "credit returned out of ring order"
	@$(MODEL_CHECK) $(MESSAGES) messages_copy_limit COPY_LIMIT=3 \
	  --expect "deadlock"

model-pipeline:
# Allocation configuration
	@$(MODEL_CHECK) $(PIPELINE) allocation
	@$(MODEL_CHECK) $(PIPELINE) allocation_trailer_early TRAILER_AFTER_GRANT=false \
	  --expect "descriptor and write of one source in one cycle"
	@$(MODEL_CHECK) $(PIPELINE) allocation_cluster_early CLUSTER_AFTER_TRAILER=false \
	  --expect "descriptor and write of one source in one cycle"
	@$(MODEL_CHECK) $(PIPELINE) allocation_spacing TRAILER_SPACING=2 \
	  --expect "trailer left without a descriptor credit"
# Sequencer configuration
	@$(MODEL_CHECK) $(PIPELINE) sequencer $(SEQUENCER)
	@$(MODEL_CHECK) $(PIPELINE) sequencer_return_early $(SEQUENCER) RETURN_AT_READ=false \
	  --expect "region credits match slots, copies in flight and returns"
	@$(MODEL_CHECK) $(PIPELINE) sequencer_absent_race $(SEQUENCER) ARRIVAL_CLEARS_ABSENT=false \
	  --expect "an absent source has an empty descriptor queue"
