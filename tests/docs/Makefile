check:
	python3 run_tests.py

.PHONY: check
