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

# one sby task against its expected outcome, into its result line and exit code
proof = sh $(HERE)/run_proof.sh $(BUILD) $@ $(1) $@ $(2) > $(RESULTS)/$@; echo $$? > $(RESULTS)/$@.code

# release side under the record count, record order, and the count from the store words
bound order words: | $(RESULTS)
	$(call proof,release_queue.sby,proven)

reach: | $(RESULTS)
	$(call proof,release_queue.sby,covered)

# a record that passes the block RAM and is taken, found by ABC far sooner than by a cover run
passage: | $(RESULTS)
	$(call proof,release_queue.sby,breaks:spill_passage)

# check side
store: | $(RESULTS)
	$(call proof,check_store.sby,proven)

# two records of one candidate within three cycles
spacing: | $(RESULTS)
	$(call proof,check_store.sby,covered)

$(PLANTS): | $(RESULTS)
	sh $(HERE)/run_plant.sh $(BUILD) $@ > $(RESULTS)/$@; echo $$? > $(RESULTS)/$@.code

$(RESULTS):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
