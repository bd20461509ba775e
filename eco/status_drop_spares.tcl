# STATUS [3] and ID 0x43494402 on the base's spare cells
# Each cell gives its name, its spare kind, each input pin with the source
# that drives it, and for a flop its clock. Sources:
#   q REGISTER        output of a register of the base that resets to 0
#   nq REGISTER       complement of a register that resets to 1, which the
#                     kit's flops, having no set, hold inverted at their Q
#   pin CELL PIN      net on a pin of a cell of the base
#   input PORT        net behind the port's input buffer
#   cell NAME         output of another cell of this change
# Each reconnection then moves one pin of the base onto a cell of the change.

set eco_spare_cells {
  {status_index_high nor2_1 {A {q u_apb_regs.read_index[1]} B {q u_apb_regs.read_index[2]}}}
  {status_read_n nand2_1 {A {cell status_index_high} B {pin u_core_regs.u_gate_read.u_gate GATE}}}
  {status_read nor2_1 {A {q u_apb_regs.read_index[0]} B {cell status_read_n}}}
  {status_keep_n o21ai_1 {A1 {q u_apb_regs.read_index[0]} A2 {cell status_read_n} B1 {cell dropped_since_read}}}
  {status_drop_n inv_1 {A {q u_report_queue.push_dropped}}}
  {status_next nand2_1 {A {cell status_drop_n} B {cell status_keep_n}}}
  {dropped_since_read sdfrbp_1 {D {cell status_next} RESET_B {pin u_core_regs.read_acknowledge RESET_B}} clk}
  {status_bit_n inv_1 {A {pin u_core_regs.read_data[3] D}}}
  {status_set_n nand2_1 {A {cell status_read} B {cell dropped_since_read}}}
  {status_bit nand2_1 {A {cell status_bit_n} B {cell status_set_n}}}

  {id_word_1 nor2_1 {A {input paddr[2]} B {input paddr[3]}}}
  {id_word_2 nor2_1 {A {input paddr[4]} B {input paddr[5]}}}
  {id_word_3 nor2_1 {A {input paddr[6]} B {input paddr[7]}}}
  {id_word_4 nor2_1 {A {input paddr[8]} B {input paddr[9]}}}
  {id_word_5 nor2_1 {A {input paddr[10]} B {input paddr[11]}}}
  {id_word_low_n nand2_1 {A {cell id_word_1} B {cell id_word_2}}}
  {id_word_high_n nand2_1 {A {cell id_word_3} B {cell id_word_4}}}
  {id_word_zero nor2_1 {A {cell id_word_low_n} B {cell id_word_high_n}}}
  {id_select_n nand2_1 {A {cell id_word_zero} B {cell id_word_5}}}
  {id_idle_read nor2_1 {A {input penable} B {input pwrite}}}
  {id_setup_read_n nand2_1 {A {input psel} B {cell id_idle_read}}}
  {id_answer_n nand2_1 {A {q u_apb_regs.read_state[0]} B {q u_apb_regs.u_read_ack_sync.stage2}}}
  {id_answer nor2_1 {A {q u_apb_regs.read_state[1]} B {cell id_answer_n}}}
  {id_core_lost_n nand2_1 {A {q u_apb_regs.waiting} B {nq u_apb_regs.u_core_up_sync.stage2}}}
  {id_core_lost inv_1 {A {cell id_core_lost_n}}}
  {id_no_override nor2_1 {A {cell id_answer} B {cell id_core_lost}}}
  {id_setup_id nor2_1 {A {cell id_select_n} B {cell id_setup_read_n}}}
  {id_load_n nand2_1 {A {cell id_setup_id} B {cell id_no_override}}}
  {id_bit0_n nand2_1 {A {pin u_apb_regs.read_value[0] D} B {cell id_load_n}}}
  {id_bit0 inv_1 {A {cell id_bit0_n}}}
  {id_bit1_n inv_1 {A {pin u_apb_regs.read_value[1] D}}}
  {id_bit1 nand2_1 {A {cell id_bit1_n} B {cell id_load_n}}}
}

set eco_spare_reconnect {
  {u_core_regs.read_data[3] D {cell status_bit}}
  {u_apb_regs.read_value[0] D {cell id_bit0}}
  {u_apb_regs.read_value[1] D {cell id_bit1}}
}
