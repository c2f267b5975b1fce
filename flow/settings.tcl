set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM
set site asap7sc7p5t

# floorplan
set target_utilisation 0.56
set max_aspect 1.3
set core_margin 2.16
set frozen_core_sites 4596
set frozen_core_rows 920
set bank_master fakeram_256x128
set bank_channel 12.0
set pair_gap 3.0
set bank_row_halo {6.0 2.16}
# rows at the top of each channel, held empty until the bank clock buffers go in beside the pins
set bank_clock_pocket_rows 4
set bank_clock_pocket_gap 1.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set side_pin_layer M4
set south_pin_layer M5
set signal_layers M2-M7
set clock_layers M4-M7

# power grid
set rail_width 0.018
set rail_pitch 0.54
set mesh_width 1.6
set mesh_pitch 20.0
set supply_pin_layer M9
set m6_m7_cut_pitch 0.078
set m7_m8_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# supply bumps of each rail, for the drop check
set bump_pitch 50.0

# placement
# a buffer that repair puts in a channel between banks has no row within the legaliser's default 100 rows, since the banks are 311 rows tall
set legalise_displacement {500 400}
# the scan swap takes the cells to 66% of the free area, which is the floor for the target density
set place_density 0.68
set core_chains 14
set scan_flop SDFH
set plain_flop DFFHQN

# placement repair
# setup repair is capped, since paths that miss by most of a cycle are not closed by sizing and buffering
set setup_repair_iterations 400
# with ideal clocks the banks' pins are set ahead by the advance that the early branch is planned to give at ss
set bank_advance_ss_plan 80

# clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_L

# bank clock branch
set bank_clock_buffer BUFx12f_ASAP7_75t_L
set bank_clock_pin_buffer BUFx8_ASAP7_75t_L
set bank_clock_padding_buffer BUFx4_ASAP7_75t_L
set bank_clock_row_step 0.27
set bank_advance_min 48
set bank_advance_margin 4
set bank_padding_step_estimate 10
set bank_clock_repeater_distance 60

# global route
set routing_adjustment 0.25

# detailed route
set route_iterations 64
# every threshold flavour, since a row's filler must match the implant of the cells beside it (DPL-0050)
set fill_cells {}
foreach vt {L R SL} {
  foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${base}_ASAP7_75t_$vt
  }
}

# eco
set eco_setup_iterations 200
set hold_margin 5
