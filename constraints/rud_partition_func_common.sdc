# FUNCTIONAL MODE, BOTH SPEED GRADES
# Sourced by each grade's functional constraints (constraints/rud_partition_func.sdc at 900 MHz,
# constraints/rud_partition_1ghz_func.sdc at 1 GHz), which set the clock period in ps as 'period'.

# CLOCK
create_clock -name clk -period $period [get_ports clk]

# MODE
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds the test mode low.
set_case_analysis 0 [get_ports test_mode]

source constraints/rud_partition_ports.sdc

# PORT BUDGETS
# Every port is registered beside its pin, and the top has a register stage within 200 um on the
# other side. That side needs a clock-to-output of about 70 ps and 200 um of buffered spine wire,
# about 300 ps at SS with derates, so the top gets 65% of the period (722 ps) and the partition
# keeps 389 ps from pin to register or register to pin, which covers a port buffer, the short wire,
# setup and the 33 ps uncertainty. Hold counts from the clock edge at the mean register arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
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

# SCAN PORTS
# The chains carry nothing while scan_en is low; the scan ports keep the budget of the other ports.
set_input_delay {*}$outside -max $budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
