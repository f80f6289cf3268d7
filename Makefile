# callanish-rv: build, test and sign-off targets
TOP := callanish_rv
BLOCK_BUILD := build/$(TOP)
BLOCK_SETUP := flow/$(TOP)/setup.tcl

.PHONY: all
all: bench

include $(wildcard mk/*.mk)
