.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include eco/eco.mk
include flow/release_2_0.mk
include tools/equivalence.mk
include model/model.mk
include tb/bench.mk
include tb/formal/formal.mk
include tb/formal/sequencer.mk
include tb/formal/fp_equivalence.mk
include tests/unit/fp.mk
include tests/unit/periphery.mk
include tests/unit/clear_reset.mk
include tests/unit/start_readies.mk
include model/murphi/murphi.mk
include tb/scan/scan.mk
include tb/xprop/xprop.mk
include ci.mk

# Every result of the layout: the hand-off views, the GDS and the picture.
.PHONY: all
all: views picture
