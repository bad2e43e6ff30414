set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

set flat_corner [setting FLAT_CORNER slow]
set flat_mode [setting FLAT_MODE func]
set flat_pair ${flat_mode}_$flat_corner
set flat_out [file join [setting FLAT_OUT build/flat] $flat_pair]
set partition pixel_stripe
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set path_count 10
file mkdir $flat_out
file delete $flat_out/arrivals.txt
set summary [open $flat_out/summary.txt w]

proc note {line} {
  puts $line
  puts $::summary $line
  flush $::summary
}

proc fail_now {message} {
  note "$::flat_pair: could not run: $message"
  note "$::flat_pair: FLAT ERROR"
  exit 1
}

proc must {args} {
  if {[catch { uplevel 1 $args } result]} { fail_now "[lindex $args 0]: $result" }
  return $result
}

# CORNER AND MODE
array set cell_corner {slow ss_100C_1v60 fast ff_n40C_1v95}
if {![info exists cell_corner($flat_corner)]} {
  fail_now "FLAT_CORNER must be slow or fast, not $flat_corner"
}
if {$flat_mode ni {func shift}} {
  fail_now "FLAT_MODE must be func or shift, not $flat_mode"
}
set corner_name $cell_corner($flat_corner)
set ::env(CONSTRAINTS_DIR) [setting CONSTRAINTS_DIR constraints]
set mode_sdc $::env(CONSTRAINTS_DIR)/trig_top_$flat_mode.sdc
set libraries [list \
  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_name.lib \
  [setting FLAT_SRAM_LIB build/trig_top/sram/${sram}_TT_1p8V_25C.lib]]

# INPUTS
# Sign-off extracts each corner afresh, so its netlist and SPEF are taken as a
# pair when that pair is newer than the routed database. Otherwise the flow's
# single extraction serves both corners.
proc level_inputs {level} {
  set results build/$level/results/sky130hd/$level/base
  set signoff build/signoff/$level
  set netlist $signoff/layout/final.v
  set spef $signoff/parasitics/$::corner_name.spef
  set source sign-off
  if {![file exists $netlist] || ![file exists $spef]
      || ([file exists $results/6_final.odb] && [file mtime $spef] < [file mtime $results/6_final.odb])} {
    set netlist $results/6_final.v
    set spef $results/6_final.spef
    set source flow
  }
  set prefix [string toupper [string map {pixel_ {} trig_ {}} $level]]
  set netlist [setting FLAT_${prefix}_NETLIST $netlist]
  set spef [setting FLAT_${prefix}_SPEF $spef]
  if {[info exists ::env(FLAT_${prefix}_SPEF)] || [info exists ::env(FLAT_${prefix}_NETLIST)]} {
    set source given
  }
  return [list $netlist $spef $source]
}
lassign [level_inputs pixel_stripe] stripe_netlist stripe_spef stripe_source
lassign [level_inputs trig_top] top_netlist top_spef top_source
foreach file [list $stripe_netlist $stripe_spef $top_netlist $top_spef $mode_sdc {*}$libraries] {
  if {![file exists $file]} { fail_now "$file is missing" }
}
note "$flat_pair: partition $stripe_netlist, $stripe_spef ($stripe_source)"
note "$flat_pair: top $top_netlist, $top_spef ($top_source)"

# Every name in a level's netlist is flat, so a slash in an SPEF name is part
# of the name. Such a file is read from a copy with the divider changed, as
# sign-off does, because the reader would otherwise look for a module there.
proc readable_spef {spef} {
  set header [must exec head -c 4096 $spef]
  if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
    fail_now "$spef has no *DIVIDER line"
  }
  if {$divider ne "/" || [catch {exec grep -m1 -E {^\*([0-9]+|D_NET) [^ ]*[^\\ ]/} $spef}]} {
    return $spef
  }
  set copy $::flat_out/[file rootname [file tail $spef]]_[file tail [file dirname $spef]].spef
  must exec sed {0,/^\*DIVIDER \//s//*DIVIDER |/} $spef > $copy
  return $copy
}
set stripe_spef [readable_spef $stripe_spef]
set top_spef [readable_spef $top_spef]

# LINK
foreach library $libraries { must read_liberty $library }
must read_verilog $stripe_netlist
must read_verilog $top_netlist
sta::redirect_string_begin
set linked [catch { link_design trig_top } message]
set link_log [sta::redirect_string_end]
if {$linked} { fail_now "link_design: $message" }
set linked $message
puts -nonewline $link_log
if {!$linked} { fail_now "trig_top does not link" }

# Only physical cells without a timing view may become black boxes.
foreach line [split $link_log \n] {
  if {$line eq "" || [regexp {module sky130_fd_sc_hd__(tapvpwrvgnd|fill|tap)\w* not found} $line]} continue
  fail_now "linking reported: $line"
}

set instances {}
set children [[sta::top_instance] child_iterator]
while {[$children has_next]} {
  set instance [$children next]
  if {![$instance is_leaf] && [[$instance cell] name] eq $partition} {
    lappend instances [get_full_name $instance]
  }
}
$children finish
set instances [lsort $instances]
if {$instances ne {u_stripe0 u_stripe1 u_stripe2 u_stripe3}} {
  fail_now "the netlist holds the partition as {$instances}, not u_stripe0 to u_stripe3"
}

# PARASITICS
# The timer joins each partition's port nets to the top's nets at the
# partition pins. No delay may be asked for between the reads, because a net's
# reduced model, once made, would keep the part read so far.

# A warning from the reader means that the SPEF and the netlist differ.
proc read_parasitics {} {
  sta::redirect_string_begin
  set failed [catch {
    read_spef $::top_spef
    foreach instance $::instances { read_spef -path $instance $::stripe_spef }
  } message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} { fail_now "read_spef: $message" }
  set ::spef_warnings [regexp -all -inline -line {^Warning.*$} $text]
}

proc level_of {name} {
  foreach instance $::instances {
    if {[string first $instance/ $name] == 0} { return $instance }
  }
  return top
}

# A driver whose net has no load (a spare Q_N, a tie cell's unused side, a
# clock load cell) is left out of every SPEF and is not counted.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {[regexp -all {Found \d+} $text] != 2} { fail_now "cannot read report_parasitic_annotation" }
  set missing {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { fail_now "report_parasitic_annotation names $name, which is no pin" }
    set net [$pin net]
    if {$net eq "NULL"} continue
    set loads 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {$other ne $pin && [$other is_load]} { incr loads }
    }
    $pins finish
    if {$loads} { dict lappend missing [level_of $name] $name }
  }
  regexp {Found (\d+) unannotated} $text -> unannotated
  regexp {Found (\d+) partially} $text -> partial
  note "$::flat_pair: parasitics: $unannotated drivers unannotated, $partial partially, [llength [join [dict values $missing]]] of them with loads"
  dict for {level names} $missing {
    note "$::flat_pair: unannotated loaded nets in $level: [llength $names], first [lindex $names 0]"
  }
  if {[dict size $missing]} { fail_now "nets with loads are left unannotated" }
  if {[llength $::spef_warnings]} {
    fail_now "read_spef warned [llength $::spef_warnings] times, first: [lindex $::spef_warnings 0]"
  }
}

read_parasitics
check_annotation

# CONSTRAINTS
# The port budgets count from the mean clock arrival at the top's own
# registers, which in the top's sign-off sees each partition and SRAM as a
# macro. Flat, the timer also lists the partitions' registers, so their clock
# pins are held back while the SDC measures the mean. Without this the budgets
# would move with the partitions' deeper tree.
set ::clock_tree_built 1
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  set kept {}
  foreach object [all_registers_flat {*}$args] {
    set instance [expr {[sta::object_type $object] eq "Pin" ? [$object instance] : $object}]
    set cell [$instance liberty_cell]
    if {[::level_of [get_full_name $instance]] ne "top"} continue
    if {$cell ne "NULL" && ![string match sky130_fd_sc_hd__* [$cell name]]} continue
    lappend kept $object
  }
  return $kept
}

# A name in the SDC that matches nothing is a fault here as in sign-off.
rename ::sta::sta_warn ::sta::sta_warn_flat
set sdc_warnings {}
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} { lappend ::sdc_warnings "$id $message" }
  sta_warn_flat $id $message
}
if {[catch { source $mode_sdc } message]} {
  fail_now "$mode_sdc: $message"
}
set top_mean [mean_clock_arrival core_clk]
rename ::sta::sta_warn {}
rename ::sta::sta_warn_flat ::sta::sta_warn
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
note [format "%s: core_clk mean arrival %.3f ns at the top's registers, %.3f ns at all registers" \
  $flat_pair $top_mean [mean_clock_arrival core_clk]]
if {[llength $sdc_warnings]} { fail_now "$mode_sdc names what is not there: [lindex $sdc_warnings 0]" }

foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
must set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
foreach {name pin} [array get ::clock_arrival::chosen] {
  note "$flat_pair: budget reference [lindex [split $name ,] 0] at [get_full_name $pin]"
}

# Once the SDC has asked for an arrival, each net keeps its reduced model, so
# the parasitics are read again to reach the SDC's loads, as in sign-off.
read_parasitics
check_annotation

# PARTITION CLOCK ARRIVALS
# The mean core_clk arrival at each partition's registers and at the top's,
# taken as sign-off takes a latency (midway between early and late at the
# active edge), for the clock report's partition check: only the linked
# design sees where a partition's registers get the clock.
set arrival_sums {}
dict for {pin corners} [dict get [::clock_arrival::latencies {}] core_clk] {
  set level [level_of [get_full_name $pin]]
  set cell [[$pin instance] liberty_cell]
  if {$level eq "top" && ($cell eq "NULL" || ![string match sky130_fd_sc_hd__* [$cell name]])} continue
  dict lappend arrival_sums $level [sta::time_sta_ui [lindex [dict values $corners] 0]]
}
set handle [open $flat_out/arrivals.txt w]
puts $handle "# level registers mean_ns min_ns max_ns: core_clk at the registers, $flat_pair"
foreach level [list top {*}$instances] {
  if {![dict exists $arrival_sums $level]} { fail_now "core_clk reaches no register of $level" }
  set values [lsort -real [dict get $arrival_sums $level]]
  set level_mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  puts $handle [format "%s %d %.4f %.4f %.4f" $level [llength $values] $level_mean [lindex $values 0] [lindex $values end]]
  note [format "%s: core_clk at %s: %d registers, mean %.3f ns, %.3f to %.3f" \
    $flat_pair $level [llength $values] $level_mean [lindex $values 0] [lindex $values end]]
}
close $handle

# SLACK
# A partition pin lies on every path between the levels, so the boundary is
# the list of partition pins outside the clock tree.
set boundary {}
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    if {![sta::is_clock $pin]} { lappend boundary $pin }
  }
}

proc path_class {start end} {
  set from [level_of $start]
  set to [level_of $end]
  if {$from eq "top" && $to eq "top"} { return "top through partition" }
  if {$from eq "top"} { return "top to $to" }
  if {$to eq "top"} { return "$from to top" }
  return "$from to $to"
}

set verdict PASS
foreach {side check} {max setup min hold} {
  set failing {}
  foreach end [must find_timing_paths -path_delay $side -group_path_count 100000000 -slack_max 0] {
    if {[$end slack] < 0} { dict set failing [get_full_name [$end pin]] 1 }
  }
  set worst [ns [sta::worst_slack_cmd $side]]
  set total [ns [sta::total_negative_slack_cmd $side]]
  note [format "%s: %-5s WNS %8s ns  TNS %10s ns  failing endpoints %d" $flat_pair $check $worst $total [dict size $failing]]
  if {[dict size $failing] || $worst < 0} { set verdict FAIL }

  set crossing {}
  foreach end [must find_timing_paths -path_delay $side -through $boundary -group_path_count $path_count -sort_by_slack] {
    lappend crossing [list [$end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  set crossing [lrange [lsort -real -index 0 $crossing] 0 [expr {$path_count - 1}]]
  if {![llength $crossing]} { fail_now "no $check path crosses the partition boundary" }
  note "$flat_pair: $check, worst paths between the levels"
  foreach path $crossing {
    lassign $path slack start end
    note [format "%s:   %8s ns  %-26s %s -> %s" $flat_pair [ns $slack] [path_class $start $end] $start $end]
  }
  must report_checks -path_delay $side -through $boundary -group_path_count 3 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $flat_out/${check}_crossing.rpt
  must report_checks -path_delay $side -group_path_count 3 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $flat_out/${check}.rpt
}

note "$flat_pair: FLAT $verdict"
close $summary
exit [expr {$verdict eq "PASS" ? 0 : 1}]
