# Own simulations on the gate netlists: latencies from a two-state power-up and four-state reset, at every level

# final for the sign-off netlists, synth for the synthesized ones
GATES_STAGE ?= final

.PHONY: own-tests-gates own-tests-gates-bad

own-tests-gates: $(foreach level,$(LEVELS),build/$(level)/$(GATES_STAGE).v)
	sh tests/run_gates.sh $(GATES_STAGE)

# Both checks must fail on a missing netlist and on a lane output tied unknown.
own-tests-gates-bad:
	sh tests/run_gates.sh --bad $(GATES_STAGE)
