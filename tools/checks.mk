# Simulator commands of the project's own checks

# The netlist runs from X on the kit's cell models with their specify blocks
# off, so the scan shift is simulated without delays.
SCAN_SIMULATE = timeout 1200 $(SIMULATOR) sim -nospecify --threads $(THREADS)
XCHECK_SIMULATE = timeout 600 $(SIMULATOR) sim --threads $(THREADS)
