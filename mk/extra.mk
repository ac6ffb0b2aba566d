# EXTRA CASES
# Cases for the extra bench in signoff/refiner.toml, written from the model into
# tests/extra/cases/. EXTRA_CASES_ARGS=--check compares them with the files there
# instead.
EXTRA_CASES_ARGS ?=

.PHONY: extra-cases
extra-cases:
	python3 tests/extra/cases.py $(EXTRA_CASES_ARGS)

.PHONY: check-extra-cases
check-extra-cases:
	python3 tests/extra/cases.py --check
