ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HERE := $(ROOT)/formal/link
BUILD := $(ROOT)/build/formal/link
RUN := $(HERE)/run_variant.sh $(BUILD)
PROTOCOL := $(HERE)/link_protocol.m
CHECK := $(HERE)/block_check.m

.PHONY: model models as-written planted
.PHONY: protocol check
.PHONY: protocol-restart-tag protocol-restart-epoch protocol-retrain protocol-perr
.PHONY: protocol-plant-flag protocol-plant-drop check-plant-carry check-plant-gap check-plant-refuse
.PHONY: check-plant-liveness

model: models as-written planted

models: protocol check

as-written: protocol-restart-tag protocol-restart-epoch protocol-retrain protocol-perr

planted: protocol-plant-flag protocol-plant-drop check-plant-carry check-plant-gap check-plant-refuse \
  check-plant-liveness

# proposed rules, no violation allowed
protocol:
	$(RUN) protocol $(PROTOCOL) none pass

check:
	$(RUN) check $(CHECK) none pass

# receive rules as the specification states them
protocol-restart-tag:
	$(RUN) $@ $(PROTOCOL) RESTART_TAG_ZERO "TU released out of order, or an earlier TU vanished"

protocol-restart-epoch:
	$(RUN) $@ $(PROTOCOL) RESTART_EPOCH "words of another TU joined to an open TU"

protocol-retrain:
	$(RUN) $@ $(PROTOCOL) RETRAIN_RESYNC "coefficient word released as a descriptor"

protocol-perr:
	$(RUN) $@ $(PROTOCOL) PERR_UNKNOWN "protocol error counted for a correct sender (perr)"

# one rule broken on purpose, each must be caught
protocol-plant-flag:
	$(RUN) $@ $(PROTOCOL) PLANT_FLAG_UNCOVERED "payload of a flagged or corrupted block released as good"

protocol-plant-drop:
	$(RUN) $@ $(PROTOCOL) PLANT_NO_RESYNC_ON_DROP "coefficient word released as a descriptor"

check-plant-carry:
	$(RUN) $@ $(CHECK) PLANT_NO_CARRY "coefficient word out of order"

check-plant-gap:
	$(RUN) $@ $(CHECK) PLANT_NO_GAP_RESYNC "coefficient word released as a descriptor"

check-plant-refuse:
	$(RUN) $@ $(CHECK) PLANT_REFUSE_AFTER_UPDATE "protocol error counted for a correct sender"

check-plant-liveness:
	$(RUN) $@ $(CHECK) PLANT_WAIT_FOR_TWO "liveness property \"run can finish\" violated"
