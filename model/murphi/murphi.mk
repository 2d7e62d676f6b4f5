MURPHI_DIR := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_MODELS := refill_messages issue_pipeline register_handshake
MURPHI_SOURCES := $(addprefix $(MURPHI_DIR)/,$(addsuffix .m,$(MURPHI_MODELS)))
RUMUR ?= rumur
MURPHI_CC ?= cc
MURPHI_THREADS ?= 2
MURPHI_SECONDS ?= 300

# A run that passes its time limit is cut down, never taken as a pass.
murphi_compile = $(RUMUR) --deadlock-detection stuck --pack-state off --threads $(3) --output $(1).c $(2) \
  && $(MURPHI_CC) -O2 -mcx16 -o $(1) $(1).c -lpthread
murphi_run = timeout $(MURPHI_SECONDS) $(1) > $(2) 2>&1

# VARIANTS
# Each one turns a single rule switch off and must fail with the message given.
MURPHI_VARIANTS := \
  refill_messages.START_COMPARE \
  refill_messages.REMOVE_OWN_ROW \
  refill_messages.KEEP_BROADCAST_VALUE \
  refill_messages.DISTINCT_TAGS \
  issue_pipeline.START_SEES_MARK \
  issue_pipeline.START_TAKES_BROADCAST \
  issue_pipeline.WRITE_TAKES_UPDATES \
  issue_pipeline.WRITE_WINS \
  issue_pipeline.REMOVE_OWN_ROW \
  register_handshake.KEEP_REQUEST_TOGGLE \
  register_handshake.SYNC_KEEPS_VALUE \
  register_handshake.LONG_OVERLAP \
  register_handshake.HOST_DROPS_REQUEST

murphi_expect.refill_messages.START_COMPARE := consumer reads the sequential value
murphi_expect.refill_messages.REMOVE_OWN_ROW := consumer reads the sequential value
murphi_expect.refill_messages.KEEP_BROADCAST_VALUE := consumer reads the sequential value
murphi_expect.refill_messages.DISTINCT_TAGS := deadlock
murphi_expect.issue_pipeline.START_SEES_MARK := consumer reads the sequential value
murphi_expect.issue_pipeline.START_TAKES_BROADCAST := no progress while work remains
murphi_expect.issue_pipeline.WRITE_TAKES_UPDATES := consumer reads the sequential value
murphi_expect.issue_pipeline.WRITE_WINS := consumer reads the sequential value
murphi_expect.issue_pipeline.REMOVE_OWN_ROW := consumer reads the sequential value
murphi_expect.register_handshake.KEEP_REQUEST_TOGGLE := access done twice
murphi_expect.register_handshake.SYNC_KEEPS_VALUE := access done twice
murphi_expect.register_handshake.LONG_OVERLAP := access with no address held
murphi_expect.register_handshake.HOST_DROPS_REQUEST := acknowledge with the data of another access

MURPHI_LOGS := $(addprefix $(MURPHI_BUILD)/,$(addsuffix .log,$(MURPHI_MODELS)))
MURPHI_VARIANT_LOGS := $(addprefix $(MURPHI_BUILD)/variant/,$(addsuffix .log,$(MURPHI_VARIANTS)))

.PHONY: model

model: $(MURPHI_LOGS) $(MURPHI_VARIANT_LOGS)

# MODELS AS WRITTEN
$(MURPHI_BUILD)/%.log: $(MURPHI_DIR)/%.m
	mkdir -p $(MURPHI_BUILD)
	$(call murphi_compile,$(MURPHI_BUILD)/$*,$<,$(MURPHI_THREADS))
	$(call murphi_run,$(MURPHI_BUILD)/$*,$@.run) || { tail -n 60 $@.run; exit 1; }
	grep -q 'No error found' $@.run
	grep -A2 'State Space Explored' $@.run
	mv $@.run $@

# VARIANT RUNS
# The early checks are switched off so that the trace ends where a beat reads
# the wrong value or the design stops. One thread keeps the search breadth
# first, so the shortest counterexample is the one reported.
$(MURPHI_BUILD)/variant/%.log: $(MURPHI_SOURCES)
	mkdir -p $(MURPHI_BUILD)/variant
	sed -e 's/^\(  $(subst .,,$(suffix $*)): \)true;/\1false;/' \
	    -e 's/^\(  EARLY_CHECKS: \)true;/\1false;/' \
	    $(MURPHI_DIR)/$(basename $*).m > $(MURPHI_BUILD)/variant/$*.m
	grep -q '^  $(subst .,,$(suffix $*)): false;' $(MURPHI_BUILD)/variant/$*.m
	$(call murphi_compile,$(MURPHI_BUILD)/variant/$*,$(MURPHI_BUILD)/variant/$*.m,1)
	if $(call murphi_run,$(MURPHI_BUILD)/variant/$*,$@.run); then \
	  echo '$*: no counterexample'; exit 1; \
	fi
	grep -q '$(murphi_expect.$*)' $@.run || { tail -n 20 $@.run; exit 1; }
	mv $@.run $@
