# SOUTH EDGE (clk_mc)
set south [at_mean_arrival clk_mc]

set_input_delay {*}$south -max 640 [get_ports snoop_*]
set_input_delay {*}$south -min 0 [get_ports snoop_*]

set_input_delay {*}$south -max 420 [get_ports {rank0_rd_* rank1_rd_*}]
set_input_delay {*}$south -min 0 [get_ports {rank0_rd_* rank1_rd_*}]

set_output_delay {*}$south -max 470 [get_ports {rank0_wr_* rank1_wr_* accel_*}]
set_output_delay {*}$south -min 0 [get_ports {rank0_wr_* rank1_wr_* accel_*}]
