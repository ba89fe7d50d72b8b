# Murphi models of the port messages and of the scheduler pipeline

MODEL_BUILD := build/model
MODEL_NAMES := tcm_messages tcm_pipeline
MODEL_TIME_LIMIT := 300

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  start=$$(date +%s); \
	  if ! timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    grep -v "states explored\|liveness constraints proved" $(MODEL_BUILD)/$$name.log | tail -60; \
	    echo "model $$name failed or ran past $(MODEL_TIME_LIMIT) s, see $(MODEL_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	  grep "states, .* rules fired" $(MODEL_BUILD)/$$name.log; \
	  echo "model $$name passed in $$(( $$(date +%s) - start )) s"; \
	done

$(MODEL_BUILD)/%.c: model/%.m
	@command -v rumur > /dev/null || { echo "rumur is missing, install it with apt-get install -y rumur"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --deadlock-detection off --pack-state off --output $@ $<

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)

# The checker uses 128-bit atomics, hence -mcx16.
$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -pthread -o $@ $<
