# NETLIST SIMULATION
# Netlists run in four states from X, with the kit's cell models and without their timing.
# A run that hangs is cut off after NETSIM_TIMEOUT seconds and fails.
NETSIM_THREADS ?= 4
NETSIM_TIMEOUT ?= 900
NETSIM_FLAGS    = -nospecify --timescale 1ns/1ps --threads $(NETSIM_THREADS)

# $(call netsim,CELL LIBRARIES,FILES,INCLUDE FOLDERS,TOP,PLUSARGS,LOG)
netsim = timeout $(NETSIM_TIMEOUT) $(SIM) sim $(NETSIM_FLAGS) --cache $(dir $(6))cache \
  $(addprefix -v ,$(1)) $(addprefix -I,$(3)) $(2) --top $(4) $(5) > $(6) 2>&1
