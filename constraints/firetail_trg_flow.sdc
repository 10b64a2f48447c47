# ----------------------------------------------------------------
# firetail_trg_flow.sdc  Implementation constraints, test pins free
# ----------------------------------------------------------------

source constraints/firetail_trg_func.sdc

# Free the test pins in the flow, so that scan_en and test_mode are buffered
# like any input and the shift paths get hold repair. Sign-off holds them per mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# The test pins take the scan ports' share of the core period. An input
# delay against apb_pclk as well would put them under the apb-to-core bound
# of one core period at 8 ns of input delay, which no path meets.
set test_pins [get_ports {scan_en test_mode}]

set_input_delay {*}$core_port_clock -max [expr {0.4 * [get_property [get_clocks core_clk] period]}] $test_pins
set_input_delay {*}$core_port_clock -min 0.0 $test_pins
