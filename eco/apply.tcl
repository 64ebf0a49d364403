# ECO 1 edits on release 1.1's final database

read_db $::env(MCTF_ECO1_BASE)
set block [ord::get_db_block]
set db [ord::get_db]

# The global router follows every change from here on
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Edit list from eco/changed_cones.py
set leaves {}
set cells {}
set endpoints {}
set in [open $::env(MCTF_ECO1_EDITS) r]
while {[gets $in line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    leaf { dict set leaves [lindex $fields 1] [lrange $fields 2 end] }
    tie - gate { lappend cells [lrange $fields 0 end] }
    endpoint { lappend endpoints [lrange $fields 1 end] }
    default { error "eco1: cannot read edit line '$line'" }
  }
}
close $in
if {[llength $cells] == 0 || [llength $endpoints] == 0} { error "eco1: the edit list holds no cell or no endpoint" }

# Names as the database keeps them, with escaped brackets
proc ::eco1_db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Leaf nets of the database
set nets {}
dict for {name leaf} $leaves {
  lassign $leaf kind first second
  if {$kind eq "port"} {
    set bterm [$block findBTerm $first]
    if {$bterm eq "NULL"} { error "eco1: no port $first" }
    set net [$bterm getNet]
  } else {
    set inst [$block findInst [::eco1_db_name $first]]
    if {$inst eq "NULL"} { error "eco1: no cell $first in the database" }
    set iterm [$inst findITerm $second]
    if {$iterm eq "NULL"} { error "eco1: cell $first has no pin $second" }
    set net [$iterm getNet]
  }
  if {$net eq "NULL"} { error "eco1: leaf $name ($leaf) has no net in the database" }
  dict set nets $name $net
}

# New cells and their nets, every name prefixed
proc ::eco1_net {name} {
  upvar ::eco1_nets nets
  if {![dict exists $nets $name]} {
    set net_name "eco1_[regsub -all {[^A-Za-z0-9_]} $name _]"
    set net [odb::dbNet_create [ord::get_db_block] $net_name]
    if {$net eq "NULL"} { error "eco1: cannot create net $net_name" }
    dict set nets $name $net
  }
  return [dict get $nets $name]
}
set ::eco1_nets $nets
set added {}
set touched {}
foreach cell $cells {
  set pins [lassign $cell kind name master_name]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco1: no master $master_name" }
  # Ties keep the RTL's instance names for a later metal-only change;
  # gates get a prefix, since synthesis numbers them afresh.
  set inst_name [expr {$kind eq "tie" ? [::eco1_db_name $name] : "eco1_[regsub -all {[^A-Za-z0-9_]} $name _]"}]
  set inst [odb::dbInst_create $block $master $inst_name]
  if {$inst eq "NULL"} { error "eco1: cannot create $inst_name" }
  lappend added $inst
  foreach item $pins {
    set equal [string first = $item]
    set pin [string range $item 0 [expr {$equal - 1}]]
    set net [::eco1_net [string range $item [expr {$equal + 1}] end]]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco1: $master_name has no pin $pin" }
    $iterm connect $net
    dict set touched [$net getName] $net
  }
}
global_connect
puts "eco1: [llength $added] cells added"

# Endpoints onto the new cones; the old cones' nets lose these loads
set old_nets {}
foreach endpoint $endpoints {
  lassign $endpoint inst_name pin name
  set inst [$block findInst [::eco1_db_name $inst_name]]
  if {$inst eq "NULL"} { error "eco1: no endpoint cell $inst_name" }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_nets $old
    dict set touched [$old getName] $old
  }
  set net [::eco1_net $name]
  $iterm connect $net
  dict set touched [$net getName] $net
}
puts "eco1: [llength $endpoints] endpoints moved to the new cones"

# Gates left without a load are removed, back through their inputs.
# Registers, clock gates, macros and tie cells stay whatever they drive.
set removed {}
set queue $old_nets
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[catch {$net getName}]} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
  if {$driver eq ""} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|TIE)} [$master getName]]} continue
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input eq "NULL" || [$input isSpecial]} continue
    if {[$iterm isInputSignal]} {
      lappend queue $input
      dict set touched [$input getName] $input
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts "eco1: [llength $removed] gates left without a load removed"

# Places: each new cell near the existing cells that its nets reach,
# refined by averaging over its neighbours, new ones included
proc ::eco1_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc ::eco1_average {inst current added} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[dict exists $current $other_inst]} {
        lassign [dict get $current $other_inst] x y
      } elseif {[lsearch -exact $added $other_inst] < 0} {
        lassign [::eco1_center $other_inst] x y
      } else {
        continue
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  return [expr {$count > 0 ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : {}}]
}

# New cells with no existing neighbour start at the mean of the others
set current {}
foreach inst $added {
  set place [::eco1_average $inst {} $added]
  if {$place ne {}} { dict set current $inst $place }
}
if {[dict size $current] == 0} { error "eco1: no new cell reaches an existing one" }
set all_x 0.0
set all_y 0.0
dict for {inst place} $current {
  set all_x [expr {$all_x + [lindex $place 0]}]
  set all_y [expr {$all_y + [lindex $place 1]}]
}
set start [list [expr {$all_x / [dict size $current]}] [expr {$all_y / [dict size $current]}]]
foreach inst $added {
  if {![dict exists $current $inst]} { dict set current $inst $start }
}
for {set pass 0} {$pass < 50} {incr pass} {
  set next {}
  foreach inst $added {
    # The unused cell of a tie pair has no net: it follows its twin below.
    set place [::eco1_average $inst $current $added]
    dict set next $inst [expr {$place ne {} ? $place : [dict get $current $inst]}]
  }
  set current $next
}

# Fill runs by row (filler and decap cells): each new cell takes the sites
# of fill cells of its own threshold voltage, with one fill site left on
# each side of it, since a cell abutted to a flop left the flop's scan pins
# without an access point in the hold ECO's trials. Leftover sites get the
# widest fill cells of that kind that fit, as the flow's fill step does.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc ::eco1_vt {master_name} {
  regexp {_ASAP7_75t_(\w+)$} $master_name -> vt
  return $vt
}
set fillers {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(FILLER|DECAP)} $name]} continue
  set box [$inst getBBox]
  dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst [::eco1_vt $name]]
}
dict for {y items} $fillers { dict set fillers $y [lsort -integer -index 0 $items] }

# Gates first, then the ties that drive a net, then each unused tie beside its twin
set order {}
set unused {}
foreach pass {gate tie unused} {
  foreach inst $added {
    set is_tie [string match TIE* [[$inst getMaster] getName]]
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { set used 1 }
    }
    if {($pass eq "gate" && !$is_tie) || ($pass eq "tie" && $is_tie && $used) ||
        ($pass eq "unused" && $is_tie && !$used)} {
      lappend order $inst
    }
    if {$pass eq "unused" && $is_tie && !$used} { lappend unused $inst }
  }
}

set removed_fillers {}
set new_fills {}
set filler_count 0
set placed {}
foreach inst $order {
  set master [$inst getMaster]
  set width [$master getWidth]
  set need [expr {$width + 2 * $site_width}]
  set vt [::eco1_vt [$master getName]]
  lassign [dict get $current $inst] target_x target_y
  if {[lsearch -exact $unused $inst] >= 0} {
    set twin_name [regsub {u_(high|low)$} [$inst getName] ""]
    foreach other $placed {
      if {[string match TIE* [[$other getMaster] getName]] &&
          [regsub {u_(high|low)$} [$other getName] ""] eq $twin_name} {
        lassign [::eco1_center $other] target_x target_y
      }
    }
  }
  set rows {}
  dict for {y items} $fillers { lappend rows [list [expr {abs($y + $row_height / 2.0 - $target_y)}] $y] }
  set best {}
  foreach row [lsort -real -index 0 $rows] {
    lassign $row dy y
    if {$best ne "" && $dy >= [lindex $best 0]} break
    set items [dict get $fillers $y]
    set count [llength $items]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $items $i] x_min x_max filler filler_vt
      if {$filler_vt ne $vt} continue
      if {$best ne "" && $dy + abs($x_min + $need / 2.0 - $target_x) >= [lindex $best 0] && $x_min > $target_x} break
      set end $x_max
      set j $i
      while {$end - $x_min < $need && $j + 1 < $count} {
        lassign [lindex $items [expr {$j + 1}]] next_min next_max next_filler next_vt
        if {$next_min != $end || $next_vt ne $vt} break
        incr j
        set end $next_max
      }
      if {$end - $x_min < $need} continue
      set cost [expr {$dy + abs($x_min + $need / 2.0 - $target_x)}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $y $i $j] }
    }
  }
  if {$best eq ""} { error "eco1: no free sites for [$inst getName]" }
  lassign $best cost y i j
  set items [dict get $fillers $y]
  lassign [lindex $items $i] x_min
  set orient [[lindex [lindex $items $i] 2] getOrient]
  set end $x_min
  for {set k $i} {$k <= $j} {incr k} {
    lassign [lindex $items $k] filler_min filler_max filler
    set filler_name [$filler getName]
    if {[dict exists $new_fills $filler_name]} {
      dict unset new_fills $filler_name
    } else {
      lappend removed_fillers $filler_name
    }
    odb::dbInst_destroy $filler
    set end $filler_max
  }
  set items [lreplace $items $i $j]
  set cell_x [expr {$x_min + $site_width}]
  $inst setOrient $orient
  $inst setLocation $cell_x $y
  $inst setPlacementStatus PLACED
  lappend placed $inst
  set insert $i
  foreach {gap_start gap_end} [list $x_min $cell_x [expr {$cell_x + $width}] $end] {
    set x $gap_start
    while {$x < $gap_end} {
      foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        set fill_master [$db findMaster ${kind}_ASAP7_75t_$vt]
        if {[$fill_master getWidth] <= $gap_end - $x} break
      }
      set filler [odb::dbInst_create $block $fill_master "eco1_FILL_[incr filler_count]"]
      dict set new_fills [$filler getName] 1
      $filler setOrient $orient
      $filler setLocation $x $y
      $filler setPlacementStatus PLACED
      if {$x > $cell_x} {
        set items [linsert $items $insert [list $x [expr {$x + [$fill_master getWidth]}] $filler $vt]]
        incr insert
      }
      incr x [$fill_master getWidth]
    }
  }
  dict set fillers $y $items
  lassign [::eco1_center $inst] x_center y_center
  puts [format "eco1: %s at (%.3f, %.3f), %.2f um from its target" [$inst getName] \
    [expr {$x_center / 1000.0}] [expr {$y_center / 1000.0}] [expr {$cost / 1000.0}]]
}
puts "eco1: [llength $removed_fillers] fill cells removed, [dict size $new_fills] added"
global_connect
check_placement -verbose

# Wires of every net whose pins changed are rebuilt
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco1: [dict size $touched] nets to route"
global_route -end_incremental

# Lists for the route and the sign-off configuration. The sign-off's
# frozen check counts the removed gates and not the fill cells, so they are
# listed apart.
set out [open $::env(RESULTS_DIR)/5_eco_added.txt w]
foreach inst $added { puts $out [$inst getName] }
close $out
set out [open $::env(RESULTS_DIR)/5_eco_fill.txt w]
foreach name [dict keys $new_fills] { puts $out "added $name" }
foreach name $removed_fillers { puts $out "removed $name" }
close $out
set out [open $::env(RESULTS_DIR)/5_eco_removed.txt w]
foreach name $removed { puts $out $name }
close $out
set out [open $::env(RESULTS_DIR)/5_eco_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $out $name }
close $out
write_db $::env(RESULTS_DIR)/5_eco_placed.odb
