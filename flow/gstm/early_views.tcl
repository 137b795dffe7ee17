# early partition views
# The partition's timing view gives each clocked output its latest arrival alone, and the timer
# takes that for hold too, so hold repair here never saw the response data that leaves a
# partition early (flat timing read -93.6 ps of hold into the response transports at SS, run
# 43f2578). Its early view gives the earliest arrivals and serves the hold side of each corner.
foreach library_corner $corners {
  set corner_option {}
  if {[llength $corners] > 1} {
    set corner_option [list -corner [string tolower $library_corner]]
  }
  foreach lib [split $::env(EARLY_LIBS)] {
    read_liberty {*}$corner_option -min [string map [list CORNER [string tolower $library_corner]] $lib]
  }
}
# a library read after the design leaves the delays already found in place
sta::delays_invalid
