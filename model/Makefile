BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 2
LIMIT ?= 300

RUMUR_FLAGS = --colour off --max-errors 1

# MODEL RUNS
# name, source, deadlock detection, constant settings
RUNS = message pipeline_gap1 pipeline_gap2 pipeline_pass

message_SRC = message
message_DEADLOCK = stuck
message_SET =

pipeline_gap1_SRC = pipeline
pipeline_gap1_DEADLOCK = off
pipeline_gap1_SET = WRITE_GAP=1

pipeline_gap2_SRC = pipeline
pipeline_gap2_DEADLOCK = off
pipeline_gap2_SET = WRITE_GAP=2

pipeline_pass_SRC = pipeline
pipeline_pass_DEADLOCK = off
pipeline_pass_SET = WRITE_GAP=2 NSET=2 KEY_SET=0

# rejected rules, each must give a counterexample
VARIANTS = 1 2 3 4
VARIANT_RUNS = $(foreach v,$(VARIANTS),message_v$(v) pipeline_v$(v))

# other rules that must also pass
ALTERNATIVE_RUNS = $(foreach v,5 6 7,message_v$(v) pipeline_v$(v))

.NOTPARALLEL:

.PHONY: all variants alternatives clean $(RUNS) $(VARIANT_RUNS) $(ALTERNATIVE_RUNS)

all: $(RUNS)

variants: $(VARIANT_RUNS)

alternatives: $(ALTERNATIVE_RUNS)

# build SOURCE into NAME with constant settings
# $(1) name, $(2) source, $(3) deadlock detection, $(4) settings, $(5) threads
define build
	@mkdir -p $(BUILD)
	sed -e '' $(foreach s,$(4),-e 's/^  $(word 1,$(subst =, ,$(s))): .*;/  $(word 1,$(subst =, ,$(s))): $(word 2,$(subst =, ,$(s)));/') $(2).m > $(BUILD)/$(1).m
	@for s in $(4); do grep -q "^  $${s%%=*}: $${s#*=};" $(BUILD)/$(1).m || { echo "$(1): constant $$s not set"; exit 1; }; done
	$(RUMUR) $(RUMUR_FLAGS) --threads $(5) --deadlock-detection $(3) -o $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
endef

# a passing run: exit status 0, no error, no time-out
define pass
	$(call build,$(1),$(2),$(3),$(4),$(THREADS))
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; rc=$$?; \
	echo "$(1): exit $$rc after $$(( $$(date +%s) - start )) s"; \
	grep -E "not hit|states, " $(BUILD)/$(1).log; \
	if [ $$rc -eq 124 ]; then echo "$(1): time-out after $(LIMIT) s"; exit 1; fi; \
	if [ $$rc -ne 0 ] || ! grep -q "No error found" $(BUILD)/$(1).log; then \
	  echo "$(1): FAILED, see $(BUILD)/$(1).log"; exit 1; fi
endef

# a failing run: a property must fail with a trace
# one thread keeps the search breadth-first, so the trace is a shortest one
define fail
	$(call build,$(1),$(2),$(3),$(4),1)
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; rc=$$?; \
	echo "$(1): exit $$rc after $$(( $$(date +%s) - start )) s"; \
	if [ $$rc -eq 124 ]; then echo "$(1): time-out after $(LIMIT) s"; exit 1; fi; \
	grep -E "^Rule|^Startstate" $(BUILD)/$(1).log | sed -e 's/ fired\.$$//' > $(BUILD)/$(1).trace; \
	reason=$$(grep -A2 "error trace for the error" $(BUILD)/$(1).log | sed -n 3p); \
	if [ $$rc -ne 0 ] && echo "$$reason" | grep -qE 'invariant ".*" failed|Assertion failed|liveness property ".*" violated' && \
	   ! echo "$$reason" | grep -q "undefined value"; then \
	  echo "$$reason"; \
	  echo "$(1): counterexample of $$(grep -c '^Rule' $(BUILD)/$(1).trace) steps in $(BUILD)/$(1).trace"; \
	else echo "$(1): no counterexample, see $(BUILD)/$(1).log"; exit 1; fi
endef

$(RUNS):
	$(call pass,$@,$($@_SRC),$($@_DEADLOCK),$($@_SET))

$(filter message_%,$(VARIANT_RUNS)): message_v%:
	$(call fail,$@,message,stuck,VARIANT=$*)

$(filter pipeline_%,$(VARIANT_RUNS)): pipeline_v%:
	$(call fail,$@,pipeline,off,VARIANT=$* WRITE_GAP=2)

$(filter message_%,$(ALTERNATIVE_RUNS)): message_v%:
	$(call pass,$@,message,stuck,VARIANT=$*)

$(filter pipeline_%,$(ALTERNATIVE_RUNS)): pipeline_v%:
	$(call pass,$@,pipeline,off,VARIANT=$* WRITE_GAP=2)

clean:
	rm -rf $(BUILD)
