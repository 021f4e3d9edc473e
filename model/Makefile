# Protocol models

BUILD := ../build/model
CHECK := sh ./check.sh $(BUILD)
FAULT := THREADS=1 sh ./check.sh $(BUILD)/faults

# One in-flight entry with its snoop and completion slot, for the pipeline runs of one bank
ONE_ENTRY := IFT_COUNT=1 SNOOP_SLOTS=1 COMPLETION_SLOTS=1

# Message model without a core reset, with two writes per line
NO_RESET := RESET_LIMIT=0 MAX_VERSION=2

MODELS := messages messages_no_reset messages_two_ways messages_refill_rule messages_hold_per_set \
  pipeline pipeline_rows pipeline_ways pipeline_completion_slot
FAULTS := acked_entry_matches \
  snoops_in_order \
  absent_before_accept \
  request_before_accept \
  line_used_before_report \
  snoop_before_report \
  device_holds_requested_snoops \
  no_flush_after_reset \
  no_recovery \
  no_keep_after_answer \
  entry_reused_early \
  stale_copy_taken \
  kept_under_upgrade \
  kept_line_answered_absent \
  old_epoch_snoop_acts \
  refill_before_done \
  early_acknowledgment \
  grant_before_acknowledgment \
  fill_granted_as_upgrade \
  entry_after_accept \
  drop_before_writeback \
  grant_before_writeback \
  one_inflight_entry \
  no_fold \
  no_l3_bypass \
  no_buffer_bypass \
  select_misses_add \
  no_merge \
  build_on_own_row \
  bypass_ignores_row \
  update_beside_lookup \
  lookup_ignores_full_buffer \
  lower_candidate_passes \
  compare_at_l1 \
  no_reservation \
  rx_before_writeback

.NOTPARALLEL:
.PHONY: all faults clean $(MODELS) $(FAULTS)

all: $(MODELS)

# Each variant drops one rule and must fail with the error named in its recipe
faults: $(FAULTS)

messages:
	$(CHECK) messages hfg_messages.m pass

messages_no_reset:
	$(CHECK) messages_no_reset hfg_messages.m pass $(NO_RESET) KEEP_D7=0

messages_two_ways:
	$(CHECK) messages_two_ways hfg_messages.m pass WAY_COUNT=2 QUEUE_CREDITS=1 TX_DEPTH=1

messages_refill_rule:
	$(CHECK) messages_refill_rule hfg_messages.m pass KEEP_HOME_FILL_RULE=0

messages_hold_per_set:
	$(CHECK) messages_hold_per_set hfg_messages.m pass WAY_COUNT=2 HOLD_PER_SET=1 $(NO_RESET)

pipeline:
	$(CHECK) pipeline hfg_pipeline.m pass

pipeline_rows:
	$(CHECK) pipeline_rows hfg_pipeline.m pass BANK_COUNT=1 ROW_COUNT=2 $(ONE_ENTRY)

pipeline_ways:
	$(CHECK) pipeline_ways hfg_pipeline.m pass BANK_COUNT=1 WAY_COUNT=2 TAG_COUNT=2 $(ONE_ENTRY)

pipeline_completion_slot:
	$(CHECK) pipeline_completion_slot hfg_pipeline.m pass COMPLETION_SLOTS=1

acked_entry_matches:
	$(FAULT) acked_entry_matches hfg_messages.m "drop flag with no writeback to drop" KEEP_ACKED_NO_MATCH=0 $(NO_RESET) KEEP_D7=0

snoops_in_order:
	$(FAULT) snoops_in_order hfg_messages.m "deadlock" WAY_COUNT=2 KEEP_D1=0 RESET_LIMIT=0

absent_before_accept:
	$(FAULT) absent_before_accept hfg_messages.m "requester read stale memory" KEEP_D2=0

request_before_accept:
	$(FAULT) request_before_accept hfg_messages.m "grant to a full set" KEEP_D3=0

line_used_before_report:
	$(FAULT) line_used_before_report hfg_messages.m "tag implies device line" KEEP_D4_USE=0 RESET_LIMIT=0

snoop_before_report:
	$(FAULT) snoop_before_report hfg_messages.m "device line implies tag" KEEP_SNOOP_AFTER_REPORT=0

device_holds_requested_snoops:
	$(FAULT) device_holds_requested_snoops hfg_messages.m "deadlock" DEVICE_WAITS_ON_REQUEST=1 RESET_LIMIT=0

no_flush_after_reset:
	$(FAULT) no_flush_after_reset hfg_messages.m "one owner" KEEP_D5=0

no_recovery:
	$(FAULT) no_recovery hfg_messages.m "one owner" KEEP_RECOVERY=0

no_keep_after_answer:
	$(FAULT) no_keep_after_answer hfg_messages.m "requester read stale memory" KEEP_D9=0

entry_reused_early:
	$(FAULT) entry_reused_early hfg_messages.m "requester read stale memory" KEEP_G2=0

stale_copy_taken:
	$(FAULT) stale_copy_taken hfg_messages.m "stale writeback applied over newer data" KEEP_H6=0

kept_under_upgrade:
	$(FAULT) kept_under_upgrade hfg_messages.m "device line implies tag" KEEP_D9_EXCLUSIVE=0

kept_line_answered_absent:
	$(FAULT) kept_line_answered_absent hfg_messages.m "requester read stale memory" KEEP_KEPT_PRESENT=0

old_epoch_snoop_acts:
	$(FAULT) old_epoch_snoop_acts hfg_messages.m "tag implies device line" KEEP_OLD_EPOCH_IDLE=0

refill_before_done:
	$(FAULT) refill_before_done hfg_messages.m "device line implies tag" KEEP_D7=0

early_acknowledgment:
	$(FAULT) early_acknowledgment hfg_messages.m "drop flag with no writeback to drop" KEEP_H1=0

grant_before_acknowledgment:
	$(FAULT) grant_before_acknowledgment hfg_messages.m "grant carries stale data" KEEP_H2=0 KEEP_D7=0

fill_granted_as_upgrade:
	$(FAULT) fill_granted_as_upgrade hfg_messages.m "one owner" KEEP_HOME_FILL_RULE=0 $(NO_RESET) KEEP_D7=0

entry_after_accept:
	$(FAULT) entry_after_accept hfg_messages.m "requester read stale memory" KEEP_ENTRY_AT_ACCEPT=0

drop_before_writeback:
	$(FAULT) drop_before_writeback hfg_messages.m "drop flag with no writeback to drop" KEEP_DROP_AFTER_WB=0

grant_before_writeback:
	$(FAULT) grant_before_writeback hfg_messages.m "grant to a full set" KEEP_WB_FIRST=0

one_inflight_entry:
	$(FAULT) one_inflight_entry hfg_messages.m "deadlock" IFT_COUNT=1 RESET_LIMIT=0

no_fold:
	$(FAULT) no_fold hfg_pipeline.m "tag state at L1 differs" KEEP_FOLD=0

no_l3_bypass:
	$(FAULT) no_l3_bypass hfg_pipeline.m "tag state at L1 differs" KEEP_BYPASS_L3=0

no_buffer_bypass:
	$(FAULT) no_buffer_bypass hfg_pipeline.m "tag state at L1 differs" KEEP_BYPASS_BUFFER=0

select_misses_add:
	$(FAULT) select_misses_add hfg_pipeline.m "tag state at L1 differs" KEEP_ADD_IN_SELECT=0

no_merge:
	$(FAULT) no_merge hfg_pipeline.m "tag state at L1 differs" KEEP_MERGE=0

build_on_own_row:
	$(FAULT) build_on_own_row hfg_pipeline.m "no update lost" BANK_COUNT=1 WAY_COUNT=2 TAG_COUNT=2 $(ONE_ENTRY) KEEP_ROW_AHEAD=0

bypass_ignores_row:
	$(FAULT) bypass_ignores_row hfg_pipeline.m "tag state at L1 differs" BANK_COUNT=1 ROW_COUNT=2 KEEP_ROW_MATCH=0

update_beside_lookup:
	$(FAULT) update_beside_lookup hfg_pipeline.m "lookup and update in one bank" KEEP_LOOKUP_FIRST=0

lookup_ignores_full_buffer:
	$(FAULT) lookup_ignores_full_buffer hfg_pipeline.m "update buffer overflow" BANK_COUNT=1 ROW_COUNT=3 $(ONE_ENTRY) KEEP_WAIT_WHEN_FULL=0

lower_candidate_passes:
	$(FAULT) lower_candidate_passes hfg_pipeline.m "lookup and update in one bank" COMPLETION_SLOTS=1 KEEP_FIRST_CANDIDATE=0

compare_at_l1:
	$(FAULT) compare_at_l1 hfg_pipeline.m "tracker result at L1 differs" KEEP_COMPARE_AT_L0=0

no_reservation:
	$(FAULT) no_reservation hfg_pipeline.m "without a" KEEP_RESERVE_AT_L0=0

rx_before_writeback:
	$(FAULT) rx_before_writeback hfg_pipeline.m "ahead of an accepted writeback" KEEP_WB_FIRST=0

clean:
	rm -rf $(BUILD)
