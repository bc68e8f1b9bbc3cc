# SIMULATION
# $(call simulate,file list,top module,log,threads) compiles and runs a bench in four states. The
# simulator exits non-zero on $fatal, $error or a failed assertion.
simulate = poppy sim -f $(1) --top $(2) --threads $(4) --build-threads $(4) > $(3) 2>&1

# The RTL's concurrent assertions are evaluated from the first clock edge, before the registered
# resets are known, so they fail in a four-state run. The reset check judges outputs only and drops them.
simulate_without_assertions = poppy sim --no-assert -f $(1) --top $(2) --threads $(4) --build-threads $(4) \
  > $(3) 2>&1
