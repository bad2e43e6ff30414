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
