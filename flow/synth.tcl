yosys -import
source flow/settings.tcl
package require json
set synth_dir $build_dir/synth
file mkdir $synth_dir

# DESIGN
set channel [open $design_json]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]

# LIBRARIES
# Every flavour is read for cells that the RTL instantiates, such as the clock gates, while mapping takes
# only the synthesis flavours.
set all_libs [concat [cell_libraries $synth_corner $vt_tags] $macro_libs]
foreach lib $all_libs {
  read_liberty -lib $lib
}
set liberty_args {}
foreach lib [concat [cell_libraries $synth_corner $synth_vt_tags] $macro_libs] {
  lappend liberty_args -liberty $lib
}
set stat_args {}
foreach lib $all_libs {
  lappend stat_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ELABORATION
set slang_args [list --top $top --ignore-assertions]
if {[dict exists $design inc]} {
  foreach dir [dict get $design inc] {
    lappend slang_args -I $dir
  }
}
if {[info exists ::env(FLOW_ENTRIES)]} {
  lappend slang_args -G ENTRIES=$::env(FLOW_ENTRIES)
}
foreach master $macro_masters {
  lappend slang_args --blackboxed-module $master
}
read_slang {*}$slang_args {*}[dict get $design files]
hierarchy -check -top $top

# GENERIC SYNTHESIS
# Adders and comparators take a parallel-prefix carry. The default ripple carry put 20 gates
# on the 32-bit event counters, which missed the clock by 111 ps after the tree.
synth -top $top -flatten -noabc -extra-map +/choices/sklansky.v
opt_clean -purge

# Registers keep the names of the RTL signals they drive.
splitnets
yosys rename -wire t:*DFF*

# MAPPING
dfflibmap -liberty $synth_flop_lib {*}$dont_use_args
opt
setundef -zero
abc -D $synth_period_ps {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$synth_buffer
check -assert -mapped

# NETLIST AND REPORTS
write_verilog -noattr -noexpr -nohex -nodec $synth_dir/$design_name.v
tee -o $synth_dir/stat.txt stat {*}$stat_args

set all_cells [lindex [tee -q -s result.string select -count t:*] 0]
set buffers [lindex [tee -q -s result.string select -count t:BUF* t:HB* t:TIE*] 0]
set flops [lindex [tee -q -s result.string select -count t:DFF* t:SDF*] 0]
set macros [lindex [tee -q -s result.string select -count t:fake*] 0]
set report [open $synth_dir/counts.txt w]
puts $report "cells $all_cells"
puts $report "logic_cells [expr {$all_cells - $buffers - $macros}]"
puts $report "flops $flops"
puts $report "macros $macros"
close $report
