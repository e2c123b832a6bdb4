# CHECK SIMULATIONS
# The project's own checks run in the simulator here. Netlists run from the
# unknown state with the cells' timing off (zero delay).
check_sim_options = --threads $(THREADS) --build-threads $(THREADS)

# SCAN SHIFT
build/checks/scan/%/sim.log: build/checks/scan/%/files.f
	@$(SIM) sim -nospecify $(check_sim_options) -f $< --top scan_shift_tb > $@ 2>&1 || { tail -n 12 $@; exit 1; }

# FOUR-STATE RESET
build/checks/xreset/%/sim.log: build/checks/xreset/%/files.f
	@$(SIM) sim $(if $(filter %netlist,$*),-nospecify) $(check_sim_options) -f $< --top x_reset_tb > $@ 2>&1 || { tail -n 12 $@; exit 1; }
