# Supply landings of the pipe: where the top's m7 straps cross the pipe's m6 straps, in the pipe's own frame.
# The pipe draws one short m6 supply pin at each landing, and the top draws its m7 straps over each pipe in the
# pipe's frame (a macro grid), so that all four instances are fed at the same points and both levels' drop
# analyses take the current where the top delivers it.
#
# Each m7 pair is a VDD strap and a VSS strap of 0.544 um, 0.32 um apart, as the top's core grid draws them;
# the pairs repeat at the landing pitch, and the pattern is centred on the span of the pipe's m6 straps so that
# every landing lies whole on every strap. The pitch is half the core grid's 10.8 um: at 10.8 um the pipe's m6
# carried each register file's current up to 5.4 um sideways, and the pipe's drop from its landings read 1.57%
# (limit 0.7%).
set landing_layer M7
set landing_width 0.544
set landing_spacing 0.32
set landing_pitch 5.4

# first VDD landing, in um from the pipe's west edge, for m6 straps that run from strap_x0 to strap_x1
proc landing_offset {strap_x0 strap_x1} {
  global landing_width landing_spacing landing_pitch
  set pair [expr {2 * $landing_width + $landing_spacing}]
  set count [expr {int(floor(($strap_x1 - $strap_x0 - $pair) / $landing_pitch)) + 1}]
  set span [expr {($count - 1) * $landing_pitch + $pair}]
  # on the 4 nm grid of the pipe's other shapes
  return [expr {round(($strap_x0 + ($strap_x1 - $strap_x0 - $span) / 2) / 0.004) * 0.004}]
}

# {net x0 x1} of each landing, in um from the pipe's west edge
proc landing_spans {strap_x0 strap_x1} {
  global landing_width landing_spacing landing_pitch
  set first [landing_offset $strap_x0 $strap_x1]
  set spans {}
  for {set x $first} {$x + 2 * $landing_width + $landing_spacing <= $strap_x1 + 1e-6} {set x [expr {$x + $landing_pitch}]} {
    lappend spans [list VDD $x [expr {$x + $landing_width}]]
    set vss [expr {$x + $landing_width + $landing_spacing}]
    lappend spans [list VSS $vss [expr {$vss + $landing_width}]]
  }
  return $spans
}
