# ============================================================================
# ties.tcl  Tie cells shared by nearby loads
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Each load pin lies within this Manhattan distance of its tie cell's centre
set reach [expr {round(30.0 * $units)}]

# ----------------------------------------------------------------------------
# Fanout limit
# ----------------------------------------------------------------------------

# The tie outputs carry no max_fanout of their own, so the library's default
# binds. The smallest over all libraries of the flow is taken
proc liberty_fanout {cell pin} {
  set limit ""
  foreach path $::env(LIB_FILES) {
    set text [read [set file [open $path]]]
    close $file
    set found ""
    set start [string first "cell ($cell)" $text]
    if {$start >= 0} {
      set end [string first "cell (" $text [expr {$start + 1}]]
      set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
      regexp [string cat {pin \(} $pin {\) \{[^\}]*max_fanout : ([0-9.]+)}] $body -> found
    }
    if {$found eq "" && $start >= 0} {
      regexp {default_max_fanout : ([0-9.]+)} $text -> found
    }
    if {$found ne "" && ($limit eq "" || $found < $limit)} {
      set limit $found
    }
  }
  if {$limit eq ""} {
    error "ties: no fanout limit for $cell/$pin in the libraries"
  }
  return [expr {int($limit)}]
}

# Tie cells by their constant Liberty function
proc tie_cell {value} {
  foreach port [get_lib_pins */*/*] {
    if {[get_property $port direction] eq "output" && [get_property $port function] eq $value} {
      return [list [get_name [get_property $port lib_cell]] [get_name $port]]
    }
  }
  error "ties: no tie cell of value $value in the libraries"
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Tie cells are placed on free legal sites within reach of their loads.
# They stay movable, because over a thousand fixed tie cells cut the rows up
# and legalization then moved the clock tree and repair cells further, which
# cost more area than the plan saved. Rows are kept by their lower edge, with
# the spans that macros, hard blockages and fixed cells (the spares) take
set first_row  [lindex [$block getRows] 0]
set row_height [[$first_row getBBox] dy]
set site_width [[$first_row getSite] getWidth]
set row_origin [[$first_row getBBox] yMin]
set site_origin [[$block getCoreArea] xMin]

set pieces [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

set taken [dict create]
proc take {taken x0 y0 x1 y1 row_origin row_height} {
  set y [expr {$row_origin + (($y0 - $row_origin) / $row_height) * $row_height}]
  for {} {$y < $y1} {incr y $row_height} {
    dict lappend taken $y [list $x0 $x1]
  }
  return $taken
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} continue
  set box [$inst getBBox]
  set taken [take $taken [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row_origin $row_height]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  set taken [take $taken [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row_origin $row_height]
}

# Offsets from the planned place in whole sites and rows, nearest first
set offsets {}
set sites [expr {$reach / $site_width}]
set rows  [expr {$reach / $row_height}]
for {set dy -$rows} {$dy <= $rows} {incr dy} {
  for {set dx -$sites} {$dx <= $sites} {incr dx} {
    lappend offsets [list [expr {abs($dx) * $site_width + abs($dy) * $row_height}] \
                          [expr {$dx * $site_width}] [expr {$dy * $row_height}]]
  }
}
set offsets [lsort -integer -index 0 $offsets]

proc row_piece {pieces y x0 x1} {
  if {![dict exists $pieces $y]} {
    return ""
  }
  foreach piece [dict get $pieces $y] {
    if {[lindex $piece 0] <= $x0 && $x1 <= [lindex $piece 1]} {
      return $piece
    }
  }
  return ""
}

proc is_free {taken y x0 x1} {
  if {![dict exists $taken $y]} {
    return 1
  }
  foreach span [dict get $taken $y] {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
      return 0
    }
  }
  return 1
}

# The nearest free site to the centre of the members' span in u and v, from
# which every member lies within reach, as {x y orient}
proc free_place {members loads master offsets pieces taken site_origin site_width row_origin row_height reach} {
  set u [lmap member $members { expr {[lindex $loads $member 1] + [lindex $loads $member 2]} }]
  set v [lmap member $members { expr {[lindex $loads $member 1] - [lindex $loads $member 2]} }]
  set u [expr {([tcl::mathfunc::min {*}$u] + [tcl::mathfunc::max {*}$u]) / 2}]
  set v [expr {([tcl::mathfunc::min {*}$v] + [tcl::mathfunc::max {*}$v]) / 2}]
  set width  [$master getWidth]
  set height [$master getHeight]
  set x0 [expr {$site_origin + (($u + $v) / 2 - $width / 2 - $site_origin) / $site_width * $site_width}]
  set y0 [expr {$row_origin + round(double(($u - $v) / 2 - $height / 2 - $row_origin) / $row_height) * $row_height}]
  foreach offset $offsets {
    lassign $offset -> dx dy
    set x [expr {$x0 + $dx}]
    set y [expr {$y0 + $dy}]
    set piece [row_piece $pieces $y $x [expr {$x + $width}]]
    if {$piece eq "" || ![is_free $taken $y $x [expr {$x + $width}]]} continue
    set tx [expr {$x + $width / 2}]
    set ty [expr {$y + $height / 2}]
    set within 1
    foreach member $members {
      lassign [lindex $loads $member] -> mx my
      if {abs($mx - $tx) + abs($my - $ty) > $reach} {
        set within 0
        break
      }
    }
    if {$within} {
      return [list $x $y [lindex $piece 2]]
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

set planned {}
set far_loads 0
set before 0
set after  0
set stranded {}
foreach value {hi lo} {
  lassign [tie_cell [expr {$value eq "hi"}]] cell port
  set master [$db findMaster $cell]
  set fanout [liberty_fanout $cell $port]

  # Loads of every tie cell of this value. Tie nets that reach a port are
  # left as they are
  set loads {}
  set old {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    set net [[$inst findITerm $port] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} continue
    lappend old $inst
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lassign [pin_centre $iterm] x y
        lappend loads [list $iterm $x $y]
      }
    }
  }
  # The spare gates are under dont_touch, which the database holds against
  # any change of their pins, so it is lifted while the loads move
  set held {}
  foreach load $loads {
    set inst [[lindex $load 0] getInst]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  foreach inst $old {
    set net [[$inst findITerm $port] getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  incr before [llength $old]

  # Loads in buckets of the reach, so that the loads within twice the reach
  # of a seed are found in the 25 buckets round it
  set buckets [dict create]
  set index 0
  foreach load $loads {
    dict lappend buckets [list [expr {[lindex $load 1] / $reach}] [expr {[lindex $load 2] / $reach}]] $index
    incr index
  }
  set free [lrepeat [llength $loads] 1]

  # Seeds from west to east. A seed takes its nearest free loads for as long
  # as one point stays within the reach of all of them, up to the fanout
  # limit. In the coordinates u = x+y and v = x-y that point exists while the
  # members span at most twice the reach in both. A group for which no free
  # site lies within reach of every member gives up its farthest member,
  # which a later seed takes
  set counter 0
  set pending [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 [lmap load $loads {
    list [incr counter] [lindex $load 1] [lindex $load 2]
  }]]] { expr {[lindex $entry 0] - 1} }]
  set count 0
  while {[llength $pending]} {
    foreach seed $pending {
      if {![lindex $free $seed]} continue
      lassign [lindex $loads $seed] -> sx sy
      set near {}
      for {set bx -2} {$bx <= 2} {incr bx} {
        for {set by -2} {$by <= 2} {incr by} {
          set key [list [expr {$sx / $reach + $bx}] [expr {$sy / $reach + $by}]]
          if {![dict exists $buckets $key]} continue
          foreach other [dict get $buckets $key] {
            if {$other == $seed || ![lindex $free $other]} continue
            lassign [lindex $loads $other] -> ox oy
            set distance [expr {abs($ox - $sx) + abs($oy - $sy)}]
            if {$distance <= 2 * $reach} {
              lappend near [list $distance $other]
            }
          }
        }
      }
      set members [list $seed]
      set u0 [set u1 [expr {$sx + $sy}]]
      set v0 [set v1 [expr {$sx - $sy}]]
      foreach item [lsort -integer -index 0 $near] {
        if {[llength $members] == $fanout} break
        lassign [lindex $loads [lindex $item 1]] -> ox oy
        set u [expr {$ox + $oy}]
        set v [expr {$ox - $oy}]
        if {max($u1, $u) - min($u0, $u) > 2 * $reach || max($v1, $v) - min($v0, $v) > 2 * $reach} continue
        lappend members [lindex $item 1]
        set u0 [expr {min($u0, $u)}]
        set u1 [expr {max($u1, $u)}]
        set v0 [expr {min($v0, $v)}]
        set v1 [expr {max($v1, $v)}]
      }

      while {1} {
        set place [free_place $members $loads $master $offsets $pieces $taken \
                     $site_origin $site_width $row_origin $row_height $reach]
        if {$place ne "" || [llength $members] == 1} break
        set farthest [lindex [lsort -integer -decreasing -index 0 [lmap member [lrange $members 1 end] {
          lassign [lindex $loads $member] -> mx my
          list [expr {abs($mx - $sx) + abs($my - $sy)}] $member
        }]] 0 1]
        set members [lsearch -all -inline -not -exact $members $farthest]
      }
      # A load with no free site within reach, such as one that global
      # placement left beside a macro, gets a tie cell of its own on the
      # nearest free site within three times the reach
      if {$place eq ""} {
        if {![info exists far_offsets]} {
          set far_offsets {}
          for {set dy [expr {-3 * $rows}]} {$dy <= 3 * $rows} {incr dy} {
            for {set dx [expr {-3 * $sites}]} {$dx <= 3 * $sites} {incr dx} {
              lappend far_offsets [list [expr {abs($dx) * $site_width + abs($dy) * $row_height}] \
                                        [expr {$dx * $site_width}] [expr {$dy * $row_height}]]
            }
          }
          set far_offsets [lsort -integer -index 0 $far_offsets]
        }
        set place [free_place $members $loads $master $far_offsets $pieces $taken \
                     $site_origin $site_width $row_origin $row_height [expr {3 * $reach}]]
        set iterm [lindex $loads $seed 0]
        if {$place eq ""} {
          lset free $seed 0
          lappend stranded "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          continue
        }
        puts "ties: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no free site within reach and is tied alone further out"
        incr far_loads
      }
      lassign $place x y orient
      dict lappend taken $y [list $x [expr {$x + [$master getWidth]}]]

      set name "tie_${value}_[incr count]"
      set tie [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_out]
      lappend planned ${name}_out
      [$tie findITerm $port] connect $net
      $tie setOrient $orient
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      foreach member $members {
        lset free $member 0
        [lindex $loads $member 0] connect $net
      }
    }
    set pending [lmap seed $pending { if {[lindex $free $seed]} { set seed } else continue }]
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  incr after $count
  puts [format "ties %s: %d loads on %d tie cells, fanout limit %d, reach %.0f um" \
    $value [llength $loads] $count $fanout [expr {double($reach) / $units}]]
}

if {[llength $stranded]} {
  error "ties: [llength $stranded] groups of loads found no free site within reach, such as [lrange $stranded 0 2]"
}
puts "ties: $before tie cells before, $after after, $far_loads loads tied beyond the reach"

# Repair would give each macro pin a tie cell of its own again, so the
# planned tie nets are kept as they are
set_dont_touch [get_nets $planned]

# Supply pins of the new cells
global_connect
