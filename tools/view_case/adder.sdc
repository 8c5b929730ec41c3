create_clock -name clk -period 909 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {a b c}]
set_output_delay 0 -clock clk [get_ports {q carry}]
set_load 10 [all_outputs]

# a heavy carry load makes the path through the carry output the longest
set_load 40 [get_nets carry_n]
