SEQUENCER_BUILD := build/formal_sequencer
SBY ?= sby

# The Yosys SystemVerilog front end takes no |-> in a property, so the sequencer and the gather are read
# from copies that have -> in their place, and each copy must differ from the RTL in those lines alone.
sequencer_copy = mkdir -p $(dir $(2)) \
  && sed 's/ |-> / -> /' $(1) > $(2) \
  && test "$$(diff $(1) $(2) | grep -c '^> ')" -eq $(3)

# The solve control's assertions check the register-port crossing, and one of them uses |=>, so its copy
# leaves that section out and must add nothing.
sequencer_csr_copy = mkdir -p $(dir $(2)) \
  && sed '/^  \/\/ ASSERTIONS$$/,/^endmodule$$/{/^endmodule$$/!d}' $(1) > $(2) \
  && test "$$(diff $(1) $(2) | grep -c '^> ')" -eq 0 \
  && ! grep -q 'assert' $(2)

# A bad copy must differ from the RTL in the property lines and the one line named.
sequencer_bad_copy = $(call sequencer_copy,rtl/trsv_sequencer.sv,$(2),2) \
  && sed -i $(3) $(2) \
  && { diff rtl/trsv_sequencer.sv $(2) | grep '^> ' | grep -v ' -> ' > $(SEQUENCER_BUILD)/$(1)_lines.txt; true; } \
  && test "$$(diff rtl/trsv_sequencer.sv $(2) | grep -c '^> ')" -eq 3 \
  && test "$$(wc -l < $(SEQUENCER_BUILD)/$(1)_lines.txt)" -eq 1 \
  && sed 's/^> *//' $(SEQUENCER_BUILD)/$(1)_lines.txt | grep -qxF '$(4)'

# A run passes only on the status line that sby writes for a finished proof or a reached cover, so that a
# timeout, a crash or an undecided result fails.
sequencer_run = rm -rf $(SEQUENCER_BUILD)/$(1) \
  && { $(SBY) -f -d $(SEQUENCER_BUILD)/$(1) tb/formal/sequencer.sby $(1) > $(SEQUENCER_BUILD)/$(1).log 2>&1; true; } \
  && grep -v 'Warning' $(SEQUENCER_BUILD)/$(1).log | grep 'summary\|DONE' ; cat $(SEQUENCER_BUILD)/$(1)/status

sequencer_pass = $(call sequencer_run,$(1)) && grep -q '^PASS' $(SEQUENCER_BUILD)/$(1)/status

sequencer_fail = $(call sequencer_run,$(1)) \
  && grep -q '^FAIL' $(SEQUENCER_BUILD)/$(1)/status \
  && grep -q 'failed assertion .*$(2) ' $(SEQUENCER_BUILD)/$(1).log

.PHONY: sequencer-proof sequencer-proof-bad sequencer-inputs

# INPUTS
# The wrapper connects the three units port for port as trsv does, with the reset already synchronized.
# The check compares the port lists of both files, so that a change of wiring in trsv stops the proof.
sequencer-inputs:
	$(call sequencer_copy,rtl/trsv_sequencer.sv,$(SEQUENCER_BUILD)/rtl/trsv_sequencer.sv,2)
	$(call sequencer_copy,rtl/trsv_gather.sv,$(SEQUENCER_BUILD)/rtl/trsv_gather.sv,5)
	$(call sequencer_csr_copy,rtl/trsv_csr.sv,$(SEQUENCER_BUILD)/rtl/trsv_csr.sv)
	mkdir -p $(SEQUENCER_BUILD)/ports
	for unit in u_csr u_sequencer u_gather; do \
	  for file in rtl/trsv.sv tb/formal/trsv_sequencer_formal.sv; do \
	    sed -n "/^  .* $$unit ($$/,/^  );$$/p" $$file | sed 's/(rst_clk_n)/(rst_n)/' | tr -s ' ' \
	      > $(SEQUENCER_BUILD)/ports/$$unit.$$(basename $$file .sv); \
	  done; \
	  test "$$(wc -l < $(SEQUENCER_BUILD)/ports/$$unit.trsv)" -gt 20 \
	    && diff $(SEQUENCER_BUILD)/ports/$$unit.trsv $(SEQUENCER_BUILD)/ports/$$unit.trsv_sequencer_formal \
	    || exit 1; \
	done

# PROOF
# The rules by abc pdr, the item counts with their lemmas by induction, then the cover, which shows index
# items, both kinds of block start and a second solve under the same assumptions.
sequencer-proof: sequencer-inputs
	$(call sequencer_pass,rules)
	$(call sequencer_pass,items)
	$(call sequencer_pass,cover)

# BAD INPUTS
# A copy that starts a waiting block before its refill is written must fail the rules on the complete
# record. A copy that hands the gather index items beyond the record's count must fail the item count.
bad_pop_edit := s/^\(  assign record_ready_wait = record_valid \&\& !record_bad \&\& \)record_complete \&\& /\1/
bad_pop_line := assign record_ready_wait = record_valid && !record_bad && carried == record_index_items;
bad_count_edit := s/^\(  assign item_excess = block_last || (record_valid \&\& \)(record_bad || carried >= record_index_items));$$/\1record_bad);/
bad_count_line := assign item_excess = block_last || (record_valid && record_bad);

sequencer-proof-bad: sequencer-inputs
	$(call sequencer_bad_copy,bad_pop,$(SEQUENCER_BUILD)/bad_rtl/pop/trsv_sequencer.sv,'$(bad_pop_edit)',$(bad_pop_line))
	$(call sequencer_fail,bad_pop,a_pop_complete)
	$(call sequencer_bad_copy,bad_count,$(SEQUENCER_BUILD)/bad_rtl/count/trsv_sequencer.sv,'$(bad_count_edit)',$(bad_count_line))
	$(call sequencer_fail,bad_count,a_item_count)
