ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/top/tests/pins

.PHONY: check lpf io-logic summary

check: lpf io-logic summary

lpf:
	python3 run_tests.py

# the io_cell case must stop ecppack and the fabric case must pack
io-logic:
	python3 run_io_logic.py --build $(BUILD)

# the run summary on the pin probe, routed here, and on copies of its log and
# report with a fault written in
summary:
	python3 run_pnr_summary.py --build $(BUILD)/summary
