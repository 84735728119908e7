source constraints/func.sdc

# The ADC bus gets 0.5 ns more than its budget, and the output bus a delay that
# its forwarded clock cannot meet.
set_input_delay -clock adc_clk -max 4.0 [get_ports adc_d*]
set_output_delay -clock out_clk_pin -max 10.0 [get_ports {out_d* out_valid out_sof out_eof}]
