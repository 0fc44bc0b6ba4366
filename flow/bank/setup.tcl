set design_top bank

# outline, sized in floorplan.tcl from the sub-bank's abstract
set aspect_ratio 1.5
set core_margin 1.08
set channel_width 12.0
set edge_margin 5.0
set south_band 10.0
set min_spine 45.0
set utilization_target {}

# halos keep rows out of the channels and edge strips, which are too short
# for taps
set macro_halo_x 6.0
set macro_halo_y 1.0

# repair at global route
set groute_repair 1

# wire estimates per um (kohm, fF), layer by layer the larger of the
# platform's value and the fit to sign-off's extraction of the routed top
set layer_rc {
  M2 4.62311E-02 1.918E-01
  M3 3.63251E-02 1.53955E-01
  M4 2.03083E-02 2.082E-01
  M5 2.005E-02 1.71593E-01
  M6 1.253E-02 2.152E-01
  M7 1.319E-02 1.560E-01
}
set signal_wire_rc {3.23151E-02 1.923E-01}

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set max_clock_layer M7
set south_pin_layer M7
set south_pin_pitch 0.192
set crossing_driver BUFx12f_ASAP7_75t_L
set crossing_receiver BUFx4f_ASAP7_75t_L
set mesh_pin_layer M6

# mesh station
# with four segments a side, each driven by a BUFx12f, and the flops 12 um
# from the centre toward their input edge, both sides keep about 10 ps at SS
# on M2 alone and far more on M4 or M6 (runs/crossing_delay.tcl)
set mesh_segments 4
set mesh_offset 12.0
set mesh_repeater BUFx12f_ASAP7_75t_L
set mesh_inverter INVx8_ASAP7_75t_L
set mesh_flop SDFHx4_ASAP7_75t_L
# sites booked per station flop, twice its width, and the number of such
# places that successive bits step across
set mesh_flop_footprint 3.348
set mesh_flop_stagger 8

# power
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 2.7
set mesh_strap_width 1.6
set mesh_strap_spacing 1.6
set mesh_strap_pitch 21.6
set mesh_strap_offset 2.72
# M8 pairs over the mesh pin band, each strap over a gap of free M6 tracks
# wide enough for a stack's M6 pad of seven rows of cuts (0.52 um)
set mesh_strap_pairs 2
set mesh_gap_tracks 10
# M8 over the sub-bank rows, narrow enough for the 0.5 um spacing class
set subbank_strap_width 0.8
set subbank_strap_spacing 0.56
set stack_max_rows 7

# constraints by mode
set sdc_modes {func shift}

# top register scan chains
set scan_chains 4

# views of hardened children
set block_lefs [list $build_root/subbank/subbank.lef]
set block_libs [dict create ss [glob -nocomplain $build_root/subbank/subbank_ss.lib] \
  ff [glob -nocomplain $build_root/subbank/subbank_ff.lib]]
set block_early_libs [dict create ss [list $build_root/subbank/subbank_ss_early.lib] \
  ff [list $build_root/subbank/subbank_ff_early.lib]]

# mean clock latency of the sub-bank's port registers, which the top's tree
# allows for (flow/lib/port_latency.tcl)
set block_port_latency $build_root/subbank/port_latency_ss.tcl

# placement
# the crossbar's cells gather at the spine's centre. At 0.60 run t8 packed
# them to 0.71 in 10 um bins there, with the global route's map at full use,
# while the spine's outer thirds held under 0.1, and its detailed route took
# 55 and 67 minutes for its first two passes and left 7,563 markers after
# three
set place_density 0.45
set write_abstract 0

# global route options
# the worst tenth of the nets by slack go on the layers of least resistance,
# because without it the mesh link's 120 um segments between repeaters ran
# on M2
set groute_options {-critical_nets_percentage 10 -resistance_aware}

# global route capacity kept per layer
# M6 and M7 keep less because they hold no cell pins over the sub-banks and
# carry the mesh link and the south crossing
set routing_adjustments {M2-M5 0.25 M6-M7 0.10}

# detailed route options
# the router stops after 24 iterations because 12 left 14 markers in the
# spine's centre in run pdb3. The first two iterations take most of the time
# (86 minutes at 8 threads) and the later ones under two minutes each.
# The markers are written every second iteration to show where a route
# stalls.
set detailed_route_options {-droute_end_iter 24 -drc_report_iter_step 2}

# routing rules cleared ahead of the detailed route
# the mesh chain's rule repeats the kit's widths and spacings and only steers
# the global router's layers. Kept on its 5,760 nets, it made the detailed
# router's first pass about five times slower in run t6.
set detailed_route_cleared_rules {mesh_chain}
