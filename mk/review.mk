# REVIEW TABLE
.PHONY: review-table
review-table:
	python3 scripts/check_review.py doc/design_review.rst --make "$(MAKE)" --signoff "$(SIGNOFF)"
