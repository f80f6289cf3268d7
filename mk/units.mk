# Unit testbenches

.PHONY: unit-tests
unit-tests:
	$(MAKE) -C tests/units BUILD=$(abspath build/units)
