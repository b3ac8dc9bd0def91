# Asyut-L2 build

.PHONY: all
all: place

include tools/tools.mk
include flow/flow.mk
-include model/model.mk
-include tests/tests.mk
include scripts/measure.mk
-include flow/handoff.mk

# CONTINUOUS INTEGRATION
# The function checks and the layout run side by side under make -j 2.
.PHONY: ci function layout-checks signoff drc-extra
CI_CHECKS := lock,design,bench,coverage,mutants

function:
	signoff run signoff/$(DESIGN).toml --only $(CI_CHECKS) -j 4 --out build/signoff/function

layout-checks: ci-flow
	$(MAKE) equivalence
	$(MAKE) netsim netsim-faults

ci: function layout-checks

# SIGN-OFF
# Every result from a clean checkout to GDS, the hand-off views, the sign-off command's whole run and the
# project's own checks. A failing own check does not stop the others or the sign-off run, and fails the
# target at the end.
signoff: final
	@status=0; \
	$(MAKE) -k routed-checks equivalence netsim netsim-faults measure measure-faults handoff handoff-check-fault || status=1; \
	signoff run signoff/$(DESIGN).toml -j 4 || status=1; \
	exit $$status

# EXTRA DESIGN RULES
# The configuration leaves the kit's extra rules out: the sign-off command runs them in six parts, each
# flat on one core, and on this block the longest parts take hours (runs/drc-extra-4.rst). This target
# runs the drc check once with them, from a copy of the configuration that turns them on. With 12 jobs
# the command ran four parts side by side, up to about 20 GB in all.
DRC_EXTRA_DIR := build/signoff/drc-extra
DRC_EXTRA_JOBS := 12

drc-extra: final
	@mkdir -p build/signoff
	@sed -e 's/^extra_rules = false$$/extra_rules = true/' -e '/^include = /a name = "$(DESIGN)"' \
		signoff/$(DESIGN).toml > build/signoff/$(DESIGN)-extra.toml
	@grep -q '^extra_rules = true$$' build/signoff/$(DESIGN)-extra.toml || \
		{ echo "drc-extra: FAIL, the configuration has no extra_rules line to turn on"; exit 1; }
	signoff run build/signoff/$(DESIGN)-extra.toml --only drc -j $(DRC_EXTRA_JOBS) --out $(DRC_EXTRA_DIR)
