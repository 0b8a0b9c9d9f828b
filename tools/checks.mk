# Simulator commands of the scan and reset checks

# Run testbench top $(1) on files $(2) in four states, on THREADS threads, with include
# folder $(3). The simulator exits non-zero on $error, $fatal or a failed assertion.
check_sim = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS) --top $(1) $(if $(3),-incdir $(3)) $(2)

# Netlists run on the kit's cell models with their specify blocks off, so every cell has
# zero delay apart from the clock-to-output delay that the run-time copy gives the flops.
gate_check_sim = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS) -nospecify --top $(1) $(if $(3),-incdir $(3)) $(2)
