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

# Tree slew aim
# The tree builder keeps every clock net within the clock-path transition
# limit on placement estimates, and routed trunks come out up to 30% slower
# (run r16: 0.334 ns estimated, 0.399 ns extracted at a top leaf buffer's
# input). The tree is therefore built to 0.28 ns. The clock-tree hook reads
# the constraints again, which puts the grade's limit back for the repairs.
set_max_transition -clock_path 0.28 [all_clocks]
