# a hold figure of 1 ns on the lane's word_ outputs, which no build meets, so that port_slack must fail
set_output_delay -min -1000.0 -clock [get_clocks clk] [get_ports {word_valid word_data*}]
