# Copy of a flat netlist with the D inputs of some registers cut to ports

lassign $argv input output pattern count

set stream [open $input]
set lines [split [read $stream] "\n"]
close $stream

# Give each matching register's D pin a net of its own, named after it
set ports {}
set instance ""
set result {}
foreach line $lines {
  if {[regexp {^\s*\S+\s+\\?(\S+)\s+\(} $line -> name]} {
    set instance $name
  }
  if {[regexp $pattern $instance] && [regexp {\.D\([^()]*\)} $line]} {
    set port "cut_[regsub -all {[^A-Za-z0-9]+} $instance {_}]"
    lappend ports $port
    regsub {\.D\([^()]*\)} $line ".D($port)" line
  }
  lappend result $line
}
if {[llength $ports] != $count} {
  puts "[llength $ports] registers match $pattern in $input, not $count"
  exit 1
}

# Add the new nets to the header as inputs
set text [join $result "\n"]
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set body [string range $text $header_end+1 end]
if {![regsub {^(module\s+\S+\s*\()} $header "\\1[join $ports {, }],\n    " header]} {
  puts "No module header in $input"
  exit 1
}
set declarations [join [lmap port $ports {format " input %s;" $port}] "\n"]
set stream [open $output w]
puts -nonewline $stream "$header\n$declarations$body"
close $stream
puts "Wrote $output with the D inputs of [llength $ports] registers cut to ports"
