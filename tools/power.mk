# ======================================================================
# power.mk
# Simulator runs of the power breakdown
# ======================================================================

POWER_SIMULATOR    := poppy

# Both runs take seed 1, so that the netlist run and the RTL run see the
# same workload, cycle for cycle.

# $(call power_netlist_run,folder,from_ps) writes the block's activity as
# SAIF, from the given time on where one is given
define power_netlist_run
	cd $(1) && $(POWER_SIMULATOR) sim -f files.f --top cicely_trk_tb -nospecify \
	  --threads $(POWER_THREADS) --seed 1 +test=workload $(if $(2),--activity-from $(2)) \
	  --activity activity.saif --activity-scope cicely_trk_tb.dut > sim.log 2>&1 \
	  || { tail -5 $(1)/sim.log; exit 1; }
endef

# $(call power_rtl_run,folder) runs the update monitor beside the bench
define power_rtl_run
	cd $(1) && $(POWER_SIMULATOR) sim -f files.f --top cicely_trk_tb --top power_update_monitor \
	  --threads $(POWER_THREADS) --seed 1 +test=workload > sim.log 2>&1 \
	  || { tail -5 $(1)/sim.log; exit 1; }
endef
