# Protocol models

MODEL_BUILD ?= build/model
MODEL_CHECK = MODEL_BUILD=$(MODEL_BUILD) sh model/check.sh

# A search on several threads can report another failed property first, so the
# protocol model's mutants, which are small, run on one
MODEL_CHECK_ONE = MODEL_THREADS=1 $(MODEL_CHECK)
PROTOCOL_MODEL = model/reorder_protocol.m
COMMIT_MODEL = model/commit_pipeline.m

# Sizes of the three commit pipeline runs, each under five minutes
SLOTS_SIZE = NSLOT=4 BANKSLOTS=2 NWRITER=2 QMAX=2
WRITERS_SIZE = NSLOT=4 BANKSLOTS=2 NWRITER=3 QMAX=2
DESCRIPTORS_SIZE = NSLOT=4 BANKSLOTS=2 NWRITER=2 QMAX=3

# A write can wait two cycles on a bank only with three slots in it
BANK_SIZE = NSLOT=6 BANKSLOTS=3 NWRITER=2 QMAX=2

# With the ingress stages, a third port and five packets let passthrough first
# beats of two ports keep coming while a worker of the third waits 8 cycles
# The young refusal stands for the ingress rule near the reserve, which at four slots always applies
THROTTLE_SIZE = THROTTLE=1 NPORT=3 NSLOT=4 BANKSLOTS=2 NWRITER=2 QMAX=2 PKTMAX=5 MAXLEN=1
YOUNG_SIZE = $(THROTTLE_SIZE) YOUNG_REFUSAL=1 FIRST_DELAY_MAX=1

MODEL_RUNS = model-protocol model-commit-slots model-commit-writers \
  model-commit-descriptors model-commit-banks model-commit-throttle
MODEL_MUTANTS = model-mutant-clamps model-mutant-drain model-mutant-credit-reset \
  model-mutant-credit-reload model-mutant-tail model-mutant-give-up \
  model-mutant-starvation model-mutant-pass-wait model-mutant-priority model-mutant-priority-rule \
  model-mutant-priority-give-up model-mutant-reserve model-mutant-hold-back \
  model-mutant-ingress-refusal model-mutant-read-bank model-mutant-young-refusal

.PHONY: model model-deps $(MODEL_RUNS) $(MODEL_MUTANTS)

model: $(MODEL_RUNS) $(MODEL_MUTANTS)
	@echo "model: every run passed and every mutant was caught"

model-deps:
	apt-get install -y rumur

# Runs of the design as specified
model-protocol:
	$(MODEL_CHECK) $(PROTOCOL_MODEL) protocol pass

model-commit-slots:
	$(MODEL_CHECK) $(COMMIT_MODEL) commit_slots pass $(SLOTS_SIZE)

model-commit-writers:
	$(MODEL_CHECK) $(COMMIT_MODEL) commit_writers pass $(WRITERS_SIZE)

model-commit-descriptors:
	$(MODEL_CHECK) $(COMMIT_MODEL) commit_descriptors pass $(DESCRIPTORS_SIZE)

model-commit-banks:
	$(MODEL_CHECK) $(COMMIT_MODEL) commit_banks pass $(BANK_SIZE)

model-commit-throttle:
	$(MODEL_CHECK) $(COMMIT_MODEL) commit_throttle pass $(YOUNG_SIZE)

# Each mutant drops one rule of the design and must be caught
model-mutant-clamps:
	$(MODEL_CHECK_ONE) $(PROTOCOL_MODEL) mutant_clamps "the reset holds until the clamps release" MUTANT=1

model-mutant-drain:
	$(MODEL_CHECK_ONE) $(PROTOCOL_MODEL) mutant_drain "not isolated" MUTANT=2

model-mutant-credit-reset:
	$(MODEL_CHECK_ONE) $(PROTOCOL_MODEL) mutant_credit_reset "no place in the traffic manager" MUTANT=3

model-mutant-credit-reload:
	$(MODEL_CHECK_ONE) $(PROTOCOL_MODEL) mutant_credit_reload "traffic manager" MUTANT=4

model-mutant-tail:
	$(MODEL_CHECK) $(COMMIT_MODEL) mutant_tail "ownership" $(SLOTS_SIZE) MUTANT=1

model-mutant-give-up:
	$(MODEL_CHECK) $(COMMIT_MODEL) mutant_give_up "a write waited on the bank being read" $(BANK_SIZE) MUTANT=2

model-mutant-starvation:
	$(MODEL_CHECK) $(COMMIT_MODEL) mutant_starvation "starvation" $(SLOTS_SIZE) MUTANT=3

model-mutant-pass-wait:
	$(MODEL_CHECK) $(COMMIT_MODEL) mutant_pass_wait "passthrough beat waited" $(SLOTS_SIZE) PASS_WAIT_MAX=1

model-mutant-priority:
	$(MODEL_CHECK) $(COMMIT_MODEL) mutant_priority "first beat with priority" $(SLOTS_SIZE) MUTANT=4

model-mutant-priority-rule:
	$(MODEL_CHECK) $(COMMIT_MODEL) mutant_priority_rule "first beat with priority" $(SLOTS_SIZE) MUTANT=5

model-mutant-priority-give-up:
	$(MODEL_CHECK) $(COMMIT_MODEL) mutant_priority_give_up "first beat with priority" $(SLOTS_SIZE) MUTANT=6

model-mutant-reserve:
	$(MODEL_CHECK) $(COMMIT_MODEL) mutant_reserve "deadlock" $(SLOTS_SIZE) RESERVE=2

model-mutant-hold-back:
	$(MODEL_CHECK) $(COMMIT_MODEL) mutant_hold_back "first beat waited too long" $(YOUNG_SIZE) MUTANT=7

model-mutant-ingress-refusal:
	$(MODEL_CHECK) $(COMMIT_MODEL) mutant_ingress_refusal "waited 8 cycles lost" $(YOUNG_SIZE) MUTANT=8

model-mutant-read-bank:
	$(MODEL_CHECK) $(COMMIT_MODEL) mutant_read_bank "first beat with priority" $(YOUNG_SIZE) MUTANT=9

# The design without the young refusal, as the plan stood before it
model-mutant-young-refusal:
	$(MODEL_CHECK) $(COMMIT_MODEL) mutant_young_refusal "first beat waited too long" $(THROTTLE_SIZE)
