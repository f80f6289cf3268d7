# callanish-rv: build, test and sign-off targets
TOP := callanish_rv

.PHONY: all
all: bench

include $(wildcard mk/*.mk)
