# hdr_top, layout constraints

# Functional constraints with the scan controls left free
# Repairs then close the shift paths, hold above all, together with the
# functional ones. The sign-off modes hold both controls by case analysis.
source $::env(TOP_FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]

# Scan control setup
# Both controls are held in the functional mode and change only at the
# 10 ns of the shift clock, so their setup is not timed at the core clock
# here. Their hold is, as is every path through the scan inputs.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# Hold margin on the core clock's inputs
# Timed flat, the mean clock arrival that the port budgets count from takes
# in the lanes' registers, which are clocked earlier than the spine's, so an
# input read in the spine loses some 17 ps of hold at FF against the top's
# own run. Repair keeps 25 ps more on these inputs.
set_input_delay {*}$core_edge -min -25 $read_inputs
set_input_delay {*}$core_edge -min -25 $write_inputs
set_input_delay {*}$core_edge -min -25 [scan_bits scan_in 0 63]
set_input_delay {*}$core_edge -min -25 [scan_bits scan_in 65 83]
