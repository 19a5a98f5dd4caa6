# Abstract case: the LEF with req0_valid moved from the north edge to the south edge, same layer and x
set source [open $::env(LEF)]
set text [read $source]
close $source

set pattern {(PIN req0_valid\n(?:[^\n]*\n)*?\s*RECT) (\S+) (\S+) (\S+) (\S+) ;}
if {![regexp $pattern $text -> head x0 y0 x1 y1]} {
  error "no shape of req0_valid in $::env(LEF)"
}
set depth [expr {$y1 - $y0}]
regsub $pattern $text "\\1 $x0 0 $x1 [format %.3f $depth] ;" text

set case [open $::env(CASE_LEF) w]
puts -nonewline $case $text
close $case
puts "moved req0_valid from y $y0 to y 0"
