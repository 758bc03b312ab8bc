# Drivers and loads of the neighbouring blocks, the same in every mode

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# east outputs cross a channel to the sync controller
set_load 5 [all_outputs]
set_load 10 [get_ports {fwd_valid fwd_data[*] rpt_valid rpt_data[*]}]
