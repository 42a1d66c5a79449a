# Simulator commands of the project's own checks, included by scripts/checks.mk.
# The check scripts fill in {top} and {files} and add their plusargs.

# Layout netlists with the kit's cell models, four states, specify blocks off
SIMULATE_NETLIST = poppy sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --seed 1 --top {top} -f {files}

# RTL with its assertions on
SIMULATE_RTL = poppy sim --threads $(THREADS) --build-threads $(THREADS) --seed 1 --top {top} -f {files}
