# Murphi models of the record protocol

BUILD_DIR ?= $(CURDIR)/../../build/model/murphi
THREADS ?= 4
LIMIT ?= 600

RUN = BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) LIMIT=$(LIMIT) ./run_model.sh

# one thread, so that the first counterexample found is always the same
RUN_ONE = BUILD_DIR=$(BUILD_DIR) THREADS=1 LIMIT=$(LIMIT) ./run_model.sh
MESSAGES = records_messages.m
PIPELINE = records_pipeline.m

.PHONY: all models counterexamples clean

all: models counterexamples

# rules as specified, every property holds
models:
	$(RUN) $(MESSAGES) messages_records pass
	$(RUN) $(MESSAGES) messages_crossing pass CHECK_RECORDS=false
	$(RUN) $(PIPELINE) pipeline_two_lanes pass
	$(RUN) $(PIPELINE) pipeline_one_lane pass SECOND_LANE=0 SECOND_POSITION=1

# each rule turned off gives its counterexample
counterexamples:
	$(RUN_ONE) $(MESSAGES) no_owner_from_reload "one holder per record" OWNER_FROM_RELOAD=false
	$(RUN_ONE) $(MESSAGES) stale_write_back "register write to a record that a slot will write back" STALE_NO_WRITE_BACK=false
	$(RUN_ONE) $(MESSAGES) takeover_on_busy_tracker "takeover while the tracking stage holds the previous burst" MISS_ON_BUSY_TRACKER=false
	$(RUN_ONE) $(MESSAGES) record_pipe_kept_in_reset "unexpected record read response" RESET_RECORD_PIPE=false
	$(RUN_ONE) $(MESSAGES) messages_no_forwarding "status 0 burst starts from a record that a write-back has changed" FORWARD_RELEASED=false
	$(RUN_ONE) $(MESSAGES) ack_cleared_by_rst "acknowledge carries the result of another transfer" CHECK_RECORDS=false ACK_FALLS_WITH_REQUEST=false
	$(RUN_ONE) $(MESSAGES) short_reg_reset "acknowledge carries the result of another transfer" CHECK_RECORDS=false REG_RESET_DRAINS_CROSSING=false
	$(RUN_ONE) $(MESSAGES) short_power_up_rst "register access performed that no host made" CHECK_RECORDS=false RST_OUTLASTS_PORT_CLEAR=false
	$(RUN) $(PIPELINE) read_at_takeover "takeover without record data" READ_AT_DEADLINE=false
	$(RUN) $(PIPELINE) short_reload_lead "takeover without record data" RELOAD_LEAD=4
	$(RUN) $(PIPELINE) short_detection_lead "burst outcome differs from the specified one" TAKEOVER_DELAY=13
	$(RUN) $(PIPELINE) short_command_wait "record command waits too long" COMMAND_WAIT=5
	$(RUN) $(PIPELINE) short_write_back_wait "write-back waits too long" WRITE_BACK_WAIT=4
	$(RUN) $(PIPELINE) write_back_before_release "status 1 burst starts from the state of a burst that holds the record" SECOND_LANE=0 SECOND_POSITION=1 WRITE_BACK_AFTER_RELEASE=false
	$(RUN) $(PIPELINE) release_at_freeze "burst outcome differs from the specified one" RELEASE_AT_COMMON_EDGE=false
	$(RUN) $(PIPELINE) outcome_at_check "burst outcome differs from the specified one" DECIDE_AT_DEADLINE=false
	$(RUN) $(PIPELINE) tie_by_arbiter "burst outcome differs from the specified one" TIE_TO_LOWEST_LANE=false
	$(RUN) $(PIPELINE) reload_ignores_pending "burst outcome differs from the specified one" EARLY_WAITS_FOR_PENDING=false
	$(RUN) $(PIPELINE) reload_ignores_write_back "status 0 burst starts from an out-of-date record" EARLY_WAITS_FOR_WRITE_BACK=false
	$(RUN) $(PIPELINE) no_forwarding "status 0 burst starts from an out-of-date record" FORWARD_RELEASED=false
	$(RUN) $(PIPELINE) reload_waits_for_command "burst outcome differs from the specified one" ONLY_CLAIM_BLOCKS_RELOAD=false
	$(RUN) $(PIPELINE) command_without_claim "burst detected after the claim starts from pre-command data" COMMAND_CLAIMS=false

clean:
	rm -rf $(BUILD_DIR)
