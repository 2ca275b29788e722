# Corner parasitics for the metal-only ECO stage, written as the finish stage
# writes them: the platform's rules hold one nominal model, and the slow and
# fast files scale its capacitance by 12% either way, the spread that
# sign-off timing applies to these rules.
set spef_corner_factors {slow 1.12 fast 0.88}

proc scale_spef {source target factor} {
  set in [open $source]
  set out [open $target w]
  set in_caps 0
  while {[gets $in line] >= 0} {
    if {[string match {\**} $line]} {
      set keyword [lindex [regexp -inline {^\*\S+} $line] 0]
      set in_caps [expr {$keyword eq "*CAP"}]
      if {$keyword eq "*D_NET" && [regexp {^(.*\s)(\S+)$} $line -> head value]} {
        set line "$head[format %.6g [expr {$value * $factor}]]"
      }
    } elseif {$in_caps && [regexp {^(.*\s)(\S+)$} $line -> head value]} {
      set line "$head[format %.6g [expr {$value * $factor}]]"
    }
    puts $out $line
  }
  close $in
  close $out
}
