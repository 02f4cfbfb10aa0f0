# clock gates held open
# with the kit's Liberty an ICG whose SE or ENA is held high passes no rising edge, because
# the condition of the falling-only CLK to GCLK arc is then true and disables the default
# arc. Shift mode holds SE high, so each SEQ library is read from a copy without it.
proc read_mended_liberty {library} {
  if {![string match *_SEQ_* [file tail $library]]} {
    read_liberty $library
    return
  }
  set channel [open $library]
  set text [read $channel]
  close $channel
  if {![regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
    error "no clock gate arc to mend in $library"
  }
  set channel [file tempfile copy mudet_seq]
  puts -nonewline $channel $text
  close $channel
  read_liberty $copy
  file delete $copy
}
