# Workload activity of the small clock power case
sta::set_power_input_port_activity [get_ports clk] 1.8e9 0.5
sta::set_power_input_port_activity [get_ports reg_clk] 2.0e8 0.5
foreach pin {clk_trunk_0/A clk_trunk_0/Y gate_0/CLK flop_0/CLK sram_0/wclk sram_0/rclk} {
  sta::set_power_pin_activity [get_pins $pin] 1.8e9 0.5
}
foreach pin {gate_0/GCLK flop_1/CLK} {
  sta::set_power_pin_activity [get_pins $pin] 0.9e9 0.25
}
foreach pin {clkbuf_0/A clkbuf_0/Y flop_2/CLK} {
  sta::set_power_pin_activity [get_pins $pin] 2.0e8 0.5
}
foreach pin {flop_0/QN gate_0/ENA flop_1/D flop_1/QN flop_2/D} {
  sta::set_power_pin_activity [get_pins $pin] 1.0e8 0.5
}
