# Starting utilization of the fixed outline, with the scan flops counted

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set um2 [expr {double($dbu) * $dbu}]

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# Cell, macro and scan areas
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      utl::error FLW 901 "No scan flop for [$master getName]"
    }
    set scan_growth [expr {$scan_growth + [master_area $scan_master] - [master_area $master]}]
    incr swapped
  }
}

# Die and core from the settings, on the site and row grid
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set sites [expr {$core_width / $site_width}]
set rows [expr {$core_height / $row_height}]
if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
  utl::error FLW 902 "Core $core_width x $core_height um is not a whole number of sites and rows"
}

set used [expr {($cell_area + $scan_growth + $macro_area) / $um2}]
set report [open $::env(REPORTS_DIR)/floorplan_size.rpt w]
foreach {label value} [list \
    "cell area (um2)" [format %.1f [expr {$cell_area / $um2}]] \
    "scan flops" $swapped \
    "scan growth (um2)" [format %.1f [expr {$scan_growth / $um2}]] \
    "macro area (um2)" [format %.1f [expr {$macro_area / $um2}]] \
    "core (um)" [format "%.3f x %.3f" $core_width $core_height] \
    "core grid" [format "%d rows of %d sites" [expr {round($rows)}] [expr {round($sites)}]] \
    "outline (um)" [format "%.3f x %.3f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]] \
    "outline ratio" [format %.4f [expr {($die_y1 - $die_y0) / ($die_x1 - $die_x0)}]] \
    "utilization" [format %.4f [expr {$used / ($core_width * $core_height)}]]] {
  puts [format "floorplan: %-20s %s" $label $value]
  puts $report [format "%-20s %s" $label $value]
}
close $report
