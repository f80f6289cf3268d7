# Murphi models of the outstanding-request table, run outside CI

RUMUR ?= rumur
MURPHI_BUILD ?= build/murphi
MURPHI_TIME ?= 300
MURPHI_MODELS := table_protocol table_pipeline

.PHONY: model

# The models run one after the other, each verifier on four threads. A
# verifier exits nonzero on an error and timeout gives 124 past the limit,
# so either fails the target, as does a log without a result.
model:
	@mkdir -p $(MURPHI_BUILD)
	@status=0; \
	for m in $(MURPHI_MODELS); do \
		log=$(MURPHI_BUILD)/$$m.log; \
		$(RUMUR) --quiet --threads 4 --pack-state off --deadlock-detection stuck \
			--output $(MURPHI_BUILD)/$$m.c model/$$m.m || { echo "$$m: FAIL, rumur"; status=1; continue; }; \
		$(CC) -std=c11 -O2 -mcx16 -o $(MURPHI_BUILD)/$$m $(MURPHI_BUILD)/$$m.c -lpthread \
			|| { echo "$$m: FAIL, compile"; status=1; continue; }; \
		timeout $(MURPHI_TIME) $(MURPHI_BUILD)/$$m > $$log 2>&1; \
		code=$$?; \
		explored=$$(grep -A2 'State Space Explored' $$log | tail -n 1 | sed 's/^[[:space:]]*//'); \
		if [ $$code -eq 124 ]; then \
			echo "$$m: FAIL, over $(MURPHI_TIME) s"; status=1; \
		elif [ $$code -ne 0 ] || ! grep -q 'No error found' $$log; then \
			error=$$(grep -A2 'error trace for the error' $$log | tail -n 1); \
			[ -n "$$error" ] || error=$$(grep -m 1 'violated' $$log); \
			error=$$(echo "$$error" | sed 's/^[[:space:]]*//'); \
			echo "$$m: FAIL, $$error, $$explored (trace in $$log)"; status=1; \
		else \
			echo "$$m: PASS, $$explored"; \
		fi; \
	done; \
	exit $$status
