# ACTIVITY OF NETLIST RUNS
# $(call netsim_tops,CELLS,FILES,INCLUDES,TOPS,PLUSARGS,LOG) runs netsim with every top of the list.
# $(call netsim_activity,CELLS,FILES,INCLUDES,TOPS,PLUSARGS,LOG,SAIF,FROM_PS) also writes the SAIF activity
# of cgm_tb.dut from FROM_PS (in ps) to the end of the run.
netsim_tops = $(call netsim,$(1),$(2),$(3),$(firstword $(4)) $(addprefix --top ,$(wordlist 2,$(words $(4)),$(4))),$(5),$(6))

netsim_activity = $(call netsim_tops,$(1),$(2),$(3),$(4),$(5) --activity $(7) --activity-scope cgm_tb.dut --activity-from $(8),$(6))
