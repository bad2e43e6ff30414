# SUPPLY TIES OF DONT-TOUCH CELLS
# global_connect skips every instance marked dont_touch (ODB-0383), so the
# partition output buffers that global placement puts in and marks
# dont_touch (global_place_post.tcl) keep their supply pins on no net,
# although the row rails reach them in the layout. This step, after the ECO
# rounds, lifts the mark for the time of one global_connect with the rules
# stored in the database (pdn.tcl), puts it back, and then stops the flow if
# any instance still has a supply pin on no net.
# Env: TIES_ODB (read), TIES_OUTPUT (written, with .odb).
read_db $::env(TIES_ODB)
set block [ord::get_db_block]
if {[llength [$block getGlobalConnects]] == 0} {
  utl::error FLW 9111 "$::env(TIES_ODB) holds no global connection rules."
}
set marked {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend marked $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $marked {
  $inst setDoNotTouch 1
}
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr loose
      if {$loose <= 10} {
        puts "supply pin on no net: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$loose > 0} {
  utl::error FLW 9112 "$loose supply pins are on no net after global_connect."
}
puts "Supply ties: [llength $marked] dont_touch instances connected, no supply pin on no net"
write_db $::env(TIES_OUTPUT).odb
