source [file join [file dirname [info script]] .. common.tcl]

# Hold of one test mode at one corner, for the ECO stage
# The shift and capture constraints make generated clocks of the ring's phases, whose latency
# mixes the corners in a session that holds several (the fast corner takes the slow latency up to
# the ring), so each mode and corner is timed in a session of its own, as sign-off times them. The
# session reads the ECO's database and its extraction, then the mode's constraints, and writes each
# endpoint whose hold slack is under the limit, with that slack in ps.
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set_thread_count $thread_count
read_libraries $corner
read_db $::env(ECO_DB)
# the extraction comes before the constraints, whose port budgets count from the register
# arrivals measured as they are read
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
set ::env(SDC_FILE) [file join [file dirname $::env(SDC_FILE)] ${level}_$mode.sdc]
read_constraints

set limit $::env(ECO_LIMIT)
set out [open $::env(ECO_OUT).part w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit] {
  puts $out [format "%s %.3f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  incr count
}
close $out
# the file appears only whole, so that a session that stops leaves none for the ECO to read
file rename -force $::env(ECO_OUT).part $::env(ECO_OUT)
utl::info FLW 110 "$mode at $corner: $count endpoints under $limit ps of hold"
