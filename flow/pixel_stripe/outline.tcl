# OUTLINE
# Once the top's outline script has run, its partition size is the die;
# before that the core is the full row height and as wide as the cells need
# at the planned utilization, counting each flop as its scan twin, since
# scan_replace runs after the floorplan.
set margin_x 5.52
set margin_y 5.44
set site_width 0.46

if {[env_var_exists_and_non_empty PARTITION_WIDTH]} {
  set die_width $::env(PARTITION_WIDTH)
  set die_height $::env(PARTITION_HEIGHT)
} else {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [$db findMaster [regsub {__(e?)df} [$master getName] {__s\1df}]]
    if {$twin ne "NULL" && $twin ne $master} { set master $twin }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set core_height $::env(STRIPE_CORE_HEIGHT)
  set core_width [expr {ceil($area / $::env(STRIPE_UTILIZATION) / $core_height / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  puts [format "Cell area with scan flops %.0f um2, core %.2f x %.2f um" $area $core_width $core_height]
}

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
puts "Die $::env(DIE_AREA), core $::env(CORE_AREA)"
