# Protocol models

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
PROTOCOL_BUILD ?= build/protocol

.PHONY: model
model:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: FAIL: $(RUMUR) not found; install the Debian package rumur" >&2; exit 1; }
	RUMUR=$(RUMUR) MODEL_CC=$(MODEL_CC) MODEL_THREADS=$(MODEL_THREADS) \
	MODEL_TIME_LIMIT=$(MODEL_TIME_LIMIT) PROTOCOL_BUILD=$(PROTOCOL_BUILD) \
	protocol/check.sh
