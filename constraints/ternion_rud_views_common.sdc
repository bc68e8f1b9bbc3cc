# TIMING VIEWS, BOTH SPEED GRADES
# Sourced by each grade's views constraints, which set the core clock's period in ps as 'core_period'.
# The functional constraints of constraints/ternion_rud_func_common.sdc without a driving cell on any
# port, which the timing model would otherwise count into every arc. The views script checks that the
# two agree in everything else.

# CLOCKS
set apb_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]

# MODE
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# UNCERTAINTY
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

source constraints/derates.sdc

# LOADS
set_load 5 [all_outputs]
set_load 10 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out*}]

# SCAN CHAINS BY CLOCK
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set apb_scan_in {scan_in[35]}
set apb_scan_out {scan_out[35]}

source /opt/signoff/sdc.tcl

# CORE CLOCK
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 450 [get_ports fft_*]
set_input_delay {*}$core -min 0 [get_ports fft_*]
set_input_delay {*}$core -max 500 [get_ports pilot_ref_*]
set_input_delay {*}$core -min 0 [get_ports pilot_ref_*]
set_input_delay {*}$core -max 600 [get_ports sig_*]
set_input_delay {*}$core -min 0 [get_ports sig_*]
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
set_input_delay {*}$core -max 450 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 400 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max 5000 [get_ports $apb_scan_in]
set_input_delay {*}$apb -min 0 [get_ports $apb_scan_in]
set_output_delay {*}$apb -max 5000 [get_ports $apb_scan_out]
set_output_delay {*}$apb -min 0 [get_ports $apb_scan_out]

source constraints/ternion_rud_async.sdc
