# MURPHI MODELS
# Run from the repository top, or through model/murphi/Makefile.
MURPHI_DIR ?= model/murphi
MODEL_OUT ?= build/model
MODEL_THREADS ?= 2

model_check = MODEL_OUT=$(MODEL_OUT) MODEL_THREADS=$(MODEL_THREADS) sh $(MURPHI_DIR)/check.sh

REPLAY_FULL = FLOWS=1 MSGS=5 QUEUE=2 THRESHOLD=1 EGRESS=2 NAK_HOLD=3 DRAIN_HOLD=3 FULL_CASE=true
LANE_SIZE = LANES=1
RING_2_1 = TOGGLE_CLEARS=false TAKE_WAITS_FLAG=false ACK_FOLLOWS_FLAG=false FLAG_WITHDRAWS=false

.PHONY: model model-counterexamples

model:
	$(model_check) replay $(MURPHI_DIR)/replay.m pass
	$(model_check) replay_full $(MURPHI_DIR)/replay.m pass $(REPLAY_FULL)
	$(model_check) lane $(MURPHI_DIR)/lane.m pass $(LANE_SIZE)
	$(model_check) ring $(MURPHI_DIR)/ring.m pass

model-counterexamples:
	$(model_check) replay_no_hold $(MURPHI_DIR)/replay.m "overtakes" DRAIN_HOLD=0
	$(model_check) replay_short_hold $(MURPHI_DIR)/replay.m "overtakes" DRAIN_HOLD=1
	$(model_check) replay_drop_at_dispatch $(MURPHI_DIR)/replay.m "overtakes" DROP_MARKER=false
	$(model_check) replay_deadlock $(MURPHI_DIR)/replay.m "liveness property" $(REPLAY_FULL) OREADY_WAITS_NAK=true
	$(model_check) lane_write_during_scan $(MURPHI_DIR)/lane.m "in one cycle" $(LANE_SIZE) WRITE_WAITS_SCAN=false STALE_CLEAR_CHECK=false
	$(model_check) lane_event_late $(MURPHI_DIR)/lane.m "pending event matches" $(LANE_SIZE) EVENT_DELAY=2 MAX_AGE=2
	$(model_check) ring_release_2_1 $(MURPHI_DIR)/ring.m "access started without" $(RING_2_1) ANSWER_CHECK=false
	$(model_check) ring_toggle_follows_ack $(MURPHI_DIR)/ring.m "access started without" TOGGLE_CLEARS=false
	$(model_check) ring_take_under_flag $(MURPHI_DIR)/ring.m "answered without being performed" TAKE_WAITS_FLAG=false
	$(model_check) ring_ack_holds_under_flag $(MURPHI_DIR)/ring.m "access started without" ACK_FOLLOWS_FLAG=false ANSWER_CHECK=false
	$(model_check) ring_long_access $(MURPHI_DIR)/ring.m "answered without being performed" FLAG_WITHDRAWS=false
