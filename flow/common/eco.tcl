source $::env(SCRIPTS_DIR)/load.tcl

# FIGURES
# Each step prints one line: its run time, worst setup and hold slack at each
# corner, slew and capacitance violations, and the router's violations and
# antenna nets where the step changed the wires ("-" where it did not).
#
# ECO_OUTPUT names the result without its extension (the flow's 6_1_fill by
# default); its base name also prefixes the round's reports.
set output $::env(RESULTS_DIR)/6_1_fill
if {[env_var_exists_and_non_empty ECO_OUTPUT]} {
  set output $::env(ECO_OUTPUT)
}
set ::eco_reports $::env(REPORTS_DIR)/[file tail $output]
set figures_file [open ${::eco_reports}_figures.log w]

proc eco_figures {step seconds {router -} {antenna -}} {
  set line [format "%-24s %6d s" $step $seconds]
  foreach corner $::env(CORNERS) {
    append line [format "  %s setup %7.3f hold %7.3f" $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  append line [format "  slew %4d  cap %4d  router %4s  antenna %4s" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $router $antenna]
  puts "ECO $line"
  puts $::figures_file $line
  flush $::figures_file
}

proc eco_step {step script} {
  set start [clock seconds]
  uplevel 1 $script
  return [expr {[clock seconds] - $start}]
}

proc antenna_nets {} {
  return [check_antennas -report_file ${::eco_reports}_antennas.log]
}

# DESIGN
set seconds [eco_step load {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  log_cmd read_db {*}[hier_options] $::env(ECO_ODB)
  log_cmd read_sdc $::env(ECO_SDC)
  if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
  }
  if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  set_propagated_clock [all_clocks]
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
}]

# PARASITICS
# ECO_SPEF pairs each corner with sign-off's extraction of this database. A
# file older than the database belongs to an earlier layout and is not read.
# Without it the wires are extracted with ECO_RCX_RULES (corner and rules
# file), and without those parasitics are estimated from global routing.
# Nets that a repair changes keep their old parasitics, or none, until the
# next extraction after detailed routing.
#
# Extraction runs in a session of its own on a copy of the database:
# extract_parasitics re-encodes the wires of the database that it reads and
# drops the router's patches (a routed partition of run r26 had 4,405 before
# and none after), and without them KLayout's DRC found 903 met3 areas under
# the minimum (run r24).
set ::eco_dir [file dirname [file normalize [info script]]]
proc extract_wires {} {
  if {![env_var_exists_and_non_empty ECO_RCX_RULES]} {
    log_cmd estimate_parasitics -global_routing
    return
  }
  set copy $::env(RESULTS_DIR)/eco_extract.odb
  write_db $copy
  set ::env(EXTRACT_ODB) $copy
  set ::env(EXTRACT_RULES) $::env(ECO_RCX_RULES)
  set ::env(EXTRACT_DIR) $::env(RESULTS_DIR)
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
    [file join $::eco_dir extract.tcl] >@ stdout 2>@ stderr
  file delete $copy
  foreach {corner rules} $::env(ECO_RCX_RULES) {
    log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/eco_$corner.spef
  }
}

# With ECO_GLOBAL_ROUTE set to 1 the global routes are made again from the
# routed netlist first, rather than taken as the flow stored them before its
# antenna rounds after detailed routing (trial v1 of run r24).
if {[env_var_equals ECO_GLOBAL_ROUTE 1]} {
  set seconds [expr {$seconds + [eco_step global_route_again {
    log_cmd global_route -allow_congestion
  }]}]
}

set spef_read [env_var_exists_and_non_empty ECO_SPEF]
if {$spef_read} {
  foreach {corner file} $::env(ECO_SPEF) {
    if {![file exists $file] || [file mtime $file] < [file mtime $::env(ECO_ODB)]} {
      utl::warn FLW 901 "$file is missing or older than $::env(ECO_ODB), so it is not read."
      set spef_read 0
    }
  }
}
set seconds [expr {$seconds + [eco_step parasitics {
  if {$spef_read} {
    foreach {corner file} $::env(ECO_SPEF) {
      log_cmd read_spef -corner $corner $file
    }
  } else {
    extract_wires
  }
}]}]

set start [clock seconds]
drt::check_drc -output_file ${::eco_reports}_start_drc.rpt
set report [open ${::eco_reports}_start_drc.rpt]
set router [llength [lsearch -all [split [read $report] \n] "violation type:*"]]
close $report
set antenna [antenna_nets]
eco_figures start [expr {$seconds + [clock seconds] - $start}] $router $antenna

# START POINT
# Masters, places and pins as routed, to tell afterwards which cells may move
# and which nets need new wires.
set block [ord::get_db_block]

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc inst_place {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set seconds [eco_step remove_fillers { remove_fillers }]
eco_figures remove_fillers $seconds

foreach inst [$block getInsts] {
  set routed_place([$inst getName]) [inst_place $inst]
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set routed_pins([$net getName]) [net_pins $net]
}

# CLOCK BALANCE
# ECO_CLOCK_TCL names a script that changes the clock tree on the round's
# extracted parasitics before the repairs, so that the hold repair sees the
# new arrivals and the changed cells are placed and routed with the rest.
if {[env_var_exists_and_non_empty ECO_CLOCK_TCL]} {
  set seconds [eco_step clock_balance { source $::env(ECO_CLOCK_TCL) }]
  eco_figures clock_balance $seconds
}

# REPAIR
# With ECO_REPAIR_DESIGN set to upsize, the round does not run the resizer's
# repair_design: each cell that drives a pin over its slew or capacitance
# limit at the slow corner takes the strongest master of its own family
# (mux2i_1 to mux2i_4), or, where it has none (the hold repair's delay
# cells), a buf_8 at its output drives the net; nothing else changes. The resizer leaves nets
# that STA holds constant: on run r30's top, two mux2i_1 cells of u_select
# whose data inputs are tie cells of the matchers drive 260 um at 2.0 ns by
# the global route's estimate, and its repair_design found 2 slew violations
# where there were 8. Its broad repair on routed tops (run r31's trials on
# r29's layout) took the slew pins from 21 to 6 by its estimate and back to
# 21 or 22 after routing, with 7 or 8 capacitance pins and 13 to 15 antenna
# nets, since it buffered and moved 65 to 137 cells among locked ones.
proc violating_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -corner slow
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text \n] {
    if {![string match "*(VIOLATED)*" $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} continue
      dict set drivers [$inst getName] [list [$driver instance] $inst $net]
    }
  }
  return [dict values $drivers]
}

set ::eco_upsize_buffer sky130_fd_sc_hd__buf_8
proc upsize_drivers {} {
  set changed 0
  set buffered 0
  foreach driver [violating_drivers] {
    lassign $driver sta_inst inst net
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_([0-9]+)$} $master - family drive]} continue
    set best $master
    set best_drive $drive
    foreach cell [get_lib_cells -quiet ${family}_*] {
      set name [get_name $cell]
      if {![regexp {_([0-9]+)$} $name - size] || [get_property $cell dont_use]} continue
      if {$size > $best_drive} {
        set best $name
        set best_drive $size
      }
    }
    if {$best eq $master} {
      # A delay cell of the hold repair has no stronger master of its own: a
      # buffer at its output drives the net instead.
      lassign [$inst getLocation] x y
      incr buffered
      insert_buffer -buffer_cell $::eco_upsize_buffer -net $net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_upsize_buffer_$buffered
      puts "ECO [$inst getName] ($master): no stronger master, buffered by eco_upsize_buffer_$buffered"
      incr changed
      continue
    }
    replace_cell $sta_inst [lindex [get_lib_cells $best] 0]
    puts "ECO [$inst getName]: $master -> $best"
    incr changed
  }
  return $changed
}

if {[env_var_equals ECO_REPAIR_DESIGN upsize]} {
  set seconds [eco_step upsize_drivers {
    log_cmd global_route -start_incremental
    set upsized [upsize_drivers]
    puts "ECO $upsized drivers upsized or buffered"
  }]
  eco_figures upsize_drivers $seconds
} else {
  set seconds [eco_step repair_design {
    log_cmd global_route -start_incremental
    repair_design_helper
  }]
  eco_figures repair_design $seconds
}

# ECO_SETUP_ARGS adds options to the setup repair. On the routed partition
# (run r24) its rebuffering and its buffer removal each stopped the round
# with RSZ-0074 (a net's global route reached fewer pins than the net has),
# so the partition's rounds ran with -skip_buffering -skip_gate_cloning
# -skip_buffer_removal.
#
# ECO_REPAIR_SETUP and ECO_REPAIR_HOLD set to 0 leave out the setup or the
# hold repair. The round times the flow's SDC, which leaves scan_en free: on
# run r29's routed top (trial of run r31) its worst setup, -0.38 ns, was the
# scan enable's delay bound into u_port's registers (u_port/state[0] SCE),
# which sign-off's func mode holds still by case analysis and its shift mode
# passes, and the setup repair changed cells for it.
if {![env_var_equals ECO_REPAIR_SETUP 0]} {
  set seconds [eco_step repair_setup { repair_timing_helper -setup {*}[env_var_or_empty ECO_SETUP_ARGS] }]
  eco_figures repair_setup $seconds
}

#
# ECO_HOLD_ARGS adds options to the hold repair. The top's rounds give it
# -allow_setup_violations, since that scan-enable bound is the round's worst
# setup and not a path that sign-off times in func: run r37's first round
# ended its hold repair at -0.012 ns (RSZ-0064), and trial exp38 with the
# option gave the same figures, so the option has not been seen to change a
# repair; the second round of exp38 took the last 20 endpoints to +0.150 ns
# by its estimate and +0.141 ns after its routing and extraction.
if {![env_var_equals ECO_REPAIR_HOLD 0]} {
  set seconds [eco_step repair_hold { repair_timing_helper -hold {*}[env_var_or_empty ECO_HOLD_ARGS] }]
  eco_figures repair_hold $seconds
}

# LEGALIZATION
# Every cell that kept its master and place is locked, so that only new and
# resized cells move, and is placed again after.
set seconds [eco_step detailed_placement {
  source [file join [file dirname [info script]] tie_padding.tcl]
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![info exists routed_place($name)]} continue
    if {[lindex $routed_place($name) 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  # The flow's own reach (DETAIL_PLACEMENT_ARGS): with the default one the
  # first trial on the top of run r17 stopped with DPL-0036 on a hold buffer.
  log_cmd detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # The padding serves the legalization of the new and resized cells. Run
  # r28's routed top had two tie cells in u_buffer1's SRAM wrapper with less
  # than a site beside them, where KLayout's DRC found nothing, and the check
  # with the padding stopped the round (DPL-0011), so it checks overlaps and
  # rows without it.
  set_placement_padding -global -left 0 -right 0
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
}]
puts "ECO [llength $locked] cells locked"
eco_figures detailed_placement $seconds

# NETS TO ROUTE AGAIN
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists routed_place($name)] || $routed_place($name) ne [inst_place $inst]} {
    set moved($name) 1
  }
}
set rewired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set name [$net getName]
  set changed [expr {![info exists routed_pins($name)] || $routed_pins($name) ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$changed} break
    set changed [info exists moved([[$iterm getInst] getName])]
  }
  if {$changed} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "ECO [array size moved] cells new, resized or moved; wires removed from $rewired nets"

# The incremental route may end with overflow, for detailed routing to
# settle: on run r23's routed top, with 3,333 nets to route again, it stopped
# with GRT-0232 after 33 minutes without -allow_congestion, and ended in 126 s
# with it (run r26).
set seconds [eco_step global_route { log_cmd global_route -end_incremental -allow_congestion }]
eco_figures global_route $seconds

# DETAILED ROUTING
set route_args [list -output_drc ${::eco_reports}_route_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# With ECO_ROUTE_ALL set to 1, every signal wire is removed ahead of each
# detailed route, and the router starts again from the global routes, which
# are kept.
proc clear_wires {} {
  if {![env_var_equals ECO_ROUTE_ALL 1]} {
    return
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

set seconds [eco_step detailed_route {
  clear_wires
  log_cmd detailed_route {*}$route_args
  extract_wires
}]
set antenna [antenna_nets]
eco_figures detailed_route $seconds [drt::detailed_route_num_drvs] $antenna

# ANTENNAS
# Rerouted long nets can break the antenna rule again, so repair and routing
# alternate for up to ECO_ANTENNA_ROUNDS rounds (three by default). The
# round's incremental global route may end with congestion (GRT-0115), and
# a repair_antennas without -allow_congestion then left guides that stopped
# the next detailed route with DRT-0352 (run r37's top, first round); with
# it, trial exp38 routed that round's three antenna rounds to 0 violations.
set rounds 3
if {[env_var_exists_and_non_empty ECO_ANTENNA_ROUNDS]} {
  set rounds $::env(ECO_ANTENNA_ROUNDS)
}
set round 0
while {$antenna > 0 && $round < $rounds} {
  incr round
  set seconds [eco_step repair_antennas_$round { repair_antennas -allow_congestion }]
  eco_figures repair_antennas_$round $seconds
  set seconds [eco_step detailed_route_$round {
    clear_wires
    log_cmd detailed_route {*}$route_args
    extract_wires
  }]
  set antenna [antenna_nets]
  eco_figures detailed_route_$round $seconds [drt::detailed_route_num_drvs] $antenna
}

# FILL AND OUTPUT
# The result takes the place of the flow's 6_1_fill, so that its report and
# GDS steps run on it.
set seconds [eco_step fill {
  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}]
eco_figures fill $seconds

write_db $output.odb
file copy -force $::env(ECO_SDC) $output.sdc
close $figures_file
