# Sunyani-HAC build. Every result is rebuilt from committed files; stages
# are redone when the content of their inputs changes (see flow/stamp.mk).

BUILD ?= build
THREADS ?= 8

.PHONY: all
all: place

-include tools/tools.mk
-include flow/flow.mk
-include tests/tests.mk
-include model/murphi/model.mk
-include flow/hac_top/hac_top.mk
-include scripts/checks.mk
