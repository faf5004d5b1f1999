# Copy of a DEF with one pin moved

lassign $argv input output pin dy

set source [open $input]
set target [open $output w]
set found 0
set moved 0
while {[gets $source line] >= 0} {
  if {[string first "    - $pin + NET " $line] == 0} {
    set found 1
  }
  if {$found && !$moved && [regexp {^(.*\+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)( \).*)$} $line -> head y tail]} {
    set line "$head[expr {$y + $dy}]$tail"
    set moved 1
  }
  puts $target $line
}
close $source
close $target

if {!$moved} {
  puts "Pin $pin not found in $input"
  exit 1
}
puts "Moved $pin by $dy database units in $output"
