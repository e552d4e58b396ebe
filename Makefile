# Elbaite-MDD build and sign-off

SIGNOFF ?= signoff
LEVELS := mdd_decoder mdd_cluster

.PHONY: all test model bench early signoff clean

all: test

-include Makefile.flow

# Function checks of both levels, as CI runs them
bench:
	$(SIGNOFF) run signoff/mdd_cluster.toml --only lock,design,bench --out build/signoff-bench-mdd_cluster

model:
	$(MAKE) -C model

test: bench

clean:
	rm -rf build/*
