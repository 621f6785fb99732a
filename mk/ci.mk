.PHONY: ci
ci: ## every CI step (tests/ci_steps.txt); closes with the pass and fail counts
	bash tests/ci_steps.sh
