# Development block for the layer and judge tests, rebuilt only when its config changes

DEVBLOCK_DIR := $(BUILD)/devblock
DEVBLOCK_CONFIG := tests/cases/devblock/config.mk
DEVBLOCK_HASH = $(shell cat $(DEVBLOCK_CONFIG) | sha256sum | cut -c1-16)

.PHONY: devblock
devblock:
	@if [ -f $(DEVBLOCK_DIR)/results/asap7/gcd/base/6_final.odb ] && \
	    [ "$$(cat $(DEVBLOCK_DIR)/stamp 2>/dev/null)" = "$(DEVBLOCK_HASH)" ]; then \
	    echo "devblock up to date"; \
	else \
	    rm -rf $(DEVBLOCK_DIR) && mkdir -p $(DEVBLOCK_DIR) && \
	    cp $(DEVBLOCK_CONFIG) $(DEVBLOCK_DIR)/config.mk && \
	    $(MAKE) -C $(DEVBLOCK_DIR) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(DEVBLOCK_DIR))/config.mk \
	        WORK_HOME=$(abspath $(DEVBLOCK_DIR)) NUM_CORES=$(JOBS) >$(DEVBLOCK_DIR)/make.log 2>&1 || \
	        { tail -n 30 $(DEVBLOCK_DIR)/make.log; exit 1; } ; \
	    echo "$(DEVBLOCK_HASH)" > $(DEVBLOCK_DIR)/stamp; \
	fi
