# SCAN PINS
# In scan shift gpio[3:0] carry the chains' scan inputs and gpio[7:4] their outputs,
# all against clk. gpio[8] is the scan enable and is held by case analysis.
set scan_inputs [get_ports {gpio[0] gpio[1] gpio[2] gpio[3] gpio[4] gpio[5] gpio[6] gpio[7]}]
set_input_delay -clock clk -max 9.0 $scan_inputs
set_input_delay -clock clk -min 0.0 $scan_inputs
