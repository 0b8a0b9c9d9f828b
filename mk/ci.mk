# Checks of every landing

.PHONY: ci
ci: ## the checks that run on every landing: testbench, flow through placement, equivalence, early sign-off
	bash scripts/ci.sh
