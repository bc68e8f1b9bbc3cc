# CLOCK
set period 10000
create_clock -name clk -period $period [get_ports clk]

# MODE
# Shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds the test mode high.
set_case_analysis 1 [get_ports test_mode]

source constraints/rud_partition_ports.sdc

# SCAN PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# These take the functional split of the period, which the shift clock meets with room to spare.
set top_share 0.65
set budget [expr {$top_share * $period}]

set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(scan_|test_mode)} [get_full_name $port]]} {
    lappend inputs $port
  }
}
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend outputs $port
  }
}
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
