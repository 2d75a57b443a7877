# Probe: worst setup and hold path into each macro at one corner, with the launch and capture clock
# arrivals and the hold buffers (HB4xp67) on the path, and the hold buffers on the worst path of every
# endpoint that misses setup, from a sign-off folder's database and parasitics.
# PROBE_SIGNOFF is the folder that `signoff run --out` wrote; PROBE_CORNER is SS, TT or FF.
set signoff_dir $::env(PROBE_SIGNOFF)
set corner $::env(PROBE_CORNER)

# LIBRARIES AND PARASITICS OF THE SIGN-OFF RUN
set script [open $signoff_dir/timing/func/$corner/sta.tcl]
set text [read $script]
close $script
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> quoted]} {
  error "no library list in $signoff_dir/timing/func/$corner/sta.tcl"
}
suppress_message STA 1212
foreach lib [regexp -all -inline {"[^"]+"} $quoted] {
  read_liberty [string trim $lib \"]
}
read_db $signoff_dir/layout/final.odb
set spef $signoff_dir/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
source constraints/func.sdc

# PATHS
proc path_summary {report} {
  set start ""
  set launch ""
  set capture ""
  set slack ""
  set hold_buffers 0
  set hold_delay 0.0
  foreach line [split $report \n] {
    regexp {^Startpoint: (\S+)} $line -> start
    if {[regexp {^\s*[-\d.]+\s+([-\d.]+) . \S+/(CLK|clk|rclk|wclk) \(} $line -> time]} {
      if {$launch eq ""} {
        set launch $time
      } else {
        set capture $time
      }
    }
    if {[regexp {^\s*([\d.]+)\s+[-\d.]+ . \S+ \(HB4} $line -> delay]} {
      incr hold_buffers
      set hold_delay [expr {$hold_delay + $delay}]
    }
    regexp {([-\d.]+)\s+slack} $line -> slack
  }
  return [list $slack $launch $capture $hold_buffers $hold_delay $start]
}

set report_file [file tempfile report_path]
close $report_file
puts "macro check slack_ps launch_ps capture_ps hold_buffers hold_buffer_delay_ps startpoint"
foreach cell [get_cells *u_macro] {
  foreach kind {max min} {
    report_checks -path_delay $kind -to $cell -format full_clock_expanded > $report_path
    set file [open $report_path]
    lassign [path_summary [read $file]] slack launch capture count delay start
    close $file
    puts [format "%s %s %s %s %s %d %.1f %s" [get_full_name $cell] [dict get {max setup min hold} $kind] \
      $slack $launch $capture $count $delay $start]
  }
}
file delete $report_path

# HOLD BUFFERS ON FAILING SETUP PATHS
set failing 0
set buffered 0
set rescued 0
set buffer_delay 0.0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  incr failing
  set delay 0.0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {$previous ne "" && [string match */Y [get_full_name $pin]] &&
        [string match HB4* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set delay [expr {$delay + [get_property $point arrival] - [get_property $previous arrival]}]
    }
    set previous $point
  }
  if {$delay > 0} {
    incr buffered
    set buffer_delay [expr {$buffer_delay + $delay}]
    if {[get_property $path_end slack] + $delay >= 0} {
      incr rescued
    }
  }
}
puts [format "failing setup endpoints %d, with hold buffers on the worst path %d, of which %d pass without them; %.1f ns of hold buffer delay on those paths" \
  $failing $buffered $rescued [expr {$buffer_delay / 1000.0}]]
