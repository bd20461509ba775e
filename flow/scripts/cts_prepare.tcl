# SRAM clock pins off the tree

# The tree builder would balance the SRAM clock pins against the registers,
# while the SRAMs must see the clock about 0.5 ns ahead of their read flops.
# The pins are taken off here and hung on an early tap once the tree stands.
set ::sram_clock_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  dict set ::sram_clock_nets [$inst getName] [$net getName]
  $pin disconnect
}
utl::info FLW 60 "[dict size $::sram_clock_nets] SRAM clock pins taken off the tree"

# Spare flops free for the tree builder, which stops on a flop it may not touch
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 0
    incr spare_flops
  }
}
utl::info FLW 61 "$spare_flops spare flops free for the clock tree"
