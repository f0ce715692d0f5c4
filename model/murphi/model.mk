# MURPHI MODELS
# Run from the repository top, or through model/murphi/Makefile.
MURPHI_DIR ?= model/murphi
MODEL_OUT ?= build/model
MODEL_THREADS ?= 2

model_check = MODEL_OUT=$(MODEL_OUT) MODEL_THREADS=$(MODEL_THREADS) sh $(MURPHI_DIR)/check.sh

REPLAY_FULL = FLOWS=1 MSGS=5 QUEUE=2 THRESHOLD=1 EGRESS=2 NAK_HOLD=3 DRAIN_HOLD=3 FULL_CASE=true
LANE_SIZE = LANES=1

.PHONY: model model-counterexamples

model:
	$(model_check) replay $(MURPHI_DIR)/replay.m pass
	$(model_check) replay_full $(MURPHI_DIR)/replay.m pass $(REPLAY_FULL)
	$(model_check) lane $(MURPHI_DIR)/lane.m pass $(LANE_SIZE)

model-counterexamples:
	$(model_check) replay_no_hold $(MURPHI_DIR)/replay.m "overtakes" DRAIN_HOLD=0
	$(model_check) replay_short_hold $(MURPHI_DIR)/replay.m "overtakes" DRAIN_HOLD=1
	$(model_check) replay_drop_at_dispatch $(MURPHI_DIR)/replay.m "overtakes" DROP_MARKER=false
	$(model_check) replay_deadlock $(MURPHI_DIR)/replay.m "liveness property" $(REPLAY_FULL) OREADY_WAITS_NAK=true
	$(model_check) lane_write_during_scan $(MURPHI_DIR)/lane.m "in one cycle" $(LANE_SIZE) WRITE_WAITS_SCAN=false STALE_CLEAR_CHECK=false
	$(model_check) lane_event_late $(MURPHI_DIR)/lane.m "pending event matches" $(LANE_SIZE) EVENT_DELAY=2 MAX_AGE=2
