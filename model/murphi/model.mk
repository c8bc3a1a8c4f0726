# MODEL CHECKING OF THE MEMORY PROTOCOL

MURPHI_SRC := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_TIMEOUT := 300
RUMUR_FLAGS := --quiet --threads 4 --deadlock-detection stuttering

.PHONY: model

# Generate and compile one verifier: $(1) name, $(2) Murphi source
define murphi_build
	rumur $(RUMUR_FLAGS) --output $(MURPHI_BUILD)/$(1).c $(2)
	cc -O2 -mcx16 -o $(MURPHI_BUILD)/$(1) $(MURPHI_BUILD)/$(1).c -lpthread
endef

# Decided rules: no error, no deadlock, no liveness failure, within the limit
define murphi_pass
	$(call murphi_build,$(1),$(MURPHI_SRC)/$(1).m)
	timeout $(MURPHI_TIMEOUT) $(MURPHI_BUILD)/$(1) > $(MURPHI_BUILD)/$(1).log 2>&1 || { tail -80 $(MURPHI_BUILD)/$(1).log; echo "model $(1) failed"; exit 1; }
	grep -q "No error found" $(MURPHI_BUILD)/$(1).log
	grep -hE "^\s+[0-9]+ states, " $(MURPHI_BUILD)/$(1).log
endef

# One decided rule inverted must give its counterexample: $(1) model,
# $(2) switch, $(3) part of the message that must be reported
define murphi_variant
	sed 's/^\(  $(2):\) true;/\1 false;/' $(MURPHI_SRC)/$(1).m > $(MURPHI_BUILD)/$(1)_$(2).m
	grep -q "^  $(2): false;" $(MURPHI_BUILD)/$(1)_$(2).m
	$(call murphi_build,$(1)_$(2),$(MURPHI_BUILD)/$(1)_$(2).m)
	! timeout $(MURPHI_TIMEOUT) $(MURPHI_BUILD)/$(1)_$(2) > $(MURPHI_BUILD)/$(1)_$(2).log 2>&1
	grep -q "$(3)" $(MURPHI_BUILD)/$(1)_$(2).log || { tail -40 $(MURPHI_BUILD)/$(1)_$(2).log; echo "variant $(1) $(2) did not fail as expected"; exit 1; }
	echo "variant $(1) $(2): counterexample found"
endef

model:
	mkdir -p $(MURPHI_BUILD)
	$(call murphi_pass,banks)
	$(call murphi_pass,pipeline)
	$(call murphi_variant,banks,CANCEL_FROM_READ,scrub write-back overwrites newer data)
	$(call murphi_variant,banks,RMW_SKIPS_BAD_WORD,a valid word holds the last value written)
	$(call murphi_variant,pipeline,FETCH_INTO_BUFFER,decoded out of order or from a stale read register)
	$(call murphi_variant,pipeline,COUNT_F3_IN_FLIGHT,fetched word lost)
	$(call murphi_variant,pipeline,LOAD_USE_BY_STAGE,load result used before it reaches W)
	$(call murphi_variant,pipeline,DROP_REDIRECT_CYCLE_FETCH,decoded out of order or from a stale read register)
	$(call murphi_variant,pipeline,SOURCE_FROM_F3,register read fields are those of the head)
	$(call murphi_variant,pipeline,KILL_WRONG_PATH,wrong-path instruction executed in X)
