create_clock -name clk -period 1250 -waveform {0 625} [get_ports clk]

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]

set lsu_inputs [get_ports -filter "direction == input" lsu_*]
set_input_delay {*}$clk_arrival -max 560 $lsu_inputs
set_input_delay {*}$clk_arrival -add_delay -min 0 $lsu_inputs
