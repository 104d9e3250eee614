# Extraction as sign-off reads it

# Extract the routed design as sign-off does, and read it at both corners
# Sign-off gives each cut layer its own resistance, extracts once with the
# kit's rules and reads the result with the capacitance scaled by 1.12 at
# the slow corner and 0.88 at the fast one. The database is written before
# this, so the cut resistances stay out of it.
set ::cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set ::corner_cap_scale {slow 1.12 fast 0.88}

proc extract_like_signoff {build_dir rules options} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} $::cut_ohms {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules {*}$options
  write_spef $build_dir/final.spef

  # Leave out the port nets, as sign-off does
  # They join a port, its bond pad and the pad by pin shapes alone, and are
  # special nets. The extraction counts the bond pad's stacked pin shapes as
  # 1.6 pF of wire, and sign-off times them without wire.
  set core_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      lappend core_nets [$net getName]
    }
  }
  write_spef -nets $core_nets $build_dir/final_core.spef

  foreach {corner scale} $::corner_cap_scale {
    scale_spef_cap $build_dir/final_core.spef $build_dir/final_$corner.spef $scale
  }
  read_corner_spefs $build_dir
}

# Copy a SPEF with its capacitance unit scaled
proc scale_spef_cap {source target scale} {
  set in [open $source]
  set out [open $target w]
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
    }
    puts $out $line
  }
  close $in
  close $out
}

# Read each corner's SPEF into every scene of that corner
# The parasitics belong to a scene, so a SPEF read for one scene leaves the
# others without wires. define_corners makes a scene of each corner too,
# which takes the functional constraints as well.
proc read_corner_spefs {build_dir} {
  foreach scene [get_scenes *] {
    set name [get_name $scene]
    foreach corner {slow fast} {
      if {$name eq $corner || [string match *_$corner $name]} {
        read_spef -corner $name $build_dir/final_$corner.spef
      }
    }
  }
}
