# Scan cell choice

# Flops of the reset synchronizers stay unscanned, as the level names them
if {![info exists scan_excluded]} {
  set scan_excluded {}
}

# Return the scan master for a flop and whether its D input must be
# inverted, or nothing for an instance that is no flop to replace. The
# kit's scan flops have an inverted output only, so a flop with a true Q
# output keeps its function with an inverter in front of D.
proc scan_replacement {inst} {
  global scan_excluded
  set name [[$inst getMaster] getName]
  foreach pattern $scan_excluded {
    if {[string match $pattern [$inst getName]]} {
      return {}
    }
  }
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $name -> edge drive flavor]} {
    return [list SDF${edge}x${drive}_ASAP7_75t_$flavor 0]
  }
  if {[regexp {^DFF([HL])Qx4_ASAP7_75t_(\w+)$} $name -> edge flavor]} {
    return [list SDF${edge}x4_ASAP7_75t_$flavor 1]
  }
  return {}
}
