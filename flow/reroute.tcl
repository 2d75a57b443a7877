source flow/common.tcl
read_checkpoint route
set_routing_layers -signal $signal_layers -clock $clock_layers

# FURTHER ROUTING PASSES
# The routing stage ends after a bounded number of the router's passes, since one pass takes up to 40
# minutes and a run has to end within a working day. A new detailed_route call on that database starts the
# router's schedule again, and its first three rows only route what has no wires, so the passes made
# no progress (runs/route_resume.rst). This stage calls the router one pass at a time on the rows of
# its schedule that come after those, so that the passes rip up and repair the markers that are left.
# The fillers of the routing stage stay in; they carry no signal pins.
#
# FLOW_REROUTE_ROWS lists the rows to run, in order (none by default, and the stage passes the routing
# stage's database on). FLOW_REROUTE_DEADLINE (seconds since the epoch) stops before a pass that the last
# pass's time would carry past it, for a run that has to land; the rows that did run are written to
# rows.txt, and a repeat of the run passes that list as the rows. Under a deadline the rows that rip up
# all nets are left out: such a row first multiplies the violations (row 17 took layout_sixth's from
# 11,377 to 51,809, runs/reroute_sixth.rst), and only the rows after it bring them down again.
#
# The schedule is the router's own, typed from its source (FlexDR strategy): clip size, offset, maze
# passes, DRC cost, marker cost, fixed-shape cost (in the router's route-shape cost of 8 and marker
# cost of 32), marker decay, rip-up mode (0 markers only, 1 all nets, 2 near markers, 3 what has no
# wires), follow guides.
set shape_cost 8
set marker_cost 32
set schedule {
   0 {7  0  3  1 0   1 0.950 3 1}
   6 {7 -3  8  1 1   2 0.950 0 0}
   7 {7 -4  8  1 1   2 0.950 0 0}
   8 {7 -5  8  1 1   2 0.950 0 0}
   9 {7 -6  8  1 1   2 0.950 0 0}
  10 {7  0  8  2 1   3 0.950 0 0}
  11 {7 -1  8  2 1   3 0.950 0 0}
  12 {7 -2  8  2 1   3 0.950 0 0}
  13 {7 -3  8  2 1   3 0.950 0 0}
  14 {7 -4  8  2 1   3 0.950 0 0}
  15 {7 -5  8  2 1   4 0.950 0 0}
  16 {7 -6  8  2 1   4 0.950 0 0}
  17 {7 -3  8  1 1   4 0.950 1 0}
  18 {7  0  8  4 1   4 0.950 0 0}
  19 {7 -1  8  4 1   4 0.950 0 0}
  20 {7 -2  8  4 1  10 0.950 0 0}
  21 {7 -3  8  4 1  10 0.950 0 0}
  22 {7 -4  8  4 1  10 0.950 0 0}
  23 {7 -5  8  1 1  10 0.950 2 0}
  24 {7 -6  8  4 1  10 0.950 0 0}
  25 {5 -2  8  1 1  10 0.950 1 0}
  26 {7  0  8  8 2  10 0.950 0 0}
  27 {7 -1  8  8 2  10 0.950 0 0}
  28 {7 -2  8  8 2  10 0.950 0 0}
  29 {7 -3  8  8 2  10 0.950 0 0}
  30 {7 -4  8  1 1  50 0.950 2 0}
  31 {7 -5  8  8 2  50 0.950 0 0}
  32 {7 -6  8  8 2  50 0.950 0 0}
  33 {3 -1  8  1 1  50 0.950 1 0}
  34 {7  0  8 16 4  50 0.950 0 0}
  35 {7 -1  8 16 4  50 0.950 0 0}
  36 {7 -2  8 16 4  50 0.950 0 0}
  37 {7 -3  8  1 1  50 0.950 2 0}
  38 {7 -4  8 16 4  50 0.950 0 0}
  39 {7 -5  8 16 4  50 0.950 0 0}
  40 {7 -6  8 16 4 100 0.990 0 0}
}

proc run_row {row} {
  global schedule shape_cost marker_cost
  lassign [dict get $schedule $row] size offset maze drc marker fixed decay ripup guide
  drt::step_dr $size $offset $maze [expr {$drc * $shape_cost}] [expr {$marker * $marker_cost}] \
    [expr {$fixed * $shape_cost}] $decay $ripup $guide
}

set rows {}
if {[info exists ::env(FLOW_REROUTE_ROWS)]} {
  set rows $::env(FLOW_REROUTE_ROWS)
}
set deadline 0
if {[info exists ::env(FLOW_REROUTE_DEADLINE)]} {
  set deadline $::env(FLOW_REROUTE_DEADLINE)
}
# A database read from disk holds no markers, and after its first pass the router skips every worker
# that starts without one, whatever its rip-up mode. So the stage first runs the router's first row
# the way the router runs it on a design that has wires (rip-up mode 3, which keeps the wires and
# routes only what is missing, runs the design rule check of every worker and so finds the markers),
# and then the rows listed.
set rows_file [open [stage_file reroute rows.txt] w]
if {[llength $rows] > 0} {
  puts "router set-up from [clock format [clock seconds] -format %T]"
  detailed_route -output_drc [stage_file reroute drc.rpt] -single_step_dr -verbose 1
  puts "reroute: first row from [clock format [clock seconds] -format %T]"
  run_row 0
  set last 0
  foreach row $rows {
    if {![dict exists $schedule $row]} {
      error "reroute: no row $row in the schedule"
    }
    if {$deadline > 0 && [lindex [dict get $schedule $row] 7] == 1} {
      puts "reroute: row $row left out, it rips up all nets"
      continue
    }
    set start [clock seconds]
    if {$deadline > 0 && $start + $last > $deadline} {
      puts "reroute: row $row not started, the last pass took [expr {$last / 60}] minutes"
      break
    }
    puts "reroute: row $row from [clock format $start -format %T]"
    run_row $row
    set last [expr {[clock seconds] - $start}]
    puts "reroute: row $row took [expr {$last / 60}] minutes"
    puts -nonewline $rows_file "$row "
    flush $rows_file
  }
  drt::step_end
  puts "detailed route done at [clock format [clock seconds] -format %T]"
}
close $rows_file
check_antennas -report_file [stage_file reroute antenna.rpt]
check_placement

write_checkpoint reroute
