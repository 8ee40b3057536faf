# Scan flop twins

# Map a plain flop to the scan flop that takes its place. Both keep QN, so
# the swap keeps the data's polarity.
proc scan_twin {name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $name -> size flavour]} {
    return SDFHx${size}_ASAP7_75t_$flavour
  }
  return ""
}
