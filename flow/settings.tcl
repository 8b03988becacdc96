# Layout settings by stage

namespace eval flow {
  # Setup
  variable setup
  set setup(design) meshlet_decoder
  set setup(vts) {R L SL}
  set setup(macros) {fakeram_256x128 fakeregfile_128x64}
  set setup(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  set setup(hold_cells) {HB*_ASAP7_75t_*}
  set setup(signal_layers) M2-M7
  set setup(clock_layers) M4-M7
  set setup(top_layer_rc) {M8 8.4e-3 M9 8.9e-3}
  set setup(corner_process) {slow SS typical TT fast FF}

  # Floorplan
  # Fix the width at RTL freeze: 50% utilization over the L of the frozen
  # netlist (8,264 um2 of cells and 10,112 um2 of macros) gave 272.16 um.
  variable floorplan
  set floorplan(width) 272.16
  set floorplan(utilization) 0.50
  set floorplan(utilization_limit) 0.65
  set floorplan(slvt_max_pct) 28
  set floorplan(aspect) 1.6
  set floorplan(notch_x) 0.6
  set floorplan(notch_y) 0.5
  set floorplan(site) asap7sc7p5t
  set floorplan(width_step) 4.32
  set floorplan(obstruction_layers) {M1 M2 M3 M4 M5 M6 M7 M8 M9}
  # The rows beside the notch end a site short of its edge, so that the M1 and M2 rails and the
  # end caps' M1 keep their end-of-line keep-out (0.031 um ahead of a line end) inside the block.
  set floorplan(notch_row_pullback) 0.054

  # Pins
  variable pins
  set pins(side_layers) {M4 M6}
  set pins(bottom_layers) {M5 M7}
  set pins(left) {l2_req_* l2_rsp_*}
  set pins(bottom) {desc_* s_axi_* scan_* rst_n axi_rst_n}
  set pins(notch) {tri_*}
  set pins(clocks) {clk axi_clk}
  set pins(clock_x) 0.42
  set pins(clock_spacing) 2.0
  set pins(length) 0.24
  set pins(end_margin) 1.0
  set pins(corner_margin) 4.0
  set pins(clock_tolerance) 3.0
  set pins(strap_margin) 0.6

  # Macros
  variable macros
  set macros(connectivity) {fakeram_256x128 u_connectivity*}
  set macros(banks) {fakeregfile_128x64 u_gather*u_banks*}
  set macros(halo) 1.0
  set macros(min_row) 14.0
  set macros(channel) 16.2
  set macros(corner_gap) 0.0
  # The strip between the lower banks and the notch carries the wires that turn at the inner
  # corner; at 1.8 um it held more nets than tracks.
  set macros(notch_gap) 4.32
  set macros(back_gap) 0.54
  set macros(pin_track_inside) 6
  # Bank 7's middle lies 144 um from the inner corner once the lower banks leave the strip.
  set macros(bank_reach) 145.0
  set macros(lower_banks) {0 1 2 3 4 5 6 7}
  set macros(upper_banks) {8 9 10 11 12 13 14 15}

  # Taps
  variable taps
  set taps(master) TAPCELL_ASAP7_75t_R
  set taps(distance) 25

  # Spare cells
  # Clusters on a regular pattern over both arms, each within reach of its point, with the mix
  # as type, cell and count. A used spare flop keeps its clock and its place in a chain.
  variable spares
  set spares(mix) {nand2 NAND2x1 2 nor2 NOR2x1 2 inv INVx2 3 aoi21 AOI21x1 1 oai21 OAI21x1 1 ao22 AO22x1 1
    xor2 XOR2x2 1 buf BUFx8 1 sdfh SDFHx1 2}
  set spares(tie) TIELOx1
  set spares(vt) R
  set spares(rows) 2
  set spares(pitch) 25.0
  set spares(clusters) 61
  set spares(reach) 12.0
  set spares(clock) clk
  set spares(macro_keepout) 3.0
  set spares(edge_keepout) 6.0
  # Farthest that a functional register may lie from the nearest cluster's centre
  set spares(register_reach) 25.0
  set spares(revision_cells) {*u_revision*u_tie_*}
  set spares(revision_bits) 8
  set spares(revision_reach) 20.0

  # Power grid
  variable grid
  set grid(rail_width) 0.018
  set grid(m5) {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
  set grid(m6) {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
  set grid(m7) {width 0.544 spacing 0.544 pitch 10.8 offset 2.7}
  set grid(m8) {width 1.96 spacing 2.04 pitch 8.0 offset 1.0}
  set grid(m9) {width 1.96 spacing 2.04 pitch 8.0 offset 1.0}
  set grid(macro_m5) {width 0.12 spacing 0.072 pitch 1.62 offset 1.65}
  set grid(cut_pitch_m6_m7) 0.078
  set grid(cut_pitch_m8_m9) 0.114
  set grid(macro_halo) 1.0
  set grid(pin_layers) {M8 M9}

  # Scan
  variable scan
  set scan(chains) 32
  set scan(flops) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
  set scan(enable) scan_en
  set scan(input) scan_in
  set scan(output) scan_out
  set scan(reset_ports) {rst_n axi_rst_n}
  set scan(stripe) 4.0

  # Global placement
  variable place
  set place(density) 0.60
  set place(overflow) 0.10
  set place(seed) 1
  set place(layer_adjustment) 0.25
  set place(keep_resize_below_overflow) 1.0
  set place(strip_density) 5
  set place(corner_box) {12.0 10.0}
  set place(corner_density) 40
  set place(lower_arm_cells) {}
  set place(clock_wire_layer) M5

  # Clock tree
  # Macro clock pins join the tree after it is built, ahead of the registers by the lead.
  variable cts
  set cts(root_buffer) BUFx24_ASAP7_75t_L
  set cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  set cts(max_skew) 25
  set cts(max_slew) 60
  set cts(delay_buffer) BUFx4_ASAP7_75t_L
  set cts(delay_stage) 20
  # A clock that takes delay buffers to match the latest tree aims this far below it. The clk tree's
  # long wires read 33 ps shorter at sign-off than in this stage's estimate, the axi_clk tree's
  # buffer chain 12 ps (run 36), and every AXI launch into clk that comes late costs the crossing's
  # setup.
  set cts(delay_chain_lead) 20
  # The buffer next to the port takes the size that brings the chain nearest its aim, within a stage
  set cts(delay_trim_cells) {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
  set cts(macro_clock_pins) {clk rclk wclk}
  set cts(macro_buffer) BUFx12_ASAP7_75t_L
  set cts(macro_clock_lead) 40
  # A macro clock gate and its buffer take 72 ps from the tree net at SS on global routes, and the
  # wire to the pin 0.3 ps a micron more (run 32)
  set cts(macro_stage_delay) 72
  # Near some macros no tree net is early enough for the gate's delay, so up to four delay buffers
  # may go ahead of a gate
  set cts(macro_delay_buffers) 4
  set cts(macro_wire_delay) 0.3
  set cts(macro_reach) 80.0
  # Macro buffers on one tree buffer stand this many rows apart, and every clock cell stays within a
  # quarter of the M5 strap pitch (5.4 um) of the last strap that crosses its row
  set cts(spread_rows) 2
  set cts(fed_reach) 1.35
  set cts(setup_margin) 0
  # Port registers farther than the trim from their clock's mean get buffers of their own. The
  # trim reads global routes, which stray, so it stays high. At 20 ps it moved a register read
  # 27 ps late to 30 ps early at sign-off.
  set cts(port_trim) 30
  set cts(port_buffer) BUFx4_ASAP7_75t_L
  set cts(port_stage_delay) 30
  set cts(port_fanout) 16
  # This stage reads above sign-off (57.6 ps against 42.8 ps in run 8), so 34 ps leaves sign-off's
  # bar of 5% of the 833 ps period (41.7 ps) 7.7 ps.
  set cts(port_offset_limit) 34

  # Routing
  # Signals keep to M2 to M7, with M1 for pin access only.
  variable route
  set route(layer_adjustments) {M2 0.00 M3 0.00 M4 0.00 M5 0.00 M6 0.00 M7 0.00}
  set route(congestion_iterations) 100
  # Hold targets are sign-off's 8 ps, what the stage reads above sign-off near that target and
  # 2 ps more. On extracted wires that is at most 6.7 ps on register paths and scan inputs, 6.3 ps
  # into the macros and 4.3 ps between the clocks, at FF (run 24), so one routed target serves
  # every group. The repair on global routes aims only at sign-off's 8 ps. At release 1.1's 18 ps,
  # and 6 ps more at the macros, it left half the hold cells on paths that sign-off times 8 ps or
  # more above its bar without them (run 42), and the routed repair's 16.7 ps then added 56 cells
  # where the lower target leaves it 320 (run 43).
  # The routed setup margin stands 10 ps above the goal of 0. On register paths the flow reads a
  # median 8.6 ps below sign-off on extracted wires (run 24), but on input port paths only 1.5 ps
  # (run 35), and one margin serves both.
  set route(setup_margin) 0
  set route(routed_setup_margin) 10
  set route(hold_margin) 8
  set route(macro_hold_extra) 0
  set route(routed_hold_margin) 16.7
  set route(routed_macro_hold_extra) 0
  # Registers behind input ports read 8.7 ps above sign-off at FF, the worst 16.7 ps against 7.96 ps
  # (run 43), so the routed repair gives them 3 ps more.
  set route(routed_input_hold_extra) 3
  set route(hold_uncertainty) 8
  set route(crossing_hold_uncertainty) 38
  set route(crossing_hold_margin) 0
  set route(bottom_layer) M2
  set route(top_layer) M7
  set route(fillers) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  set route(notch_pin_gap) 0.1
  set route(slew_margin) 10
  set route(time_limit) 1200
  set route(retry_time_limit) 900

  # Routed ECO
  # A clock gate whose enable has less setup slack at SS than the routed setup margin gets a buffer
  # of its own between its tree net and its clock pin, beside the gate. The line gate in the fill
  # unit hangs on a tree net whose slew at SS is 78 ps, where the gate asks 78 ps of setup on its
  # enable. A BUFx6f there clocks the gate 20 ps later with a 20 ps slew and gives the enable 35 ps
  # on extracted wires, for its registers 16 ps later at SS and 10 ps at FF (run 46).
  variable route_eco
  set route_eco(gate_setup_margin) 10
  set route_eco(gate_buffer) BUFx6f_ASAP7_75t_L
  # Port registers farther than the trim from their clock's mean at SS or FF on extracted wires go
  # on a buffer fed from the tree net that brings them nearest the mean. Routing moved two output
  # unit registers from 31 ps early on global routes to 50 ps early at SS on extracted wires (run 46).
  set route_eco(port_trim) 25
  set route_eco(port_buffer) BUFx4_ASAP7_75t_L
  set route_eco(port_stage_delay) 30
  set route_eco(port_fanout) 16

  # Power feed points
  # One pair of VDD and VSS bumps every 50 um each way, the VSS bump half a pitch right of the VDD
  # bump, so that the lower arm's banks have as many bumps of each net nearby.
  variable power
  set power(bump_layer) M9
  set power(bump_pitch) 50.0
  set power(bump_pad) 16.0
  set power(point_step) 4.0
  set power(bumps) {VDD {25.0 25.0} VSS {50.0 25.0}}
}
