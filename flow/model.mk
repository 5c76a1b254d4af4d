# ==========================================================================
# model.mk -- Murphi models of the table update protocol
# ==========================================================================

MODEL_SRC     := model/murphi
MODEL_OUT     := build/model
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
MODEL_NAMES   := update_protocol

.PHONY: model model-faults

model: $(MODEL_NAMES:%=$(MODEL_OUT)/%.pass) model-faults

# Checker per model, built from the C that rumur writes
$(MODEL_OUT)/%.c: $(MODEL_SRC)/%.m
	mkdir -p $(MODEL_OUT)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run passes only on the checker's own verdict line
$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.bin
	timeout $(MODEL_SECONDS) ./$< > $(MODEL_OUT)/$*.log 2>&1 || { tail -40 $(MODEL_OUT)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_OUT)/$*.log
	tail -3 $(MODEL_OUT)/$*.log
	touch $@

# Seeded faults: each copy breaks one ordering rule and must give its error
MODEL_FAULT_quarantine := s/QUARANTINE   : 2;/QUARANTINE   : 0;/
MODEL_FAULT_desc_first := s/if !sent \& send_pool\[b\] then/if !sent \& send_pool[b] \& !send_desc then/
MODEL_FAULT_no_revival := s/(no_live\[g\] \& holds/(!no_live[g] \& holds/
MODEL_EXPECT_quarantine := lookup read a freed block
MODEL_EXPECT_desc_first := descriptor reaches the lane before its buckets
MODEL_EXPECT_no_revival := replacement leaves no down bucket in a valid group
MODEL_FAULTS := quarantine desc_first no_revival

model-faults: $(MODEL_FAULTS:%=$(MODEL_OUT)/fault_%.caught)

$(MODEL_OUT)/fault_%.m: $(MODEL_SRC)/update_protocol.m
	mkdir -p $(MODEL_OUT)
	sed '$(MODEL_FAULT_$*)' $< > $@
	! cmp -s $< $@

$(MODEL_OUT)/fault_%.caught: $(MODEL_OUT)/fault_%.bin
	! timeout $(MODEL_SECONDS) ./$< --counterexample-trace off > $(MODEL_OUT)/fault_$*.log 2>&1
	grep -q "$(MODEL_EXPECT_$*)" $(MODEL_OUT)/fault_$*.log
	touch $@

$(MODEL_OUT)/fault_%.c: $(MODEL_OUT)/fault_%.m
	rumur --threads $(MODEL_THREADS) --output $@ $<
