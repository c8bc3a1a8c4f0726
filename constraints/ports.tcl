# BOARD
# The flight board drives every input with 2 ns edges and loads every output with 8 pF.
set_input_transition 2.0 [all_inputs]
set_load 8.0 [all_outputs]

# MEMORY BUS
set bus_inputs [get_ports {mem_ad[*] mem_cb[*]}]
set bus_outputs [get_ports {mem_cs_n[*] mem_oe_n mem_we_n mem_ale mem_a[*] mem_ad[*] mem_cb[*]}]
set_input_delay -clock clk -max 9.0 $bus_inputs
set_input_delay -clock clk -min 0.0 $bus_inputs
set_output_delay -clock clk -max 10.0 $bus_outputs
set_output_delay -clock clk -min 0.0 $bus_outputs

# SPI
set spi_outputs [get_ports {spi_cs_n spi_sck spi_mosi}]
set_input_delay -clock clk -max 9.0 [get_ports spi_miso]
set_input_delay -clock clk -min 0.0 [get_ports spi_miso]
set_output_delay -clock clk -max 10.0 $spi_outputs
set_output_delay -clock clk -min 0.0 $spi_outputs

# UART
set uart_outputs [get_ports {uart0_tx uart1_tx}]
set_output_delay -clock clk -max 10.0 $uart_outputs
set_output_delay -clock clk -min 0.0 $uart_outputs

# GPIO
set_output_delay -clock clk -max 10.0 [get_ports {gpio[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {gpio[*]}]

# I/O STROBE
if {$io_strobe} {
  set strobed_inputs [get_ports {mem_ad[*] mem_cb[*] spi_miso}]
  set strobed_outputs [get_ports {mem_* spi_cs_n spi_sck spi_mosi uart0_tx uart1_tx gpio[*]}]

  # Every register that drives or samples these pads updates only on the I/O strobe,
  # one cycle in three, which the I/O strobe assertion in the testbench proves.
  set_multicycle_path -setup 3 -from $strobed_inputs
  set_multicycle_path -hold 2 -from $strobed_inputs
  set_multicycle_path -setup 3 -to $strobed_outputs
  set_multicycle_path -hold 2 -to $strobed_outputs
}

# RING
set_input_delay -clock rclk -max 16.0 [get_ports {ring_sel ring_di}]
set_input_delay -clock rclk -min 0.0 [get_ports {ring_sel ring_di}]
set_output_delay -clock rclk -max 16.0 [get_ports ring_do]
set_output_delay -clock rclk -min 0.0 [get_ports ring_do]

# JTAG
set_input_delay -clock tck -max 40.0 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]
set_output_delay -clock tck -max 40.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# SRAM READ PORTS
# The macros' Liberty gives A_DOUT a max_capacitance of 6.4e-14 in pF, a slip for
# 64 fF that no load meets, so the read ports are held to 64 fF here instead.
set_max_capacitance 0.064 [get_pins u_shared/u_*mem_bank*/u_sram/A_DOUT*]
