# ==============================================================================
# reset_routes.tcl : routing rules of the reset trees' nets
# ==============================================================================
# Sourced by the routing stages where the part sets reset_route_rules. Each
# net of the reset trees gets a length limit just above its shortest way
# through the gaps between the macros of each row it crosses, and a range of
# layers below the core clock's Metal5. The routing stages route these nets
# ahead of the others. A row's ends are no way for them, because a branch
# taken round the end of a row runs for a millimetre beside the register
# ring and the register file, whose switching can flip it.

source $::env(PNR_ECO_HOOK)

set block [ord::get_db_block]
set dbu   [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# ------------------------------------------------------------------------------
# Macro rows and their inner gaps
# ------------------------------------------------------------------------------
set reset_macro_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $dbu}}] x0 y0 x1 y1
  set joined 0
  for {set index 0} {$index < [llength $reset_macro_rows]} {incr index} {
    lassign [lindex $reset_macro_rows $index] low high spans
    if {$y0 < $high && $y1 > $low} {
      lset reset_macro_rows $index [list [expr {min($low, $y0)}] [expr {max($high, $y1)}] [concat $spans [list [list $x0 $x1]]]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend reset_macro_rows [list $y0 $y1 [list [list $x0 $x1]]]
  }
}

set reset_rows {}
foreach row $reset_macro_rows {
  lassign $row low high spans
  set gaps {}
  set spans [lsort -real -index 0 $spans]
  for {set index 1} {$index < [llength $spans]} {incr index} {
    set left  [lindex $spans $index-1 1]
    set right [lindex $spans $index 0]
    if {$right > $left} {
      lappend gaps [list $left $right]
    }
  }
  if {[llength $gaps] == 0} {
    error "reset_routes: the macro row at $low to $high um has no gap between its macros"
  }
  lappend reset_rows [list $low $high $gaps]
}

# reset_way: length of the shortest way from a to b that crosses each macro
# row it meets through one of the row's inner gaps
proc reset_way {a b} {
  lassign $a ax ay
  lassign $b bx by
  set length [expr {abs($ax - $bx) + abs($ay - $by)}]
  set west [expr {min($ax, $bx)}]
  set east [expr {max($ax, $bx)}]
  foreach row $::reset_rows {
    lassign $row low high gaps
    if {min($ay, $by) > $low || max($ay, $by) < $high} {
      continue
    }
    set detour ""
    foreach gap $gaps {
      lassign $gap left right
      set distance [expr {max(0.0, max($left - $east, $west - $right))}]
      if {$detour eq "" || $distance < $detour} {
        set detour $distance
      }
    }
    set length [expr {$length + 2.0 * $detour}]
  }
  return $length
}

proc reset_pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "reset_routes: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape"
  }
  return [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
}

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------
# The tree's nets are the ones that the reset tree script gave its spacing
# rules. A port net ends on its pad and is not routed.
set reset_route_nets {}
set reset_route_length 0.0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || ![string match reset_* [$rule getName]] || [$net isSpecial]} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [reset_pin_point $iterm]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [reset_pin_point $iterm]
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    error "reset_routes: [$net getName] has no driver or no load among its cells"
  }
  set way 0.0
  foreach load $loads {
    set way [expr {$way + [reset_way $driver $load]}]
  }
  keep_short [$net getName] [expr {ceil($way * $reset_way_margin)}] $reset_route_layers
  lappend reset_route_nets [$net getName]
  set reset_route_length [expr {$reset_route_length + $way}]
}
if {[llength $reset_route_nets] == 0} {
  error "reset_routes: no net of the reset trees found"
}
puts [format "reset_routes: %d nets kept to %s within %.1f times their shortest ways, %.0f um in all" \
  [llength $reset_route_nets] $reset_route_layers $reset_way_margin $reset_route_length]
