# Copy of a flat netlist with output ports made wires

lassign $argv input output ports

set stream [open $input]
set text [read $stream]
close $stream

# Take each port out of the header and declare it as a wire
foreach port $ports {
  set header_end [string first ";" $text]
  set header [string range $text 0 $header_end]
  set body [string range $text $header_end+1 end]
  if {![regsub "\\m$port\\M\\s*,\\s*" $header {} header] && ![regsub ",\\s*\\m$port\\M" $header {} header]} {
    puts "Port $port is not in the header of $input"
    exit 1
  }
  if {![regsub "\\n\\s*output (\\\[\[0-9:\]+\\\] )?$port;" $body "\n wire \\1$port;" body]} {
    puts "Port $port has no output declaration in $input"
    exit 1
  }
  set text $header$body
}

set stream [open $output w]
puts -nonewline $stream $text
close $stream
puts "Wrote $output without the ports $ports"
