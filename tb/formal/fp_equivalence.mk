FP_EQUIVALENCE_BUILD := build/formal_fp
FP_EQUIVALENCE_REFERENCE ?= build/source_1_2/rtl
FP_EQUIVALENCE_DESIGN ?= build/source_2_0/rtl
FP_EQUIVALENCE_COPIES ?= build/source_1_2.json build/source_2_0.json
FP_EQUIVALENCE_TIMEOUT ?= 600
YOSYS ?= yosys

# The copies rename each module for the miter and must differ from their source in that line alone.
# $(1) is the unit, $(2) the source folder, $(3) the module's new name and $(4) the copy.
fp_equivalence_copy = mkdir -p $(dir $(4)) \
  && sed 's/^module trsv_fp_$(1) (/module $(3) (/' $(2)/trsv_fp_$(1).sv > $(4) \
  && test "$$(diff $(2)/trsv_fp_$(1).sv $(4) | grep -c '^> ')" -eq 1

# A run passes only on the solver's line for a finished proof, so that a time-out, a crash or an undecided
# result fails.
fp_equivalence_run = $(call fp_equivalence_copy,$(1),$(FP_EQUIVALENCE_REFERENCE),fp_reference,$(2)/reference.sv) \
  && cd $(2) && rm -f proof.log \
  && { timeout $(FP_EQUIVALENCE_TIMEOUT) $(YOSYS) -q -l proof.log -s $(CURDIR)/tb/formal/trsv_fp_equivalence.ys > /dev/null 2>&1; \
       echo "exit status $$?" >> proof.log; } \
  && grep 'SAT proof finished\|exit status' proof.log

fp_equivalence_pass = $(call fp_equivalence_copy,$(1),$(FP_EQUIVALENCE_DESIGN),fp_candidate,$(FP_EQUIVALENCE_BUILD)/$(1)/candidate.sv) \
  && ( $(call fp_equivalence_run,$(1),$(FP_EQUIVALENCE_BUILD)/$(1)) ) \
  && grep -qx 'exit status 0' $(FP_EQUIVALENCE_BUILD)/$(1)/proof.log \
  && grep -q 'SAT proof finished - no model found: SUCCESS!' $(FP_EQUIVALENCE_BUILD)/$(1)/proof.log

# The bad copy rounds ties to odd, and the proof must end with a counterexample.
FP_EQUIVALENCE_TIE_RULE = s/^  assign round_up = guard \&\& (sticky || fraction\[0\]);$$/  assign round_up = guard \&\& (sticky || !fraction[0]);/

fp_equivalence_fail = $(call fp_equivalence_copy,$(1),$(FP_EQUIVALENCE_DESIGN),fp_candidate,$(FP_EQUIVALENCE_BUILD)/bad_$(1)/candidate.sv) \
  && sed -i '$(FP_EQUIVALENCE_TIE_RULE)' $(FP_EQUIVALENCE_BUILD)/bad_$(1)/candidate.sv \
  && test "$$(diff $(FP_EQUIVALENCE_DESIGN)/trsv_fp_$(1).sv $(FP_EQUIVALENCE_BUILD)/bad_$(1)/candidate.sv | grep -c '^> ')" -eq 2 \
  && ( $(call fp_equivalence_run,$(1),$(FP_EQUIVALENCE_BUILD)/bad_$(1)) ) \
  && grep -q 'SAT proof finished - model found: FAIL!' $(FP_EQUIVALENCE_BUILD)/bad_$(1)/proof.log \
  && grep -q 'ERROR: Called with -verify and proof did fail!' $(FP_EQUIVALENCE_BUILD)/bad_$(1)/proof.log

.PHONY: fp-equivalence fp-equivalence-bad

# PROOF
# Release 2.0's adder and multiplier against release 1.2's, output for output at every cycle once the
# pipeline has filled.
fp-equivalence: $(FP_EQUIVALENCE_COPIES)
	$(call fp_equivalence_pass,add)
	$(call fp_equivalence_pass,mul)

# BAD INPUT
fp-equivalence-bad: $(FP_EQUIVALENCE_COPIES)
	$(call fp_equivalence_fail,add)
	$(call fp_equivalence_fail,mul)
