# ===========================================================================
# sim.mk: simulator commands of the own checks
# ===========================================================================

# Four-state runs. Netlists run from X on the kit's cell models without
# their specify blocks, which hold only zero delays and checks.
export NETLIST_SIMULATOR = poppy sim --threads 4 -nospecify --timescale 1ns/1ps
export RTL_SIMULATOR     = poppy sim --threads 4 --timescale 1ns/1ps
