set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail_now {message} {
  puts "Clock check could not run: $message"
  puts "Result: FAIL"
  exit 1
}

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set middle [expr {$count / 2}]
  if {$count % 2} { return [lindex $sorted $middle] }
  return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The SDC is sourced at global level, so the settings here carry a prefix.
set clock_level [setting CLOCK_LEVEL pixel_stripe]
set clock_corner [setting CLOCK_CORNER slow]
set clock_mode [setting CLOCK_MODE func]
set clock_out [setting CLOCK_OUT build/clock]
set clock_odb [setting CLOCK_ODB build/$clock_level/results/sky130hd/$clock_level/base/6_final.odb]
set partition pixel_stripe
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set tag ${clock_level}_${clock_corner}_$clock_mode

# LIMITS
# CLOCK_SKEW_LIMIT, CLOCK_MISMATCH_LIMIT and CLOCK_SLEW_LIMIT override them.
# The slew limit is the SDC's: its clock-path max_transition where it sets
# one (the top's 0.24 ns), else the design's max_transition (the partition's
# SDC sets no clock-path limit, so its clock pins are held to its 1.5 ns).
array set skew_limit {slow 0.40 fast 0.20}
array set mismatch_limit {slow 0.25 fast 0.125}
array set cell_corner {slow ss_100C_1v60 fast ff_n40C_1v95}
if {![info exists cell_corner($clock_corner)]} {
  fail_now "CLOCK_CORNER must be slow or fast, not $clock_corner"
}
if {$clock_level ni [list $partition trig_top]} {
  fail_now "CLOCK_LEVEL must be $partition or trig_top, not $clock_level"
}
if {$clock_mode ni {func shift}} {
  fail_now "CLOCK_MODE must be func or shift, not $clock_mode"
}
set skew_max [setting CLOCK_SKEW_LIMIT $skew_limit($clock_corner)]
set mismatch_max [setting CLOCK_MISMATCH_LIMIT $mismatch_limit($clock_corner)]

# INPUTS
# The wires are sign-off's extraction of the level at the report's corner
# (maximum RC with the ss cells, minimum with the ff cells), which flat
# timing and the port budgets read too. Up to run r41 the report read the
# flow's 6_final.spef, one nominal extraction, at both corners: on run r40's
# top that gave 0.531 ns of skew at ss and 0.277 at ff, and sign-off's
# extraction 0.539 and 0.224.
set clock_spef [setting CLOCK_SPEF build/signoff/$clock_level/parasitics/$cell_corner($clock_corner).spef]
set libraries [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$cell_corner($clock_corner).lib]
set partition_lib build/$partition/views/${partition}_$clock_corner.lib
set flat_arrivals [setting CLOCK_FLAT_ARRIVALS build/flat/${clock_mode}_$clock_corner/arrivals.txt]
if {$clock_level eq "trig_top"} {
  lappend libraries build/trig_top/sram/${sram_master}_TT_1p8V_25C.lib $partition_lib
}
set sdc_file constraints/${clock_level}_$clock_mode.sdc
set layer_rc $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set inputs [list $clock_odb $clock_spef $sdc_file $layer_rc {*}$libraries]
if {$clock_level eq "trig_top"} { lappend inputs $flat_arrivals }
foreach file $inputs {
  if {![file exists $file]} { fail_now "$file is missing" }
}
file mkdir $clock_out

# DESIGN
read_db $clock_odb
foreach library $libraries {
  read_liberty $library
}
set ::env(CONSTRAINTS_DIR) $root/constraints
set ::clock_tree_built 1
read_sdc $sdc_file
source $layer_rc
read_spef $clock_spef
set parasitics "read from $clock_spef"
if {[info commands ::clock_arrival::latencies] eq ""} {
  fail_now "the SDC did not load the clock arrival procedures"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} { fail_now "[get_name $clock] is not propagated" }
}

# SLEW LIMIT FROM THE SDC
# write_sdc gives the design's limit as 'set_max_transition VALUE
# [current_design]' and a clock-path limit as one line a clock,
# 'set_max_transition -clock_path VALUE [get_clocks {NAME}]'. Any other
# max_transition line stops the report, and so do clock-path limits that
# differ between clocks, since one limit is applied to every clock pin.
set written $clock_out/$tag.sdc
write_sdc $written
set handle [open $written]
set text [read $handle]
close $handle
set path_slew {}
foreach line [regexp -all -inline -line {^set_max_transition\M.*$} $text] {
  if {[regexp {^set_max_transition\s+([0-9.eE+-]+)\s+\[current_design\]$} $line -> value]} {
    set design_slew $value
  } elseif {[regexp {^set_max_transition\s+-clock_path\s+([0-9.eE+-]+)\s+\[get_clocks \{([^\}]+)\}\]$} $line -> value clock]} {
    dict set path_slew $clock $value
  } else {
    fail_now "$written has a max_transition line that does not parse: $line"
  }
}
if {![info exists design_slew]} {
  fail_now "the SDC sets no max_transition on the design"
}
if {[dict size $path_slew]} {
  set values [lsort -unique -real [dict values $path_slew]]
  if {[llength $values] != 1} {
    fail_now "the SDC's clock-path max_transition differs between clocks: $path_slew"
  }
  foreach clock [get_clocks *] {
    if {![dict exists $path_slew [get_name $clock]]} {
      fail_now "the SDC sets no clock-path max_transition on [get_name $clock]"
    }
  }
  set sdc_slew [lindex $values 0]
  set slew_source "the SDC's clock-path max_transition"
} else {
  set sdc_slew $design_slew
  set slew_source "the SDC's design max_transition; it sets no clock-path limit"
}
set slew_max [setting CLOCK_SLEW_LIMIT $sdc_slew]
if {[info exists ::env(CLOCK_SLEW_LIMIT)] && $::env(CLOCK_SLEW_LIMIT) ne ""} {
  set slew_source "CLOCK_SLEW_LIMIT"
}

# TEST INPUT
# CLOCK_EDIT_TCL names a script that changes the design in this session
# only, for the self-test's deliberate faults. The database is not written.
set clock_edit [setting CLOCK_EDIT_TCL ""]
if {$clock_edit ne ""} {
  if {![file exists $clock_edit]} { fail_now "$clock_edit is missing" }
  puts "Test input: $clock_edit"
  source $clock_edit
}

# INSERTION DELAY
# Latency is taken midway between the early and the late arrival at the
# register's active edge. Clock gates are tree nodes, not sinks, and are left
# out of the sinks by the same rule as the port budgets' mean arrival.
set latencies [::clock_arrival::latencies {}]
set sink_kind {}
foreach clock [lsort [dict keys $latencies]] {
  dict for {pin corners} [dict get $latencies $clock] {
    set master [get_name [[$pin instance] cell]]
    if {$master eq $partition} {
      set kind partition
    } elseif {[string match sky130_sram_* $master]} {
      set kind sram
    } else {
      set kind register
    }
    set time [ns [lindex [dict values $corners] 0]]
    dict set arrival $clock [get_full_name $pin] $time
    dict set sink_kind [get_full_name $pin] $kind
  }
}
if {![info exists arrival] || ![dict exists $arrival core_clk]} {
  fail_now "core_clk reaches no register"
}

set failures 0
set lines {}

proc check {item figure limit {relation <=}} {
  global failures lines
  set pass [expr {$relation eq "<=" ? $figure <= $limit + 1e-9 : abs($figure) <= $limit + 1e-9}]
  if {!$pass} { incr failures }
  set style [expr {[string is integer -strict $figure] ? "%9d %9d" : "%9.3f %9.3f"}]
  lappend lines [format "%-50s $style  %s" $item $figure $limit [expr {$pass ? "PASS" : "FAIL"}]]
  return $pass
}

puts ""
puts "Clock tree of $clock_level in $clock_mode mode, $clock_corner corner ($cell_corner($clock_corner))"
puts "Database $clock_odb"
puts "Parasitics $parasitics"
puts ""
puts "INSERTION DELAY AND SKEW, NS"
if {$clock_level eq "trig_top"} {
  puts "Sinks are the register and SRAM clock pins. The partition clock pins are listed apart."
}
puts [format "%-10s %6s %8s %8s %8s %8s %8s" clock sinks min median mean max skew]
foreach clock [lsort [dict keys $arrival]] {
  set sinks {}
  set registers {}
  dict for {pin time} [dict get $arrival $clock] {
    set kind [dict get $sink_kind $pin]
    if {$kind eq "partition"} continue
    lappend sinks $time
    if {$kind eq "register"} { lappend registers $time }
  }
  if {![llength $registers]} { fail_now "$clock reaches no register of the level" }
  set low [tcl::mathfunc::min {*}$sinks]
  set high [tcl::mathfunc::max {*}$sinks]
  set skew [expr {$high - $low}]
  set register_mean($clock) [mean $registers]
  puts [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $clock [llength $sinks] \
    $low [median $sinks] [mean $sinks] $high $skew]
  check "$clock skew" $skew $skew_max
}

# Registers fed by the pins, directly or through a few levels of logic.
proc capture_registers {pins} {
  global arrival sink_kind
  set found {}
  set seen {}
  set frontier $pins
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach pin $frontier {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set clocked 0
        foreach cell_pin [get_pins -of_objects $cell] {
          set key [get_full_name $cell_pin]
          if {[dict exists $arrival core_clk $key]} {
            set clocked 1
            if {[dict get $sink_kind $key] eq "register"} { dict set found $key [dict get $arrival core_clk $key] }
          }
        }
        if {!$clocked} { lappend next {*}[get_pins -of_objects $cell -filter "direction == output"] }
      }
    }
    set frontier $next
  }
  return $found
}

# PARTITIONS AT THE TOP
# A partition's effective arrival is the mean arrival at its own registers in
# the linked design, which flat timing measures at the same corner and mode
# (make flat-timing comes first), compared with the mean of the top's
# registers in the same session. The partition's standalone sign-off drives
# its clock port from a buf_2, so its own mean insertion (3.207 ns at ss on
# run r33's partition) is not what the top's tree gives it: flat timing of
# run r34's layouts put u_stripe0's registers 0.102 ns before the top's mean
# at ss, where the pin's arrival plus that insertion put them 0.472 ns after
# it (run r33).
if {$clock_level eq "trig_top"} {
  if {[file mtime $flat_arrivals] < [file mtime $clock_odb]} {
    fail_now "$flat_arrivals is older than $clock_odb: run make flat-timing first"
  }
  set handle [open $flat_arrivals]
  set flat_text [read $handle]
  close $handle
  set flat_mean {}
  foreach line [split $flat_text \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 2]]} {
      fail_now "$flat_arrivals has a line that does not parse: $line"
    }
    dict set flat_mean [lindex $line 0] [lindex $line 2]
  }
  if {![dict exists $flat_mean top]} { fail_now "$flat_arrivals has no top line" }
  set model ""
  set handle [open $partition_lib]
  set text [read $handle]
  close $handle
  if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> model]} {
    set model [format "%.3f" $model]
  }
  puts ""
  puts "PARTITION ARRIVALS, NS"
  puts "Registers' mean arrival from flat timing ($flat_arrivals), top registers [format %.3f [dict get $flat_mean top]]"
  puts "Timing model max_clock_tree_path [expr {$model eq "" ? "absent" : $model}]"
  puts "The pin's arrival is this session's; the others are flat timing's."
  puts [format "%-12s %10s %10s %10s %10s" instance "pin" effective "top mean" mismatch]
  set found 0
  dict for {pin time} [dict get $arrival core_clk] {
    if {[dict get $sink_kind $pin] ne "partition"} continue
    incr found
    set instance [file dirname $pin]
    if {![dict exists $flat_mean $instance]} { fail_now "$flat_arrivals has no line for $instance" }
    set effective [dict get $flat_mean $instance]
    set mismatch [expr {$effective - [dict get $flat_mean top]}]
    puts [format "%-12s %10.3f %10.3f %10.3f %10.3f" $instance $time $effective [dict get $flat_mean top] $mismatch]
    check "$instance arrival mismatch" $mismatch $mismatch_max abs
  }
  if {$found != 4} { fail_now "core_clk reaches $found partition clock pins, not 4" }

  # SRAM clock pins against the registers that capture dout1. The registers
  # are found through the netlist, because in shift mode the case analysis
  # disables their data checks and no timed path reaches them.
  puts ""
  puts "SRAM READ CLOCK AGAINST CAPTURE REGISTERS, NS"
  puts [format "%-24s %8s %6s %8s %8s %10s" sram clk1 count min max "worst gap"]
  set srams 0
  foreach inst [get_cells -hierarchical -filter "ref_name == $sram_master" *] {
    incr srams
    set name [get_full_name $inst]
    if {![dict exists $arrival core_clk $name/clk1]} { fail_now "core_clk does not reach $name/clk1" }
    set own_arrival [dict get $arrival core_clk $name/clk1]
    set captures [capture_registers [get_pins $name/dout1*]]
    if {![dict size $captures]} { fail_now "no capture register found for $name/dout1" }
    set times [dict values $captures]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set gap [expr {max(abs($own_arrival - $low), abs($own_arrival - $high))}]
    puts [format "%-24s %8.3f %6d %8.3f %8.3f %10.3f" $name $own_arrival [dict size $captures] $low $high $gap]
    check "$name clk1 to capture" $gap $skew_max
  }
  if {$srams != 4} { fail_now "the top holds $srams SRAMs, not 4" }
}

# CLOCK SLEW
# Every pin of the clock network is read: ports, buffers, gates and sinks.
set worst_slew 0.0
set worst_pin ""
set slew_pins 0
set over {}
set network_pins [get_pins -hierarchical *]
foreach port [get_ports *] {
  lappend network_pins [sta::get_port_pin $port]
}
foreach pin $network_pins {
  if {![sta::is_clock $pin]} continue
  incr slew_pins
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $slew_max} { lappend over [list $slew [get_full_name $pin]] }
}
if {!$slew_pins} { fail_now "no clock network pin found" }
puts ""
puts "CLOCK SLEW, NS"
puts "Limit [format %.3f $slew_max] from $slew_source"
puts [format "%d clock pins, worst %.3f at %s, %d above %.3f" $slew_pins $worst_slew $worst_pin [llength $over] $slew_max]
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
  puts [format "  %.3f %s" {*}$entry]
}
check "clock pins above the slew limit" [llength $over] 0

# PATH SKEW
# For reference only: the worst skew on timed paths, which counts clock gate
# enables and is already covered by the setup and hold checks.
puts ""
puts "PATH SKEW FROM STA (not checked)"
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3

# VERDICT
puts ""
puts [format "%-50s %9s %9s  %s" check figure limit result]
foreach line $lines { puts $line }
puts ""
puts "Summary: [llength $lines] checks, $failures failing"
if {$failures} {
  puts "Result: FAIL"
  exit 1
}
puts "Result: PASS"
