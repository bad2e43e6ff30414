source [file join [file dirname [info script]] .. common tie_padding.tcl]

# FENCES OFF
# The fences shape global placement only. The detailed placer's improvement
# passes move a few fenced cells across a fence's edge and then fail its own
# region check, so the regions are removed before it runs.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  puts "Removed fence [$region getName]"
  odb::dbRegion_destroy $region
}

# OTHER INPUT PORT BUFFERS
# Global placement left the register port's and the scan ports' input
# buffers up to 600 um from their pins on the west and east edges. A wire
# that a port drives has no driver's diffusion to protect it against the
# antenna rule (29 of the 638 nets over the rule after global routing of
# the r13 tree came from ports), so each input port's buffer is put at its
# pin, inside the core, and the long wire is driven by the buffer.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [string match dig_sample* [$term getName]]} continue
  if {[$term getSigType] in {POWER GROUND CLOCK} || [$term getName] in {core_clk port_clk}} continue
  set net [$term getNet]
  if {$net eq "NULL"} continue
  set sinks [$net getITerms]
  if {[llength $sinks] != 1} continue
  set inst [[lindex $sinks 0] getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match *buf* [$master getName]]} continue
  set pin [$term getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  incr moved
}
puts "Moved $moved other input port buffers to their pins"

# LONG WIRES
# After global routing of the r13 tree, 664 nets ran over 500 um, and most
# of the nets over the antenna rule with their driver's diffusion counted
# were among them (a met3 run of 500 um or more to one small gate breaks
# the side-area ratio even with the driver's diffusion). Such nets are
# buffered here, before legalization, as the repair after placement does
# not limit the wire length. Only nets with every pin above the SRAMs are
# repaired: below their top edge the rows are the pair channels, full of the
# capture registers, and the south strip, and the columns have none. With
# the SRAM nets alone held, 39 buffers of channel nets were legalized up to
# 550 um away into the south strip under the SRAMs, where global routing
# then overflowed (142, all below 50 um; run r16, second attempt).
set sram_top 0
foreach inst [$block getInsts] {
  if {[string match sky130_sram* [[$inst getMaster] getName]]} {
    set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
  }
}
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  set low 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getBBox] yMin] < $sram_top} { set low 1; break }
  }
  foreach bterm [$net getBTerms] {
    if {[[$bterm getBBox] yMin] < $sram_top} { set low 1; break }
  }
  if {$low} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "Long-wire repair leaves out [llength $held] nets with a pin below the SRAMs' top edge"
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -max_wire_length 500 -verbose
foreach net $held {
  $net setDoNotTouch 0
}
