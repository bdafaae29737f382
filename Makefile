SHELL := /bin/bash
.DEFAULT_GOAL := help

-include flow/common.mk
-include flow/cone_engine.mk
-include flow/btag_top.mk

help:
	@echo "make test | engine-place | top-place | signoff"
