# bench case files, regenerated from the reference model
CASES_DIR := tests/cases

cases:
	rm -f $(CASES_DIR)/*.hex
	python3 model/gen_cases.py --out $(CASES_DIR)

cases-coverage:
	CASES_COVERAGE=1 python3 model/gen_cases.py --out $(CASES_DIR)

.PHONY: cases cases-coverage
