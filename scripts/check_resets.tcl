source flow/settings.tcl
package require json

set channel [open $design_json]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]

# A file named in CHECK_RTL replaces the design's file of the same name, to show a failing case.
set files {}
set replacements {}
if {[info exists ::env(CHECK_RTL)]} {
  set replacements $::env(CHECK_RTL)
}
foreach file [dict get $design files] {
  foreach replacement $replacements {
    if {[file tail $replacement] eq [file tail $file]} {
      set file $replacement
    }
  }
  lappend files $file
}

# ELABORATION
foreach lib [concat [cell_libraries $synth_corner $vt_tags] $macro_libs] {
  yosys read_liberty -lib $lib
}
set slang_args [list --top $top --ignore-assertions]
foreach master $macro_masters {
  lappend slang_args --blackboxed-module $master
}
yosys read_slang {*}$slang_args {*}$files
yosys hierarchy -check -top $top
yosys proc
yosys flatten
yosys opt_expr
yosys opt_clean
yosys opt_dff
yosys opt_clean
yosys rename -wire t:$*dff* t:$*dlatch* %u

proc selected {args} {
  set names {}
  foreach line [split [yosys tee -q -s result.string select -list {*}$args] "\n"] {
    if {[regexp {^[^/]+/(\S+)$} [string trim $line] -> name]} {
      regsub {^\$driver\$} $name {} name
      regsub {\$[a-z]+$} $name {} name
      lappend names $name
    }
  }
  return $names
}

set passed 0
set failed 0

proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc listed {names} {
  if {[llength $names] > 4} {
    return "[join [lrange $names 0 3] {, }] and [expr {[llength $names] - 4}] more"
  }
  return [join $names ", "]
}

set async_cells {t:$adff* t:$aldff* %u t:$dffsr* %u t:$adlatch %u t:$dlatchsr %u}
set state_cells {t:$*dff* t:$*dlatch* %u}
set state_outputs {%co*:-$dff,$dffe,$sdff,$sdffe,$sdffce,$adff,$adffe,$aldff,$aldffe,$dffsr,$dffsre,$dlatch,$adlatch,$dlatchsr[Q]}
set state_inputs {%ci*:-$dff,$dffe,$sdff,$sdffe,$sdffce,$adff,$adffe,$aldff,$aldffe,$dffsr,$dffsre,$dlatch,$adlatch,$dlatchsr[D,EN,SRST,ARST,AD,SET,CLR]}

# The frontend flattens the design, so synchronizers are found by their source file.
set synchronizers {}
foreach register [selected a:src=*reset_sync.sv:* {*}$state_cells %i] {
  set instance [regsub {\.[^.]+$} $register {}]
  if {$instance ni $synchronizers} {
    lappend synchronizers $instance
  }
}

# ASYNCHRONOUS RESETS
# Seen to fail on a copy of cdc_sync.sv given an asynchronous reset, with 16 flops outside the synchronizers.
set first_stages {}
foreach instance $synchronizers {
  lappend first_stages $instance.stage1_q $instance.stage2_q
}
set async_flops [selected {*}$async_cells]
set strays {}
foreach flop $async_flops {
  if {$flop ni $first_stages} {
    lappend strays $flop
  }
}
verdict async_resets [expr {[llength $synchronizers] > 0 && [llength $async_flops] > 0 && [llength $strays] == 0}] \
  "[llength $async_flops] flops with an asynchronous reset, [llength $strays] outside the first two stages of the [llength $synchronizers] reset synchronizers[expr {[llength $strays] ? " ([listed $strays])" : ""}]"

# RETIMED DOMAIN RESETS
# Seen to fail on reset_sync.sv of commit 690b5d3, before the retiming stages, where each domain's
# reset came from its synchronizer's cleared second stage.
set faults {}
foreach instance $synchronizers {
  set drivers [selected w:$instance.rst_n $state_inputs {*}$state_cells %i]
  set async_drivers [selected w:$instance.rst_n $state_inputs {*}$async_cells %i]
  if {[llength $drivers] == 0} {
    lappend faults "$instance.rst_n comes from no register"
  } elseif {[llength $async_drivers]} {
    lappend faults "$instance.rst_n comes from [listed $async_drivers]"
  }
}
verdict domain_resets [expr {[llength $synchronizers] > 0 && [llength $faults] == 0}] \
  [expr {[llength $faults] ? [join $faults "; "] : "[llength $synchronizers] domain resets, each from a register without an asynchronous reset"}]

# REACH OF THE CLEARED STAGES
# Only the next stage of its own synchronizer may take a cleared stage's output. Seen to fail on
# reset_sync.sv of commit 690b5d3, with 205 registers beyond it.
set allowed {}
foreach instance $synchronizers {
  lappend allowed $instance.stage2_q $instance.stage3_q
}
set reached [selected {*}$async_cells {%x:+[Q]} {*}$async_cells %d $state_outputs {*}$state_cells %i]
set beyond {}
foreach flop $reached {
  if {$flop ni $allowed} {
    lappend beyond $flop
  }
}
set sync_reset_flops [selected t:\$sdff*]
verdict cleared_stages [expr {[llength $reached] > 0 && [llength $beyond] == 0}] \
  "[llength $reached] registers take a cleared stage's output through logic, [llength $beyond] beyond the synchronizers' own next stages[expr {[llength $beyond] ? " ([listed $beyond])" : ""}]; [llength $sync_reset_flops] registers have a synchronous reset"

# RAW RESETS APART
# In functional mode no logic may combine core_rst_n and fabric_rst_n ahead of a register, because then an
# overlap at the ports, or a skew between them, acts at once on whatever that register resets. Seen to fail
# on l1d_store.sv of commit 6de1df4, whose link synchronizer was cleared by the OR of both ports.
yosys connect -set test_mode 1'b0
yosys opt_expr
yosys opt_clean
set state_outputs_stop {%co*:-$dff,$dffe,$sdff,$sdffe,$sdffce,$adff,$adffe,$aldff,$aldffe,$dffsr,$dffsre,$dlatch,$adlatch,$dlatchsr[Q]}
set core_readers [selected w:core_rst_n $state_outputs_stop {*}$state_cells %i]
set fabric_readers [selected w:fabric_rst_n $state_outputs_stop {*}$state_cells %i]
set both_readers {}
foreach register $core_readers {
  if {$register in $fabric_readers} {
    lappend both_readers $register
  }
}
verdict raw_resets_apart [expr {[llength $core_readers] > 0 && [llength $fabric_readers] > 0 && [llength $both_readers] == 0}] \
  "[llength $core_readers] registers read core_rst_n and [llength $fabric_readers] read fabric_rst_n through logic, [llength $both_readers] both[expr {[llength $both_readers] ? " ([listed $both_readers])" : ""}]"

# LINK OVERLAP
# The credit count stands for the link state. Its reset must come from one register that reads at least
# 16 bits of samples, one an edge, so that only a long overlap of the two resets reaches it. Seen to fail on
# a copy of l1d_store.sv with OVERLAP set to 8, and on l1d_store.sv of commit 6de1df4.
set link_overlap 16
proc register_bits {names} {
  set bits 0
  foreach name $names {
    set text [yosys tee -q -s result.string dump c:$name*]
    foreach {match width} [regexp -all -inline {parameter \\WIDTH (\d+)} $text] {
      incr bits $width
    }
  }
  return $bits
}
set credit_count u_ownership.outstanding
set link_drivers {}
foreach register [selected c:$credit_count* {*}$state_cells %i {%x:+[SRST]} $state_inputs {*}$state_cells %i] {
  if {$register ne $credit_count} {
    lappend link_drivers $register
  }
}
set samples {}
set sample_bits 0
if {[llength $link_drivers] == 1} {
  set link_register [lindex $link_drivers 0]
  foreach register [selected c:$link_register* {*}$state_cells %i {%x:+[D]} $state_inputs {*}$state_cells %i] {
    if {$register ne $link_register} {
      lappend samples $register
    }
  }
  set sample_bits [register_bits $samples]
}
verdict link_overlap [expr {[llength $link_drivers] == 1 && $sample_bits >= $link_overlap}] \
  "the reset of $credit_count comes from [expr {[llength $link_drivers] ? [listed $link_drivers] : "no register"}], which reads $sample_bits register bits (at least $link_overlap needed)"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
