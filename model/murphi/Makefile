# Murphi models of the record protocol

BUILD_DIR ?= $(CURDIR)/../../build/model/murphi
THREADS ?= 4
LIMIT ?= 300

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
	$(RUN) $(PIPELINE) pipeline pass

# each rule turned off gives its counterexample
counterexamples:
	$(RUN_ONE) $(MESSAGES) no_owner_from_reload "one writer per record" OWNER_FROM_RELOAD=false
	$(RUN_ONE) $(MESSAGES) stale_write_back "one writer per record" STALE_NO_WRITE_BACK=false
	$(RUN_ONE) $(MESSAGES) takeover_on_busy_tracker "takeover while the tracking stage holds the previous burst" MISS_ON_BUSY_TRACKER=false
	$(RUN_ONE) $(MESSAGES) record_pipe_kept_in_reset "unexpected record read response" RESET_RECORD_PIPE=false
	$(RUN_ONE) $(MESSAGES) ack_cleared_by_rst "acknowledge carries the result of another transfer" CHECK_RECORDS=false ACK_FALLS_WITH_REQUEST=false
	$(RUN_ONE) $(MESSAGES) short_reg_reset "acknowledge carries the result of another transfer" CHECK_RECORDS=false REG_RESET_DRAINS_CROSSING=false
	$(RUN_ONE) $(MESSAGES) short_power_up_rst "register access performed that no host made" CHECK_RECORDS=false RST_OUTLASTS_PORT_CLEAR=false
	$(RUN) $(PIPELINE) read_at_takeover "takeover without record data" READ_AT_DEADLINE=false
	$(RUN) $(PIPELINE) short_reload_lead "takeover without record data" RELOAD_LEAD=6
	$(RUN) $(PIPELINE) short_command_wait "record command waits too long" COMMAND_WAIT=2
	$(RUN) $(PIPELINE) short_write_back_wait "write-back waits too long" WRITE_BACK_WAIT=0

clean:
	rm -rf $(BUILD_DIR)
