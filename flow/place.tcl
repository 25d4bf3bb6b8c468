source [file join [file dirname [info script]] common.tcl]
source $flow_dir/report.tcl
load_stage 3_pdn

# constraints and wire model
read_constraints
set_parasitics_model
set_dont_use $dont_use
check_macros

# test logic free for repair
# the functional constraints hold the test ports by case analysis, which can make the scan enable
# a constant that repair_design leaves without buffers (5,800 loads and 90 ns of slew in the bank),
# so the cases are lifted while cells are placed and repaired and set again for the report
set test_cases {}
foreach port [get_ports {test_mode scan_en}] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value ne "X"} {
    dict set test_cases [get_full_name $port] $value
    unset_case_analysis $port
  }
}

# port buffers
buffer_ports -buffer_cell $buffer_cell

# global placement
global_placement -timing_driven -density 0.6
estimate_parasitics -placement

# repair at the slow corner
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring

# legality
check_placement -verbose
check_macros
global_connect
check_supplies {}

dict for {port value} $test_cases {
  set_case_analysis $value [get_ports $port]
}
estimate_parasitics -placement
report_stage 4_place 1
save_stage 4_place
