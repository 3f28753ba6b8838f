lassign $argv good bad

set channel [open $good r]
set text [read $channel]
close $channel

# Adds an offset to every value of one timing group of one pin
proc shift_group {text pin timing_type offset} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "no pin $pin in the abstract"
  }
  set group [string first "timing_type : $timing_type;" $text $start]
  set next_pin [string first "pin(" $text [expr {$start + 1}]]
  if {$group < 0 || ($next_pin >= 0 && $group > $next_pin)} {
    error "$pin has no $timing_type group"
  }
  set end [string first "timing()" $text $group]
  if {$end < 0 || ($next_pin >= 0 && $end > $next_pin)} {
    set end [expr {$next_pin < 0 ? [string length $text] : $next_pin}]
  }
  set body [string range $text $group [expr {$end - 1}]]
  set shifted ""
  set position 0
  foreach {match values} [regexp -all -inline -indices {values\("([^"]*)"\)} $body] {
    lassign $values first last
    append shifted [string range $body $position [expr {$first - 1}]]
    set numbers [split [string range $body $first $last] ","]
    append shifted [join [lmap number $numbers {format %.5f [expr {[string trim $number] + $offset}]}] ","]
    set position [expr {$last + 1}]
  }
  append shifted [string range $body $position end]
  return [string replace $text $group [expr {$end - 1}] $shifted]
}

# SETUP OF A WRITE PORT INPUT 60 PS SHORT
set text [shift_group $text wr_valid setup_rising -60]

# CLOCK TO OUTPUT OF A READ RESPONSE 40 PS LONG
set text [shift_group $text rd3_resp_valid rising_edge 40]

set channel [open $bad w]
puts -nonewline $channel $text
close $channel
