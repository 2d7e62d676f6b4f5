.PHONY: eqcheck eqcheck-bad equivalence equivalence-bad

# The job runs in the real folder behind build, because eqcheck refuses a path through a symbolic link,
# and it reads every input from the folder below, because it refuses inputs in its own folder.
define equivalence_job
	@echo "eqcheck $(1): running"
	@set -e; \
	dir=$$(readlink -f build)/eqcheck/$(1); \
	rm -rf $$dir; \
	mkdir -p $$dir/in; \
	$(GATESYN) ref --top trsv $(foreach lib,$(EQUIV_LIBERTY),--lib $(lib)) --remove-port scan_out \
	    --findings $$dir/in/findings.txt -o $$dir/in/ref.v $(EQUIV_RTL_FILES) > $$dir/ref_log.txt 2>&1 \
	    || { tail -n 20 $$dir/ref_log.txt; exit 1; }; \
	python3 tools/netlist_copy.py $(EQUIV_NETLIST) $$dir/in/net.v --remove-output scan_out $(2); \
	cp -r $(EQUIV_HINTS) $$dir/in/stages; \
	sed -e "s|@LIBERTY@|$$(echo $(EQUIV_LIBERTY) | sed 's/ /, /g')|" -e 's|@THREADS@|$(THREADS)|' \
	    -e 's|@BUDGET@|$(3)|' tools/eqcheck_job.yaml > $$dir/job.yaml; \
	start=$$(date +%s); \
	status=0; \
	(cd $$dir && $(EQCHECK) --config job.yaml > run.txt 2>&1) || status=$$?; \
	echo "$$status $$(($$(date +%s) - start))" > $$dir/exit.txt; \
	grep "Verdict:" $$dir/run.txt | cut -c 1-400 || tail -n 5 $$dir/run.txt; \
	echo "eqcheck $(1): exit $$status after $$(cut -d' ' -f2 $$dir/exit.txt) s, see $$dir/run.txt"
endef

# RTL AGAINST THE LAST NETLIST
eqcheck: build/$(LAST_STAGE)/trsv.odb
	$(call equivalence_job,final,,$(EQUIV_BUDGET_S))
	@test "$$(cut -d' ' -f1 build/eqcheck/final/exit.txt)" = 0

# The AND2 that joins the idle state with the synchronized reset in front of fl_ready becomes an OR2, so
# out of reset fl_ready is held at 1, and rhs_ready and bxi_ready, which share the gate, stop waiting for
# the solve. Only exit 1 with a counterexample in the report passes, and a time-out or crash fails.
# A swap ahead of a data register without reset, such as bxo_word, ends with no answer, because the
# golden's copy stays unknown until a solve reaches the exchange phase, far past the search's depth.
eqcheck-bad: build/$(LAST_STAGE)/trsv.odb
	$(call equivalence_job,bad,--swap-before u_factor_load.fl_ready,$(EQUIV_BAD_BUDGET_S))
	@test "$$(cut -d' ' -f1 build/eqcheck/bad/exit.txt)" = 1 \
	    || { echo "eqcheck-bad: expected exit 1, a difference shown"; exit 1; }
	@python3 tools/eqcheck_difference.py build/eqcheck/bad/report.json
	@echo "eqcheck-bad: the job showed a difference, as it must"

# Names for the rest of the project
equivalence: eqcheck
equivalence-bad: eqcheck-bad
