# Greedy baseline cases on the development block

GREEDY_IHP_BUILD := $(BUILD)/greedy-ihp

.PHONY: test-greedy

# The IHP block of the unit case is built in a folder of its own, because the layout suite builds
# its copy at the same time in CI
test-greedy: devblock
	$(MAKE) --no-print-directory ihpblock BUILD=$(GREEDY_IHP_BUILD)
	IHPBLOCK=$(abspath $(GREEDY_IHP_BUILD))/ihpblock bash tests/greedy/run.sh
