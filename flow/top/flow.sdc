# Constraints that steer the top's placement: func_hi, with the scan ports given the
# shift clock's ten core_clk cycles. The scan ports carry data only in shift, which is
# timed from its own file at each stage. Held to func_hi's core_clk budgets over routes
# of up to 650 um they miss by 1.8 ns, and being the worst ends they take the
# timing-driven placer's net weights from the register paths (register-to-register
# WNS -25 ps with them, +37 ps without, in the first placements).

source $::env(PROJECT_ROOT)/constraints/top/func_hi.sdc

set_multicycle_path 10 -setup -from [get_ports {scan_in[*]}]
set_multicycle_path 9 -hold -from [get_ports {scan_in[*]}]
set_multicycle_path 10 -setup -to [get_ports {scan_out[*]}]
set_multicycle_path 9 -hold -to [get_ports {scan_out[*]}]
