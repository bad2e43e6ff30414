# PARTITION OUTPUT BUFFERS
# The partition's wire from an output's driver to its pin joins the top's
# net, and the merged GDS holds the two together to the antenna rule, while
# the top's check sees the top's metal only (pin_buffers.py says more). Each
# output that pin_buffers.py lists, whose driver stands 100 um or more from
# its pin, gets a buf_8 (gate area 0.7425 um2, against 0.159 for a buf_2)
# just outside the partition at its pin: the block's wire then ends at that
# gate, and the rest of the net is the top's, with a driver that its check
# sees. The buffers are dont_touch, so that no repair removes or shrinks
# them; detailed placement legalizes them.
proc place_pin_buffers {table} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
  if {$master eq "NULL"} {
    utl::error FLW 9101 "No master sky130_fd_sc_hd__buf_8 for the partition output buffers."
  }
  set pins {}
  set file [open $table]
  foreach line [split [read $file] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lappend pins [lindex $line 0]
  }
  close $file
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pixel_stripe"} continue
    set box [$inst getBBox]
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 9102 "[$inst getName]/$pin is missing or unconnected."
      }
      set net [$iterm getNet]
      set name "pin_buffer_[$inst getName]_[regsub -all {[][]} $pin _]"
      set inner [odb::dbNet_create $block "${name}net"]
      set buffer [odb::dbInst_create $block $master $name]
      $iterm disconnect
      $iterm connect $inner
      [$buffer findITerm A] connect $inner
      [$buffer findITerm X] connect $net
      # At the pin's centre, moved off the partition across its nearest edge.
      set shape [$iterm getBBox]
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
        [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
      set edge [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
      set width [$master getWidth]
      set height [$master getHeight]
      switch $edge {
        0 { set x [expr {[$box xMin] - $width}]; set y [expr {$y - $height / 2}] }
        1 { set x [$box xMax]; set y [expr {$y - $height / 2}] }
        2 { set y [expr {[$box yMin] - $height}]; set x [expr {$x - $width / 2}] }
        3 { set y [$box yMax]; set x [expr {$x - $width / 2}] }
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $buffer setDoNotTouch 1
      incr added
      puts "Partition output buffer $name at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) on [$net getName]"
    }
  }
  puts "Put $added buffers at partition outputs"
}
place_pin_buffers $::env(TOP_PIN_BUFFERS)

# SAMPLE PORT BUFFERS
# Global placement spreads the buffers of the sample ports out of the south
# strip's two rows, up to 800 um from their pins, so each is put back under
# its pin, between the pin and the partition pin that it drives. Detailed
# placement then legalizes it in the strip.
set block [ord::get_db_block]
set row_y [expr {[[$block getCoreArea] yMin]}]
set moved 0
foreach term [$block getBTerms] {
  if {![string match dig_sample* [$term getName]]} continue
  set pin [$term getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  foreach iterm [[$term getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $row_y
    incr moved
  }
}
puts "Moved $moved sample port buffers under their pins"

# CAPTURE CHANNELS
# Placed after the resizer, as up to run r27, the channels' cells left their
# nets' buffers where global placement had put the cells, up to 500 um away
# in the south strip (u_readout/place3191 on pair_data[29], run r27), and
# the read-port registers behind the moved buffers stood outside the
# channel.
source [file join [file dirname [info script]] capture.tcl]
place_capture_channels 1
