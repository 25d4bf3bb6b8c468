# OpenSTA only warns about a name that matches nothing, so each lookup stops the read unless its
# pattern names exactly one object
proc exactly_one {objects description} {
  if {[llength $objects] != 1} {
    error "$description: [llength $objects] matches where one is expected"
  }
  return $objects
}

# clock buffer after a ring flop
proc phase_buffer_output {domain} {
  exactly_one [get_pins -quiet *u_clock_buffer_${domain}*/Y] "clock buffer output of $domain"
}

# domain clock mux
proc clock_mux_select {domain} {
  exactly_one [get_cells -quiet *u_clock_mux_${domain}*u_select] "clock mux of $domain"
}
