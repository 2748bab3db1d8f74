# Release 1.2 on release 1.1's spare cells: IRQ_STATUS and IRQ_ENABLE
# bit 2 (long stall) and ID version 0x03.
#
#   tap NAME EXPRESSION       an existing net with this value over random
#                             register and port values; q() is a register's
#                             state, port() an input, address() a decode of
#                             apb_paddr, M all ones
#   pin NAME REGISTER PIN     the net on a pin of the database
#   gate NAME KIND INPUTS [@ISLAND]
#                             a spare gate, its output net NAME; kinds nand,
#                             nor, inv, mux (AO22: A1 A2 B1 B2) and buf
#   flop NAME REGISTER D=NET beside=REGISTER [@ISLAND]
#                             a spare scan flop standing for REGISTER of
#                             the patched RTL; NAME carries its QN
#   rewire REGISTER PIN NET   an existing pin onto a net of the patch
#   delay REGISTER PIN        a spare buffer in front of the pin (hold)

# Existing signals
tap reset ~out("u_apb_reset/u_bypass_select", "Y")
tap write_access port("apb_psel") & port("apb_penable") & port("apb_pwrite") & q("u_apb_regs.apb_pready")
tap pwdata_2_kept port("apb_pwdata[2]") & out("u_apb_reset/u_bypass_select", "Y")
tap enable_write port("apb_psel") & port("apb_penable") & port("apb_pwrite") & q("u_apb_regs.apb_pready") & address(0x014)
tap enable_keep ~(port("apb_psel") & port("apb_penable") & port("apb_pwrite") & q("u_apb_regs.apb_pready") & address(0x014))
tap status_selected address(0x018)
tap enable_selected_n ~address(0x014)
tap id_selected_n ~address(0x000)
pin report_valid_n u_cmd_cdc.u_apb.report_valid QN
pin stalls_12_n u_cmd_cdc.u_apb.report_stalls[12] QN
pin stalls_13_n u_cmd_cdc.u_apb.report_stalls[13] QN
pin stalls_14_n u_cmd_cdc.u_apb.report_stalls[14] QN
pin stalls_15_n u_cmd_cdc.u_apb.report_stalls[15] QN
pin stalls_28_n u_cmd_cdc.u_apb.report_stalls[28] QN
pin stalls_29_n u_cmd_cdc.u_apb.report_stalls[29] QN
pin stalls_30_n u_cmd_cdc.u_apb.report_stalls[30] QN
pin stalls_31_n u_cmd_cdc.u_apb.report_stalls[31] QN
pin irq_old u_apb_regs.irq D
pin prdata_2_old u_apb_regs.apb_prdata[2] D
pin prdata_8_old u_apb_regs.apb_prdata[8] D

# Long stall: bits 15:12 or 31:28 of the report not all 0
# Bits 28, 29 and 31 lie nearer island 1_0 and are joined there, and a
# spare buffer carries their result across.
gate output_pair nand stalls_28_n stalls_29_n @1_0
gate stalls_31 inv stalls_31_n @1_0
gate output_rest_short nor output_pair stalls_31 @1_0
gate output_rest_far buf output_rest_short @1_0
gate input_low nand stalls_12_n stalls_13_n
gate input_high nand stalls_14_n stalls_15_n
gate input_short nor input_low input_high
gate output_long nand stalls_30_n output_rest_far
gate output_long_n inv output_long
gate long_stall nand input_short output_long_n

# IRQ_STATUS bit 2: set by a long-stall report, W1C, reset to 0
#   next = reset_n & bit & ~clear | reset_n & report_valid & long_stall
flop status_2_n u_apb_regs.irq_status[2] D=status_2_next beside=u_apb_regs.irq_status[1]
gate status_write_n nand write_access status_selected
gate status_write inv status_write_n
gate status_clear_n nand status_write pwdata_2_kept
gate status_2_kept nor reset status_2_n
gate report_kept nor reset report_valid_n
gate status_2_next mux status_2_kept status_clear_n report_kept long_stall

# IRQ_ENABLE bit 2: loaded by a write, reset to 0
flop enable_2_n u_apb_regs.irq_enable[2] D=enable_2_next beside=u_apb_regs.irq_enable[1]
gate enable_2_kept nor reset enable_2_n
gate enable_2_next mux enable_write pwdata_2_kept enable_keep enable_2_kept

# irq: the old term, or bit 2 and its enable, from the next state
gate long_irq_n nand status_2_next enable_2_next
gate irq_old_n inv irq_old
gate irq_next nand irq_old_n long_irq_n
rewire u_apb_regs.irq D irq_next

# Read data bit 2: IRQ_STATUS and IRQ_ENABLE
gate enable_selected inv enable_selected_n
gate read_2 mux status_selected status_2_kept enable_selected enable_2_kept
gate prdata_2_next_n nor prdata_2_old read_2
gate prdata_2_next inv prdata_2_next_n
rewire u_apb_regs.apb_prdata[2] D prdata_2_next

# Read data bit 8: ID version 0x03
gate read_8 nor reset id_selected_n
gate prdata_8_next_n nor prdata_8_old read_8
gate prdata_8_next inv prdata_8_next_n
rewire u_apb_regs.apb_prdata[8] D prdata_8_next

# Hold at FF: the scan link into status_cycles[13] is timed at +3.4 ps
delay u_cmd_cdc.u_core.status_cycles[13] SI
