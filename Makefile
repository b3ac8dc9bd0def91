# Asyut-L2 build

.PHONY: all
all: place

include tools/tools.mk
include flow/flow.mk
-include model/model.mk
-include tests/tests.mk

# CONTINUOUS INTEGRATION
.PHONY: ci function
CI_CHECKS := lock,design,bench,mutants

function:
	signoff run signoff/$(DESIGN).toml --only $(CI_CHECKS) -j 4 --out build/signoff/function

ci: function ci-flow eqcheck
