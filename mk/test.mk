# The project's test command

.PHONY: test
test:
	bash scripts/test.sh
