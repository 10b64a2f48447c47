# ----------------------------------------------------------------
# firetail_trg_flow.sdc  Implementation constraints, test pins free
# ----------------------------------------------------------------

source constraints/firetail_trg_func.sdc

# Free the test pins in the flow, so that scan_en and test_mode are buffered
# like any input and the shift paths get hold repair. Sign-off holds them per mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# The test pins reach both domains, at the scan ports' share of each period
set test_pins [get_ports {scan_en test_mode}]

set_input_delay {*}$core_port_clock -max [expr {0.4 * [get_property [get_clocks core_clk] period]}] $test_pins
set_input_delay {*}$core_port_clock -min 0.0 $test_pins
set_input_delay {*}$apb_port_clock  -max [expr {0.4 * [get_property [get_clocks apb_pclk] period]}] -add_delay $test_pins
set_input_delay {*}$apb_port_clock  -min 0.0 -add_delay $test_pins
