# hdr_lane, functional mode, 1.25 GHz grade

source /opt/signoff/sdc.tcl

# Core clock
set core_period 800
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan off in this mode
set_case_analysis 0 [get_ports {scan_en test_mode}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views have only a typical corner, so they carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {fakeram_256x64 fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {fakeram_256x64 fakeram7_128x64}]

# Port drive and load, the clock included
# The timing views for the top are written without the driver, which the
# top's own cells replace there and which a model counts into every arc.
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# Every lane port is a link to a register in the spine under the lane, one
# wire away. 40% of the period is left outside for that wire and register.
set outside [at_mean_arrival clk]
set link_budget [expr {0.4 * $core_period}]

# Fill link
set_input_delay {*}$outside -max $link_budget [get_ports {in_valid in_data[*] in_kind[*]}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_data[*] in_kind[*]}]
set_output_delay {*}$outside -max $link_budget [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Result link
set_input_delay {*}$outside -max $link_budget [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max $link_budget [get_ports {out_valid out_data[*] out_kind}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data[*] out_kind}]

# Frame settings and reset
set_input_delay {*}$outside -max $link_budget [get_ports {cfg_* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_* rst_n}]

# Tile request and status
set_output_delay {*}$outside -max $link_budget [get_ports {tile_req idle}]
set_output_delay {*}$outside -min 0 [get_ports {tile_req idle}]

# Scan
set_input_delay {*}$outside -max $link_budget [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $link_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
