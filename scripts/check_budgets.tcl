set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail_now {message} {
  puts "Budget check could not run: $message"
  puts "Result: FAIL"
  exit 1
}

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

# The SDC is sourced at global level and sets scratch variables of its own
# (side, port), so the settings here carry a prefix.
set budget_corner [setting BUDGET_CORNER slow]
set budget_table [setting BUDGET_TABLE constraints/pixel_stripe_budget.tcl]
set budget_odb [setting BUDGET_ODB build/trig_top/results/sky130hd/trig_top/base/3_place.odb]
set budget_mode [setting BUDGET_MODE func]
set budget_spef_dir [setting BUDGET_SPEF_DIR ""]
set clock_name core_clk
set partition pixel_stripe
set instances {u_stripe0 u_stripe1 u_stripe2 u_stripe3}

# CORNER
# The slow session checks the late side of every port, the fast one the
# early side.
array set cell_corner {slow ss_100C_1v60 fast ff_n40C_1v95}
array set corner_side {slow max fast min}
if {![info exists cell_corner($budget_corner)]} {
  fail_now "BUDGET_CORNER must be slow or fast, not $budget_corner"
}
set budget_side $corner_side($budget_corner)
if {$budget_mode ni {func shift}} {
  fail_now "BUDGET_MODE must be func or shift, not $budget_mode"
}
# With a folder of extracted parasitics (sign-off's, one SPEF a corner) the
# routed top is timed on them; without one the wires are estimated from the
# placement.
set budget_spef ""
if {$budget_spef_dir ne ""} {
  set budget_spef [file join $budget_spef_dir $cell_corner($budget_corner).spef]
  if {![file exists $budget_spef]} { fail_now "$budget_spef is missing" }
}
set libraries [list \
  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$cell_corner($budget_corner).lib \
  build/trig_top/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  build/pixel_stripe/views/${partition}_$budget_corner.lib]
set layer_rc $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
foreach file [list $budget_table $budget_odb $layer_rc {*}$libraries] {
  if {![file exists $file]} { fail_now "$file is missing" }
}

# BUDGETS
source $budget_table
set groups {dig slot cfg reset hit scan}
foreach group $groups {
  if {![info exists stripe_budget($budget_mode,$group)] || [llength $stripe_budget($budget_mode,$group)] != 2} {
    fail_now "$budget_table has no {min max} budget for $budget_mode,$group"
  }
}

proc port_group {name} {
  foreach {pattern group} {{^dig_(valid|slot)} slot {^dig_} dig {^cfg_} cfg {^core_rst_n$} reset {^hit\[} hit {^scan_} scan} {
    if {[regexp $pattern $name]} { return $group }
  }
  return ""
}

# PLACED TOP
read_db $budget_odb
foreach library $libraries {
  read_liberty $library
}
read_sdc constraints/trig_top_$budget_mode.sdc
source $layer_rc
if {$budget_spef ne ""} {
  read_spef $budget_spef
} else {
  estimate_parasitics -placement
}

# Figures count from the mean clock arrival of the registers, which is 0 while
# the clocks are ideal.
set reference [mean_clock_arrival $clock_name]
set period [get_property [get_clocks $clock_name] period]
if {abs($period - $stripe_period($budget_mode)) > 0.001} {
  fail_now "$clock_name has a period of $period ns at the top and $stripe_period($budget_mode) ns in $budget_table"
}

# PORTS
# Every signal terminal of the partition's abstract must be a timed pin of
# every instance, except the clock input.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $partition]
if {$master eq "NULL"} { fail_now "the database has no master $partition" }
set ports {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} { lappend ports [$mterm getName] }
}
set ports [lsort -dictionary $ports]

set missing {}
foreach instance $instances {
  set inst [$block findInst $instance]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition} {
    lappend missing "$instance: no instance of $partition"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition && [$inst getName] ni $instances} {
    lappend missing "[$inst getName]: unexpected instance of $partition"
  }
}
if {[llength $missing]} {
  foreach line $missing { puts "MISSING $line" }
  fail_now "the top does not hold the four partition instances"
}

# TOP SIDE FIGURES
# An input's figure is its arrival at the pin. An output's figure is what the
# top needs after the pin, the path to the capture check and its setup (or,
# on the early side, the shortest path less the hold time), less the capture
# clock's offset from the reference. Clock uncertainty is left out because
# the partition's own closure already carries it.
proc pin_arrival {path_end pin} {
  foreach point [get_property $path_end points] {
    if {[get_property $point pin] eq $pin} { return [ns [$point arrival]] }
  }
  error "[get_full_name $pin] is not on its own path"
}

proc top_figure {pin direction side} {
  global clock_name reference
  set worst {}
  foreach transition {rise fall} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -${transition}_to $pin -path_delay $side]
    } else {
      set ends [find_timing_paths -${transition}_through $pin -path_delay $side]
    }
    if {![llength $ends]} continue
    set path_end [lindex $ends 0]
    set clocks {}
    foreach property {startpoint_clock endpoint_clock} {
      set clock [get_property $path_end $property]
      lappend clocks [expr {$clock in {"" NULL} ? "" : [get_name $clock]}]
    }
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {[$path_end is_path_delay] || $clocks ne [list $clock_name $clock_name]} {
      return [list untimed "the worst path ends at $endpoint under an exception or another clock"]
    }
    set arrival [ns [$path_end data_arrival_time]]
    if {$direction eq "input"} {
      set figure [expr {$arrival - $reference}]
      set other [get_full_name [get_property $path_end startpoint]]
    } else {
      set outside [expr {$arrival - [pin_arrival $path_end $pin]}]
      set margin [ns [$path_end margin]]
      set offset [expr {[ns [$path_end target_clk_delay]] - $reference}]
      set figure [expr {$side eq "max" ? $outside + $margin - $offset : $outside - $margin - $offset}]
      set other $endpoint
    }
    if {[llength $worst]} {
      set previous [lindex $worst 1]
      if {$side eq "max" ? $figure <= $previous : $figure >= $previous} continue
    }
    set worst [list timed $figure $transition $other]
  }
  if {[llength $worst]} { return $worst }
  set value [sta::pin_sim_logic_value $pin]
  if {$value in {0 1}} { return [list constant $value] }
  return [list untimed "no constrained path at the pin"]
}

set counts(ports) 0
set counts(timed) 0
set counts(failing) 0
set counts(constant) 0
set counts(untimed) 0
set failing_lines {}
set constant_lines {}

foreach instance $instances {
  foreach port $ports {
    set pin [get_pins -quiet $instance/$port]
    if {[llength $pin] && [sta::is_clock $pin]} continue
    incr counts(ports)
    if {![llength $pin]} {
      incr counts(untimed)
      lappend failing_lines "NOT FOUND $instance/$port"
      continue
    }
    set group [port_group $port]
    set direction [get_property $pin direction]
    if {$group eq "" || $direction ni {input output}} {
      incr counts(untimed)
      lappend failing_lines "NO BUDGET $instance/$port ($direction)"
      continue
    }
    lassign $stripe_budget($budget_mode,$group) low high
    set limit [expr {$budget_side eq "max" ? $high : $low}]
    lassign [top_figure $pin $direction $budget_side] status figure transition other
    if {$status eq "constant"} {
      incr counts(constant)
      lappend constant_lines "CONSTANT $instance/$port held at $figure"
      continue
    }
    if {$status eq "untimed"} {
      incr counts(untimed)
      lappend failing_lines "UNTIMED $instance/$port: $figure"
      continue
    }

    incr counts(timed)
    set key $group,[expr {$direction eq "input" ? "in" : "out"}],$instance
    set slack [expr {$budget_side eq "max" ? $limit - $figure : $figure - $limit}]
    incr row_ports($key)
    incr row_failing($key) 0
    if {$slack < 0} {
      incr counts(failing)
      incr row_failing($key)
      set relation [expr {$budget_side eq "max" ? ">" : "<"}]
      set route [expr {$direction eq "input" ? "from $other" : "to $other"}]
      lappend failing_lines [format "FAIL %s/%s %s %s %.3f %s %.3f, slack %.3f (%s)" \
        $instance $port $group $transition $figure $relation $limit $slack $route]
    }
    if {![info exists row_slack($key)] || $slack < $row_slack($key)} {
      set row_slack($key) $slack
      set row_figure($key) $figure
      set row_port($key) $port
    }
  }
}

# REPORT
puts ""
puts "Partition port budgets of $partition in $budget_mode mode, $budget_corner corner ($budget_side side), from $budget_table"
puts "Parasitics: [expr {$budget_spef eq "" ? "estimated from the placement" : $budget_spef}]"
puts [format "Reference %.3f ns after the edge of %s, period %.3f ns" $reference $clock_name $period]
puts ""
foreach line [concat $failing_lines $constant_lines] { puts $line }
puts ""
puts [format "%-6s %-4s %7s  %-10s %-24s %8s %8s %6s %8s" group dir budget instance "worst port" figure slack ports failing]
foreach group $groups {
  lassign $stripe_budget($budget_mode,$group) low high
  set limit [expr {$budget_side eq "max" ? $high : $low}]
  foreach dir {in out} {
    if {![llength [array names row_ports $group,$dir,*]]} continue
    foreach instance $instances {
      set key $group,$dir,$instance
      if {![info exists row_ports($key)]} {
        puts [format "%-6s %-4s %7.3f  %-10s %-24s" $group $dir $limit $instance "(no timed port)"]
        continue
      }
      puts [format "%-6s %-4s %7.3f  %-10s %-24s %8.3f %8.3f %6d %8d" $group $dir $limit $instance \
        $row_port($key) $row_figure($key) $row_slack($key) $row_ports($key) $row_failing($key)]
    }
  }
}
puts ""
puts "Summary: $counts(timed) timed, $counts(failing) failing, $counts(constant) constant, $counts(untimed) not found or untimed, of $counts(ports) ports"
if {$counts(failing) || $counts(untimed) || !$counts(timed)} {
  puts "Result: FAIL"
  exit 1
}
puts "Result: PASS"
