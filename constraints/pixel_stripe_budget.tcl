# PARTITION PORT BUDGETS
# Delays in ns outside the partition, against core_clk at its pins and counted
# from the mean clock arrival of its registers, which the top's tree matches
# with its own. Each entry is {min max}. The top checks its side against the
# same table. Planning figures at the slow corner: a register's clock to
# output 0.6 ns, a buffered wire on met3 or met4 1.0 ns/mm.
#
# dig       top input 5.3, the buffers in the south strip and up to 800 um
#           along it to the pin 3.2; the partition's input register sits at
#           its pins and needs under 1 ns of the rest
# slot      dig_valid and dig_slot feed all four partitions from one pin set at
#           the south centre, up to 3 mm along the south strip; both are
#           registered inside the partition, about 650 um from its pins. At
#           10.0 the routed top of run r17 took 10.17 to u_stripe3 (4.9 ns
#           of buffered wire) while the partition's own path took 1.1 ns to
#           the register with 0.6 ns to spare, so 1.0 ns moved to the top:
#           at 11.0 the partition's flow drives the path with a buf_6, its
#           data reach the register 0.31 ns sooner at ss and the register's
#           setup time is 0.17 ns shorter (run r24)
# cfg       register at the top's centre 0.6, up to 2.5 mm 3.0, fan-out to four
#           partitions 0.6, and margin; the index decode and load mux inside
#           the partition take about 2 ns of the rest
# reset     synchronizer at the north centre 0.6, up to 2.5 mm 3.0, tree over
#           the partitions and the top 1.4; the partition's own reset tree
#           reaches a few hundred registers
# hit       up to 1.5 mm to the column mask register 1.5, its select and setup
#           1.0, the rest kept for the top
# scan      func: the shift budget scaled to the core period
#           shift: top pin 20.0, then the route from the east edge to the
#           far partition (see shift)
# shift     dig and reset come from the top pins at 20.0 through a buffer or
#           the reset bypass. dig_valid, dig_slot and scan first had 21.0
#           and 24.0, which took 1 ns from the pins at the south centre and
#           the east edge to the far partitions; on the final top of run r17
#           those 3 mm routes take up to 4.9 ns (dig_valid to u_stripe3,
#           24.87) and 6.3 ns (scan_out of u_stripe1, 26.31) at ss, so the
#           shift budgets of slot and scan are 26.0 and 28.0. The partition's
#           own shift paths had 21.3 ns of slack at ss under the old ones.

set stripe_period(func)  13.333
set stripe_period(shift) 50.0

set stripe_budget(func,dig)    {0.0 8.5}
set stripe_budget(func,slot)   {0.0 11.0}
set stripe_budget(func,cfg)    {0.0 9.0}
set stripe_budget(func,reset)  {0.0 6.0}
set stripe_budget(func,hit)    {0.0 6.0}
set stripe_budget(func,scan)   {0.0 6.0}

set stripe_budget(shift,dig)   {0.0 21.0}
set stripe_budget(shift,slot)  {0.0 26.0}
set stripe_budget(shift,cfg)   {0.0 9.0}
set stripe_budget(shift,reset) {0.0 24.0}
set stripe_budget(shift,hit)   {0.0 6.0}
set stripe_budget(shift,scan)  {0.0 28.0}
