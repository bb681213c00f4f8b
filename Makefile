# Tile binner: RTL, models, bench and the physical flow
SHELL := /bin/bash
export TMPDIR ?= /tmp

.PHONY: all
all: place

-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk
-include flow/backend.mk
include ci/ci.mk
include ci/signoff.mk
-include tests/tests.mk
-include tests/unit/*.mk
-include checks/checks.mk
-include eco/eco.mk
-include eco/layout.mk
