# REGISTER PORT
set north [at_mean_arrival $register_clock]

set_input_delay {*}$north -max 4500 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$north -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]

set_output_delay {*}$north -max 4500 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$north -min 0 [get_ports {reg_ack reg_rdata*}]
