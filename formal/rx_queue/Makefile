ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HERE := $(ROOT)/formal/rx_queue
BUILD ?= $(ROOT)/build/formal/rx_queue
RESULTS := $(BUILD)/results

export RDOQ_ROOT := $(ROOT)
export RDOQ_RELEASE := $(ROOT)/rtl/link/rdoq_rx_release.sv
export RDOQ_CHECK := $(ROOT)/rtl/link/rdoq_rx_check.sv

PROOFS := bound order words reach passage store spacing
PLANTS := $(shell sed -n 's/^\([a-z_0-9]*\) .*/\1/p' $(HERE)/plants.txt)
TOOLS := sby yosys yosys-abc yosys-smtbmc yices-smt2

.PHONY: check tools clean $(PROOFS) $(PLANTS)

# every proof and every planted fault, one line each; a case that cannot run fails
check: tools
	rm -rf $(RESULTS) && mkdir -p $(RESULTS)
	-$(MAKE) -f $(HERE)/Makefile -k BUILD=$(BUILD) $(PROOFS) $(PLANTS)
	@cat $(addprefix $(RESULTS)/,$(PROOFS) $(PLANTS)) 2>/dev/null; \
	  passed=$$(cat $(RESULTS)/*.code 2>/dev/null | grep -c '^0$$'); \
	  failed=$$(( $(words $(PROOFS) $(PLANTS)) - passed )); \
	  echo "$$passed passed, $$failed failed"; test $$failed -eq 0

tools:
	@for tool in $(TOOLS); do command -v $$tool > /dev/null || { echo "$$tool not found"; exit 1; }; done

# release side under the record count, record order, and the count from the store words
bound order words: | $(RESULTS)
	sh $(HERE)/run_proof.sh $(BUILD) $@ release_queue.sby $@ proven > $(RESULTS)/$@; echo $$? > $(RESULTS)/$@.code

reach: | $(RESULTS)
	sh $(HERE)/run_proof.sh $(BUILD) $@ release_queue.sby $@ covered > $(RESULTS)/$@; echo $$? > $(RESULTS)/$@.code

# a record that passes the block RAM and is taken, found by ABC far sooner than by a cover run
passage: | $(RESULTS)
	sh $(HERE)/run_proof.sh $(BUILD) $@ release_queue.sby $@ breaks:spill_passage > $(RESULTS)/$@; echo $$? > $(RESULTS)/$@.code

# check side
store: | $(RESULTS)
	sh $(HERE)/run_proof.sh $(BUILD) $@ check_store.sby $@ proven > $(RESULTS)/$@; echo $$? > $(RESULTS)/$@.code

# two records of one candidate within three cycles, which the receive link design rules out
spacing: | $(RESULTS)
	sh $(HERE)/run_proof.sh $(BUILD) $@ check_store.sby $@ covered > $(RESULTS)/$@; echo $$? > $(RESULTS)/$@.code

$(PLANTS): | $(RESULTS)
	sh $(HERE)/run_plant.sh $(BUILD) $@ > $(RESULTS)/$@; echo $$? > $(RESULTS)/$@.code

$(RESULTS):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
