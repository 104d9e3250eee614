# Physical views and two corners

source [file join [file dirname [info script]] liberty.tcl]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Read the physical views as the placement stages do
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach master $sram_masters {
  if {[file exists $platform/lef/$master.lef]} {
    read_lef $platform/lef/$master.lef
  } else {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
}

# Read one corner for a view, else the slow corner for setup and the fast
# corner for hold
if {[info exists ::env(VIEW_CORNER)]} {
  foreach lib [dict get $corner_libs $::env(VIEW_CORNER)] {
    read_liberty $lib
  }
} else {
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
}
