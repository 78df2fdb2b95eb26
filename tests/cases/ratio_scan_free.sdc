# Clocks of the scan netlist with scan_en left free, so that the lockup path counts

create_clock -name clk_core -period 1017.253 [get_ports clk_core]
create_generated_clock -name clk_smp -source [get_ports clk_core] -master_clock clk_core -divide_by 2 [get_pins u_smp_root/Y]
create_generated_clock -name clk_obs -source [get_ports clk_core] -master_clock clk_core -divide_by 4 [get_pins u_obs_root/Y]
set_max_delay 1000 -ignore_clock_latency -through [get_cells u_lockup]
set_false_path -hold -through [get_cells u_lockup]
