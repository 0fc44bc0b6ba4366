set block_name $::env(BLOCK)
set build_root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set build_dir $build_root/$block_name
set report_dir $build_dir/reports
file mkdir $report_dir
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/${block_name}_func.sdc"}]

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# kit paths
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set sram_masters {fakeram7_64x256 fakeram7_64x28}
set tap_master TAPCELL_ASAP7_75t_L

# cells kept out of synthesis and repair
# DFFHQx4 joins the platform's list because it has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

source flow/$block_name/setup.tcl

proc read_physical_views {} {
  read_lef $::lef_dir/asap7_tech_1x_201209.lef
  read_lef $::lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $::lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach master $::sram_masters {
    read_lef $::lef_dir/$master.lef
  }
  foreach lef $::block_lefs {
    read_lef $lef
  }
}

# the cell libraries are read first so that SDC units are ps and fF
proc read_timing_views {{corners {ss ff}}} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    set process [string toupper $corner]
    foreach vt {LVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty -corner $corner [glob $::lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
      }
    }
    foreach master $::sram_masters {
      read_liberty -corner $corner $::lib_dir/$master.lib
    }
    if {[dict exists $::block_libs $corner]} {
      foreach lib [dict get $::block_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }

    # each child's early view times its outputs for hold, since its plain
    # view carries only the latest clock-to-output
    if {[dict exists $::block_early_libs $corner]} {
      foreach lib [dict get $::block_early_libs $corner] {
        read_liberty -corner $corner -min $lib
      }
    }
  }
}

proc apply_settings {} {
  set_dont_use [get_lib_cells $::dont_use_cells]

  # parasitics estimate
  # each block sets its values where the platform's read below sign-off's
  # extraction (run record "Parasitic estimates against sign-off's
  # extraction", section "Applied in the flow"). Clock nets are estimated on
  # M5 at the block's M5 value (20.1 ohm/um for the top, 20.9 for the
  # sub-bank) against the platform's 51 for clocks.
  source $::platform_dir/setRC.tcl
  foreach {layer resistance capacitance} $::layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -resistance [lindex $::signal_wire_rc 0] -capacitance [lindex $::signal_wire_rc 1]
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc set_layers {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_clock_layer
}

# ports of a bus in bit order
proc bus_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# rows kept clear of the macros' halos, and well taps
proc insert_taps {} {
  cut_rows -endcap_master $::tap_master -halo_width_x $::macro_halo_x -halo_width_y $::macro_halo_y
  tapcell -distance 25 -tapcell_master $::tap_master -endcap_master $::tap_master \
    -halo_width_x $::macro_halo_x -halo_width_y $::macro_halo_y
}

proc load_netlist {} {
  read_physical_views
  read_timing_views
  read_verilog $::build_dir/1_synth.v
  link_design $::design_top
  apply_settings
}

proc load_database {stage} {
  read_db $::build_dir/$stage.odb
  read_timing_views
  apply_settings
  set_layers
}

# decaps and fillers, each gap taking the fill of its neighbours' threshold
# voltage
proc place_fill {} {
  set masters {}
  foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend masters ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $masters
  check_placement -verbose
  global_connect
}
