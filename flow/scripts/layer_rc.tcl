# Wire and via parasitics for estimates, at each corner of the session

# Per micron, capacitance in fF and resistance in ohms. Resistance is the extraction rules' for a
# minimum-width wire. Capacitance is fitted to sign-off's extraction of release 1.1's routed levels at
# the typical corner, nets of 20 um and more, with each layer's length counted from the DEF.
set layer_values {
  Metal1 {0.130 0.6875}
  Metal2 {0.130 0.440}
  Metal3 {0.146 0.440}
  Metal4 {0.137 0.440}
  Metal5 {0.112 0.440}
}

# Ohms a cut, as in the technology LEF. The platform's own values are a tenth of these, and the router
# keeps them in the database, where the final extraction read them.
set cut_ohms {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Placement estimates are shorter than the routes. On release 1.1's layouts sign-off extracted 16% more
# capacitance in all than the placement estimate with the fitted values, so set_wire_rc takes that
# factor. The global-route estimate read 10% less, but the same factor there made hold at the fast
# corner read up to 47 ps kinder than sign-off in place of 32 ps, so the layers keep the fitted values.
set placement_scale 1.16

# Sign-off extracts the slow corner with 12% more capacitance and the fast one with 12% less. A session
# of one corner takes the factor of the corner named in CORNER.
set cap_scale {slow 1.12 fast 0.88 typ 1.0}

set signal_layers {Metal2 Metal3 Metal4 Metal5}
set clock_layers {Metal4 Metal5}

foreach corner [sta::corners] {
  set name [$corner name]
  if {![dict exists $cap_scale $name] && [info exists ::env(CORNER)]} {
    set name $::env(CORNER)
  }
  set scale [expr {[dict exists $cap_scale $name] ? [dict get $cap_scale $name] : 1.0}]
  set options [expr {[llength [sta::corners]] > 1 ? [list -corner [$corner name]] : {}}]

  foreach {layer values} $layer_values {
    lassign $values cap ohms
    set_layer_rc -layer $layer -capacitance [expr {$cap * $scale * 1e-3}] -resistance [expr {$ohms * 1e-3}] {*}$options
  }
  foreach {via ohms} $cut_ohms {
    set_layer_rc -via $via -resistance [expr {$ohms * 1e-3}] {*}$options
  }

  # Placement estimates: signal wires spread over the four routing layers, clock trunks on the upper two
  foreach {kind layers} [list -signal $signal_layers -clock $clock_layers] {
    set cap 0.0
    set ohms 0.0
    foreach layer $layers {
      lassign [dict get $layer_values $layer] layer_cap layer_ohms
      set cap [expr {$cap + $layer_cap / [llength $layers]}]
      set ohms [expr {$ohms + $layer_ohms / [llength $layers]}]
    }
    set_wire_rc $kind -capacitance [expr {$cap * $placement_scale * $scale * 1e-3}] \
      -resistance [expr {$ohms * 1e-3}] {*}$options
  }
}
