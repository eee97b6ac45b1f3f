# Layout stage setup

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "raim_slice"}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set report_dir $build_dir/reports
file mkdir $build_dir $report_dir

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Read the kit for one corner
proc read_kit {corner} {
  global platform_dir
  set lef_dir $platform_dir/lef
  set lib_dir $platform_dir/lib/NLDM
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeregfile_128x64.lef
  foreach lef [env_list EXTRA_LEFS] {
    read_lef $lef
  }
  read_kit_liberty $corner
}

# Read a saved stage with its corner
proc read_stage {name corner} {
  global build_dir
  read_kit_liberty $corner
  read_db $build_dir/$name.odb
}

# Return the Liberty files of one corner, with the block views of a mode where it has its own
proc kit_liberty_files {corner {mode ""}} {
  global platform_dir
  set lib_dir $platform_dir/lib/NLDM
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {SIMPLE AO OA} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend files $lib_dir/fakeregfile_128x64.lib
  # Hardened blocks' views, one a corner, with CORNER in the path standing for the corner
  set patterns [env_list BLOCK_LIBS]
  if {$mode ne "" && [info exists ::env(BLOCK_LIBS_$mode)]} {
    set patterns $::env(BLOCK_LIBS_$mode)
  }
  foreach pattern $patterns {
    lappend files [string map [list CORNER $corner] $pattern]
  }
  return [concat $files [env_list EXTRA_LIBS]]
}

# Read the Liberty of one corner, into a named timing corner if one is given
proc read_kit_liberty {corner {timing_corner ""}} {
  set option [expr {$timing_corner eq "" ? {} : [list -corner $timing_corner]}]
  foreach file [kit_liberty_files $corner] {
    read_liberty {*}$option $file
  }
}

# Read the Liberty of several corners, each as a timing corner of its own
proc read_kit_corners {corners {mode ""}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [kit_liberty_files $corner $mode] {
      read_liberty -corner $corner $file
    }
  }
}

# Name the slice views of each mode for the top
proc use_slice_views {slice_dir} {
  set ::env(BLOCK_LIBS) $slice_dir/raim_slice_CORNER.lib
  set ::env(BLOCK_LIBS_shift) $slice_dir/raim_slice_shift_CORNER.lib
}

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Save a stage for restarts and for other tools
proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  puts "saved $build_dir/$name.odb and $name.def"
}

# Stop the run with a message
proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# Layer, site and wire settings shared by every stage
proc set_layout_rules {top_layer} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # Time clock wires on M5, where the tree is built, not at the platform's average.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_SL}
}

# Convert database units
proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Return the names of the ports that match a pattern
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}
