# Settings of the dwb layout, by stage

# Libraries
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set vt_flavours {L R SL}
set site asap7sc7p5t
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Outline
# The first synthesis at LANES = 4 gave 13,175 um2 of standard cells, and the
# 15 macros take 8,848 um2. Both fill 63% of the core, at 3:2 with the long
# side west to east. The outline is fixed from here on and never grows.
set synthesized_cell_area 13175.0
set macro_area 8848.2
set target_utilization 0.63
set aspect 1.5
set core_margin 1.08

# Macro columns, west to east
# Rows narrower than 14 um get no taps, so the west strip, the channels and
# the east strip are 14 um of rows plus the 2 um row halo of each macro.
set row_halo 2.0
set row_halo_vertical 0.54
set west_strip 16.0
set channel 18.0
set east_strip 16.0
set stack_gap 2.16
set narrow_gap 14.0
set south_band 18.0

# Routing
set signal_layers M2-M7
set west_pin_layers {M4 M6}
set east_pin_layers {M4 M6}
set south_pin_layers {M5}

# The NPU top runs its own buses over the block on a third of the M7 tracks:
# 64 of every 192, in bands midway between the block's M7 supply straps.
set m7_period_tracks 192
set m7_reserved_tracks 64

# Power grid
# M7 repeats every 192 M7 tracks, so each period keeps the same share of M7
# for signals and for the top. The block's supply pins are its M9 straps.
# Fed only at bumps 100 um apart, at the worst phase two bumps land on the
# block, and spreading from them sets the drop. M8 and M9 are 0.4 ohm a
# square. Their straps stay just under 0.5 um wide at 0.04 um spacing, since
# wider ones need 0.5 to 1 um in the LEF's table, so each net covers 46% of
# both layers. M5 and M6 straps stand every 2.16 um, as dense as the kit's
# stock grid for M5 and twice it for M6, and M5 at 0.216 um: they carry a
# share of the spreading, feed the cells' rails and give each register file
# four M5 straps of each net over its M4 rails (runs/bump_phases.rst).
set supply_pitch 12.288
set m7_strap_offset 1.0
set m7_strap_width 0.544
set m7_strap_spacing 1.0
set top_strap_width 0.496
set top_strap_spacing 0.04
set top_strap_pitch 1.072
set m5_strap_width 0.216
set m5_strap_pitch 2.16
set m6_strap_pitch 2.16

# Placement
set place_density 0.72

# Scan
# Chains run west to east and back over bands of this height.
set scan_band_height 5.4

# Clock trees
# LVT buffers keep the insertion delay short, which the port budgets pay for.
# Skew at the port registers must stay within 5% of the period of the mean.
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_max_skew 30
set cts_max_sink_slew 70
set cts_macro_buffer BUFx8_ASAP7_75t_L

# Timing repair, in ps
set setup_margin 5
set hold_margin 10

# Global routing capacity held back for the detailed router, by layer
# A quarter is kept on the layers that reach the pins. Over the macro
# columns M6 is the only horizontal layer left, and all the traffic from
# the west edge crosses there, so M6 and M7 keep a tenth.
set route_adjustment {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.10 M7 0.10}

# Fill
# Each threshold voltage has its own implant layer, so each needs its fillers.
set fill_cells {}
foreach vt $vt_flavours {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
