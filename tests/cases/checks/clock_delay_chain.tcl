read_db $::env(DATABASE)

# Put ten buffers in front of the first leaf buffer of the clock tree, which
# delays its flops by far more than the skew limit.
set db [ord::get_db]
set block [ord::get_db_block]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    set leaf $inst
    break
  }
}
set input [$leaf findITerm A]
set net [$input getNet]
$input disconnect
lassign [$leaf getLocation] x y
for {set index 0} {$index < 10} {incr index} {
  set delay [odb::dbInst_create $block $buffer clock_delay_$index]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block clock_delay_net_$index]
  $net setSigType CLOCK
  [$delay findITerm Y] connect $net
}
$input connect $net

write_db $::env(OUTPUT)
