# Greedy baseline cases on the development block

.PHONY: test-greedy

test-greedy: devblock
	bash tests/greedy/run.sh
