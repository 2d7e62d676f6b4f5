FORMAL_BUILD := build/formal
SBY ?= sby

# The Yosys SystemVerilog front end takes no |-> in a property, so the gather's own assertions are read
# from a copy that has -> in their place. The copy must differ from the RTL in those five lines alone.
formal_copy = mkdir -p $(dir $(2)) \
  && sed 's/ |-> / -> /' $(1) > $(2) \
  && test "$$(diff $(1) $(2) | grep -c '^> ')" -eq 5

# A run passes only on the status line that sby writes for a finished proof or a reached cover, so that a
# timeout, a crash or an undecided result fails.
formal_run = rm -rf $(FORMAL_BUILD)/$(1) \
  && { $(SBY) -f -d $(FORMAL_BUILD)/$(1) tb/formal/gather.sby $(1) > $(FORMAL_BUILD)/$(1).log 2>&1; true; } \
  && grep -v 'Warning' $(FORMAL_BUILD)/$(1).log | grep 'summary\|DONE' ; cat $(FORMAL_BUILD)/$(1)/status

formal_pass = $(call formal_run,$(1)) && grep -q '^PASS' $(FORMAL_BUILD)/$(1)/status

.PHONY: gather-proof gather-proof-bad gather-bmc

# PROOF
# Lemmas first, then the moves and steps that count items, then the bound, each task assuming only what the
# tasks before it proved. The cover then shows that five queued items and a full buffer after a block start
# are reachable under the assumptions.
gather-proof:
	$(call formal_copy,rtl/trsv_gather.sv,$(FORMAL_BUILD)/rtl/trsv_gather.sv)
	$(call formal_pass,lemmas)
	$(call formal_pass,moves)
	$(call formal_pass,steps)
	$(call formal_pass,prove)
	$(call formal_pass,cover)

# BOUNDED CHECK
# Twelve cycles from reset, which is no proof of the bound.
gather-bmc:
	$(call formal_copy,rtl/trsv_gather.sv,$(FORMAL_BUILD)/rtl/trsv_gather.sv)
	$(call formal_pass,bmc)

# BAD INPUT
# A copy that decodes a stream word onto three queued items lets a sixth item in, and the bound must fail
# with a trace from reset.
gather-proof-bad:
	$(call formal_copy,rtl/trsv_gather.sv,$(FORMAL_BUILD)/bad_rtl/trsv_gather.sv)
	sed -i 's/phase == STREAM \&\& q_count <= 3.d2;/phase == STREAM \&\& q_count <= 3'"'"'d3;/' $(FORMAL_BUILD)/bad_rtl/trsv_gather.sv
	test "$$(diff rtl/trsv_gather.sv $(FORMAL_BUILD)/bad_rtl/trsv_gather.sv | grep -c '^> ')" -eq 6
	diff rtl/trsv_gather.sv $(FORMAL_BUILD)/bad_rtl/trsv_gather.sv | grep '^> ' | grep -v ' -> ' > $(FORMAL_BUILD)/bad_lines.txt; true
	test "$$(wc -l < $(FORMAL_BUILD)/bad_lines.txt)" -eq 1
	grep -q '^> *assign decode = run && phase == STREAM && q_count <= 3.d3;$$' $(FORMAL_BUILD)/bad_lines.txt
	$(call formal_run,bad)
	grep -q '^FAIL' $(FORMAL_BUILD)/bad/status
	grep -q 'failed assertion .*a_queue_bound' $(FORMAL_BUILD)/bad.log
