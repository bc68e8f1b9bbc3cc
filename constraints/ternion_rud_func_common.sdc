# FUNCTIONAL MODE, BOTH SPEED GRADES
# Sourced by each grade's functional constraints (constraints/ternion_rud_func.sdc at 900 MHz,
# constraints/ternion_rud_1ghz_func.sdc at 1 GHz), which set the core clock's period in ps as
# 'core_period'.

# CLOCKS
set apb_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]

# MODE
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds the test mode low.
set_case_analysis 0 [get_ports test_mode]

source constraints/ternion_rud_ports.sdc
source /opt/signoff/sdc.tcl

# CORE CLOCK: FFT AND PILOT REFERENCES, WEST
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 450 [get_ports fft_*]
set_input_delay {*}$core -min 0 [get_ports fft_*]
set_input_delay {*}$core -max 500 [get_ports pilot_ref_*]
set_input_delay {*}$core -min 0 [get_ports pilot_ref_*]

# CORE CLOCK: SIGNALING, NORTH
set_input_delay {*}$core -max 600 [get_ports sig_*]
set_input_delay {*}$core -min 0 [get_ports sig_*]

# CORE CLOCK: EQUALIZER, EAST
set_output_delay {*}$core -max 400 [get_ports eq_*]
set_output_delay {*}$core -min 0 [get_ports eq_*]

# APB CLOCK
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# SCAN PORTS
# The chains carry nothing while scan_en is low. The core chains keep the FFT ports' budget and the
# APB chain the APB ports' budget, so that no port is left without a bound.
set_input_delay {*}$core -max 450 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 400 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max 5000 [get_ports $apb_scan_in]
set_input_delay {*}$apb -min 0 [get_ports $apb_scan_in]
set_output_delay {*}$apb -max 5000 [get_ports $apb_scan_out]
set_output_delay {*}$apb -min 0 [get_ports $apb_scan_out]

source constraints/ternion_rud_async.sdc
