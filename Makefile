# Asyut-L2 build

.PHONY: all
all: place

include tools/tools.mk
include flow/flow.mk
-include model/model.mk
-include tests/tests.mk
