# Asyut-L2 build

.PHONY: all
all: place

include tools/tools.mk
include flow/flow.mk
-include model/model.mk
-include tests/tests.mk
include scripts/measure.mk
-include flow/handoff.mk

# CONFIGURATIONS
# The base and the derivative with four pipelines build, check and sign off in folders of their own, one
# make call each (VARIANT=base or quad).
VARIANTS := base quad

# CONTINUOUS INTEGRATION
# Each configuration's function checks and layout run side by side, and the two configurations too.
.PHONY: ci ci-variant function layout-checks signoff signoff-variant drc-extra
CI_CHECKS := lock,design,bench,coverage,mutants

function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j 4 --out build/signoff/function$(VARIANT_SUFFIX)

layout-checks: ci-flow
	$(MAKE) equivalence
	$(MAKE) netsim netsim-faults

ci-variant: function layout-checks

ci:
	@mkdir -p build; pids=""; \
	for variant in $(VARIANTS); do \
		$(MAKE) --no-print-directory -j 2 ci-variant VARIANT=$$variant > build/ci-$$variant.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for variant in $(VARIANTS); do echo "== $$variant (build/ci-$$variant.log)"; tail -40 build/ci-$$variant.log; done; \
	exit $$status

# SIGN-OFF
# Every result from a clean checkout to GDS, the hand-off views, the sign-off command's whole run and the
# project's own checks, for each configuration in turn. A failing own check does not stop the others or
# the sign-off run, and fails the target at the end.
signoff:
	@status=0; \
	for variant in $(VARIANTS); do $(MAKE) --no-print-directory signoff-variant VARIANT=$$variant || status=1; done; \
	exit $$status

signoff-variant: final
	@status=0; \
	$(MAKE) -k routed-checks equivalence netsim netsim-faults measure measure-faults handoff-variant handoff-check-fault || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j 4 || status=1; \
	exit $$status

# EXTRA DESIGN RULES
# The configuration leaves the kit's extra rules out: the sign-off command runs them in six parts, each
# flat on one core, and on this block the longest parts take hours (runs/drc-extra-4.rst). This target
# runs the drc check once with them, from a copy of the configuration that turns them on. With 12 jobs
# the command ran four parts side by side, up to about 20 GB in all.
DRC_EXTRA_DIR := build/signoff/drc-extra$(VARIANT_SUFFIX)
DRC_EXTRA_JOBS := 12

drc-extra: final
	@mkdir -p build/signoff
	@sed -e 's/^extra_rules = false$$/extra_rules = true/' -e '/^include = /a name = "$(CONFIG_NAME)"' \
		$(SIGNOFF_CONFIG) > build/signoff/$(CONFIG_NAME)-extra.toml
	@grep -q '^extra_rules = true$$' build/signoff/$(CONFIG_NAME)-extra.toml || \
		{ echo "drc-extra: FAIL, the configuration has no extra_rules line to turn on"; exit 1; }
	signoff run build/signoff/$(CONFIG_NAME)-extra.toml --only drc -j $(DRC_EXTRA_JOBS) --out $(DRC_EXTRA_DIR)
