# SCAN PINS
# In scan shift gpio[3:0] carry the chains' scan inputs and gpio[7:4] their outputs,
# all against clk. gpio[8] is the scan enable and is held by case analysis.
set scan_inputs [get_ports {gpio[0] gpio[1] gpio[2] gpio[3] gpio[4] gpio[5] gpio[6] gpio[7]}]
set_input_delay -clock clk -max 9.0 $scan_inputs
set_input_delay -clock clk -min 0.0 $scan_inputs

# GPIO SAMPLING STAGES
# In shift every flop loads SCD, so the pads' paths into the D pins of the GPIO sampling
# stages carry no data, and their hold would only delay the pins' functional inputs. The
# tree repair's report shows SCE held at 1 on every flop that these paths end at.
set_false_path -from [get_ports {gpio[*]}] -to [get_pins {u_copy_*/u_periph/u_gpio/sample_o*/D}]
