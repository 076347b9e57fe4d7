# IHP development block for the antenna layout case, rebuilt only when its settings change

IHPBLOCK_DIR := $(BUILD)/ihpblock
IHPBLOCK_FILES := $(wildcard tests/cases/ihpblock/*)
IHPBLOCK_HASH = $(shell cat $(IHPBLOCK_FILES) | sha256sum | cut -c1-16)

.PHONY: ihpblock
ihpblock:
	@if [ -f $(IHPBLOCK_DIR)/results/ihp-sg13g2/gcd/base/6_final.odb ] && \
	    [ "$$(cat $(IHPBLOCK_DIR)/stamp 2>/dev/null)" = "$(IHPBLOCK_HASH)" ]; then \
	    echo "ihpblock up to date"; \
	else \
	    rm -rf $(IHPBLOCK_DIR) && mkdir -p $(IHPBLOCK_DIR) && \
	    cp $(IHPBLOCK_FILES) $(IHPBLOCK_DIR)/ && \
	    $(MAKE) -C $(IHPBLOCK_DIR) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(IHPBLOCK_DIR))/config.mk \
	        WORK_HOME=$(abspath $(IHPBLOCK_DIR)) NUM_CORES=$(JOBS) >$(IHPBLOCK_DIR)/make.log 2>&1 || \
	        { tail -n 30 $(IHPBLOCK_DIR)/make.log; exit 1; } ; \
	    echo "$(IHPBLOCK_HASH)" > $(IHPBLOCK_DIR)/stamp; \
	fi
