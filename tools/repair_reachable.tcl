# Router setting for the timing ECO's repair

# Repair the ends within reach even when the worst end is out of reach
# The router's setup repair otherwise goes by the worst end only, and an SRAM read captured straight into a register
# is worst at any period below about 7.6 ns: a trial at 7.0 ns left 20 reachable ends unrepaired without this.
set_opt_config -close_reachable 1
