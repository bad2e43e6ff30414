source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CI_ODB)
set mode $::env(CI_MODE)
set report [open $::env(CI_REPORT) a]

proc verdict {report ok check detail} {
  set line "[expr {$ok ? "PASS" : "FAIL"}] $check: $detail"
  puts $report $line
  puts $line
}

# CONSTRAINTS
# Names that match nothing are found in this session's log afterwards.
read_sdc $::env(CI_SDC)
set setup_report [file join $::env(LOG_DIR) ci_check_setup_$mode.txt]
check_setup -verbose -unconstrained_endpoints > $setup_report
set endpoints 0
set channel [open $setup_report]
foreach line [split [read $channel] "\n"] {
  regexp {There are (\d+) unconstrained endpoints} $line -> endpoints
}
close $channel
verdict $report [expr {$endpoints == 0}] "unconstrained endpoints ($mode)" "$endpoints, listed in [file tail $setup_report]"

# MACROS
# Each block must be placed, inside the core, on the site grid and clear of
# the others.
if {$mode eq "flow"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set macros {}
  set illegal {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend illegal "$name unplaced"
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend illegal "$name outside the core"
    } elseif {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      lappend illegal "$name off the site grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend illegal "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  verdict $report [expr {![llength $illegal]}] "macros" "[llength $macros] checked[expr {[llength $illegal] ? ", [join $illegal {, }]" : ""}]"

  # SUPPLIES
  # The flow connects the supplies of added buffers only at the end, so the
  # database's own connection rules are applied first; a pin that they miss
  # stays open and fails.
  global_connect
  set open {}
  set pins 0
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
      incr pins
      set net [$term getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend open "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  set unported {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && ![llength [$net getBTerms]]} {
      lappend unported [$net getName]
    }
  }
  verdict $report [expr {![llength $open]}] "supply pins" "$pins checked, [llength $open] unconnected [lrange $open 0 9]"
  verdict $report [expr {![llength $unported]}] "supply ports" "nets without a port: [expr {[llength $unported] ? $unported : "none"}]"
}
close $report
