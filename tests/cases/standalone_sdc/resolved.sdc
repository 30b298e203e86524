# generated-by: the timer
current_design test
create_clock -name clk -period 1000.0000 [get_ports {clk}]
set_input_delay 20.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_reg[3]/CLK}] [get_ports {data_in[0]}]
set_input_delay 400.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_reg[3]/CLK}] [get_ports {data_in[0]}]
set_input_delay 20.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_reg[3]/CLK}] [get_ports {data_in[1]}]
set_input_delay 400.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_reg[3]/CLK}] [get_ports {data_in[1]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_reg[3]/CLK}] [list [get_ports {data_out[0]}]\
    [get_ports {data_out[1]}]]
set_output_delay 300.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_reg[3]/CLK}] [list [get_ports {data_out[0]}]\
    [get_ports {data_out[1]}]]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_reg[3]/CLK}] [get_ports {ready}]
set_output_delay 300.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_reg[3]/CLK}] [get_ports {ready}]
set_false_path -from [get_ports {rst_n}]
