# Murphi models of the credit loop and packet order

MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
OUT := $(abspath $(MODEL_DIR)/../build/model)
RUMUR := rumur --threads 4 --deadlock-detection off
CC := gcc
CFLAGS := -std=c11 -O2 -mcx16
TIMEOUT := 300
PASS := No error found

# Each verifier takes 4 threads, so the runs go one at a time.
.NOTPARALLEL:

RUNS :=

# $(1) run name, $(2) model, $(3) constant edits, $(4) text the log must hold
define run
RUNS += $(OUT)/$(1).ok
$(OUT)/$(1).ok: $(MODEL_DIR)/$(2).m $(MODEL_DIR)/Makefile
	@mkdir -p $(OUT)
	@echo "model $(1): checking $(2).m"
	@sed $(3) -e '' $$< > $(OUT)/$(1).m
	@$(RUMUR) $(OUT)/$(1).m -o $(OUT)/$(1).c
	@$(CC) $(CFLAGS) -o $(OUT)/$(1) $(OUT)/$(1).c -lpthread
	@timeout $(TIMEOUT) $(OUT)/$(1) > $(OUT)/$(1).log 2>&1 ; echo "verifier exit $$$$?" >> $(OUT)/$(1).log
	@grep -h -E 'states, .* rules fired' $(OUT)/$(1).log | tail -n 1
	@grep -q "$(4)" $(OUT)/$(1).log || { echo "model $(1): FAIL, expected \"$(4)\" in $(OUT)/$(1).log" ; exit 1 ; }
	@echo "model $(1): ok ($(4))"
	@touch $$@
endef

# Constant edits
set = -e 's/^  $(1) : [^;]*;/  $(1) : $(2);/'
slot_run = $(call set,SLOTS,4) $(call set,CONTEXTS,4) $(call set,DATA_VLS,3) $(call set,OBSERVED_QP,false) $(call set,QUEUE_DEPTH,1)

# Credit loop as designed
$(eval $(call run,credit,credit,,$(PASS)))

# Credit loop with one design choice undone, each must fail
$(eval $(call run,credit_grant_every_cycle,credit,$(call set,GRANT_SPACING,1),credit within partner space))
$(eval $(call run,credit_debit_three_cycles,credit,$(call set,DEBIT_DELAY,3),credit within partner space))
$(eval $(call run,credit_no_link_reinit,credit,$(call set,LINK_REINIT,false),FCTBS matches ABR when idle))
$(eval $(call run,credit_stale_update,credit,$(call set,DROP_STALE_UPDATES,false),credit within partner space))
$(eval $(call run,credit_no_clamp,credit,$(call set,PARTNER_CLAMP,false),check matches partner space when idle))

# Packet order as designed, the observed QP off the starved VL in the second run
$(eval $(call run,order,order,,$(PASS)))
$(eval $(call run,order_vl0_starved,order,$(call set,STARVED,1) $(call set,CAP,1) $(call set,OBSERVED_ON_STARVED,false),$(PASS)))

# A QP whose message waits on a starved VL holds a slot on its next VL, a stated limit
$(eval $(call run,order_vl0_starved_behind,order,$(call set,STARVED,1) $(call set,CAP,1),work not drained in time))

# Slot caps with three data VLs, the observed QP left out
$(eval $(call run,slots,order,$(slot_run),$(PASS)))
$(eval $(call run,slots_vl0_starved,order,$(slot_run) $(call set,STARVED,1),$(PASS)))
$(eval $(call run,slots_all_starved,order,$(slot_run) $(call set,STARVED,7),$(PASS)))
$(eval $(call run,slots_two_starved_cap1,order,$(slot_run) $(call set,STARVED,3) $(call set,CAP,1),$(PASS)))

# Two VLs without credit fill the data slots at the reset cap, a stated limit
$(eval $(call run,slots_two_starved,order,$(slot_run) $(call set,STARVED,3),work not drained in time))

# Header contexts with one design choice undone, each must fail
$(eval $(call run,order_context_free_at_release,order,$(call set,OWED_AFTER_RELEASE,false),header built with another))
$(eval $(call run,order_context_free_at_first_header,order,$(call set,OWED_TO_LAST_HEADER,false),header built with another))
$(eval $(call run,order_header_reads_slot,order,$(call set,PACKET_RECORDS_CONTEXT,false),header built with another))
$(eval $(call run,order_target_without_context,order,$(call set,TARGET_HAS_CONTEXT,false),header built with another))
$(eval $(call run,order_context_shared,order,$(call set,FREE_ONLY_UNOWNED,false),header built with another))
$(eval $(call run,order_owed_at_release,order,$(call set,OWED_FROM_ACCEPT,false),owed contexts are in use))
$(eval $(call run,order_release_before_grant,order,$(call set,RELEASE_AFTER_LAST_GRANT,false),queued packets keep their slot))

# Packet order with one design choice undone, each must fail
$(eval $(call run,order_next_message_early,order,$(call set,NEXT_MESSAGE_AFTER_RELEASE,false),observed QP out of PSN order))
$(eval $(call run,order_late_writeback,order,$(call set,WRITEBACK_WITH_RELEASE,false),observed QP out of PSN order))
$(eval $(call run,order_no_wait_in_slot,order,$(call set,WAIT_IN_SLOT,false),observed QP out of PSN order))
$(eval $(call run,order_no_psn_hand_over,order,$(call set,HAND_OVER_PSN,false),observed QP out of PSN order))
$(eval $(call run,order_no_reread,order,$(call set,REREAD_AFTER_RELEASE,false),observed QP out of PSN order))
$(eval $(call run,order_accept_at_release,order,$(call set,ACCEPT_AT_RELEASE,true),waiting slots wait on busy slots of their QP))
$(eval $(call run,slots_no_cap,order,$(slot_run) $(call set,STARVED,1) $(call set,CAP,3),work not drained in time))
$(eval $(call run,slots_no_vl15_slot,order,$(slot_run) $(call set,STARVED,7) $(call set,RESERVE_VL15,false),work not drained in time))

.PHONY: model
model: $(RUNS)
	@echo "model: $(words $(RUNS)) runs ok"

.DEFAULT_GOAL := model
