# The project's own checks that run on these tools, under tool-neutral names

include tools/eqcheck.mk
include tools/poppy.mk

.PHONY: equivalence-mdd_decoder

equivalence-mdd_decoder: eqcheck-mdd_decoder

.PHONY: equivalence-mdd_decoder_rev_b test-equivalence-mdd_decoder_rev_b

equivalence-mdd_decoder_rev_b: eqcheck-mdd_decoder_rev_b

test-equivalence-mdd_decoder_rev_b: test-eqcheck-mdd_decoder_rev_b
