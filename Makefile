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
.PHONY: ci ci-variant function layout-checks signoff drc-extra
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
# Every result from a clean checkout to GDS, the hand-off views, the project's own checks and the sign-off
# command's whole run, for both configurations. The two layouts are built side by side. Each
# configuration's own checks then run in four lanes, one configuration after the other, and the sign-off
# runs one after the other, because one run of the derivative holds about 30 GB. A failing own check does
# not stop the others or the sign-off runs, and fails the target at the end.
.PHONY: layouts own-checks signoff-run

signoff:
	@mkdir -p build; status=0; \
	$(MAKE) --no-print-directory layouts || status=1; \
	for variant in $(VARIANTS); do \
		$(MAKE) --no-print-directory own-checks VARIANT=$$variant > build/own-checks-$$variant.log 2>&1 || status=1; \
		echo "== own checks of $$variant (build/own-checks-$$variant.log)"; \
		grep -E "^[a-z-]+: (PASS|FAIL)|^[A-Z ]+ (PASS|FAIL)|Error [0-9]" build/own-checks-$$variant.log; \
	done; \
	for variant in $(VARIANTS); do $(MAKE) --no-print-directory signoff-run VARIANT=$$variant || status=1; done; \
	exit $$status

layouts:
	@pids=""; status=0; \
	for variant in $(VARIANTS); do \
		$(MAKE) --no-print-directory final VARIANT=$$variant > build/layout-$$variant.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for variant in $(VARIANTS); do echo "== layout of $$variant (build/layout-$$variant.log)"; tail -3 build/layout-$$variant.log; done; \
	exit $$status

# Power, then the drop on its activity; layout figures, gating and TopMetal2; timing, equivalence and the
# netlist simulations; the hand-off views
own-checks: final
	@status=0; pids=""; \
	$(MAKE) -k power-loads ir-drop power-loads-fault power-breakdown-fault ir-drop-fault & pids="$$pids $$!"; \
	$(MAKE) -k layout-figures layout-figures-fault gated-share gated-share-fault tm2-spacing tm2-spacing-fault & pids="$$pids $$!"; \
	$(MAKE) -k routed-checks equivalence netsim netsim-faults & pids="$$pids $$!"; \
	$(MAKE) -k handoff-variant handoff-check-fault & pids="$$pids $$!"; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	exit $$status

# The base's run held 32 GB with eight jobs (run signoff-8); the derivative's was measured with four.
SIGNOFF_JOBS_base := 8
SIGNOFF_JOBS_quad := 4

signoff-run: final
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS_$(VARIANT))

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
