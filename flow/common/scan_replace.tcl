# SCAN FLOPS
set_dft_config -clock_mixing no_mix
scan_replace

# SCAN ENABLE
# scan_replace leaves the new enables open, and the chains are stitched only
# after placement, so the enables join the port now to be timed from the start.
set block [ord::get_db_block]
set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [$enable getNet] ne "NULL"} continue
  $enable connect $enable_net
  incr scan_flops
}
puts "Scan enables connected: $scan_flops"
