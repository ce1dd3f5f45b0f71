# Equivalence proofs of the surviving mutants: make mutant-proofs

MUTANT_WORK := build/mutant_proofs
MUTANT_HARNESS := tests/mutants/reset_rule.sv
MUTANT_PATCHES ?= $(wildcard tests/mutants/*.patch)
MUTANT_THREADS ?= 2
MUTANT_BUDGET ?= 2400

# Modules that a proof leaves as black boxes. Their outputs are free inputs shared by both
# sides and their inputs are compared, so a box only makes the claim stronger.
boxes.winner_reset_stuck :=
boxes.start_pad_unmasked :=
boxes.pair_valid_line_end := dismon_window dismon_lane dismon_census dismon_group dismon_winner \
  dismon_input dismon_monitor dismon_output dismon_config
boxes.left_word_first_inverted :=
boxes.right_census_load_inverted :=

.PHONY: mutant-proofs

# Every proof runs even when one before it fails; the target fails if any did.
mutant-proofs:
	@test -n "$(MUTANT_PATCHES)" || (echo "FAIL mutant-proofs: no patch"; exit 1)
	@status=0; \
	$(foreach patch,$(MUTANT_PATCHES),$(call mutant_proof_run,$(patch)) || status=1;) \
	if [ $$status = 0 ]; then echo "mutant proofs passed"; else echo "mutant proofs failed"; fi; \
	exit $$status

mutant_name = $(basename $(notdir $(1)))
mutant_proof_run = THREADS=$(MUTANT_THREADS) MUTANT_BUDGET=$(MUTANT_BUDGET) \
  MUTANT_BOXES="$(boxes.$(call mutant_name,$(1)))" \
  tools/mutant_proof.sh $(MUTANT_WORK)/$(call mutant_name,$(1)) $(1) $(MUTANT_HARNESS) $(RTL_FILES)
