# SIMULATION
# $(call simulate,file list,top module,log,threads) compiles and runs a bench in four states. The
# simulator exits non-zero on $fatal, $error or a failed assertion.
simulate = poppy sim -f $(1) --top $(2) --threads $(4) --build-threads $(4) > $(3) 2>&1

# The RTL's concurrent assertions are evaluated from the first clock edge, before the registered
# resets are known, so they fail in a four-state run. The reset check judges outputs only and drops them.
simulate_without_assertions = poppy sim --no-assert -f $(1) --top $(2) --threads $(4) --build-threads $(4) \
  > $(3) 2>&1

# $(call simulate_bench,file list,top module,module started at random,plusargs,log,threads) compiles
# and runs a bench with every assertion on, in two states from a random start of the named module,
# so that assertions armed by its registers see known values from the first edge.
simulate_bench = poppy sim -f $(1) --top $(2) --two-state=random:1 --two-state-module $(3) --two-state-fast \
  --threads $(6) --build-threads $(6) $(4) > $(5) 2>&1
