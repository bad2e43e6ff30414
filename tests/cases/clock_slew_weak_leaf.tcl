# deliberate test input: one leaf of the clock tree is driven by a weak
# buffer, so that its register clock pins stand above the top's clock-path
# limit (0.24 ns at ss) but below the design-wide max_transition (1.5 ns).
# Sourced by scripts/clock_report.tcl through CLOCK_EDIT_TCL, in its session
# only; the database is not written.
set weak_done 0
foreach weak_inst [[ord::get_db_block] getInsts] {
  if {![regexp {__clkbuf_(8|16)$} [[$weak_inst getMaster] getName]]} continue
  set weak_out ""
  foreach term [$weak_inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { set weak_out [$term getNet] }
  }
  if {$weak_out eq ""} continue
  set weak_loads {}
  foreach term [$weak_out getITerms] {
    if {![$term isInputSignal]} continue
    set master [[$term getInst] getMaster]
    if {[$master isBlock] || ![regexp {__(s?dfx|s?dfr|s?edf|s?dfb)} [$master getName]]} {
      set weak_loads {}
      break
    }
    lappend weak_loads [string map {\\ ""} [$term getName]]
  }
  if {[llength $weak_loads] < 4} continue
  set weak_old [[$weak_inst getMaster] getName]
  foreach master {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4} {
    replace_cell [get_cells [string map {\\ ""} [$weak_inst getName]]] [get_lib_cells */$master]
    set worst 0.0
    foreach load $weak_loads {
      set worst [expr {max($worst, [get_property [get_pins $load] slew_max])}]
    }
    if {$worst > 0.30 && $worst < 1.40} {
      puts [format "Test input: %s %s -> %s, worst slew of its %d register clock pins %.3f ns" \
        [$weak_inst getName] $weak_old $master [llength $weak_loads] $worst]
      set weak_done 1
      break
    }
  }
  if {$weak_done} break
  replace_cell [get_cells [string map {\\ ""} [$weak_inst getName]]] [get_lib_cells */$weak_old]
}
if {!$weak_done} { error "clock_slew_weak_leaf: no leaf of 4 or more registers could be weakened to between 0.30 and 1.40 ns" }
