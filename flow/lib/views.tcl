source flow/lib/setup.tcl

# one corner a session: with both loaded, the fast view took the slow
# corner's clock-to-output
set view_corner $::env(CORNER)
read_db $build_dir/6_final.odb
read_timing_views $view_corner
apply_settings

# constraints without port drivers (PORT_DRIVERS=0), since the timing model
# would count the driver into every arc
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

write_timing_model -library_name ${block_name}_$view_corner -cell_name $block_name \
  $build_dir/${block_name}_$view_corner.lib
