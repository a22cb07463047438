ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/top/tests/pins

.PHONY: check lpf io-logic

check: lpf io-logic

lpf:
	python3 run_tests.py

# the io_cell case must stop ecppack and the fabric case must pack
io-logic:
	python3 run_io_logic.py --build $(BUILD)
