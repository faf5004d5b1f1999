# Port slacks of a timing session

# Write the setup and hold slack of every port, INF where nothing is timed
proc write_port_slacks {path} {
  set stream [open $path w]
  foreach port [get_ports *] {
    puts $stream [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
  }
  close $stream
  puts "Wrote the slacks of [llength [get_ports *]] ports to $path"
}
