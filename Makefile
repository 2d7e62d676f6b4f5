.DEFAULT_GOAL := views

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include tb/bench.mk
include tests/unit/fp.mk
include tests/unit/periphery.mk
include model/murphi/murphi.mk
include tb/scan/scan.mk
include tb/xprop/xprop.mk
