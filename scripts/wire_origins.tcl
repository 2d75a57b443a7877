# Pin-box wire length of every signal net, charged to the register, macro or port that the net carries,
# through the buffers that placement and hold repair added. Usage:
#   WIRE_DB=build/flow/grt/l1d_store.odb openroad -no_init -exit scripts/wire_origins.tcl
read_db $::env(WIRE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

proc box_length {net} {
  global dbu
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {($width + $height) / $dbu}]
}

# REPAIR BUFFERS
proc is_repair_buffer {inst} {
  return [regexp {^(place[0-9]+|hold[0-9]+|rebuffer[0-9]+|split[0-9]+|input[0-9]+|output[0-9]+)$} [$inst getName]]
}

proc origin {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]] > 0} {
        return "port [[lindex [$net getBTerms] 0] getName]"
      }
      return ""
    }
    set inst [$driver getInst]
    if {![is_repair_buffer $inst]} {
      return "[$inst getName] [[$inst getMaster] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Registers and ports are grouped by name without bit indices. Gates lose their names in flat synthesis,
# so they are grouped by cell type.
proc group_of {origin} {
  lassign $origin name master
  if {$name eq "port"} {
    return "port [regsub {\[.*} $master {}]"
  }
  if {[regexp {^_[0-9]+_$} $name]} {
    return "gates $master"
  }
  set name [regsub -all {\\?\[[0-9]+\\?\]} $name {}]
  return [regsub {\$_.*$} $name {}]
}

# TOTALS
set total 0
set nets {}
set lengths {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set origin [origin $net]
  if {$origin eq ""} {
    continue
  }
  set group [group_of $origin]
  set length [box_length $net]
  set total [expr {$total + $length}]
  dict incr nets $group
  if {![dict exists $lengths $group]} {
    dict set lengths $group 0
  }
  dict set lengths $group [expr {[dict get $lengths $group] + $length}]
}

set rows {}
dict for {group length} $lengths {
  lappend rows [list $group [dict get $nets $group] $length]
}
puts [format "total pin-box length %.0f um" $total]
puts [format "%-48s %7s %10s %6s" group nets length_um share]
foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 24] {
  lassign $row group count length
  puts [format "%-48s %7d %10.0f %5.1f%%" $group $count $length [expr {100.0 * $length / $total}]]
}
