source [file join [file dirname [info script]] .. common.tcl]

# Timing of one test mode at one corner, for the ECO stage
# The shift and capture constraints make generated clocks of the ring's phases, whose latency
# mixes the corners in a session that holds several (the fast corner takes the slow latency up to
# the ring), so each mode and corner is timed in a session of its own, as sign-off times them. The
# session reads the ECO's database and its extraction, then the mode's constraints, and writes each
# endpoint whose hold slack is under the limit, with that slack in ps; with ECO_KIND=phase it writes
# instead, for each bank, the worst setup and hold slacks of the paths that its phase captures and
# launches.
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
if {[info exists ::env(ECO_KIND)] && $::env(ECO_KIND) eq "phase"} {
  # the worst setup and hold slack of the paths that each bank's phase captures and launches, with
  # the slack written as "none" where a bank has no such path
  foreach domain {bank0 bank1 bank2 bank3} {
    set clock [get_clocks shift_$domain]
    set line shift_$domain
    foreach kind {setup hold} side {max min} {
      foreach direction {to from} {
        set paths [find_timing_paths -$direction $clock -path_delay $side -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
          append line " ${kind}_$direction none"
        } else {
          append line [format " %s_%s %.3f" $kind $direction [get_property [lindex $paths 0] slack]]
        }
      }
    }
    puts $out $line
    incr count
  }
} else {
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $limit] {
    puts $out [format "%s %.3f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    incr count
  }
}
close $out
# the file appears only whole, so that a session that stops leaves none for the ECO to read
file rename -force $::env(ECO_OUT).part $::env(ECO_OUT)
utl::info FLW 110 "$mode at $corner: $count lines written to $::env(ECO_OUT)"
