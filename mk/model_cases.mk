# Reference model and directed cases

PYTHON ?= python3
CASE_DIR := tests/cases

.PHONY: cases model-test

# Regenerate the directed cases in place and fail if they differ from the committed ones.
cases:
	$(PYTHON) model/gen_cases.py --out $(CASE_DIR)
	git diff --exit-code --stat -- $(CASE_DIR)
	@untracked="$$(git ls-files --others --exclude-standard -- $(CASE_DIR))"; \
	  if [ -n "$$untracked" ]; then echo "not committed: $$untracked"; exit 1; fi

model-test:
	$(PYTHON) -m pytest -q tests/model
