# Fault case for scripts/sdc_uncertainty.py: the SRAM clock pins get a hold
# uncertainty alone, so their setup checks lose the clock's.
create_clock -name clk_core -period 7.2 [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_clock_uncertainty -hold 0.1 [get_pins -of_objects \
    [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"]
