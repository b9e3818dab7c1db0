# ----------------------------------------------------------------------------
# remove_outputs.tcl    Netlist copy without the named top outputs
# ----------------------------------------------------------------------------

lassign $argv source target
set names [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

# Port list of the first module, up to its closing parenthesis
set head_end [string first ");" $text]
set head [string range $text 0 $head_end]
set body [string range $text [expr {$head_end + 1}] end]

foreach name $names {
  set head_count [regsub -all "\\s*,\\s*\\m$name\\M|\\m$name\\M\\s*,?" $head "" head]
  set body_count [regsub "output(\\s+\\\[\[^\]\]*\\\])?\\s+$name\\s*;" $body "wire\\1 $name;" body]
  if {$head_count != 1 || $body_count != 1} {
    puts stderr "remove_outputs: $name is not an output of the top module in $source"
    exit 1
  }
}

set channel [open $target w]
puts -nonewline $channel $head$body
close $channel
