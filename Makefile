# Letaba-SRS build: slice and top from RTL to placement, hand-off views, checks.
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/slice.mk
include tools/eqcheck.mk
include flow/top.mk

.PHONY: all

all: slice-abstract top-place
