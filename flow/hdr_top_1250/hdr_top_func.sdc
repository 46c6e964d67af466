# hdr_top, functional mode, 1.25 GHz grade

source /opt/signoff/sdc.tcl

set core_period 800
set register_period 2500

# Core clock
create_clock -name clk -period $core_period [get_ports clk]

# Register clock
create_clock -name hclk -period $register_period [get_ports ahb_hclk]

# Margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan held off in this mode
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizer in use in this mode
set_case_analysis 0 [get_ports test_mode]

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

# AXI read channels
# The adjacent NoC router's port paths do not get faster with the core clock,
# so the ports keep the 364 ps of the 1.1 GHz part, and 406 ps remain inside
# after uncertainty. Every AXI input and output is registered at its pin.
set axi_budget 364
set core_edge [at_mean_arrival clk]
set read_outputs [get_ports {m_axi_arid[*] m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_arlock m_axi_arcache[*] m_axi_arprot[*] m_axi_arvalid m_axi_rready}]
set read_inputs [get_ports {m_axi_arready m_axi_rid[*] m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid}]
set_output_delay {*}$core_edge -max $axi_budget $read_outputs
set_output_delay {*}$core_edge -min 0 $read_outputs
set_input_delay {*}$core_edge -max $axi_budget $read_inputs
set_input_delay {*}$core_edge -min 0 $read_inputs

# AXI write channels
set write_outputs [get_ports {m_axi_awid[*] m_axi_awaddr[*] m_axi_awlen[*] m_axi_awsize[*] m_axi_awburst[*] m_axi_awlock m_axi_awcache[*] m_axi_awprot[*] m_axi_awvalid m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_wvalid m_axi_bready}]
set write_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bid[*] m_axi_bresp[*] m_axi_bvalid}]
set_output_delay {*}$core_edge -max $axi_budget $write_outputs
set_output_delay {*}$core_edge -min 0 $write_outputs
set_input_delay {*}$core_edge -max $axi_budget $write_inputs
set_input_delay {*}$core_edge -min 0 $write_inputs

# AHB-Lite and interrupt
set ahb_budget 1250
set register_edge [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_input_delay {*}$register_edge -max $ahb_budget $ahb_inputs
set_input_delay {*}$register_edge -min 0 $ahb_inputs
set_output_delay {*}$register_edge -max $ahb_budget $ahb_outputs
set_output_delay {*}$register_edge -min 0 $ahb_outputs

# Scan ports, timed as in the shift mode at 40% of the period
proc scan_bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return [get_ports $names]
}

# Lane chains, all on the core clock
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_edge -max $scan_budget [scan_bits scan_in 0 63]
set_input_delay {*}$core_edge -min 0 [scan_bits scan_in 0 63]
set_output_delay {*}$core_edge -max $scan_budget [scan_bits scan_out 0 63]
set_output_delay {*}$core_edge -min 0 [scan_bits scan_out 0 63]

# The top's own chains keep to one clock each. Bit 64 carries the hclk chain, since the stitch
# gives the clocks their chains in the order of their port names and the hclk flops fill one.
set register_scan_budget [expr {0.4 * $register_period}]
set_input_delay {*}$register_edge -max $register_scan_budget [scan_bits scan_in 64 64]
set_input_delay {*}$register_edge -min 0 [scan_bits scan_in 64 64]
set_output_delay {*}$register_edge -max $register_scan_budget [scan_bits scan_out 64 64]
set_output_delay {*}$register_edge -min 0 [scan_bits scan_out 64 64]

# Core clock chains of the top
set_input_delay {*}$core_edge -max $scan_budget [scan_bits scan_in 65 83]
set_input_delay {*}$core_edge -min 0 [scan_bits scan_in 65 83]
set_output_delay {*}$core_edge -max $scan_budget [scan_bits scan_out 65 83]
set_output_delay {*}$core_edge -min 0 [scan_bits scan_out 65 83]

# The core reset is asserted without a clock and released through the reset synchronizer.
# Bound its wire to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# No clock launches the core reset, so it has no hold check
set_false_path -hold -from [get_ports rst_n]

# Settings cross from hclk under a handshake and stay static while clk samples them.
# Bound the crossing to one core period so that they settle well inside the synchronizer's two cycles.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks clk]
# Frame-done, status and the counters cross into hclk likewise
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks hclk]
# The AHB reset also enters a core clock synchronizer straight from its port, launched at the
# AHB budget. Bound its wire to one core period beyond that budget.
set_max_delay -ignore_clock_latency [expr {$ahb_budget + $core_period}] -from [get_ports ahb_hresetn] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them has no edge to refer to
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Likewise from clk to hclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
