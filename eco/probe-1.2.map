# Candidate signals for the release 1.2 map, each probed in both polarities
# against release 1.1's netlist (eco_spare_map.py --probe); see
# runs/eco_1_2.rst, section The slew limit
tap reset ~out("u_apb_reset/u_bypass_select", "Y")
tap wa port("apb_psel") & port("apb_penable") & port("apb_pwrite") & q("u_apb_regs.apb_pready")
tap wa18 port("apb_psel") & port("apb_penable") & port("apb_pwrite") & q("u_apb_regs.apb_pready") & address(0x018)
tap wa18r port("apb_psel") & port("apb_penable") & port("apb_pwrite") & q("u_apb_regs.apb_pready") & address(0x018) & out("u_apb_reset/u_bypass_select", "Y")
tap wa18p2 port("apb_psel") & port("apb_penable") & port("apb_pwrite") & q("u_apb_regs.apb_pready") & address(0x018) & port("apb_pwdata[2]")
tap ew_p2 port("apb_psel") & port("apb_penable") & port("apb_pwrite") & q("u_apb_regs.apb_pready") & address(0x014) & port("apb_pwdata[2]")
tap a14 address(0x014)
tap a18 address(0x018)
tap a00 address(0x000)
tap a00r address(0x000) & out("u_apb_reset/u_bypass_select", "Y")
tap a18r address(0x018) & out("u_apb_reset/u_bypass_select", "Y")
tap a14r address(0x014) & out("u_apb_reset/u_bypass_select", "Y")
tap rv q("u_cmd_cdc.u_apb.report_valid")
tap rvr q("u_cmd_cdc.u_apb.report_valid") & out("u_apb_reset/u_bypass_select", "Y")
tap p2 port("apb_pwdata[2]")
tap p2r port("apb_pwdata[2]") & out("u_apb_reset/u_bypass_select", "Y")
tap irqd out("u_apb_regs.irq$_SDFF_PP0_", "D")
tap s1 q("u_apb_regs.irq_status[1]")
tap e1 q("u_apb_regs.irq_enable[1]")
tap s1r q("u_apb_regs.irq_status[1]") & out("u_apb_reset/u_bypass_select", "Y")
tap rd port("apb_psel") & ~port("apb_pwrite")
tap rd2 port("apb_psel") & ~port("apb_pwrite") & ~port("apb_penable")
