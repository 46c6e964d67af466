# hdr_top, scan shift mode

source /opt/signoff/sdc.tcl

set shift_period 10000
set port_budget [expr {0.4 * $shift_period}]

# Core clock
create_clock -name clk -period $shift_period [get_ports clk]

# Register clock
create_clock -name hclk -period $shift_period [get_ports ahb_hclk]

# Margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Chains shift in this mode
set_case_analysis 1 [get_ports scan_en]
# Reset synchronizer bypassed, so rst_n acts at once
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views have only a typical corner, so they carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {fakeram7_256x32 fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {fakeram7_256x32 fakeram_256x64}]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# AXI and core reset
set core_edge [at_mean_arrival clk]
set axi_inputs [get_ports {m_axi_arready m_axi_rid[*] m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid m_axi_awready m_axi_wready m_axi_bid[*] m_axi_bresp[*] m_axi_bvalid rst_n}]
set axi_outputs [get_ports {m_axi_arid[*] m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_arlock m_axi_arcache[*] m_axi_arprot[*] m_axi_arvalid m_axi_rready m_axi_awid[*] m_axi_awaddr[*] m_axi_awlen[*] m_axi_awsize[*] m_axi_awburst[*] m_axi_awlock m_axi_awcache[*] m_axi_awprot[*] m_axi_awvalid m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_wvalid m_axi_bready}]
set_input_delay {*}$core_edge -max $port_budget $axi_inputs
set_input_delay {*}$core_edge -min 0 $axi_inputs
set_output_delay {*}$core_edge -max $port_budget $axi_outputs
set_output_delay {*}$core_edge -min 0 $axi_outputs

# AHB-Lite and interrupt
set register_edge [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_input_delay {*}$register_edge -max $port_budget $ahb_inputs
set_input_delay {*}$register_edge -min 0 $ahb_inputs
set_output_delay {*}$register_edge -max $port_budget $ahb_outputs
set_output_delay {*}$register_edge -min 0 $ahb_outputs

# Scan ports
proc scan_bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return [get_ports $names]
}

# Lane chains, all on the core clock
set_input_delay {*}$core_edge -max $port_budget [scan_bits scan_in 0 63]
set_input_delay {*}$core_edge -min 0 [scan_bits scan_in 0 63]
set_output_delay {*}$core_edge -max $port_budget [scan_bits scan_out 0 63]
set_output_delay {*}$core_edge -min 0 [scan_bits scan_out 0 63]

# The top's own chains keep to one clock each, hclk on bit 64 and the core clock on the rest
set_input_delay {*}$register_edge -max $port_budget [scan_bits scan_in 64 64]
set_input_delay {*}$register_edge -min 0 [scan_bits scan_in 64 64]
set_output_delay {*}$register_edge -max $port_budget [scan_bits scan_out 64 64]
set_output_delay {*}$register_edge -min 0 [scan_bits scan_out 64 64]
set_input_delay {*}$core_edge -max $port_budget [scan_bits scan_in 65 83]
set_input_delay {*}$core_edge -min 0 [scan_bits scan_in 65 83]
set_output_delay {*}$core_edge -max $port_budget [scan_bits scan_out 65 83]
set_output_delay {*}$core_edge -min 0 [scan_bits scan_out 65 83]

# The tester drives the two clocks from separate channels and no chain crosses between them.
# Bound the functional crossings to one shift period.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks hclk] -to [get_clocks clk]
# Likewise from clk to hclk
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk] -to [get_clocks hclk]
# The clocks are unrelated here too, so a hold check between them has no edge to refer to
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Likewise from clk to hclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
