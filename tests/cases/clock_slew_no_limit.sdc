# the core clock alone, with no clock-path slew limit
create_clock -name core_clk -period 888.889 [get_ports clk]
set_propagated_clock [all_clocks]
